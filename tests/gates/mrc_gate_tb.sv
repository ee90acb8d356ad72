`timescale 1ns/1ps
// Testbench of mrc that counts the edges of its three root gated clocks in idle, capture, a pass and an abort.

// GATE PROBES
// A probe is bound into every clock gate cell and finds its root gate by the instance name, which
// holds u_gate_bank, u_gate_lane or u_gate_back both in the RTL and in a flattened netlist, where
// the gated clock nets themselves lose their names.
package mrc_gate_count_pkg;
  localparam int BANK = 0;
  localparam int LANE = 1;
  localparam int BACK = 2;

  longint edges [3] = '{default: 0};
  int     probes [3] = '{default: 0};

  function automatic int gate_of(string path);
    string names [3] = '{"u_gate_bank", "u_gate_lane", "u_gate_back"};
    for (int gate = 0; gate < 3; gate++) begin
      for (int at = 0; at + names[gate].len() <= path.len(); at++) begin
        if (path.substr(at, at + names[gate].len() - 1) == names[gate]) return gate;
      end
    end
    return -1;
  endfunction
endpackage

module mrc_gate_probe (
  input logic gclk
);
  int gate = -1;

  initial begin
    gate = mrc_gate_count_pkg::gate_of($sformatf("%m"));
    if (gate >= 0) mrc_gate_count_pkg::probes[gate]++;
  end

  always @(posedge gclk) begin
    if (gate >= 0) mrc_gate_count_pkg::edges[gate]++;
  end
endmodule

bind ICGx1_ASAP7_75t_L mrc_gate_probe u_gate_probe (.gclk(GCLK));

module mrc_gate_tb;
  import mrc_gate_count_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_START = 12'h004;
  localparam logic [11:0] ADDR_ABORT = 12'h008;
  localparam logic [11:0] ADDR_ARM = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CMD_RESULT = 12'h014;
  localparam logic [11:0] ADDR_RECORD = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4301;

  // SEQUENCE SIZES
  localparam int LANES = 4;                  // lanes 0 to 3 on slots 0 to 3 after reset
  localparam int RECORD_WORDS = 32;
  localparam int PAIRS = 3 * RECORD_WORDS;
  localparam int RESET_CYCLES = 24;
  localparam int RESET_SETTLE = 6;           // edges after rst_n rises before the gates must be shut
  localparam int IDLE_CYCLES = 400;
  localparam int ARMED_CYCLES = 32;
  localparam int OPEN_GAP_CYCLES = 16;
  localparam int CAPTURE_STOP = 12;          // edges from the last capture word to a shut bank gate
  localparam int PASS_STOP = 8;              // edges from the last pair's transfer to three shut gates
  localparam int ABORT_STOP = 8;             // edges from the end of the abort's data phase
  localparam int ABORT_AFTER = 40;
  localparam int PASS_LIMIT = 4000;

  // PLUSARGS
  int  seed;
  real period_ns;
  int  clk_ps;
  int  clk_high_ps;
  int  hclk_offset_ps;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_ps / 2;
    hclk_offset_ps = 300 + (seed * 1733) % 3400;
  end

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #((clk_ps - clk_high_ps) / 1000.0);
    end
  end

  initial begin
    #0.001;
    #((hclk_offset_ps - 1) / 1000.0);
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
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // EDGE COUNTERS
  // The gated clocks rise a delta after clk, so the edge of the last gated pulse is
  // taken at the following falling edge of clk, when every counter has settled.
  longint clk_edges = 0;
  longint bank_seen = 0;
  longint lane_seen = 0;
  longint back_seen = 0;
  longint bank_last = -1;
  longint lane_last = -1;
  longint back_last = -1;

  int     pairs = 0;
  bit     first_marked = 1'b0;
  longint last_pair_edge = -1;

  always @(posedge clk) begin
    clk_edges++;
    if (so_valid === 1'b1 && so_ready) begin
      if (pairs == 0) first_marked = so_first;
      pairs++;
      if (so_last) last_pair_edge = clk_edges;
    end
  end

  always @(negedge clk) begin
    if (edges[BANK] != bank_seen) bank_last = clk_edges;
    if (edges[LANE] != lane_seen) lane_last = clk_edges;
    if (edges[BACK] != back_seen) back_last = clk_edges;
    bank_seen = edges[BANK];
    lane_seen = edges[LANE];
    back_seen = edges[BACK];
  end

  // WINDOWS
  // A window opens and closes at a falling edge of clk and covers the rising edges between.
  typedef enum {STOPPED, RUNNING, FREE} rule_t;

  int     failures = 0;
  int     windows = 0;
  longint window_clk;
  longint window_bank;
  longint window_lane;
  longint window_back;

  function automatic void miss(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  function automatic void open_window();
    window_clk = clk_edges;
    window_bank = edges[BANK];
    window_lane = edges[LANE];
    window_back = edges[BACK];
  endfunction

  function automatic string rule_name(rule_t rule);
    return rule == STOPPED ? "stopped" : rule == RUNNING ? "running" : "free";
  endfunction

  function automatic void judge(string window, string gate, rule_t rule, longint edges, longint cycles);
    if (rule == STOPPED && edges != 0 || rule == RUNNING && edges != cycles)
      miss($sformatf("%s clock ran on %0d of %0d edges in window '%s', where it must be %s", gate, edges, cycles,
                     window, rule_name(rule)));
  endfunction

  function automatic void close_window(string window, rule_t bank, rule_t lane, rule_t back);
    longint cycles;
    cycles = clk_edges - window_clk;
    windows++;
    $display("window '%s': %0d edges, bank %0d, lane %0d, back %0d", window, cycles, edges[BANK] - window_bank,
             edges[LANE] - window_lane, edges[BACK] - window_back);
    judge(window, "bank", bank, edges[BANK] - window_bank, cycles);
    judge(window, "lane", lane, edges[LANE] - window_lane, cycles);
    judge(window, "back", back, edges[BACK] - window_back, cycles);
    if (cycles == 0) miss($sformatf("window '%s' is empty", window));
  endfunction

  function automatic string shut_edge(longint last, longint event_edge);
    return last > event_edge ? $sformatf("+%0d", last - event_edge) : last == event_edge ? "0" : "earlier";
  endfunction

  // An idle window opens a bounded number of edges after its event, by which every gate must be
  // shut. Bus accesses may run inside it, because it closes by the edge count.
  longint idle_event;
  int     idle_stop;

  task automatic begin_idle(longint event_edge, int stop);
    idle_event = event_edge;
    idle_stop = stop;
    while (clk_edges < event_edge + stop) @(negedge clk);
    open_window();
  endtask

  task automatic end_idle(string window);
    if (clk_edges > window_clk + IDLE_CYCLES) miss($sformatf("bus traffic outlasted window '%s'", window));
    while (clk_edges < window_clk + IDLE_CYCLES) @(negedge clk);
    close_window(window, STOPPED, STOPPED, STOPPED);
    $display("shut before '%s': bank %s, lane %s, back %s (bound %0d)", window, shut_edge(bank_last, idle_event),
             shut_edge(lane_last, idle_event), shut_edge(back_last, idle_event), idle_stop);
  endtask

  // AHB-LITE MASTER
  logic [31:0] read_data;
  logic        read_error;

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    read_data = hrdata;
    read_error = hresp;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    transfer(1'b1, address, data);
    if (read_error !== 1'b0) miss($sformatf("write of 0x%03h ended with ERROR", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    transfer(1'b0, address, 32'd0);
    if (read_error !== 1'b0 || (read_data & mask) !== expected)
      miss($sformatf("%s: 0x%03h reads 0x%08h (response %b), expected 0x%08h under mask 0x%08h", what, address,
                     read_data, read_error, expected, mask));
  endtask

  task automatic command(logic [11:0] address, logic [31:0] data, logic [2:0] code, string what);
    write_register(address, data);
    read_expect(ADDR_CMD_RESULT, 32'h7F, {25'd0, code, 4'd0}, {what, " accepted"});
  endtask

  // CAPTURE
  logic [31:0] random_state;

  function automatic logic [35:0] random_word();
    logic [35:0] word;
    for (int part = 0; part < 2; part++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      word = {word[17:0], random_state[17:0]};
    end
    return word;
  endfunction

  // Words change at the falling edge of clk. The record pauses halfway with the record open.
  task automatic send_record(output longint last_edge);
    for (int word = 0; word < RECORD_WORDS; word++) begin
      if (word == RECORD_WORDS / 2) begin
        cap_valid = 1'b0;
        repeat (OPEN_GAP_CYCLES) @(negedge clk);
      end
      cap_valid = 1'b1;
      cap_first = word == 0;
      cap_last = word == RECORD_WORDS - 1;
      cap_data = random_word();
      @(negedge clk);
    end
    last_edge = clk_edges;
    cap_valid = 1'b0;
    cap_first = 1'b0;
    cap_last = 1'b0;
    cap_data = '0;
  endtask

  task automatic capture_slot(int slot, output longint last_edge);
    string name;
    name = $sformatf("slot %0d", slot);
    command(ADDR_ARM, 32'(slot), 3'd3, {"arm of ", name});
    @(negedge clk);
    open_window();
    repeat (ARMED_CYCLES) @(posedge clk);
    @(negedge clk);
    close_window({name, " armed"}, RUNNING, STOPPED, STOPPED);
    open_window();
    send_record(last_edge);
    close_window({name, " open"}, RUNNING, FREE, STOPPED);
  endtask

  // PASS
  task automatic start_pass();
    pairs = 0;
    first_marked = 1'b0;
    last_pair_edge = -1;
    write_register(ADDR_START, 32'd0);
    @(negedge clk);
    open_window();
  endtask

  // SEQUENCE
  initial begin
    longint last_edge;
    int     waited;

    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0) random_state = 1;

    @(posedge clk);
    foreach (probes[gate]) begin
      if (probes[gate] != 1)
        miss($sformatf("%0d clock gate cells found for root gate %0d, expected one", probes[gate], gate));
    end

    // RESET
    // Every enable includes the synchronized core reset, so all three clocks run in it.
    repeat (RESET_CYCLES - 8) @(posedge clk);
    @(negedge clk);
    open_window();
    repeat (8) @(posedge clk);
    @(negedge clk);
    close_window("core reset", RUNNING, RUNNING, RUNNING);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    last_edge = clk_edges;

    // IDLE AFTER RESET
    begin_idle(last_edge, RESET_SETTLE);
    repeat (20) @(posedge hclk);
    read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_expect(ADDR_STATUS, 32'h0F, 32'h0, "STATUS idle after reset");
    end_idle("idle after reset");

    // CAPTURE
    for (int slot = 0; slot < LANES; slot++) capture_slot(slot, last_edge);
    begin_idle(last_edge, CAPTURE_STOP);
    repeat (20) @(posedge hclk);
    read_expect(ADDR_STATUS, 32'h07, 32'h0, "STATUS idle after capture");
    read_expect(ADDR_RECORD, 32'h3_1FFF, 32'h1_0000 | RECORD_WORDS, "RECORD[0]");
    end_idle("idle after capture");

    // PASS
    // The pass runs from the start's acknowledge to the last pair's transfer, and every gate includes it.
    start_pass();
    waited = 0;
    while (last_pair_edge < 0 && waited < PASS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (last_pair_edge < 0) miss($sformatf("no last pair within %0d edges of the start", PASS_LIMIT));
    else close_window("pass", RUNNING, RUNNING, RUNNING);
    if (pairs != PAIRS || !first_marked)
      miss($sformatf("pass delivered %0d pairs, expected %0d, first with so_first %b", pairs, PAIRS, first_marked));
    begin_idle(last_pair_edge, PASS_STOP);
    read_expect(ADDR_CMD_RESULT, 32'h7F, 32'h10, "start accepted");
    read_expect(ADDR_STATUS, 32'h17, 32'h10, "STATUS done after pass");
    end_idle("idle after pass");

    // ABORT
    start_pass();
    repeat (ABORT_AFTER) @(posedge clk);
    @(negedge clk);
    close_window("pass before abort", RUNNING, RUNNING, RUNNING);
    if (last_pair_edge >= 0) miss("pass ended before the abort");
    write_register(ADDR_ABORT, 32'd0);
    @(negedge clk);
    begin_idle(clk_edges, ABORT_STOP);
    read_expect(ADDR_CMD_RESULT, 32'h7F, 32'h20, "abort accepted");
    read_expect(ADDR_STATUS, 32'h17, 32'h10, "STATUS done after abort");
    end_idle("idle after abort");
    if (last_pair_edge >= 0) miss("last pair delivered after the abort");

    $display("SUMMARY seed=%0d windows=%0d failures=%0d edges=%0d", seed, windows, failures, clk_edges);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d misses", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #50us;
    miss($sformatf("watchdog after %0d core edges", clk_edges));
    $finish;
  end

endmodule
