// Unit test of the AHB-Lite slave and the crossing, with a simple core-side responder.
module mrc_ahb_tb;

  localparam int LANES = 4;

  // CLOCKS
  logic hclk;
  logic clk;

  initial begin
    hclk = 1'b0;
    forever #2ns hclk = !hclk;
  end

  initial begin
    clk = 1'b0;
    forever begin
      #470ps clk = 1'b1;
      #471ps clk = 1'b0;
    end
  end

  // AHB
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // HANDSHAKE
  logic        request;
  logic [2:0]  command;
  logic [4:0]  argument;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [3:0]  result_code;
  logic [38:0] result_data;

  // STATUS
  logic        core_reset;
  logic        busy;
  logic        armed;
  logic        open;
  logic        done;
  logic [2:0]  slot;
  logic        core_reset_sync;
  logic        busy_sync;
  logic        armed_sync;
  logic        open_sync;
  logic        done_sync;
  logic [2:0]  slot_sync;

  // CONFIGURATION
  logic [LANES-1:0]  cfg_lane_enable;
  logic [2:0]        cfg_ref_lane;
  logic [2:0]        cfg_slot [LANES];
  logic [2:0]        cfg_kp;
  logic [3:0]        cfg_ki;
  logic [7:0]        cfg_gain_target;
  logic [3:0]        cfg_kg;
  logic              cfg_gain_enable;
  logic              cfg_adapt;
  logic [3:0]        cfg_mu;
  logic signed [5:0] cfg_h0;
  logic signed [5:0] cfg_h1;
  logic signed [5:0] cfg_h2;
  logic signed [5:0] cfg_h3;
  logic [2:0]        cfg_rel_shift;
  logic [7:0]        cfg_weight [LANES];
  logic [15:0]       cfg_phase [LANES];
  logic [11:0]       cfg_gain [LANES];
  logic signed [9:0] cfg_coef [8];
  logic [4:0]        cfg_dbg_bank;
  logic [10:0]       cfg_dbg_row;
  logic [38:0]       cfg_dbg_wdata;

  logic              shadow_load;
  logic [LANES-1:0]  lane_enable;
  logic [2:0]        ref_lane;
  logic [2:0]        lane_slot [LANES];
  logic [2:0]        kp;
  logic [3:0]        ki;
  logic [7:0]        gain_target;
  logic [3:0]        kg;
  logic              gain_enable;
  logic              adapt;
  logic [3:0]        mu;
  logic signed [5:0] h0;
  logic signed [5:0] h1;
  logic signed [5:0] h2;
  logic signed [5:0] h3;
  logic [2:0]        rel_shift;
  logic [7:0]        weight [LANES];
  logic [15:0]       phase [LANES];
  logic [11:0]       gain [LANES];
  logic signed [9:0] coef [8];

  mrc_ahb_slave #(
    .LANES(LANES)
  ) dut (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .request     (request),
    .command     (command),
    .argument    (argument),
    .acknowledge (acknowledge_sync),
    .result_code (result_code),
    .result_data (result_data),
    .core_reset  (core_reset_sync),
    .status_busy (busy_sync),
    .status_armed(armed_sync),
    .status_open (open_sync),
    .status_done (done_sync),
    .status_slot (slot_sync),
    .lane_enable (cfg_lane_enable),
    .ref_lane    (cfg_ref_lane),
    .slot        (cfg_slot),
    .kp          (cfg_kp),
    .ki          (cfg_ki),
    .gain_target (cfg_gain_target),
    .kg          (cfg_kg),
    .gain_enable (cfg_gain_enable),
    .adapt       (cfg_adapt),
    .mu          (cfg_mu),
    .h0          (cfg_h0),
    .h1          (cfg_h1),
    .h2          (cfg_h2),
    .h3          (cfg_h3),
    .rel_shift   (cfg_rel_shift),
    .weight      (cfg_weight),
    .phase       (cfg_phase),
    .gain        (cfg_gain),
    .coef        (cfg_coef),
    .dbg_bank    (cfg_dbg_bank),
    .dbg_row     (cfg_dbg_row),
    .dbg_wdata   (cfg_dbg_wdata)
  );

  mrc_cdc #(
    .LANES(LANES)
  ) u_cdc (
    .clk             (clk),
    .hclk            (hclk),
    .request         (request),
    .request_sync    (request_sync),
    .acknowledge     (acknowledge),
    .acknowledge_sync(acknowledge_sync),
    .reset           (core_reset),
    .busy            (busy),
    .armed           (armed),
    .open            (open),
    .done            (done),
    .slot            (slot),
    .core_reset_sync (core_reset_sync),
    .busy_sync       (busy_sync),
    .armed_sync      (armed_sync),
    .open_sync       (open_sync),
    .done_sync       (done_sync),
    .slot_sync       (slot_sync),
    .shadow_load     (shadow_load),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_ref_lane    (cfg_ref_lane),
    .cfg_slot        (cfg_slot),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_gain_target (cfg_gain_target),
    .cfg_kg          (cfg_kg),
    .cfg_gain_enable (cfg_gain_enable),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cfg_h0          (cfg_h0),
    .cfg_h1          (cfg_h1),
    .cfg_h2          (cfg_h2),
    .cfg_h3          (cfg_h3),
    .cfg_rel_shift   (cfg_rel_shift),
    .cfg_weight      (cfg_weight),
    .cfg_phase       (cfg_phase),
    .cfg_gain        (cfg_gain),
    .cfg_coef        (cfg_coef),
    .lane_enable     (lane_enable),
    .ref_lane        (ref_lane),
    .lane_slot       (lane_slot),
    .kp              (kp),
    .ki              (ki),
    .gain_target     (gain_target),
    .kg              (kg),
    .gain_enable     (gain_enable),
    .adapt           (adapt),
    .mu              (mu),
    .h0              (h0),
    .h1              (h1),
    .h2              (h2),
    .h3              (h3),
    .rel_shift       (rel_shift),
    .weight          (weight),
    .phase           (phase),
    .gain            (gain),
    .coef            (coef)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
    end
  endtask

  // CORE-SIDE RESPONDER
  // Acknowledges each request after a few cycles with the programmed code and data, once it has seen the request low.
  int          responder_delay = 3;
  logic        responder_stall = 1'b0;
  logic [3:0]  next_code = '0;
  logic [3:0]  start_code = '0;          // code for starts, when not 0
  logic [38:0] next_data = '0;
  int          requests_seen;
  logic [2:0]  seen_command;
  logic [4:0]  seen_argument;
  logic        payload_moved;
  logic        request_ready;
  int          wait_count;
  int          release_delay = 0;         // clk cycles that the acknowledge outlives the request
  int          release_count;

  always @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      request_ready <= 1'b0;
      wait_count <= 0;
      release_count <= 0;
    end else if (!request_sync) begin
      request_ready <= 1'b1;
      wait_count <= 0;
      release_count <= release_count + 1;
      if (release_count >= release_delay)
        acknowledge <= 1'b0;
    end else if (request_ready && !acknowledge) begin
      release_count <= 0;
      if (wait_count == 0) begin
        seen_command <= command;
        seen_argument <= argument;
        requests_seen <= requests_seen + 1;
      end else if (command !== seen_command || argument !== seen_argument) begin
        payload_moved <= 1'b1;
      end
      wait_count <= wait_count + 1;
      if (wait_count >= responder_delay && !responder_stall) begin
        result_code <= (command == 3'd1 && start_code != '0) ? start_code : next_code;
        result_data <= next_data;
        acknowledge <= 1'b1;
        request_ready <= 1'b0;
      end
    end else begin
      release_count <= 0;
    end
  end

  // AHB MASTER
  logic [31:0] read_data;
  logic        read_error;
  int          data_cycles;
  logic        error_first;

  task automatic address_phase(input logic write, input logic [11:0] address, input logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
  endtask

  // One transfer with idle cycles around it; the data phase may be extended.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size);
    @(negedge hclk);
    address_phase(write, address, size);
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : 32'hdead_beef;
    data_cycles = 1;
    error_first = 1'b0;
    @(posedge hclk);
    while (!hreadyout) begin
      if (hresp)
        error_first = 1'b1;
      data_cycles++;
      @(posedge hclk);
    end
    read_data = hrdata;
    read_error = hresp;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, 3'd2);
    check($sformatf("write 0x%03h okay", address), {63'd0, read_error}, 64'd0);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    transfer(1'b0, address, '0, 3'd2);
    check($sformatf("read 0x%03h okay", address), {63'd0, read_error}, 64'd0);
    check($sformatf("read 0x%03h", address), {32'd0, read_data}, {32'd0, expected});
  endtask

  task automatic expect_error(input string what);
    check({what, " error"}, {63'd0, read_error}, 64'd1);
    check({what, " two-cycle error"}, {63'd0, error_first}, 64'd1);
  endtask

  task automatic settle();
    repeat (4) @(posedge hclk);
  endtask

  // REGISTER MAP
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t registers [] = '{
    '{12'h020, 32'h0000_000f, 32'h0000_070f},
    '{12'h024, 32'h0000_0688, 32'h0000_0fff},
    '{12'h028, 32'h0000_00a0, 32'h0000_00f7},
    '{12'h02c, 32'h0001_0640, 32'h0001_0fff},
    '{12'h030, 32'h0000_0010, 32'h0000_00f1},
    '{12'h034, 32'h0008_1008, 32'h3f3f_3f3f},
    '{12'h038, 32'h0000_0002, 32'h0000_0007},
    '{12'h040, 32'h0000_0040, 32'h0000_00ff},
    '{12'h04c, 32'h0000_0040, 32'h0000_00ff},
    '{12'h060, 32'h0000_1000, 32'h0000_ffff},
    '{12'h06c, 32'h0000_1000, 32'h0000_ffff},
    '{12'h080, 32'h0000_0400, 32'h0000_0fff},
    '{12'h08c, 32'h0000_0400, 32'h0000_0fff},
    '{12'h0a0, 32'h0000_0100, 32'h0000_03ff},
    '{12'h0a4, 32'h0000_0000, 32'h0000_03ff},
    '{12'h0bc, 32'h0000_0000, 32'h0000_03ff},
    '{12'h100, 32'h0000_0000, 32'h0007_ff1f},
    '{12'h104, 32'h0000_0000, 32'hffff_ffff},
    '{12'h108, 32'h0000_0000, 32'h0000_007f}
  };

  // TESTS
  initial begin
    hresetn = 1'b0;
    core_reset = 1'b1;
    requests_seen = 0;
    payload_moved = 1'b0;
    busy = 1'b0;
    armed = 1'b0;
    open = 1'b0;
    done = 1'b0;
    slot = 3'd0;
    shadow_load = 1'b0;
    hwdata = '0;
    bus_idle();

    // RESET
    repeat (3) @(posedge hclk);
    check("hreadyout in reset", {63'd0, hreadyout}, 64'd1);
    check("hresp in reset", {63'd0, hresp}, 64'd0);
    @(negedge hclk);
    hresetn = 1'b1;
    core_reset = 1'b0;

    // Access in the first cycle after the reset.
    write_word(12'h038, 32'h5);
    read_expect(12'h038, 32'h5);
    write_word(12'h038, 32'h2);

    // RESET VALUES AND READ-BACK
    read_expect(12'h000, 32'h4d52_4301);
    foreach (registers[i]) begin
      read_expect(registers[i].address, registers[i].reset_value);
      write_word(registers[i].address, 32'hffff_ffff);
      read_expect(registers[i].address, registers[i].mask);
      write_word(registers[i].address, 32'h0);
      read_expect(registers[i].address, 32'h0);
      write_word(registers[i].address, registers[i].reset_value);
    end

    // UNMAPPED AND WRITE-ONLY ADDRESSES
    read_expect(12'h018, 32'h0);
    read_expect(12'h050, 32'h0);                  // WEIGHT[4]
    read_expect(12'h250, 32'h0);                  // PARITY[4]
    read_expect(12'h218, 32'h0);                  // after RECORD[5]
    read_expect(12'hffc, 32'h0);
    write_word(12'h050, 32'h12);
    read_expect(12'h050, 32'h0);
    read_expect(12'h004, 32'h0);
    read_expect(12'h00c, 32'h0);
    read_expect(12'h10c, 32'h0);
    write_word(12'h000, 32'h0);
    read_expect(12'h000, 32'h4d52_4301);
    check("no request from plain accesses", 64'(requests_seen), 64'd0);

    // Core registers ignore writes without a handshake.
    write_word(12'h200, 32'h1);
    write_word(12'h220, 32'h1);
    check("no request from core register writes", 64'(requests_seen), 64'd0);

    // ERROR RESPONSES
    transfer(1'b1, 12'h020, 32'h0, 3'd1);
    expect_error("halfword write");
    transfer(1'b0, 12'h020, 32'h0, 3'd0);
    expect_error("byte read");
    transfer(1'b1, 12'h022, 32'h0, 3'd2);
    expect_error("unaligned write");
    transfer(1'b1, 12'h004, 32'h0, 3'd1);
    expect_error("halfword start");
    read_expect(12'h020, 32'h0000_000f);
    check("no request from refused accesses", 64'(requests_seen), 64'd0);

    // BACK-TO-BACK WRITE AND READ
    @(negedge hclk);
    address_phase(1'b1, 12'h040, 3'd2);
    @(posedge hclk);
    @(negedge hclk);
    address_phase(1'b0, 12'h040, 3'd2);
    hwdata = 32'h0000_0033;
    @(posedge hclk);
    @(negedge hclk);
    bus_idle();
    @(posedge hclk);
    check("read after write", {32'd0, hrdata}, 64'h33);
    write_word(12'h040, 32'h40);

    // COMMANDS
    next_code = 4'd3;
    transfer(1'b1, 12'h004, 32'h0, 3'd2);
    check("start okay", {63'd0, read_error}, 64'd0);
    check("start request", 64'(requests_seen), 64'd1);
    check("start command", {61'd0, seen_command}, 64'd1);
    check("start holds the bus", {63'd0, data_cycles > 2}, 64'd1);
    read_expect(12'h014, 32'h13);

    next_code = 4'd0;
    transfer(1'b1, 12'h00c, 32'hffff_fff5, 3'd2);
    check("arm command", {56'd0, seen_command, seen_argument}, {56'd0, 3'd3, 5'd5});
    read_expect(12'h014, 32'h30);

    transfer(1'b1, 12'h008, 32'h0, 3'd2);
    check("abort command", {61'd0, seen_command}, 64'd2);
    read_expect(12'h014, 32'h20);

    // Debug read, then a write that leaves the read data.
    write_word(12'h100, 32'h0003_0511);
    write_word(12'h104, 32'h1234_5678);
    write_word(12'h108, 32'h55);
    next_data = 39'h5a_8765_4321;
    transfer(1'b1, 12'h10c, 32'h0, 3'd2);
    check("debug read command", {56'd0, seen_command, seen_argument}, {56'd0, 3'd4, 5'd0});
    read_expect(12'h014, 32'h40);
    read_expect(12'h110, 32'h8765_4321);
    read_expect(12'h114, 32'h5a);
    next_data = 39'h11_1111_1111;
    transfer(1'b1, 12'h10c, 32'h1, 3'd2);
    check("debug write command", {56'd0, seen_command, seen_argument}, {56'd0, 3'd4, 5'd1});
    read_expect(12'h110, 32'h8765_4321);
    next_code = 4'd9;
    next_data = 39'h22_2222_2222;
    transfer(1'b1, 12'h10c, 32'h0, 3'd2);
    read_expect(12'h014, 32'h49);
    read_expect(12'h110, 32'h8765_4321);
    check("debug payload", {20'd0, cfg_dbg_wdata, cfg_dbg_bank}, {20'd0, 39'h55_1234_5678, 5'h11});
    check("debug row", {53'd0, cfg_dbg_row}, 64'h305);

    // Core register reads.
    next_code = 4'd0;
    next_data = 39'h7f_fffe_1234;
    read_expect(12'h208, 32'h0002_1234);
    check("record read command", {56'd0, seen_command, seen_argument}, {56'd0, 3'd5, 5'd2});
    next_data = 39'h00_0000_abcd;
    read_expect(12'h220, 32'h0000_abcd);
    check("drops read command", {56'd0, seen_command, seen_argument}, {56'd0, 3'd5, 5'd8});
    read_expect(12'h24c, 32'h0000_abcd);
    check("parity read command", {56'd0, seen_command, seen_argument}, {56'd0, 3'd5, 5'd19});
    read_expect(12'h014, 32'h50);
    check("payload stable", {63'd0, payload_moved}, 64'd0);

    // Two commands back to back: the second waits for the first acknowledge to fall.
    requests_seen = 0;
    start_code = 4'd4;
    release_delay = 20;
    @(negedge hclk);
    address_phase(1'b1, 12'h004, 3'd2);
    @(posedge hclk);
    @(negedge hclk);
    address_phase(1'b1, 12'h00c, 3'd2);
    hwdata = 32'h0;
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);
    @(negedge hclk);
    bus_idle();
    hwdata = 32'h1;
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);
    check("back-to-back commands okay", {63'd0, hresp}, 64'd0);
    check("back-to-back requests", 64'(requests_seen), 64'd2);
    check("second command", {56'd0, seen_command, seen_argument}, {56'd0, 3'd3, 5'd1});
    read_expect(12'h014, 32'h30);
    start_code = 4'd0;
    release_delay = 0;

    // STATUS
    busy = 1'b1;
    armed = 1'b0;
    open = 1'b1;
    done = 1'b1;
    slot = 3'd5;
    settle();
    read_expect(12'h010, 32'h0000_00b5);
    busy = 1'b0;
    open = 1'b0;
    done = 1'b0;
    armed = 1'b1;
    settle();
    read_expect(12'h010, 32'h0000_00a2);

    // COMMANDS DURING A CORE RESET
    core_reset = 1'b1;
    settle();
    read_expect(12'h010, 32'h0000_00aa);
    requests_seen = 0;
    transfer(1'b1, 12'h004, 32'h0, 3'd2);
    expect_error("start in core reset");
    transfer(1'b0, 12'h200, 32'h0, 3'd2);
    expect_error("record read in core reset");
    write_word(12'h020, 32'h0000_0007);
    read_expect(12'h020, 32'h0000_0007);
    read_expect(12'h014, 32'h30);
    @(negedge clk);
    core_reset = 1'b0;
    settle();
    check("no request during the core reset", 64'(requests_seen), 64'd0);

    // The core reset rises while the command waits for its acknowledge.
    responder_stall = 1'b1;
    fork
      transfer(1'b1, 12'h00c, 32'h2, 3'd2);
      begin
        wait (request_sync);
        repeat (5) @(posedge clk);
        core_reset = 1'b1;
      end
    join
    expect_error("arm during a core reset");
    check("request dropped", {63'd0, request}, 64'd0);
    read_expect(12'h014, 32'h30);
    responder_stall = 1'b0;
    repeat (20) @(posedge clk);
    core_reset = 1'b0;
    settle();

    // FABRIC RESET DURING A COMMAND
    responder_stall = 1'b1;
    requests_seen = 0;
    fork
      transfer(1'b1, 12'h00c, 32'h4, 3'd2);
      begin
        wait (request);
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
        @(posedge hclk);
        #100ps;
        check("request drops on the first edge", {63'd0, request}, 64'd0);
        check("payload kept on the first edge", {56'd0, command, argument}, {56'd0, 3'd3, 5'd4});
        check("ready on the first edge", {63'd0, hreadyout}, 64'd1);
        check("registers kept on the first edge", {60'd0, cfg_lane_enable}, 64'h7);
        @(posedge hclk);
        #100ps;
        check("payload cleared on the second edge", {56'd0, command, argument}, 64'd0);
        check("registers cleared on the second edge", {60'd0, cfg_lane_enable}, 64'hf);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    responder_stall = 1'b0;
    read_expect(12'h020, 32'h0000_000f);
    read_expect(12'h014, 32'h0);
    // A command right after the fabric reset completes normally.
    next_code = 4'd0;
    transfer(1'b1, 12'h004, 32'h0, 3'd2);
    check("start after a fabric reset", {63'd0, read_error}, 64'd0);
    read_expect(12'h014, 32'h10);

    // SHADOW
    write_word(12'h020, 32'h0000_0206);
    write_word(12'h024, 32'h0000_0aaa);
    write_word(12'h028, 32'h0000_0035);
    write_word(12'h02c, 32'h0001_0f80);
    write_word(12'h030, 32'h0000_0071);
    write_word(12'h034, 32'h2011_3f01);
    write_word(12'h038, 32'h0000_0005);
    write_word(12'h044, 32'h0000_0021);
    write_word(12'h068, 32'h0000_8123);
    write_word(12'h08c, 32'h0000_0fff);
    write_word(12'h0b8, 32'h0000_0200);
    @(negedge clk);
    shadow_load = 1'b1;
    @(negedge clk);
    shadow_load = 1'b0;
    write_word(12'h020, 32'h0000_000f);
    check("shadow lanes", {57'd0, ref_lane, lane_enable}, {57'd0, 3'd2, 4'h6});
    check("shadow slots", {52'd0, lane_slot[3], lane_slot[2], lane_slot[1], lane_slot[0]}, 64'haaa);
    check("shadow timing loop", {57'd0, ki, kp}, {57'd0, 4'd3, 3'd5});
    check("shadow gain loop", {51'd0, gain_enable, kg, gain_target}, {51'd0, 1'b1, 4'hf, 8'h80});
    check("shadow equalizer", {59'd0, mu, adapt}, {59'd0, 4'd7, 1'b1});
    check("shadow target", {40'd0, h3, h2, h1, h0}, {40'd0, 6'h20, 6'h11, 6'h3f, 6'h01});
    check("shadow rel_shift", {61'd0, rel_shift}, 64'd5);
    check("shadow weight", {56'd0, weight[1]}, 64'h21);
    check("shadow phase", {48'd0, phase[2]}, 64'h8123);
    check("shadow gain", {52'd0, gain[3]}, 64'hfff);
    check("shadow coefficient", {54'd0, coef[6]}, 64'h200);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop;
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $stop;
  end

endmodule
