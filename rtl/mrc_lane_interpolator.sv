// Four-tap cubic interpolator giving two samples a step.
module mrc_lane_interpolator (
  input  logic              clk,
  input  logic              reset,
  input  logic              adv,
  input  logic              step,
  input  logic              products_valid,
  input  logic              fraction_load,
  input  logic [5:0]        fraction_next,
  input  logic signed [5:0] samples [5],
  output logic signed [8:0] y0,
  output logic signed [8:0] y1
);

  // COEFFICIENT TABLE
  // Catmull-Rom kernel at t = m/64, scaled by 128 and rounded half up.
  function automatic logic [64 * 36 - 1:0] coefficient_table();
    logic [64 * 36 - 1:0] table_bits;
    int q [4];
    table_bits = '0;
    for (int m = 0; m < 64; m++) begin
      q[0] = -m * m * m + 2 * 64 * m * m - 64 * 64 * m;
      q[1] = 3 * m * m * m - 5 * 64 * m * m + 2 * 64 * 64 * 64;
      q[2] = -3 * m * m * m + 4 * 64 * m * m + 64 * 64 * m;
      q[3] = m * m * m - 64 * m * m;
      for (int j = 0; j < 4; j++) begin
        table_bits[m * 36 + j * 9 +: 9] = 9'((q[j] + 2048) >>> 12);
      end
    end
    return table_bits;
  endfunction

  localparam logic [64 * 36 - 1:0] COEFFICIENTS = coefficient_table();

  logic [35:0]        row;
  logic signed [8:0]  taps [4];           // c(-1,m) .. c(2,m)
  logic signed [14:0] product0 [4];
  logic signed [14:0] product1 [4];
  logic signed [16:0] sum0;
  logic signed [16:0] sum1;

  // TAPS
  // The taps are looked up from the next phase and loaded with it, so the
  // first stage of a step holds only the products.
  assign row = COEFFICIENTS[36 * fraction_next +: 36];

  always_ff @(posedge clk) begin
    if (fraction_load) begin
      for (int j = 0; j < 4; j++) begin
        taps[j] <= row[9 * j +: 9];
      end
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    if (step) begin
      for (int j = 0; j < 4; j++) begin
        product0[j] <= taps[j] * samples[j];
        product1[j] <= taps[j] * samples[j + 1];
      end
    end
  end

  // SUMS
  assign sum0 = 17'(product0[0]) + 17'(product0[1]) + 17'(product0[2]) + 17'(product0[3]);
  assign sum1 = 17'(product1[0]) + 17'(product1[1]) + 17'(product1[2]) + 17'(product1[3]);

  always_ff @(posedge clk) begin
    if (adv && products_valid) begin
      y0 <= 9'(sum0 >>> 6);
      y1 <= 9'(sum1 >>> 6);
    end
  end

  // ASSERTIONS
  // y fits in 9 bits without saturation
  y_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                            !(adv && products_valid)
                            || ((sum0[16:14] == {3{sum0[16]}}) && (sum1[16:14] == {3{sum1[16]}})));

endmodule
