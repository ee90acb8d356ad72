// Unit testbench of the equalizer against the reference model, with a stand-in for the detector's decisions.
module mrc_equalizer_tb #(
  parameter int TENT_LATENCY = 4
);
  import mrc_model_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT SIGNALS
  logic              reset;
  logic              start;
  logic              abort;
  logic              adv;
  logic signed [9:0] coef_init [8];
  logic              adapt;
  logic [3:0]        mu;
  logic signed [5:0] h0;
  logic signed [5:0] h1;
  logic signed [5:0] h2;
  logic signed [5:0] h3;
  logic              in_valid;
  logic signed [9:0] s0;
  logic signed [9:0] s1;
  logic              out_valid;
  logic signed [7:0] u0;
  logic signed [7:0] u1;
  logic              tent_valid;
  logic [4:0]        tent;

  mrc_equalizer #(.TENT_LATENCY(TENT_LATENCY)) u_equalizer (
    .clk,
    .reset,
    .start,
    .abort,
    .adv,
    .coef_init,
    .adapt,
    .mu,
    .h0,
    .h1,
    .h2,
    .h3,
    .in_valid,
    .s0,
    .s1,
    .out_valid,
    .u0,
    .u1,
    .tent_valid,
    .tent
  );

  // DETECTOR STAND-IN
  // Decisions of step k come TENT_LATENCY advancing cycles after u of step k.
  bit [4:0] decisions [$];
  logic     delay_valid [TENT_LATENCY];
  int       delay_step [TENT_LATENCY];
  int       presented;

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      for (int i = 0; i < TENT_LATENCY; i++) delay_valid[i] <= 1'b0;
      presented <= 0;
    end else if (adv) begin
      delay_valid[0] <= out_valid;
      delay_step[0] <= presented;
      for (int i = 1; i < TENT_LATENCY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
        delay_step[i] <= delay_step[i - 1];
      end
      if (out_valid) presented <= presented + 1;
    end
  end

  assign tent_valid = delay_valid[TENT_LATENCY - 1];
  assign tent = (tent_valid && (delay_step[TENT_LATENCY - 1] < decisions.size()))
              ? decisions[delay_step[TENT_LATENCY - 1]] : 5'b0;

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  int expected_u0 [$];
  int expected_u1 [$];
  int seen;
  int mismatches;

  always @(posedge clk) begin
    if (!reset && adv && out_valid) begin
      if (seen < expected_u0.size()) begin
        if ((int'(u0) != expected_u0[seen]) || (int'(u1) != expected_u1[seen])) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("step %0d: u %0d %0d, expected %0d %0d", seen, u0, u1, expected_u0[seen], expected_u1[seen]);
          end
        end
      end
      seen++;
    end
  end

  // PASS
  typedef struct {
    mrc_config_t configuration;
    int          steps;
    int          amplitude;                    // largest |s|
    int          stall_percent;
    int          abort_after;                  // steps before an abort, or -1
  } pass_t;

  task automatic run_pass(string name, pass_t pass);
    equalizer_model model;
    int s_values [$];
    int issued;

    // EXPECTATION
    model = new();
    model.configure(pass.configuration, specified_delays());
    decisions.delete();
    expected_u0.delete();
    expected_u1.delete();
    s_values.delete();
    for (int k = 0; k < pass.steps; k++) begin
      s_values.push_back($urandom_range(2 * pass.amplitude) - pass.amplitude);
      s_values.push_back($urandom_range(2 * pass.amplitude) - pass.amplitude);
      decisions.push_back(5'($urandom));
      model.step(s_values[2 * k], s_values[2 * k + 1]);
      expected_u0.push_back(model.u0);
      expected_u1.push_back(model.u1);
      model.finish_step(decisions[k]);
    end

    // START
    @(negedge clk);
    for (int j = 0; j < 8; j++) coef_init[j] = pass.configuration.eq_coef[j];
    adapt = pass.configuration.adapt;
    mu = pass.configuration.mu;
    h0 = pass.configuration.target[0];
    h1 = pass.configuration.target[1];
    h2 = pass.configuration.target[2];
    h3 = pass.configuration.target[3];
    seen = 0;
    mismatches = 0;
    start = 1'b1;
    adv = 1'b1;
    in_valid = 1'b0;
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(5)) begin
      adv = ($urandom_range(99) >= pass.stall_percent);
      @(negedge clk);
    end

    // STEPS
    issued = 0;
    while (issued < ((pass.abort_after >= 0) ? pass.abort_after : pass.steps)) begin
      adv = ($urandom_range(99) >= pass.stall_percent);
      in_valid = 1'b1;
      s0 = 10'(s_values[2 * issued]);
      s1 = 10'(s_values[2 * issued + 1]);
      if (adv) issued++;
      @(negedge clk);
    end
    in_valid = 1'b0;
    s0 = 'x;
    s1 = 'x;

    if (pass.abort_after >= 0) begin
      abort = 1'b1;
      adv = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      check(!out_valid && !tent_valid, $sformatf("%s: quiet after the abort", name));
      check(mismatches == 0, $sformatf("%s: %0d mismatches before the abort", name, mismatches));
      repeat (3) @(negedge clk);
      return;
    end

    // DRAIN
    repeat (TENT_LATENCY + 20) begin
      adv = ($urandom_range(99) >= pass.stall_percent);
      @(negedge clk);
    end
    adv = 1'b1;
    repeat (TENT_LATENCY + 5) @(negedge clk);
    check(mismatches == 0, $sformatf("%s: %0d mismatches against the model", name, mismatches));
    check(seen == pass.steps, $sformatf("%s: %0d outputs for %0d steps", name, seen, pass.steps));
  endtask

  function automatic pass_t random_pass(int steps);
    pass_t pass;
    pass.configuration = reset_config();
    for (int j = 0; j < 8; j++) begin
      pass.configuration.eq_coef[j] = 10'($urandom);
    end
    for (int i = 0; i < 4; i++) begin
      pass.configuration.target[i] = 6'($urandom);
    end
    pass.configuration.adapt = 1'b1;
    pass.configuration.mu = 4'($urandom);
    pass.steps = steps;
    pass.amplitude = 511 >> $urandom_range(6);
    pass.stall_percent = 20;
    pass.abort_after = -1;
    return pass;
  endfunction

  // TESTS
  initial begin
    pass_t pass;

    reset = 1'b1;
    start = 1'b0;
    abort = 1'b0;
    adv = 1'b0;
    in_valid = 1'b0;
    for (int j = 0; j < 8; j++) coef_init[j] = '0;
    adapt = 1'b0;
    mu = '0;
    h0 = '0;
    h1 = '0;
    h2 = '0;
    h3 = '0;
    s0 = '0;
    s1 = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(!out_valid, "quiet after reset");

    // Register defaults: C_0 = 256 and no adaptation
    pass = random_pass(60);
    pass.configuration = reset_config();
    pass.amplitude = 511;
    pass.stall_percent = 0;
    run_pass("defaults", pass);

    // Fixed coefficients
    pass = random_pass(80);
    pass.configuration.adapt = 1'b0;
    run_pass("fixed", pass);

    // Adaptation at every step size, with stalls
    for (int n = 0; n < 16; n++) begin
      pass = random_pass(200);
      pass.configuration.mu = 4'(n);
      pass.stall_percent = (n % 3) * 25;
      run_pass($sformatf("adapt mu %0d", n), pass);
    end

    // Coefficients at the ends of their range, where the clamps act
    for (int n = 0; n < 2; n++) begin
      pass = random_pass(400);
      pass.configuration.mu = 4'd15;
      for (int j = 0; j < 8; j++) begin
        pass.configuration.eq_coef[j] = (n == 0) ? 10'sd511 : -10'sd512;
      end
      run_pass($sformatf("clamp %0d", n), pass);
    end

    // Abort in the middle, then a whole pass
    pass = random_pass(100);
    pass.abort_after = 23;
    run_pass("abort", pass);
    pass = random_pass(100);
    run_pass("after abort", pass);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
