// Smoke test of the whole block: configuration, two captured records, a pass and an aborted pass.
module mrc_smoke_tb;

  import mrc_model_pkg::*;

  // CLOCKS
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    forever begin
      #470ps clk = 1'b1;
      #471ps clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever #2ns hclk = !hclk;
  end

  // DESIGN
  logic        rst_n;
  logic        hresetn;
  logic        cap_valid;
  logic        cap_first;
  logic        cap_last;
  logic [35:0] cap_data;
  logic        so_valid;
  logic        so_first;
  logic        so_last;
  logic [1:0]  so_dec;
  logic [9:0]  so_rel;
  logic        so_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en;
  logic [7:0]  scan_out;

  mrc dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .hclk     (hclk),
    .hresetn  (hresetn),
    .cap_valid(cap_valid),
    .cap_first(cap_first),
    .cap_last (cap_last),
    .cap_data (cap_data),
    .so_valid (so_valid),
    .so_first (so_first),
    .so_last  (so_last),
    .so_dec   (so_dec),
    .so_rel   (so_rel),
    .so_ready (so_ready),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hreadyout),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (scan_out)
  );

  // RESULTS
  int passed;
  int failed;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
    end
  endtask

  // REFERENCE
  mrc_config_t   configuration;
  capture_model  capture;
  mrc_pass_model pass;

  // AHB MASTER
  logic [31:0] read_data;
  logic        read_error;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);
    read_data = hrdata;
    read_error = hresp;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data);
    check($sformatf("write 0x%03h", address), {63'd0, read_error}, 64'd0);
    configuration = config_with_register(configuration, address, data);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    transfer(1'b0, address, '0);
    check($sformatf("read 0x%03h", address), {31'd0, read_error, read_data}, {32'd0, expected});
  endtask

  task automatic command(input logic [11:0] address, input logic [31:0] data, input logic [3:0] code);
    transfer(1'b1, address, data);
    check($sformatf("command 0x%03h okay", address), {63'd0, read_error}, 64'd0);
    read_expect(12'h014, {25'd0, address == 12'h004 ? 3'd1 : address == 12'h008 ? 3'd2 :
                          address == 12'h00c ? 3'd3 : 3'd4, code});
  endtask

  // CAPTURE PORT
  task automatic stream_record(input int length);
    bit [35:0] data;
    for (int word = 0; word < length; word++) begin
      for (int sample = 0; sample < 6; sample++) begin
        data[6 * sample +: 6] = 6'($urandom_range(0, 40)) - 6'd20;
      end
      @(negedge clk);
      cap_valid = 1'b1;
      cap_first = word == 0;
      cap_last = word == length - 1;
      cap_data = data;
      capture.capture(word == 0, word == length - 1, data);
      // A gap now and then, as the read channel leaves them.
      if (word % 5 == 4) begin
        @(negedge clk);
        cap_valid = 1'b0;
      end
    end
    @(negedge clk);
    cap_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic capture_record(input int slot, input int length);
    command(12'h00c, 32'(slot), 4'd0);
    void'(capture.arm(slot, '0));
    stream_record(length);
  endtask

  // SOFT OUTPUT
  soft_pair_t received [$];
  logic       ready_random;

  always @(negedge clk) begin
    so_ready <= ready_random ? 1'($urandom_range(0, 3) != 0) : 1'b1;
  end

  realtime    last_transfer;

  always @(posedge clk) begin
    if (so_valid && so_ready) begin
      received.push_back('{so_first, so_last, so_dec, so_rel});
      last_transfer <= $realtime;
    end
  end

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    do begin
      repeat (40) @(posedge hclk);
      transfer(1'b0, 12'h010, '0);
      cycles++;
    end while (read_data[0] && cycles < limit);
    check("pass ends", {63'd0, read_data[0]}, 64'd0);
  endtask

  task automatic compare_pass(input string what);
    check({what, " pair count"}, 64'(received.size()), 64'(pass.pairs.size()));
    for (int index = 0; index < received.size() && index < pass.pairs.size(); index++) begin
      check($sformatf("%s pair %0d", what, index), {50'd0, received[index]}, {50'd0, pass.pairs[index]});
    end
  endtask

  // TESTS
  initial begin
    int length;
    int overhead;
    realtime start_end;
    logic [38:0] planted;

    passed = 0;
    failed = 0;
    configuration = reset_config();
    capture = new();
    pass = new();
    ready_random = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    cap_valid = 1'b0;
    cap_first = 1'b0;
    cap_last = 1'b0;
    cap_data = '0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hwdata = '0;

    // RESET
    repeat (20) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge hclk);
    check("so_valid after reset", {63'd0, so_valid}, 64'd0);
    read_expect(12'h010, 32'h0);
    read_expect(12'h000, 32'h4d52_4301);

    // CONFIGURATION
    write_register(12'h020, 32'h0000_0003);        // lanes 0 and 1, reference lane 0
    write_register(12'h024, 32'h0000_0614);        // lane 0 on slot 4, lane 1 on slot 2
    write_register(12'h030, 32'h0000_0011);        // adapting equalizer
    write_register(12'h044, 32'h0000_0050);
    write_register(12'h064, 32'h0000_1180);
    write_register(12'h0a4, 32'h0000_03f0);

    // A start without records is refused.
    command(12'h004, 32'h0, 4'd5);

    // CAPTURE
    capture_record(4, 40);
    read_expect(12'h210, capture.record_register(4));
    capture_record(2, 30);
    read_expect(12'h208, capture.record_register(2));
    read_expect(12'h220, 32'h0);
    read_expect(12'h010, 32'h0000_0040);           // slot 2, idle

    // Plant a parity error in word 7 of slot 2 (bank 7, row 2) and read it back.
    planted = capture.debug_read(7, 2) ^ 39'h1;
    write_register(12'h100, 32'h0000_0207);
    write_register(12'h104, planted[31:0]);
    write_register(12'h108, 32'(planted[38:32]));
    command(12'h10c, 32'h1, 4'd0);
    capture.debug_write(7, 2, planted);
    command(12'h10c, 32'h0, 4'd0);
    read_expect(12'h110, planted[31:0]);
    read_expect(12'h114, 32'(planted[38:32]));
    write_register(12'h100, 32'h0000_0212);
    command(12'h10c, 32'h0, 4'd9);

    // Arm refused while the record of a pass is read, checked below; an arm of slot 7 is refused here.
    command(12'h00c, 32'h7, 4'd8);

    // PASS
    pass.run_capture(configuration, capture);
    received.delete();
    ready_random = 1'b1;
    command(12'h004, 32'h0, 4'd0);
    command(12'h00c, 32'h2, 4'd7);
    command(12'h004, 32'h0, 4'd3);
    wait_idle(100);
    ready_random = 1'b0;
    compare_pass("pass");
    read_expect(12'h010, 32'h0000_0050);           // done
    read_expect(12'h240, 32'(pass.parity_errors[0]));
    read_expect(12'h244, 32'(pass.parity_errors[1]));
    check("parity error seen", 64'(pass.parity_errors[1]), 64'd1);

    // ABORTED PASS
    received.delete();
    command(12'h004, 32'h0, 4'd0);
    repeat (30) @(posedge hclk);
    command(12'h008, 32'h0, 4'd0);
    read_expect(12'h010, 32'h0000_0050);
    length = received.size();
    repeat (100) @(posedge clk);
    check("no pairs after the abort", 64'(received.size() - length), 64'd0);
    check("pairs before the abort", 64'(length > 0), 64'd1);
    check("aborted pass starts with so_first", {63'd0, received.size() > 0 && received[0].first}, 64'd1);

    // A pass after the abort delivers the whole record again, here with so_ready held high.
    received.delete();
    transfer(1'b1, 12'h004, 32'h0);
    start_end = $realtime;
    read_expect(12'h014, 32'h10);
    wait_idle(100);
    compare_pass("pass after abort");
    overhead = int'((last_transfer - start_end) / 941ps) - received.size();
    $display("pass of %0d pairs: %0d cycles beyond the transfers", received.size(), overhead);
    check("pass overhead within 68 cycles", 64'(overhead <= 68), 64'd1);

    // START REFUSALS
    write_register(12'h020, 32'h0000_0102);        // reference lane 1, lane 0 off
    command(12'h004, 32'h0, 4'd0);
    wait_idle(100);
    write_register(12'h020, 32'h0000_0002);
    command(12'h004, 32'h0, 4'd4);
    write_register(12'h020, 32'h0000_0003);
    write_register(12'h024, 32'h0000_0624);        // lanes 0 and 1 on slot 4
    command(12'h004, 32'h0, 4'd1);
    write_register(12'h024, 32'h0000_0614);
    command(12'h00c, 32'h2, 4'd0);
    void'(capture.arm(2, '0));
    command(12'h004, 32'h0, 4'd2);

    // ARM WHILE A RECORD IS OPEN
    fork
      stream_record(60);
      begin
        repeat (20) @(posedge clk);
        command(12'h00c, 32'h3, 4'd6);
      end
    join
    read_expect(12'h208, capture.record_register(2));
    read_expect(12'h010, 32'h0000_0050);           // slot 2, idle, done
    command(12'h004, 32'h0, 4'd0);

    // CORE RESET DURING THE PASS
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #100ps;
    check("so_valid falls in the first reset cycle", {63'd0, so_valid}, 64'd0);
    repeat (8) @(posedge hclk);
    transfer(1'b1, 12'h004, 32'h0);
    check("start in core reset", {63'd0, read_error}, 64'd1);
    read_expect(12'h020, 32'h0000_0003);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    read_expect(12'h010, 32'h0);
    read_expect(12'h210, 32'h0);
    command(12'h004, 32'h0, 4'd5);
    check("scan_out", {56'd0, scan_out}, 64'd0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop;
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $stop;
  end

endmodule
