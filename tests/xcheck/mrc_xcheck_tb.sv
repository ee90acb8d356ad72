`timescale 1ns/1ps
// Four-state run of mrc that fails on an unknown control output once the resets have acted.
module mrc_xcheck_tb;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_START = 12'h004;
  localparam logic [11:0] ADDR_ARM = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CMD_RESULT = 12'h014;
  localparam logic [11:0] ADDR_LANE_EN = 12'h020;
  localparam logic [11:0] ADDR_DBG_ADDR = 12'h100;
  localparam logic [11:0] ADDR_DBG_CMD = 12'h10C;
  localparam logic [11:0] ADDR_DBG_RDATA_LO = 12'h110;
  localparam logic [11:0] ADDR_RECORD = 12'h200;
  localparam int RECORD_WORDS = 4;
  localparam int PAIRS = 3 * RECORD_WORDS;

  // CLOCKS
  // The fabric clock starts at an offset, so the two clocks slide.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.470;
      clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    #1.3;
    forever begin
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #2.0;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        cap_valid = 1'b0;
  logic        cap_first = 1'b0;
  logic        cap_last = 1'b0;
  logic [35:0] cap_data = '0;
  logic        so_valid;
  logic        so_first;
  logic        so_last;
  logic [1:0]  so_dec;
  logic [9:0]  so_rel;
  logic        so_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  mrc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .cap_valid (cap_valid),
    .cap_first (cap_first),
    .cap_last  (cap_last),
    .cap_data  (cap_data),
    .so_valid  (so_valid),
    .so_first  (so_first),
    .so_last   (so_last),
    .so_dec    (so_dec),
    .so_rel    (so_rel),
    .so_ready  (so_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // JUDGEMENT
  // The core side is judged from the third edge after its synchronized reset
  // rises, and the fabric side once hresetn has been low for two edges. The
  // marks of a pair, like its data, mean something only while so_valid is high.
  int  unknowns = 0;
  int  idle_marks_unknown = 0;
  int  core_edges = 0;
  int  fabric_edges = 0;
  int  pairs = 0;
  bit  finished = 1'b0;

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= 20) $error("[%0t] %s is unknown", $realtime, what);
  endfunction

  always @(posedge clk) begin
    core_edges++;
    if (core_edges > 4) begin
      if ($isunknown(so_valid)) unknown("so_valid");
      if (so_valid === 1'b1 && $isunknown({so_first, so_last})) unknown("so_first or so_last with so_valid");
      if (so_valid === 1'b1 && $isunknown({so_dec, so_rel})) unknown("so_dec or so_rel with so_valid");
      if (so_valid === 1'b0 && $isunknown({so_first, so_last})) idle_marks_unknown++;
      if (so_valid === 1'b1 && so_ready) pairs++;
    end
  end

  always @(posedge hclk) begin
    fabric_edges++;
    if (fabric_edges > 2) begin
      if ($isunknown(hreadyout)) unknown("hreadyout");
      if ($isunknown(hresp)) unknown("hresp");
    end
  end

  // AHB-LITE MASTER
  // Inputs change a quarter of a fabric period after the edge.
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                          output logic response);
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    do @(posedge hclk);
    while (hreadyout !== 1'b1);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    do @(posedge hclk);
    while (hreadyout !== 1'b1);
    read_data = hrdata;
    response = hresp;
    if (!write && $isunknown(read_data)) unknown($sformatf("hrdata at the end of a read of 0x%03h", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        response;
    transfer(1'b1, address, data, ignored, response);
    if (response !== 1'b0) $error("write of 0x%03h ended with ERROR", address);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, 32'd0, data, response);
    if (response !== 1'b0) $error("read of 0x%03h ended with ERROR", address);
  endtask

  task automatic expect_accepted(string command);
    logic [31:0] result;
    read_register(ADDR_CMD_RESULT, result);
    if (result[3:0] !== 4'd0) $error("%s refused with code %0d", command, result[3:0]);
  endtask

  // CAPTURE
  task automatic capture_record();
    for (int word = 0; word < RECORD_WORDS; word++) begin
      @(posedge clk);
      #0.19;
      cap_valid = 1'b1;
      cap_first = word == 0;
      cap_last = word == RECORD_WORDS - 1;
      cap_data = {6{6'(5 * word + 3)}};
    end
    @(posedge clk);
    #0.19;
    cap_valid = 1'b0;
    cap_first = 1'b0;
    cap_last = 1'b0;
    cap_data = '0;
  endtask

  // SEQUENCE
  // Both resets, an arm and a short record on slot 0, a one-lane pass, and
  // reads of the fabric, of a core register and of a bank.
  initial begin
    logic [31:0] data;
    repeat (20) @(posedge clk);
    #0.19;
    rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (12) @(posedge hclk);

    read_register(ADDR_ID, data);
    write_register(ADDR_LANE_EN, 32'h0000_0001);
    write_register(ADDR_ARM, 32'd0);
    expect_accepted("arm");
    capture_record();
    repeat (4) @(posedge hclk);
    write_register(ADDR_START, 32'd0);
    expect_accepted("start");

    wait (pairs == PAIRS);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_RECORD, data);
    if (data[16] !== 1'b1 || data[12:0] !== 13'(RECORD_WORDS)) $error("RECORD[0] reads 0x%08h", data);
    write_register(ADDR_DBG_ADDR, 32'd0);
    write_register(ADDR_DBG_CMD, 32'd0);
    read_register(ADDR_DBG_RDATA_LO, data);
    if (data[5:0] !== 6'd3) $error("bank 0 row 0 reads 0x%08h", data);
    repeat (8) @(posedge hclk);
    finished = 1'b1;
  end

  // RESULT
  initial begin
    wait (finished);
    $display("SUMMARY core_cycles=%0d fabric_cycles=%0d pairs=%0d unknowns=%0d marks_unknown_without_valid=%0d", core_edges,
             fabric_edges, pairs, unknowns, idle_marks_unknown);
    if (unknowns == 0 && pairs == PAIRS) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog: the run did not finish after 5 us, with %0d of %0d pairs", pairs, PAIRS);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
