// Unit testbench of the output FIFO and its advance request.
module mrc_output_tb;

  localparam int PIPELINE = 24;            // datapath stages between adv and the FIFO

  logic        clk = 1'b0;
  logic        reset;
  logic        start;
  logic        abort;
  logic [14:0] pair_count;
  logic        in_valid;
  logic [1:0]  dec;
  logic [9:0]  rel;
  logic        so_valid;
  logic        so_first;
  logic        so_last;
  logic [1:0]  so_dec;
  logic [9:0]  so_rel;
  logic        so_ready;
  logic        adv_request;
  logic        empty;
  logic        pass_end;

  bit running = 1'b1;

  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  mrc_output dut (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .abort       (abort),
    .pair_count  (pair_count),
    .in_valid    (in_valid),
    .dec         (dec),
    .rel         (rel),
    .so_valid    (so_valid),
    .so_first    (so_first),
    .so_last     (so_last),
    .so_dec      (so_dec),
    .so_rel      (so_rel),
    .so_ready    (so_ready),
    .adv_request (adv_request),
    .empty       (empty),
    .pass_end    (pass_end)
  );

  // DATAPATH STAND-IN
  // adv is adv_request after two registers, as the control distributes it.
  // Every adv cycle moves a pipeline of step tokens, and each token that
  // leaves it is one pair, numbered in order.
  logic [1:0]  distribution;
  logic        adv;
  logic        stage_valid [PIPELINE];
  int          stage_index [PIPELINE];
  int          issued;
  int          pass_pairs;
  bit          issuing;

  assign adv = distribution[1];
  assign in_valid = adv && stage_valid[PIPELINE - 1];
  assign {dec, rel} = 12'(stage_index[PIPELINE - 1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      distribution <= '0;
    end else begin
      distribution <= {distribution[0], adv_request};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      for (int i = 0; i < PIPELINE; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else if (adv) begin
      stage_valid[0] <= issuing && issued < pass_pairs;
      stage_index[0] <= issued;
      for (int i = 1; i < PIPELINE; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
        stage_index[i] <= stage_index[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issued <= 0;
    end else if (adv && issuing && issued < pass_pairs) begin
      issued <= issued + 1;
    end
  end

  // MONITOR
  // Checks each transfer against the running pair number, and that an
  // offered pair holds until it is taken.
  int  received;
  int  errors;
  int  pass_ends;
  int  stalls;
  int  ready_misses;
  int  overflows;
  int  occupancy;
  int  most;
  bit  expect_stale;
  bit  held;
  logic [13:0] held_pair;

  always @(posedge clk) begin
    if (!reset) begin
      if (held && (!so_valid || {so_first, so_last, so_dec, so_rel} != held_pair)) begin
        errors++;
        $display("%0t: offered pair changed before its transfer", $time);
      end
      held = so_valid && !so_ready;
      held_pair = {so_first, so_last, so_dec, so_rel};
      if (!adv_request) begin
        stalls++;
      end
      if (so_ready && !so_valid && received > 0 && received < pass_pairs) begin
        ready_misses++;
      end
      if (so_valid && so_ready) begin
        if (expect_stale) begin
          expect_stale = 1'b0;
          if (pass_end) begin
            errors++;
            $display("%0t: pass_end on a pair left from an aborted pass", $time);
          end
        end else begin
          if ({so_dec, so_rel} != 12'(received) || so_first != (received == 0) ||
              so_last != (received == pass_pairs - 1) || pass_end != so_last) begin
            errors++;
            $display("%0t: pair %0d arrived as %0d first %b last %b end %b", $time, received,
                     {so_dec, so_rel}, so_first, so_last, pass_end);
          end
          received++;
        end
      end
      if (pass_end) begin
        pass_ends++;
      end
      occupancy = int'(dut.count);
      if (occupancy > 16) begin
        overflows++;
      end
      if (occupancy > most) begin
        most = occupancy;
      end
    end else begin
      held = 1'b0;
    end
  end

  // SCENARIOS
  int passed = 0;
  int failed = 0;

  task automatic report(string name, bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic begin_pass(int pairs);
    @(negedge clk);
    pass_pairs = pairs;
    pair_count = 15'(pairs);
    received = 0;
    errors = 0;
    pass_ends = 0;
    stalls = 0;
    ready_misses = 0;
    overflows = 0;
    most = 0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    issuing = 1'b1;
  endtask

  // Runs until the last transfer; ready_percent of 100 holds so_ready high,
  // and a period above 0 toggles it in a fixed pattern.
  task automatic finish_pass(int ready_percent, int period, output int cycles);
    cycles = 0;
    while (received < pass_pairs && cycles < 50 * pass_pairs + 1000) begin
      @(negedge clk);
      if (period > 0) begin
        so_ready = (cycles % period) < period / 2;
      end else begin
        so_ready = ($urandom_range(99) < ready_percent);
      end
      cycles++;
    end
    @(negedge clk);
    so_ready = 1'b0;
    issuing = 1'b0;
  endtask

  function automatic bit clean();
    return errors == 0 && overflows == 0 && received == pass_pairs && pass_ends == 1;
  endfunction

  initial begin
    int cycles;
    reset = 1'b1;
    start = 1'b0;
    abort = 1'b0;
    so_ready = 1'b0;
    issuing = 1'b0;
    pass_pairs = 0;
    pair_count = '0;
    expect_stale = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    report("idle after reset", empty && !so_valid && adv_request);

    // so_ready held high: the datapath never stalls
    begin_pass(2000);
    finish_pass(100, 0, cycles);
    $display("2000 pairs in %0d cycles, %0d stalls", cycles, stalls);
    report("ready held high", clean() && stalls == 0 && cycles <= 2000 + PIPELINE + 4 &&
                              ready_misses == 0);
    report("empty after the pass", empty && !so_valid);

    // so_ready toggling: a pair on every cycle with so_ready high
    begin_pass(3000);
    finish_pass(0, 2, cycles);
    $display("toggling every cycle: %0d stalls, %0d misses", stalls, ready_misses);
    report("ready toggling every cycle", clean() && ready_misses == 0);

    begin_pass(3000);
    finish_pass(0, 10, cycles);
    report("ready toggling in bursts", clean() && ready_misses == 0 && stalls > 0);

    begin_pass(3000);
    finish_pass(60, 0, cycles);
    report("ready at random", clean());

    // The request falls at 12 pairs, and the two in flight bring the FIFO to 14.
    begin_pass(500);
    finish_pass(3, 0, cycles);
    $display("ready mostly low: at most %0d pairs queued", most);
    report("ready mostly low", clean() && most == 14);

    // abort with a full queue: the offered pair stays until it is taken
    begin
      logic [13:0] offered;
      bit ok;
      begin_pass(400);
      repeat (60) @(negedge clk);
      ok = so_valid && dut.count > 5'd8;
      offered = {so_first, so_last, so_dec, so_rel};
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      issuing = 1'b0;
      expect_stale = 1'b1;
      repeat (10) @(negedge clk);
      ok &= so_valid && {so_first, so_last, so_dec, so_rel} == offered && dut.count == 5'd1;

      // the next pass starts behind the pair that the abort left
      begin_pass(300);
      repeat (40) @(negedge clk);
      finish_pass(50, 0, cycles);
      report("abort keeps only the offered pair", ok && clean() && !expect_stale);
    end

    // abort while pairs flow, once with the offered pair taken in the abort
    // cycle and once with it kept: the pair arriving with the abort is dropped
    for (int taken = 0; taken < 2; taken++) begin
      bit ok;
      bit kept;
      begin_pass(400);
      repeat (60) begin
        @(negedge clk);
        so_ready = 1'($urandom_range(1));
      end
      while (!(in_valid && so_valid)) begin
        @(negedge clk);
        so_ready = 1'($urandom_range(1));
      end
      so_ready = 1'(taken);
      kept = !so_ready;
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      so_ready = 1'b0;
      issuing = 1'b0;
      expect_stale = kept;
      ok = dut.count == 5'(kept);
      begin_pass(200);
      finish_pass(70, 0, cycles);
      if (kept) begin
        report("abort while pairs flow, offered pair kept", ok && clean() && !expect_stale);
      end else begin
        report("abort while pairs flow, offered pair taken", ok && clean() && !expect_stale);
      end
    end

    // abort while the last pair of a pass is offered
    begin
      bit ok;
      begin_pass(40);
      so_ready = 1'b1;
      while (received < 39) begin
        @(negedge clk);
      end
      so_ready = 1'b0;
      repeat (3) @(negedge clk);
      ok = so_valid && so_last;
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      issuing = 1'b0;
      expect_stale = 1'b1;
      begin_pass(50);
      finish_pass(100, 0, cycles);
      report("pair left by an abort ends no pass", ok && clean() && !expect_stale);
    end

    // core reset in mid-traffic drops so_valid at once
    begin
      bit ok;
      begin_pass(400);
      so_ready = 1'b1;
      repeat (30) @(negedge clk);
      so_ready = 1'b0;
      repeat (20) @(negedge clk);
      ok = so_valid;
      reset = 1'b1;
      #1;
      ok &= !so_valid;
      @(negedge clk);
      ok &= !so_valid;
      issuing = 1'b0;
      repeat (16) @(negedge clk);
      reset = 1'b0;
      @(negedge clk);
      ok &= !so_valid && empty && adv_request;
      begin_pass(100);
      finish_pass(100, 0, cycles);
      report("core reset in mid-traffic", ok && clean());
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    running = 1'b0;
  end

endmodule
