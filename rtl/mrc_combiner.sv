// Sum of the weighted samples of the enabled lanes.
module mrc_combiner #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset,
  /* verilator lint_off SYMRSVDWORD */
  input  logic               abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic               adv,
  input  logic [LANES-1:0]   enable,
  input  logic               in_valid,
  input  logic signed [11:0] v0 [LANES],
  input  logic signed [11:0] v1 [LANES],
  output logic               out_valid,
  output logic signed [9:0]  s0,
  output logic signed [9:0]  s1
);

  localparam int WIDTH = 12 + $clog2(LANES);

  logic signed [WIDTH-1:0] sum0;
  logic signed [WIDTH-1:0] sum1;
  logic signed [9:0]       clamped0;
  logic signed [9:0]       clamped1;

  // SUM
  always_comb begin
    sum0 = '0;
    sum1 = '0;
    for (int l = 0; l < LANES; l++) begin
      if (enable[l]) begin
        sum0 = sum0 + WIDTH'(v0[l]);
        sum1 = sum1 + WIDTH'(v1[l]);
      end
    end
  end

  // SCALE AND CLAMP
  always_comb begin
    clamped0 = 10'(sum0 >>> 2);
    if ((sum0 >>> 2) > WIDTH'(511)) begin
      clamped0 = 10'sd511;
    end else if ((sum0 >>> 2) < -WIDTH'(511)) begin
      clamped0 = -10'sd511;
    end
    clamped1 = 10'(sum1 >>> 2);
    if ((sum1 >>> 2) > WIDTH'(511)) begin
      clamped1 = 10'sd511;
    end else if ((sum1 >>> 2) < -WIDTH'(511)) begin
      clamped1 = -10'sd511;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      out_valid <= 1'b0;
    end else if (adv) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && in_valid) begin
      s0 <= clamped0;
      s1 <= clamped1;
    end
  end

endmodule
