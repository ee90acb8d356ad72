`timescale 1ns/1ps
// The testbench run with every read of the lanes timed from address register to sample register.
module mrc_latency_tb;

  localparam int LANES = 4;
  localparam int BANKS = 18;
  localparam int LATENCY = 6;

  typedef struct {
    longint      cycle;                   // clk edge that loaded the address register
    real         time_ns;
    int          bank;
    logic [35:0] sample;                  // the word's sample bits as the SRAM holds them
  } read_t;

  mrc_tb bench ();

  // FAULT INPUT
  // +latency_fault_bank=N holds the SRAM output of bank N back by one cycle.
  function automatic int fault_bank();
    int bank;
    if (!$value$plusargs("latency_fault_bank=%d", bank)) bank = -1;
    return bank;
  endfunction

  // LANE REGISTERS
  wire              issued [LANES];
  wire [4:0]        issued_bank [LANES];
  wire [10:0]       issued_row [LANES];
  wire              sampled [LANES];
  wire [35:0]       sample [LANES];
  wire              cleared [LANES];
  wire [38:0]       stored [LANES][BANKS];

  for (genvar l = 0; l < LANES; l++) begin : lane
    assign issued[l] = bench.dut.lane[l].u_lane.u_fetch.rd_valid;
    assign issued_bank[l] = bench.dut.lane[l].u_lane.u_fetch.rd_bank;
    assign issued_row[l] = bench.dut.lane[l].u_lane.u_fetch.rd_row;
    assign sampled[l] = bench.dut.lane[l].u_lane.u_fetch.sample_valid;
    assign sample[l] = bench.dut.lane[l].u_lane.u_fetch.sample;
    assign cleared[l] = bench.dut.lane[l].u_lane.u_fetch.reset || bench.dut.lane[l].u_lane.u_fetch.abort
                     || bench.dut.lane[l].u_lane.u_fetch.start;

    for (genvar b = 0; b < BANKS; b++) begin : bank
      assign stored[l][b] = bench.dut.u_crossbar.bank[b].u_bank.u_ram.memory[issued_row[l]];
    end
  end

  // BANK FAULT
  // The force goes on the crossbar's copy of the macro output, so the macro itself still
  // drives rd_out and the delay stage reads the true word.
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [38:0] held;

    always @(posedge bench.dut.clk_bank) held <= bench.dut.u_crossbar.bank[b].u_bank.u_ram.rd_out;

    initial begin
      if (fault_bank() == b) begin
        $display("latency fault: bank %0d SRAM output held back by one cycle", b);
        force bench.dut.u_crossbar.bank[b].ram_data = held;
      end
    end
  end

  // CYCLE COUNT
  // Counted on the falling edge, so that a rising edge of the gated lane clock reads a
  // settled count.
  longint cycle = 0;

  always @(negedge bench.dut.clk) cycle++;

  // TIMING
  read_t  in_flight [LANES][$];
  int     reads [LANES][BANKS];
  int     least [LANES][BANKS];
  int     most [LANES][BANKS];
  int     lost [LANES][BANKS];
  int     strays [LANES];                 // samples that match no read in flight
  int     discarded = 0;                  // in flight at a start, abort or reset
  int     outside = 0;                    // bank number 18 or above
  longint last_edge = -1;
  real    last_edge_ns = 0.0;
  longint first_bad = -1;                 // issue cycle of the earliest read that failed
  string  first_bad_text = "";

  // The first failure names the cause, since a lost word can upset the lane and later reads.
  function automatic void note_bad(int l, read_t read, string what);
    if (first_bad < 0 || read.cycle < first_bad) begin
      first_bad = read.cycle;
      first_bad_text = $sformatf("bank %0d lane %0d, issued at %0.3f ns, %s", read.bank, l, read.time_ns, what);
    end
  endfunction

  function automatic void take_sample(int l, longint at);
    int    position;
    read_t read;
    int    cycles;

    position = -1;
    for (int index = 0; index < in_flight[l].size() && position < 0; index++) begin
      if (in_flight[l][index].sample === sample[l]) position = index;
    end
    if (position < 0) begin
      strays[l]++;
      return;
    end

    repeat (position) begin
      read = in_flight[l].pop_front();
      lost[l][read.bank]++;
      note_bad(l, read, "word never reached the sample register");
    end

    // The address register counts as cycle 1, so a read that reaches the sample register
    // five edges later has a latency of six.
    read = in_flight[l].pop_front();
    cycles = int'(at - read.cycle) + 1;
    if (reads[l][read.bank] == 0 || cycles < least[l][read.bank]) least[l][read.bank] = cycles;
    if (reads[l][read.bank] == 0 || cycles > most[l][read.bank]) most[l][read.bank] = cycles;
    reads[l][read.bank]++;
    if (cycles != LATENCY) note_bad(l, read, $sformatf("%0d cycles", cycles));
  endfunction

  // Every lane register is read just ahead of a lane clock edge, so the values are the ones
  // loaded at the previous lane edge (last_edge), and start, abort and reset are the ones
  // that act on this edge.
  always @(posedge bench.dut.clk_lane) begin
    for (int l = 0; l < LANES; l++) begin
      if (last_edge >= 0 && sampled[l] === 1'b1) take_sample(l, last_edge);

      if (last_edge >= 0 && issued[l] === 1'b1) begin
        if (issued_bank[l] >= 5'(BANKS)) begin
          outside++;
        end else begin
          in_flight[l].push_back('{cycle: last_edge, time_ns: last_edge_ns, bank: int'(issued_bank[l]),
                                   sample: stored[l][issued_bank[l]][35:0]});
        end
      end

      if (cleared[l] !== 1'b0) begin
        discarded += in_flight[l].size();
        in_flight[l].delete();
      end
    end
    last_edge = cycle;
    last_edge_ns = $realtime;
  end

  // REPORT
  final begin
    int    total;
    int    lost_total;
    int    stray_total;
    int    bad_cells;
    string line;
    string failing;
    string lanes;

    total = 0;
    lost_total = 0;
    stray_total = 0;
    bad_cells = 0;
    failing = "";

    for (int l = 0; l < LANES; l++) begin
      for (int index = 0; index < in_flight[l].size(); index++) begin
        lost[l][in_flight[l][index].bank]++;
        note_bad(l, in_flight[l][index], "word never reached the sample register");
      end
    end

    $display("READ LATENCY in clk cycles, from the lane address register to the sample register");
    line = "bank";
    for (int l = 0; l < LANES; l++) line = {line, $sformatf("   lane %0d            ", l)};
    $display("%s", line);
    line = "    ";
    for (int l = 0; l < LANES; l++) line = {line, "   min max reads lost"};
    $display("%s", line);

    for (int b = 0; b < BANKS; b++) begin
      line = $sformatf("%4d", b);
      lanes = "";
      for (int l = 0; l < LANES; l++) begin
        if (reads[l][b] > 0) line = {line, $sformatf("   %3d %3d", least[l][b], most[l][b])};
        else line = {line, "     -   -"};
        line = {line, $sformatf(" %5d %4d", reads[l][b], lost[l][b])};
        total += reads[l][b];
        lost_total += lost[l][b];
        if (reads[l][b] == 0 || least[l][b] != LATENCY || most[l][b] != LATENCY || lost[l][b] > 0) begin
          bad_cells++;
          lanes = {lanes, $sformatf(" %0d", l)};
        end
      end
      $display("%s", line);
      if (lanes != "") failing = {failing, $sformatf(", bank %0d lanes%s", b, lanes)};
    end
    foreach (strays[l]) stray_total += strays[l];

    $display("reads timed %0d, lost %0d, discarded at a start, abort or reset %0d", total, lost_total, discarded);
    $display("samples that matched no read: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d", strays[0], strays[1],
             strays[2], strays[3]);
    $display("reads of a bank above %0d: %0d", BANKS - 1, outside);
    if (failing != "") begin
      $display("cells not at exactly %0d cycles or without a read: %s", LATENCY, failing.substr(2, failing.len() - 1));
    end

    if (total == 0) begin
      $display("LATENCY FAIL no read was timed");
    end else if (bad_cells > 0 || stray_total > 0 || outside > 0) begin
      if (first_bad_text != "") first_bad_text = {"first bad read on ", first_bad_text, ", "};
      $display("LATENCY FAIL %s%0d of %0d cells not at exactly %0d cycles or without a read, %0d reads lost, %0d stray samples, %0d reads outside the banks",
               first_bad_text, bad_cells, LANES * BANKS, LATENCY, lost_total, stray_total, outside);
    end else begin
      $display("LATENCY PASS %0d of %0d cells at exactly %0d cycles, %0d reads timed", LANES * BANKS, LANES * BANKS,
               LATENCY, total);
    end
  end

endmodule
