// A lane of the combine pass, which reads one record and resamples it onto the reference timing.
module mrc_lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 4                 // lanes are identical, the count only sizes the top
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic               abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic               enable,
  input  logic               is_ref,
  input  logic [2:0]         slot,
  input  logic [12:0]        length,
  input  logic [15:0]        phase_init,
  input  logic [11:0]        gain_init,
  input  logic [7:0]         weight,
  input  logic [2:0]         kp,
  input  logic [3:0]         ki,
  input  logic [7:0]         gain_target,
  input  logic [3:0]         kg,
  input  logic               gain_enable,
  output logic               rd_valid,
  output logic [4:0]         rd_bank,
  output logic [10:0]        rd_row,
  input  logic               word_valid,
  input  logic [38:0]        word,
  output logic               primed,
  input  logic               adv,
  input  logic               step_valid,
  input  logic signed [8:0]  ref_y0,
  input  logic signed [8:0]  ref_y1,
  output logic signed [8:0]  y0,
  output logic signed [8:0]  y1,
  output logic               y_valid,
  output logic signed [11:0] v0,
  output logic signed [11:0] v1,
  output logic               v_valid,
  output logic [15:0]        parity_errors
);

  // Steps from step_valid to v_valid, the same in every lane.
  localparam int LATENCY = 5;

  logic               step;
  logic [4:0]         token;              // step tokens of stages 1 to 5
  logic               pop;
  logic               head_valid;
  logic [35:0]        head;
  logic               stocked;
  logic signed [5:0]  samples [5];
  logic               fraction_load;
  logic [5:0]         fraction_next;
  logic signed [17:0] cross_a;            // ref_y0 * y1
  logic signed [17:0] cross_b;            // ref_y1 * y0
  logic signed [18:0] difference;
  logic signed [10:0] error_wide;
  logic signed [9:0]  error;
  logic signed [9:0]  error_held;
  logic signed [16:0] integral_sum;
  logic signed [15:0] integral_next;
  logic signed [15:0] integral;
  logic signed [16:0] filter_sum;
  logic signed [11:0] filter;
  logic signed [11:0] correction;         // F of the step five steps back
  logic [11:0]        gain;
  logic signed [21:0] scaled0;
  logic signed [21:0] scaled1;
  logic signed [11:0] scaled0_held;
  logic signed [11:0] scaled1_held;
  logic signed [9:0]  z0;
  logic signed [9:0]  z1;
  logic signed [9:0]  z0_held;
  logic signed [9:0]  z1_held;
  logic [10:0]        magnitude;
  logic signed [11:0] amplitude_error;
  logic signed [11:0] amplitude_held;
  logic signed [11:0] adjustment;
  logic signed [13:0] gain_sum;
  logic [11:0]        gain_next;
  logic signed [18:0] weighted0;
  logic signed [18:0] weighted1;
  logic signed [11:0] weight_clamped0;
  logic signed [11:0] weight_clamped1;
  logic [2:0]         entered;            // steps since the start, up to five

  assign step = adv && step_valid;

  // STEP TOKENS
  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      token <= '0;
    end else if (adv) begin
      token <= {token[3:0], step_valid};
    end
  end

  assign y_valid = token[1];
  assign v_valid = token[LATENCY - 1];

  // FETCH
  mrc_lane_fetch u_fetch (
    .clk,
    .reset,
    .start,
    .abort,
    .enable,
    .slot,
    .length,
    .rd_valid,
    .rd_bank,
    .rd_row,
    .word_valid,
    .word,
    .pop,
    .head_valid,
    .head,
    .stocked,
    .parity_errors
  );

  // WINDOW AND PHASE
  mrc_lane_window u_window (
    .clk,
    .reset,
    .start,
    .abort,
    .adv,
    .step,
    .phase_init,
    .correction,
    .head_valid,
    .head,
    .stocked,
    .pop,
    .primed,
    .samples,
    .fraction_load,
    .fraction_next
  );

  // INTERPOLATOR
  mrc_lane_interpolator u_interpolator (
    .clk,
    .reset,
    .adv,
    .step,
    .products_valid (token[0]),
    .fraction_load,
    .fraction_next,
    .samples,
    .y0,
    .y1
  );

  // PHASE DETECTOR
  always_ff @(posedge clk) begin
    if (adv && token[1]) begin
      cross_a <= ref_y0 * y1;
      cross_b <= ref_y1 * y0;
    end
  end

  assign difference = 19'(cross_a) - 19'(cross_b);
  assign error_wide = 11'((difference + 19'sd128) >>> 8);   // rounded to nearest, halves upward

  always_comb begin
    error = error_wide[9:0];
    if (error_wide > 11'sd511) begin
      error = 10'sd511;
    end else if (error_wide < -11'sd512) begin
      error = -10'sd512;
    end
  end

  // LOOP FILTER
  assign integral_sum = 17'(integral) + 17'(error);

  always_comb begin
    integral_next = integral_sum[15:0];
    if (integral_sum > 17'sd32767) begin
      integral_next = 16'sd32767;
    end else if (integral_sum < -17'sd32768) begin
      integral_next = -16'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      integral <= '0;
    end else if (adv && token[2]) begin
      integral <= integral_next;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && token[2]) begin
      error_held <= error;
    end
  end

  assign filter_sum = 17'(error_held >>> kp) + 17'(integral >>> ki);

  always_comb begin
    filter = filter_sum[11:0];
    if (filter_sum > 17'sd2047) begin
      filter = 12'sd2047;
    end else if (filter_sum < -17'sd2047) begin
      filter = -12'sd2047;
    end
  end

  // The reference lane keeps its loop open, so its phase advances by two
  // samples a step.
  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      correction <= '0;
    end else if (adv) begin
      correction <= (token[3] && !is_ref) ? filter : '0;
    end
  end

  // GAIN
  // The clamp of z waits for the next stage, which keeps the product alone
  // in the first stage of the gain loop.
  assign scaled0 = y0 * $signed({1'b0, gain});
  assign scaled1 = y1 * $signed({1'b0, gain});

  always_ff @(posedge clk) begin
    if (adv && token[1]) begin
      scaled0_held <= 12'(scaled0 >>> 10);
      scaled1_held <= 12'(scaled1 >>> 10);
    end
  end

  always_comb begin
    z0 = scaled0_held[9:0];
    if (scaled0_held > 12'sd511) begin
      z0 = 10'sd511;
    end else if (scaled0_held < -12'sd511) begin
      z0 = -10'sd511;
    end
    z1 = scaled1_held[9:0];
    if (scaled1_held > 12'sd511) begin
      z1 = 10'sd511;
    end else if (scaled1_held < -12'sd511) begin
      z1 = -10'sd511;
    end
  end

  assign magnitude = 11'(z0[9] ? -z0 : z0) + 11'(z1[9] ? -z1 : z1);
  assign amplitude_error = $signed({3'b000, gain_target, 1'b0}) - $signed({1'b0, magnitude});

  always_ff @(posedge clk) begin
    if (adv && token[2]) begin
      amplitude_held <= amplitude_error;
      z0_held <= z0;
      z1_held <= z1;
    end
  end

  // The error of step j is two stages ahead of step j + 2 when that step
  // takes its gain, so it lands in G of step j + 3.
  assign adjustment = token[3] ? (amplitude_held >>> kg) : 12'sd0;
  assign gain_sum = 14'(signed'({1'b0, gain})) + 14'(adjustment);

  always_comb begin
    gain_next = gain_sum[11:0];
    if (gain_sum < 14'sd0) begin
      gain_next = '0;
    end else if (gain_sum > 14'sd4095) begin
      gain_next = 12'd4095;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gain <= gain_init;
    end else if (adv && token[1] && gain_enable) begin
      gain <= gain_next;
    end
  end

  // WEIGHT
  assign weighted0 = z0_held * $signed({1'b0, weight});
  assign weighted1 = z1_held * $signed({1'b0, weight});

  always_comb begin
    weight_clamped0 = 12'(weighted0 >>> 6);
    if ((weighted0 >>> 6) > 19'sd2047) begin
      weight_clamped0 = 12'sd2047;
    end else if ((weighted0 >>> 6) < -19'sd2047) begin
      weight_clamped0 = -12'sd2047;
    end
    weight_clamped1 = 12'(weighted1 >>> 6);
    if ((weighted1 >>> 6) > 19'sd2047) begin
      weight_clamped1 = 12'sd2047;
    end else if ((weighted1 >>> 6) < -19'sd2047) begin
      weight_clamped1 = -12'sd2047;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && token[3]) begin
      v0 <= weight_clamped0;
      v1 <= weight_clamped1;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      entered <= '0;
    end else if (step && (entered != 3'd5)) begin
      entered <= entered + 3'd1;
    end
  end

  // Step k must meet the correction of step k - 5 in stage 5, or none
  // before step 5, which holds only while the steps follow without a gap.
  loop_delay: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                               !step || ((entered == 3'd5) ? (&token) : !token[4]));
  disabled_silent: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                    !(v_valid && !enable) || ((v0 == '0) && (v1 == '0)));

endmodule
