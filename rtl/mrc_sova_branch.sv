// Branch metrics of the radix-4 trellis step from two equalized samples.
module mrc_sova_branch (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic              abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic              adv,
  input  logic signed [5:0] h0,
  input  logic signed [5:0] h1,
  input  logic signed [5:0] h2,
  input  logic signed [5:0] h3,
  input  logic              in_valid,
  input  logic signed [7:0] u0,
  input  logic signed [7:0] u1,
  output logic              metric_valid,
  output logic [8:0]        metric [32]      // index {x, y, z, p, q}
);

  function automatic logic [7:0] magnitude(input logic signed [9:0] value);
    return 8'(value[9] ? -value : value);
  endfunction

  // IDEAL VALUES
  // Only the eight patterns with b0 = 1 are kept, because the other eight are
  // their negatives. Index {b1, b2, b3}.
  logic signed [8:0] ideal [8];

  for (genvar i = 0; i < 8; i++) begin : g_ideal
    logic signed [8:0] tap1;
    logic signed [8:0] tap2;
    logic signed [8:0] tap3;

    assign tap1 = i[2] ? 9'(h1) : -9'(h1);
    assign tap2 = i[1] ? 9'(h2) : -9'(h2);
    assign tap3 = i[0] ? 9'(h3) : -9'(h3);

    always_ff @(posedge clk) begin
      if (start) begin
        ideal[i] <= 9'(h0) + tap1 + tap2 + tap3;
      end
    end
  end

  // SAMPLE DISTANCES
  // Pattern n = {b0, b1, b2, b3} with b0 the newest bit.
  logic       distance_valid;
  logic [7:0] distance0 [16];
  logic [7:0] distance1 [16];

  for (genvar n = 0; n < 16; n++) begin : g_distance
    logic signed [9:0] offset0;
    logic signed [9:0] offset1;

    if (n >= 8) begin : g_positive
      assign offset0 = 10'(u0) - 10'(ideal[n - 8]);
      assign offset1 = 10'(u1) - 10'(ideal[n - 8]);
    end else begin : g_negative
      assign offset0 = 10'(u0) + 10'(ideal[7 - n]);
      assign offset1 = 10'(u1) + 10'(ideal[7 - n]);
    end

    always_ff @(posedge clk) begin
      if (adv && in_valid) begin
        distance0[n] <= magnitude(offset0);
        distance1[n] <= magnitude(offset1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      distance_valid <= 1'b0;
    end else if (adv) begin
      distance_valid <= in_valid;
    end
  end

  // BRANCH SUMS
  // Candidate {x, y, z, p, q} sees u[2k] against I(y, z, p, q) and u[2k+1]
  // against I(x, y, z, p).
  for (genvar m = 0; m < 32; m++) begin : g_metric
    always_ff @(posedge clk) begin
      if (adv && distance_valid) begin
        metric[m] <= 9'(distance0[m % 16]) + 9'(distance1[m / 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      metric_valid <= 1'b0;
    end else if (adv) begin
      metric_valid <= distance_valid;
    end
  end

  // CHECKS
  sample_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    in_valid |-> u0 != -8'sd128 && u1 != -8'sd128);

endmodule
