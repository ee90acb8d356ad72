// Unit testbench of the detector against the reference model.
module mrc_sova_tb;

  // DEVICE UNDER TEST
  localparam int LATENCY = 4;

  logic              clk = 1'b0;
  logic              reset;
  logic              start;
  logic              abort;
  logic              adv;
  logic signed [5:0] h0;
  logic signed [5:0] h1;
  logic signed [5:0] h2;
  logic signed [5:0] h3;
  logic [2:0]        rel_shift;
  logic              in_valid;
  logic signed [7:0] u0;
  logic signed [7:0] u1;
  logic              out_valid;
  logic [1:0]        dec;
  logic [9:0]        rel;
  logic              tent_valid;
  logic [4:0]        tent;

  bit running = 1'b1;

  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  mrc_sova #(
    .TENT_LATENCY (LATENCY)
  ) dut (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .abort      (abort),
    .adv        (adv),
    .h0         (h0),
    .h1         (h1),
    .h2         (h2),
    .h3         (h3),
    .rel_shift  (rel_shift),
    .in_valid   (in_valid),
    .u0         (u0),
    .u1         (u1),
    .out_valid  (out_valid),
    .dec        (dec),
    .rel        (rel),
    .tent_valid (tent_valid),
    .tent       (tent)
  );

  // EXPECTED RESULTS
  int          sample [$];
  logic [4:0]  expected_tent [$];
  logic [1:0]  expected_dec [$];
  logic [9:0]  expected_rel [$];

  int passed = 0;
  int failed = 0;

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Samples of a random bit stream through the target, with uniform noise.
  // A negative noise gives samples of that noise alone, with no signal.
  // With prior set, the bits before the record are ones, which the detector's
  // start state does not assume.
  bit prior = 1'b0;

  task automatic make_samples(int h [4], int steps, int noise, output bit bits [$]);
    bit history [4];
    sample = {};
    bits = {};
    history = '{prior, prior, prior, prior};
    for (int n = 0; n < 2 * steps; n++) begin
      int value;
      for (int i = 3; i > 0; i--) begin
        history[i] = history[i - 1];
      end
      history[0] = 1'($urandom_range(1));
      bits.push_back(history[0]);
      value = 0;
      if (noise < 0) begin
        value = int'($urandom_range(-2 * noise)) + noise;
      end else begin
        for (int i = 0; i < 4; i++) begin
          value += h[i] * (history[i] ? 1 : -1);
        end
        value += int'($urandom_range(2 * noise)) - noise;
      end
      sample.push_back(clamp(value, -127, 127));
    end
  endtask

  task automatic make_expected(int h [4], int shift, int steps);
    mrc_model_pkg::sova_model model;
    mrc_model_pkg::mrc_config_t configuration;
    configuration = mrc_model_pkg::reset_config();
    for (int i = 0; i < 4; i++) begin
      configuration.target[i] = 6'(h[i]);
    end
    configuration.rel_shift = 3'(shift);
    model = new();
    model.configure(configuration);
    expected_tent = {};
    expected_dec = {};
    expected_rel = {};
    for (int k = 0; k < steps; k++) begin
      mrc_model_pkg::soft_pair_t pair;
      model.step(sample[2 * k], sample[2 * k + 1]);
      expected_tent.push_back(model.tentative(mrc_model_pkg::TENTATIVE_DELAY));
      if (k >= mrc_model_pkg::DECISION_DELAY) begin
        pair = model.output_pair(mrc_model_pkg::DECISION_DELAY);
        expected_dec.push_back(pair.dec);
        expected_rel.push_back(pair.rel);
      end
    end
  endtask

  // STIMULUS AND MONITOR
  // Steps enter with random gaps and adv falls at random, so the results
  // must depend only on the step index.
  task automatic run_steps(int steps, int adv_percent, int gap_percent, int abort_after,
                           output int mismatches);
    int entered;
    int tents;
    int pairs;
    int adv_cycles;
    int entry_cycle [$];
    int idle;
    bit aborted;
    bit accepted;
    mismatches = 0;
    accepted = 1'b0;
    entered = 0;
    tents = 0;
    pairs = 0;
    adv_cycles = 0;
    idle = 0;
    aborted = 1'b0;
    while (!aborted && (tents < steps || pairs < steps - 11) && idle < 200) begin
      @(negedge clk);
      if (accepted) begin
        in_valid = 1'b0;
      end
      adv = ($urandom_range(99) < adv_percent);
      if (!in_valid && entered < steps && $urandom_range(99) >= gap_percent) begin
        in_valid = 1'b1;
        u0 = 8'(sample[2 * entered]);
        u1 = 8'(sample[2 * entered + 1]);
      end
      abort = (abort_after >= 0 && entered >= abort_after && $urandom_range(3) == 0);
      accepted = 1'b0;

      // Outputs are sampled just before the rising edge.
      #4;
      idle++;
      if (out_valid && !adv) begin
        mismatches++;
        $display("out_valid without adv");
      end
      if (abort) begin
        aborted = 1'b1;
      end else if (adv) begin
        if (tent_valid) begin
          if (tent !== expected_tent[tents] || adv_cycles - entry_cycle[tents] != LATENCY) begin
            mismatches++;
            if (mismatches < 5) begin
              $display("step %0d: tent %b expected %b, latency %0d", tents, tent,
                       expected_tent[tents], adv_cycles - entry_cycle[tents]);
            end
          end
          tents++;
          idle = 0;
        end
        if (out_valid) begin
          if (dec !== expected_dec[pairs] || rel !== expected_rel[pairs]) begin
            mismatches++;
            if (mismatches < 5) begin
              $display("pair %0d: dec %b rel %h expected dec %b rel %h", pairs, dec, rel,
                       expected_dec[pairs], expected_rel[pairs]);
            end
          end
          pairs++;
          idle = 0;
        end
        if (in_valid) begin
          entry_cycle.push_back(adv_cycles);
          entered++;
          accepted = 1'b1;
        end
        adv_cycles++;
      end
    end
    @(negedge clk);
    abort = 1'b0;
    in_valid = 1'b0;
    if (!aborted && (tents != steps || pairs != steps - 11)) begin
      $display("received %0d tents and %0d pairs of %0d steps", tents, pairs, steps);
      mismatches++;
    end
  endtask

  task automatic start_pass(int h [4], int shift);
    @(negedge clk);
    h0 = 6'(h[0]);
    h1 = 6'(h[1]);
    h2 = 6'(h[2]);
    h3 = 6'(h[3]);
    rel_shift = 3'(shift);
    start = 1'b1;
    adv = 1'($urandom_range(1));
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic report(string name, int mismatches);
    if (mismatches == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %0d mismatches", name, mismatches);
    end
  endtask

  // Runs a whole pass and checks every tent and pair.
  task automatic check_pass(string name, int h [4], int shift, int steps, int noise,
                            int adv_percent, int gap_percent, bit check_bits);
    bit bits [$];
    int mismatches;
    make_samples(h, steps, noise, bits);
    make_expected(h, shift, steps);
    start_pass(h, shift);
    run_steps(steps, adv_percent, gap_percent, -1, mismatches);
    if (check_bits) begin
      // A clean target must decode without error, which checks the trellis itself.
      for (int j = 0; j < steps - 11; j++) begin
        if (expected_dec[j] != {bits[2 * j + 1], bits[2 * j]}) begin
          mismatches++;
        end
      end
    end
    report(name, mismatches);
  endtask

  // NO OUTPUT AFTER AN ABORT
  task automatic check_abort(int h [4]);
    int mismatches;
    bit bits [$];
    make_samples(h, 300, 20, bits);
    make_expected(h, 2, 300);
    start_pass(h, 2);
    run_steps(300, 80, 20, 40, mismatches);
    repeat (20) begin
      @(negedge clk);
      adv = 1'b1;
      #4;
      if (out_valid || tent_valid) begin
        mismatches++;
      end
    end
    report("abort clears the pipeline", mismatches);
  endtask

  // SCENARIOS
  initial begin
    int target [4];
    reset = 1'b1;
    start = 1'b0;
    abort = 1'b0;
    adv = 1'b0;
    in_valid = 1'b0;
    u0 = '0;
    u1 = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    target = '{8, 16, 8, 0};
    check_pass("clean default target", target, 2, 1500, 0, 100, 0, 1);
    check_pass("noisy default target with stalls", target, 2, 3000, 24, 70, 30, 0);

    target = '{-20, 31, -32, 9};
    check_pass("clean signed target", target, 0, 800, 0, 90, 10, 1);
    check_pass("noisy signed target with shift 5", target, 5, 2000, 60, 60, 40, 0);

    target = '{31, 31, 31, 31};
    check_pass("largest target with wrapping metrics", target, 7, 2000, 127, 85, 15, 0);

    prior = 1'b1;
    check_pass("start away from state 0", target, 7, 300, 0, 100, 0, 0);
    check_pass("start away from state 0 with shift 3", target, 3, 300, 8, 100, 0, 0);
    prior = 1'b0;

    // A 1 - D^2 target on samples of small noise alone keeps several paths
    // apart beyond the decision depth.
    target = '{4, 0, -4, 0};
    check_pass("survivors that do not merge", target, 0, 2000, -6, 80, 20, 0);

    target = '{0, 0, 0, 0};
    check_pass("all ties", target, 1, 200, 0, 100, 0, 0);

    target = '{12, -7, 3, -2};
    check_abort(target);
    target = '{10, 20, 6, -3};
    check_pass("pass after an abort", target, 3, 1000, 30, 75, 25, 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    running = 1'b0;
  end

endmodule
