// AHB-Lite slave with the fabric registers and the command requests to the core.
module mrc_ahb_slave #(
  parameter int LANES = 4
) (
  input  logic              hclk,
  input  logic              hresetn,

  // AHB-LITE
  input  logic              hsel,
  input  logic [11:0]       haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        htrans,             // SEQ and NONSEQ are alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // COMMAND HANDSHAKE
  output logic              request,
  output logic [2:0]        command,
  output logic [4:0]        argument,
  input  logic              acknowledge,        // synchronized
  input  logic [3:0]        result_code,
  input  logic [38:0]       result_data,

  // STATUS
  input  logic              core_reset,         // synchronized
  input  logic              status_busy,
  input  logic              status_armed,
  input  logic              status_open,
  input  logic              status_done,
  input  logic [2:0]        status_slot,

  // CONFIGURATION
  output logic [LANES-1:0]  lane_enable,
  output logic [2:0]        ref_lane,
  output logic [2:0]        slot [LANES],
  output logic [2:0]        kp,
  output logic [3:0]        ki,
  output logic [7:0]        gain_target,
  output logic [3:0]        kg,
  output logic              gain_enable,
  output logic              adapt,
  output logic [3:0]        mu,
  output logic signed [5:0] h0,
  output logic signed [5:0] h1,
  output logic signed [5:0] h2,
  output logic signed [5:0] h3,
  output logic [2:0]        rel_shift,
  output logic [7:0]        weight [LANES],
  output logic [15:0]       phase [LANES],
  output logic [11:0]       gain [LANES],
  output logic signed [9:0] coef [8],
  output logic [4:0]        dbg_bank,
  output logic [10:0]       dbg_row,
  output logic [38:0]       dbg_wdata
);

  // COMMAND CODES
  localparam logic [2:0] COMMAND_START = 3'd1;
  localparam logic [2:0] COMMAND_ABORT = 3'd2;
  localparam logic [2:0] COMMAND_ARM   = 3'd3;
  localparam logic [2:0] COMMAND_DEBUG = 3'd4;
  localparam logic [2:0] COMMAND_READ  = 3'd5;

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_START        = 10'h001;
  localparam logic [9:0] ADDRESS_ABORT        = 10'h002;
  localparam logic [9:0] ADDRESS_ARM          = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h004;
  localparam logic [9:0] ADDRESS_CMD_RESULT   = 10'h005;
  localparam logic [9:0] ADDRESS_LANE_EN      = 10'h008;
  localparam logic [9:0] ADDRESS_SLOT_MAP     = 10'h009;
  localparam logic [9:0] ADDRESS_TLOOP        = 10'h00a;
  localparam logic [9:0] ADDRESS_GLOOP        = 10'h00b;
  localparam logic [9:0] ADDRESS_EQ_CTRL      = 10'h00c;
  localparam logic [9:0] ADDRESS_TARGET       = 10'h00d;
  localparam logic [9:0] ADDRESS_REL_SHIFT    = 10'h00e;
  localparam logic [9:0] ADDRESS_WEIGHT       = 10'h010;
  localparam logic [9:0] ADDRESS_PHASE        = 10'h018;
  localparam logic [9:0] ADDRESS_GAIN         = 10'h020;
  localparam logic [9:0] ADDRESS_EQ_COEF      = 10'h028;
  localparam logic [9:0] ADDRESS_DBG_ADDR     = 10'h040;
  localparam logic [9:0] ADDRESS_DBG_WDATA_LO = 10'h041;
  localparam logic [9:0] ADDRESS_DBG_WDATA_HI = 10'h042;
  localparam logic [9:0] ADDRESS_DBG_CMD      = 10'h043;
  localparam logic [9:0] ADDRESS_DBG_RDATA_LO = 10'h044;
  localparam logic [9:0] ADDRESS_DBG_RDATA_HI = 10'h045;
  localparam logic [9:0] ADDRESS_RECORD       = 10'h080;
  localparam logic [9:0] ADDRESS_DROPS        = 10'h088;
  localparam logic [9:0] ADDRESS_PARITY       = 10'h090;

  localparam logic [31:0] ID_VALUE       = 32'h4d52_4301;
  localparam logic [31:0] SLOT_MAP_RESET = 32'h0000_0688;

  logic        address_phase;
  logic        access_bad;
  logic [9:0]  access_word;
  logic        access_core_register;
  logic [2:0]  access_command;

  logic        wait_phase;                   // data phase held with hreadyout low
  logic        error_phase;                  // ERROR response
  logic        read_phase;
  logic        write_phase;
  logic [9:0]  data_word;
  logic [2:0]  data_command;

  logic        reset_late;
  logic        config_reset;
  logic        raise;
  logic        complete;
  logic        write_enable;

  logic [6:0]  cmd_result;
  logic [38:0] dbg_rdata;
  logic [17:0] core_rdata;

  // ADDRESS DECODE
  assign address_phase = hsel && hready && htrans[1];
  assign access_bad = hsize != 3'd2 || haddr[1:0] != 2'd0;
  assign access_word = haddr[11:2];

  always_comb begin
    access_core_register = 1'b0;
    for (int s = 0; s < 6; s++) begin
      if (access_word == ADDRESS_RECORD + 10'(s))
        access_core_register = 1'b1;
    end
    if (access_word == ADDRESS_DROPS)
      access_core_register = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (access_word == ADDRESS_PARITY + 10'(l))
        access_core_register = 1'b1;
    end
  end

  always_comb begin
    access_command = '0;
    if (hwrite) begin
      if (access_word == ADDRESS_START)
        access_command = COMMAND_START;
      if (access_word == ADDRESS_ABORT)
        access_command = COMMAND_ABORT;
      if (access_word == ADDRESS_ARM)
        access_command = COMMAND_ARM;
      if (access_word == ADDRESS_DBG_CMD)
        access_command = COMMAND_DEBUG;
    end else if (access_core_register) begin
      access_command = COMMAND_READ;
    end
  end

  // BUS STATE
  // The bus state and the request drop on the first edge of hresetn, the registers on the second.
  always_ff @(posedge hclk) begin
    reset_late <= !hresetn;
  end

  assign config_reset = !hresetn && reset_late;

  assign raise = wait_phase && !error_phase && !core_reset && !request && !acknowledge;
  assign complete = wait_phase && !error_phase && !core_reset && request && acknowledge;
  assign write_enable = hresetn && write_phase;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      wait_phase <= 1'b0;
      error_phase <= 1'b0;
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      request <= 1'b0;
    end else if (!wait_phase) begin
      wait_phase <= address_phase && (access_bad || access_command != '0);
      error_phase <= address_phase && access_bad;
      read_phase <= address_phase && !access_bad && !hwrite;
      write_phase <= address_phase && !access_bad && hwrite && access_command == '0;
      data_command <= (address_phase && !access_bad) ? access_command : 3'd0;
    end else if (error_phase) begin
      wait_phase <= 1'b0;
    end else if (core_reset) begin
      error_phase <= 1'b1;
      request <= 1'b0;
    end else if (complete) begin
      wait_phase <= 1'b0;
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!wait_phase && address_phase)
      data_word <= access_word;
  end

  assign hreadyout = !wait_phase;
  assign hresp = error_phase;

  // COMMAND PAYLOAD
  always_ff @(posedge hclk) begin
    if (config_reset) begin
      command <= '0;
      argument <= '0;
    end else if (raise) begin
      command <= data_command;
      case (data_command)
        COMMAND_ARM:   argument <= {2'b00, hwdata[2:0]};
        COMMAND_DEBUG: argument <= {4'b0000, hwdata[0]};
        COMMAND_READ:  argument <= data_word[4:0];
        default:       argument <= '0;
      endcase
    end
  end

  // COMMAND RESULTS
  always_ff @(posedge hclk) begin
    if (config_reset) begin
      cmd_result <= '0;
      dbg_rdata <= '0;
    end else if (complete) begin
      cmd_result <= {command, result_code};
      if (command == COMMAND_DEBUG && !argument[0] && result_code == 4'd0)
        dbg_rdata <= result_data;
    end
  end

  always_ff @(posedge hclk) begin
    if (complete && command == COMMAND_READ)
      core_rdata <= result_data[17:0];
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge hclk) begin
    if (config_reset) begin
      lane_enable <= LANES'(4'hf);
      ref_lane <= '0;
      kp <= 3'd0;
      ki <= 4'd10;
      gain_target <= 8'h40;
      kg <= 4'd6;
      gain_enable <= 1'b1;
      adapt <= 1'b0;
      mu <= 4'd1;
      h0 <= 6'sd8;
      h1 <= 6'sd16;
      h2 <= 6'sd8;
      h3 <= 6'sd0;
      rel_shift <= 3'd2;
      dbg_bank <= '0;
      dbg_row <= '0;
      dbg_wdata <= '0;
    end else if (write_enable) begin
      case (data_word)
        ADDRESS_LANE_EN: begin
          lane_enable <= hwdata[LANES-1:0];
          ref_lane <= hwdata[10:8];
        end
        ADDRESS_TLOOP: begin
          kp <= hwdata[2:0];
          ki <= hwdata[7:4];
        end
        ADDRESS_GLOOP: begin
          gain_target <= hwdata[7:0];
          kg <= hwdata[11:8];
          gain_enable <= hwdata[16];
        end
        ADDRESS_EQ_CTRL: begin
          adapt <= hwdata[0];
          mu <= hwdata[7:4];
        end
        ADDRESS_TARGET: begin
          h0 <= hwdata[5:0];
          h1 <= hwdata[13:8];
          h2 <= hwdata[21:16];
          h3 <= hwdata[29:24];
        end
        ADDRESS_REL_SHIFT: rel_shift <= hwdata[2:0];
        ADDRESS_DBG_ADDR: begin
          dbg_bank <= hwdata[4:0];
          dbg_row <= hwdata[18:8];
        end
        ADDRESS_DBG_WDATA_LO: dbg_wdata[31:0] <= hwdata;
        ADDRESS_DBG_WDATA_HI: dbg_wdata[38:32] <= hwdata[6:0];
        default: ;
      endcase
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge hclk) begin
      if (config_reset) begin
        slot[l] <= SLOT_MAP_RESET[3*l +: 3];
        weight[l] <= 8'd64;
        phase[l] <= 16'h1000;
        gain[l] <= 12'd1024;
      end else if (write_enable) begin
        if (data_word == ADDRESS_SLOT_MAP)
          slot[l] <= hwdata[3*l +: 3];
        if (data_word == ADDRESS_WEIGHT + 10'(l))
          weight[l] <= hwdata[7:0];
        if (data_word == ADDRESS_PHASE + 10'(l))
          phase[l] <= hwdata[15:0];
        if (data_word == ADDRESS_GAIN + 10'(l))
          gain[l] <= hwdata[11:0];
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_coef
    always_ff @(posedge hclk) begin
      if (config_reset)
        coef[j] <= (j == 0) ? 10'sd256 : 10'sd0;
      else if (write_enable && data_word == ADDRESS_EQ_COEF + 10'(j))
        coef[j] <= hwdata[9:0];
    end
  end

  // READ DATA
  always_comb begin
    hrdata = '0;
    if (read_phase) begin
      case (data_word)
        ADDRESS_ID:           hrdata = ID_VALUE;
        ADDRESS_STATUS:       hrdata = {24'd0, status_slot, status_done, core_reset, status_open, status_armed, status_busy};
        ADDRESS_CMD_RESULT:   hrdata = {25'd0, cmd_result};
        ADDRESS_LANE_EN:      hrdata = {21'd0, ref_lane, 8'(lane_enable)};
        ADDRESS_TLOOP:        hrdata = {24'd0, ki, 1'b0, kp};
        ADDRESS_GLOOP:        hrdata = {15'd0, gain_enable, 4'd0, kg, gain_target};
        ADDRESS_EQ_CTRL:      hrdata = {24'd0, mu, 3'd0, adapt};
        ADDRESS_TARGET:       hrdata = {2'd0, h3, 2'd0, h2, 2'd0, h1, 2'd0, h0};
        ADDRESS_REL_SHIFT:    hrdata = {29'd0, rel_shift};
        ADDRESS_DBG_ADDR:     hrdata = {13'd0, dbg_row, 3'd0, dbg_bank};
        ADDRESS_DBG_WDATA_LO: hrdata = dbg_wdata[31:0];
        ADDRESS_DBG_WDATA_HI: hrdata = {25'd0, dbg_wdata[38:32]};
        ADDRESS_DBG_RDATA_LO: hrdata = dbg_rdata[31:0];
        ADDRESS_DBG_RDATA_HI: hrdata = {25'd0, dbg_rdata[38:32]};
        default: ;
      endcase
      for (int l = 0; l < LANES; l++) begin
        if (data_word == ADDRESS_SLOT_MAP)
          hrdata[3*l +: 3] = slot[l];
        if (data_word == ADDRESS_WEIGHT + 10'(l))
          hrdata = {24'd0, weight[l]};
        if (data_word == ADDRESS_PHASE + 10'(l))
          hrdata = {16'd0, phase[l]};
        if (data_word == ADDRESS_GAIN + 10'(l))
          hrdata = {20'd0, gain[l]};
      end
      for (int j = 0; j < 8; j++) begin
        if (data_word == ADDRESS_EQ_COEF + 10'(j))
          hrdata = {22'd0, coef[j]};
      end
      if (data_command == COMMAND_READ)
        hrdata = {14'd0, core_rdata};
    end
  end

  // PROTOCOL CHECKS
  assert property (@(posedge hclk) disable iff (!hresetn) !wait_phase |-> !request);
  assert property (@(posedge hclk) disable iff (!hresetn) error_phase && wait_phase |=> error_phase && !wait_phase);

endmodule
