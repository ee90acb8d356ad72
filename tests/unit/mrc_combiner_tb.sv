// Unit testbench of the combiner against the reference model.
module mrc_combiner_tb;
  import mrc_model_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT SIGNALS
  logic               reset;
  logic               abort;
  logic               adv;
  logic [LANES-1:0]   enable;
  logic               in_valid;
  logic signed [11:0] v0 [LANES];
  logic signed [11:0] v1 [LANES];
  logic               out_valid;
  logic signed [9:0]  s0;
  logic signed [9:0]  s1;

  mrc_combiner #(.LANES(LANES)) u_combiner (
    .clk,
    .reset,
    .abort,
    .adv,
    .enable,
    .in_valid,
    .v0,
    .v1,
    .out_valid,
    .s0,
    .s1
  );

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

  int expected0 [$];
  int expected1 [$];
  int seen;

  always @(posedge clk) begin
    if (!reset && adv && out_valid) begin
      check((seen < expected0.size()) && (int'(s0) == expected0[seen]) && (int'(s1) == expected1[seen]),
            $sformatf("sample %0d: s %0d %0d", seen, s0, s1));
      seen++;
    end
  end

  // Values near full scale on every lane reach both clamps.
  function automatic int weighted_value(int scale);
    return $urandom_range(2 * scale) - scale;
  endfunction

  // TESTS
  initial begin
    int sum0;
    int sum1;
    int issued;
    int scale;

    reset = 1'b1;
    abort = 1'b0;
    adv = 1'b0;
    enable = '0;
    in_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      v0[l] = '0;
      v1[l] = '0;
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(!out_valid, "quiet after reset");

    seen = 0;
    issued = 0;
    while (issued < 2000) begin
      adv = ($urandom_range(99) >= 25);
      in_valid = ($urandom_range(99) >= 10);
      enable = LANES'($urandom);
      scale = (issued % 2 == 0) ? 2047 : 300;
      sum0 = 0;
      sum1 = 0;
      for (int l = 0; l < LANES; l++) begin
        v0[l] = 12'(weighted_value(scale));
        v1[l] = 12'(weighted_value(scale));
        if (enable[l]) begin
          sum0 += int'(v0[l]);
          sum1 += int'(v1[l]);
        end
      end
      if (adv && in_valid) begin
        expected0.push_back(combined_sample(sum0));
        expected1.push_back(combined_sample(sum1));
        issued++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    adv = 1'b1;
    @(negedge clk);
    check(seen == issued, $sformatf("%0d samples for %0d inputs", seen, issued));

    // An abort wins over a sample in the same cycle
    in_valid = 1'b1;
    abort = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    abort = 1'b0;
    check(!out_valid, "quiet after the abort");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
