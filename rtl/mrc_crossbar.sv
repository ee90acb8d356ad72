// Bank crossbar between the lanes, the capture writer, the debug port and the 18 SRAM banks.
module mrc_crossbar #(
  parameter int LANES = 4
) (
  input  logic             clk_bank,
  input  logic             clk_lane,
  input  logic             reset,
  input  logic             scan_en,

  // LANE READS
  input  logic [LANES-1:0] lane_rd_valid,
  input  logic [4:0]       lane_rd_bank [LANES],
  input  logic [10:0]      lane_rd_row [LANES],
  output logic [LANES-1:0] lane_word_valid,
  output logic [38:0]      lane_word [LANES],

  // CAPTURE WRITES
  input  logic             cap_wr_valid,
  input  logic [4:0]       cap_wr_bank,
  input  logic [10:0]      cap_wr_row,
  input  logic [38:0]      cap_wr_data,

  // DEBUG ACCESS
  input  logic             dbg_req,
  input  logic             dbg_write,
  input  logic [4:0]       dbg_bank,
  input  logic [10:0]      dbg_row,
  input  logic [38:0]      dbg_wdata,
  output logic             dbg_done,
  output logic [38:0]      dbg_rdata,

  // CLOCK ENABLE
  output logic             busy                 // an access or a word is in flight
);

  localparam int BANKS = 18;

  logic             debug_taken;        // issued, waiting for dbg_done
  logic             debug_bank_busy;
  logic             debug_go;
  logic             debug_request_stage;
  logic             debug_access_stage;
  logic             debug_read_stage;
  logic [38:0]      debug_word;
  logic [38:0]      bank_read_data [BANKS];
  logic [LANES-1:0] bank_read_lane [BANKS];
  logic [BANKS-1:0] bank_busy;

  // BANK PORTS
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [LANES-1:0] lane_hit;
    logic [10:0]      lane_row;
    logic             capture_hit;
    logic             debug_selected;
    logic             debug_issue;
    logic             port_select;
    logic [10:0]      request_row;

    logic             request_ce;
    logic             request_we;
    logic [10:0]      request_addr;
    logic [38:0]      request_wdata;
    logic [LANES-1:0] request_lane;
    logic             access_read;
    logic [LANES-1:0] access_lane;
    logic [38:0]      ram_data;
    logic [38:0]      read_data;
    logic [LANES-1:0] read_lane;

    // owner select
    always_comb begin
      lane_row = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_hit[l] = lane_rd_valid[l] && lane_rd_bank[l] == 5'(b);
        lane_row = lane_row | (lane_rd_row[l] & {11{lane_hit[l]}});
      end
    end

    assign capture_hit = cap_wr_valid && cap_wr_bank == 5'(b);
    assign debug_selected = dbg_req && dbg_bank == 5'(b);
    assign debug_issue = debug_go && dbg_bank == 5'(b);

    // Address, write enable and data follow the owner select alone, so the debug arbitration
    // only reaches request_ce. A pending debug access reloads the same values until it issues.
    assign port_select = |lane_hit || capture_hit || debug_selected;

    always_comb begin
      if (|lane_hit)
        request_row = lane_row;
      else if (capture_hit)
        request_row = cap_wr_row;
      else
        request_row = dbg_row;
    end

    // request register
    always_ff @(posedge clk_bank) begin
      if (reset) begin
        request_ce <= 1'b0;
        request_lane <= '0;
      end else begin
        request_ce <= |lane_hit || capture_hit || debug_issue;
        request_lane <= lane_hit;
      end
    end

    always_ff @(posedge clk_bank) begin
      if (port_select) begin
        request_we <= !(|lane_hit) && (capture_hit || dbg_write);
        request_addr <= request_row;
      end
    end

    always_ff @(posedge clk_bank) begin
      if (capture_hit)
        request_wdata <= cap_wr_data;
      else if (debug_selected && dbg_write)
        request_wdata <= dbg_wdata;
    end

    mrc_bank u_bank (
      .clk    (clk_bank),
      .ce     (request_ce),
      .we     (request_we),
      .addr   (request_addr),
      .wdata  (request_wdata),
      .rdata  (ram_data),
      .scan_en(scan_en)
    );

    // owner of the access in flight
    always_ff @(posedge clk_bank) begin
      if (reset) begin
        access_read <= 1'b0;
        access_lane <= '0;
      end else begin
        access_read <= request_ce && !request_we;
        access_lane <= request_lane;
      end
    end

    // read register
    always_ff @(posedge clk_bank) begin
      if (reset)
        read_lane <= '0;
      else
        read_lane <= access_lane;
    end

    // The macro output is unknown after a cycle without a read, so only a read loads the register.
    always_ff @(posedge clk_bank) begin
      if (access_read)
        read_data <= ram_data;
    end

    assign bank_read_data[b] = read_data;
    assign bank_read_lane[b] = read_lane;
    assign bank_busy[b] = request_ce || access_read || |read_lane;

    // ONE OWNER PER BANK
    assert property (@(posedge clk_bank) disable iff (reset !== 1'b0) $countones(lane_hit) <= 1);
    assert property (@(posedge clk_bank) disable iff (reset !== 1'b0) !(|lane_hit && capture_hit));

    // FIXED READ LATENCY
    for (genvar l = 0; l < LANES; l++) begin : latency
      assert property (@(posedge clk_lane) disable iff (reset !== 1'b0)
        !$past(lane_hit[l], 4) ||
        ($past(read_lane[l]) && lane_word_valid[l] && lane_word[l] == $past(read_data)));
    end
  end

  // LANE GATHER
  for (genvar l = 0; l < LANES; l++) begin : gather
    logic        hit;
    logic [38:0] data;
    logic        word_valid;
    logic [38:0] word;

    always_comb begin
      hit = 1'b0;
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit = hit | bank_read_lane[b][l];
        data = data | (bank_read_data[b] & {39{bank_read_lane[b][l]}});
      end
    end

    always_ff @(posedge clk_lane) begin
      if (reset)
        word_valid <= 1'b0;
      else
        word_valid <= hit;
    end

    always_ff @(posedge clk_lane) begin
      if (hit)
        word <= data;
    end

    assign lane_word_valid[l] = word_valid;
    assign lane_word[l] = word;

    assert property (@(posedge clk_lane) disable iff (reset !== 1'b0) word_valid == $past(lane_rd_valid[l], 4));
  end

  // PIPELINE DRAIN
  // The bank-port and lane clock enables include busy, so that a write issued as the capture
  // closes still reaches its macro and no owner tag or gathered word is left behind a closed gate.
  assign busy = cap_wr_valid || |lane_rd_valid || |bank_busy || |lane_word_valid;

  // DEBUG ACCESS
  // The debug bank is compared with each request directly, which is shallower than collecting
  // the owner selects of all 18 banks.
  always_comb begin
    debug_bank_busy = cap_wr_valid && cap_wr_bank == dbg_bank;
    for (int l = 0; l < LANES; l++) begin
      debug_bank_busy = debug_bank_busy || (lane_rd_valid[l] && lane_rd_bank[l] == dbg_bank);
    end
  end

  assign debug_go = dbg_req && !debug_taken && !debug_bank_busy;

  always_comb begin
    debug_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      debug_word = debug_word | (bank_read_data[b] & {39{dbg_bank == 5'(b)}});
    end
  end

  always_ff @(posedge clk_bank) begin
    if (reset) begin
      debug_taken <= 1'b0;
      debug_request_stage <= 1'b0;
      debug_access_stage <= 1'b0;
      debug_read_stage <= 1'b0;
      dbg_done <= 1'b0;
    end else begin
      debug_taken <= (debug_taken || debug_go) && !dbg_done;
      debug_request_stage <= debug_go;
      debug_access_stage <= debug_request_stage && !dbg_write;
      debug_read_stage <= debug_access_stage;
      dbg_done <= (debug_request_stage && dbg_write) || debug_read_stage;
    end
  end

  always_ff @(posedge clk_bank) begin
    if (debug_read_stage)
      dbg_rdata <= debug_word;
  end

endmodule
