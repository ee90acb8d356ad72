`timescale 1ns/1ps
// Shifts known patterns through every scan chain of the mrc netlist and checks them at the scan outputs.
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int ALTERNATING = 64;

  int   length [CHAINS];             // flops on the chain
  bit   invert [CHAINS];             // odd count of inversions
  int   longest;
  int   pattern_bits;
  int   cycles;
  int   failures [CHAINS];
  int   compared [CHAINS];
  logic ones_seen [CHAINS];
  logic zeros_seen [CHAINS];

  // TESTER CLOCK
  // One 100 MHz clock drives both clock ports, as in shift mode.
  logic tester_clock = 1'b0;

  always #5 tester_clock = !tester_clock;

  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       hreadyout;
  logic       hresp;
  logic [31:0] hrdata;
  logic       so_valid;
  logic       so_first;
  logic       so_last;
  logic [1:0] so_dec;
  logic [9:0] so_rel;

  mrc dut (
    .clk       (tester_clock),
    .hclk      (tester_clock),
    .rst_n     (1'b0),
    .hresetn   (1'b0),
    .cap_valid (1'b0),
    .cap_first (1'b0),
    .cap_last  (1'b0),
    .cap_data  (36'd0),
    .so_valid  (so_valid),
    .so_first  (so_first),
    .so_last   (so_last),
    .so_dec    (so_dec),
    .so_rel    (so_rel),
    .so_ready  (1'b0),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  // Alternating bits, then walking ones and walking zeros, then pseudo-random
  // bits. Phase, spacing and seed differ by chain, so that crossed chains fail.
  function automatic logic pattern(int chain, int index);
    int          spacing;
    int          walk_end;
    int unsigned state;
    spacing = 13 + chain;
    walk_end = ALTERNATING + 2 * 16 * spacing;
    if (index < ALTERNATING)
      return 1'((index + chain) % 2);
    if (index < ALTERNATING + 16 * spacing)
      return 1'((index - ALTERNATING) % spacing == 0);
    if (index < walk_end)
      return 1'((index - ALTERNATING) % spacing != 0);
    state = 32'h9E37_79B9 * unsigned'(index + 1) + 32'h85EB_CA6B * unsigned'(chain + 1);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[0];
  endfunction

  // SHIFT AND COMPARE
  // A bit driven after falling edge n is taken by the first flop at rising
  // edge n + 1 and shows at the scan output after rising edge n + length.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 1'b0;
      if (length[chain] > longest) longest = length[chain];
      failures[chain] = 0;
      compared[chain] = 0;
      ones_seen[chain] = 1'b0;
      zeros_seen[chain] = 1'b0;
    end
    pattern_bits = longest + ALTERNATING;
    cycles = pattern_bits + longest;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end

    for (int edge_index = 1; edge_index < cycles; edge_index++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          logic expected;
          expected = pattern(chain, edge_index - length[chain]) ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain]) ones_seen[chain] = 1'b1;
          else zeros_seen[chain] = 1'b1;
          if (scan_out[chain] !== expected) begin
            if (failures[chain] < 5)
              $display("chain %0d: bit %0d shifted in, %b seen after %0d cycles, %b expected", chain,
                       edge_index - length[chain], scan_out[chain], length[chain], expected);
            failures[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_index);
      end
    end

    report();
  end

  // RESULT
  task automatic report();
    int failed_chains;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", compared[chain], failures[chain]);
      if (failures[chain] > 0 || compared[chain] < pattern_bits || !ones_seen[chain] || !zeros_seen[chain])
        failed_chains++;
    end
    if (failed_chains > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  endtask

endmodule
