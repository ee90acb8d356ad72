// Eight-tap equalizer with sign-sign LMS adaptation, two samples a step.
module mrc_equalizer #(
  parameter int TENT_LATENCY = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic              abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic              adv,
  input  logic signed [9:0] coef_init [8],
  input  logic              adapt,
  input  logic [3:0]        mu,
  input  logic signed [5:0] h0,
  input  logic signed [5:0] h1,
  input  logic signed [5:0] h2,
  input  logic signed [5:0] h3,
  input  logic              in_valid,
  input  logic signed [9:0] s0,
  input  logic signed [9:0] s1,
  output logic              out_valid,
  output logic signed [7:0] u0,
  output logic signed [7:0] u1,
  input  logic              tent_valid,
  input  logic [4:0]        tent
);

  // UPDATE TIMING
  // Ages count advancing steps since the outputs of a pair were presented.
  // The update of pair p is due in the register when the pair is ten steps
  // old, as step p + 13 then enters the multiplier. Decisions that come one
  // step later still make it: the update lands a step late, and the sums of
  // the step that missed it are corrected in the next stage.
  localparam int UPDATE_AGE = 10;
  localparam int ARRIVAL_AGE = 3 + TENT_LATENCY;
  localparam int LATE = (ARRIVAL_AGE > UPDATE_AGE) ? 1 : 0;
  localparam int WAIT = UPDATE_AGE + LATE - ARRIVAL_AGE;  // steps from the arrival to the update
  localparam int HISTORY = 7 + 2 * LATE;                   // s[2k-1] and older
  localparam int SIGN_BASE = 2 * (UPDATE_AGE + 1 + LATE);  // sign of s[2p+1] at the update
  localparam int SIGNS = SIGN_BASE + 9;

  if ((TENT_LATENCY < 0) || (ARRIVAL_AGE > UPDATE_AGE + 1)) begin : g_latency_check
    $error("mrc_equalizer: TENT_LATENCY %0d leaves the update of pair p too late for step p + 13", TENT_LATENCY);
  end

  logic signed [15:0] coefficient [8];    // c_j, its top ten bits C_j are used
  logic signed [9:0]  top [8];            // C_j
  logic signed [9:0]  history [HISTORY];  // s[2k-1], s[2k-2], ...
  logic signed [9:0]  taps0 [8];          // s[2k-j]
  logic signed [9:0]  taps1 [8];          // s[2k+1-j]
  logic signed [20:0] pair0 [4];
  logic signed [20:0] pair1 [4];
  logic               pairs_valid;
  logic signed [23:0] sum0;
  logic signed [23:0] sum1;
  logic signed [7:0]  clamped0;
  logic signed [7:0]  clamped1;

  // FILTER INPUTS
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      top[j] = coefficient[j][15:6];
    end
    taps0[0] = s0;
    taps1[0] = s1;
    taps1[1] = s0;
    for (int j = 1; j < 8; j++) begin
      taps0[j] = history[j - 1];
    end
    for (int j = 2; j < 8; j++) begin
      taps1[j] = history[j - 2];
    end
  end

  // Samples before the first step are zero.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else if (adv && in_valid) begin
      history[0] <= s1;
      history[1] <= s0;
      for (int i = 2; i < HISTORY; i++) begin
        history[i] <= history[i - 2];
      end
    end
  end

  // PRODUCTS IN PAIRS
  always_ff @(posedge clk) begin
    if (adv && in_valid) begin
      for (int q = 0; q < 4; q++) begin
        pair0[q] <= 21'(top[2 * q] * taps0[2 * q]) + 21'(top[2 * q + 1] * taps0[2 * q + 1]);
        pair1[q] <= 21'(top[2 * q] * taps1[2 * q]) + 21'(top[2 * q + 1] * taps1[2 * q + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      pairs_valid <= 1'b0;
    end else if (adv) begin
      pairs_valid <= in_valid;
    end
  end

  // SUM, SCALE AND CLAMP
  logic signed [23:0] correction0;
  logic signed [23:0] correction1;

  assign sum0 = 24'(pair0[0]) + 24'(pair0[1]) + 24'(pair0[2]) + 24'(pair0[3]) + correction0;
  assign sum1 = 24'(pair1[0]) + 24'(pair1[1]) + 24'(pair1[2]) + 24'(pair1[3]) + correction1;

  always_comb begin
    clamped0 = 8'(sum0 >>> 9);
    if ((sum0 >>> 9) > 24'sd127) begin
      clamped0 = 8'sd127;
    end else if ((sum0 >>> 9) < -24'sd127) begin
      clamped0 = -8'sd127;
    end
    clamped1 = 8'(sum1 >>> 9);
    if ((sum1 >>> 9) > 24'sd127) begin
      clamped1 = 8'sd127;
    end else if ((sum1 >>> 9) < -24'sd127) begin
      clamped1 = -8'sd127;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      out_valid <= 1'b0;
    end else if (adv) begin
      out_valid <= pairs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && pairs_valid) begin
      u0 <= clamped0;
      u1 <= clamped1;
    end
  end

  // OUTPUT HISTORY
  logic signed [7:0] aged0 [ARRIVAL_AGE + 1];   // u[2p] by age, age 0 the output register
  logic signed [7:0] aged1 [ARRIVAL_AGE + 1];
  logic              aged_valid [ARRIVAL_AGE + 1];

  assign aged0[0] = u0;
  assign aged1[0] = u1;
  assign aged_valid[0] = out_valid;

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      for (int a = 1; a <= ARRIVAL_AGE; a++) begin
        aged_valid[a] <= 1'b0;
      end
    end else if (adv) begin
      for (int a = 1; a <= ARRIVAL_AGE; a++) begin
        aged_valid[a] <= aged_valid[a - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      for (int a = 1; a <= ARRIVAL_AGE; a++) begin
        aged0[a] <= aged0[a - 1];
        aged1[a] <= aged1[a - 1];
      end
    end
  end

  // SAMPLE SIGNS
  logic negative [SIGNS];                 // s[2k-1] < 0, s[2k-2] < 0, ...

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < SIGNS; i++) begin
        negative[i] <= 1'b0;
      end
    end else if (adv && in_valid) begin
      negative[0] <= s1[9];
      negative[1] <= s0[9];
      for (int i = 2; i < SIGNS; i++) begin
        negative[i] <= negative[i - 2];
      end
    end
  end

  // ERROR SIGNS
  // I(b0, b1, b2, b3) with the tentative bits, b0 the newest.
  function automatic logic signed [8:0] ideal(logic [3:0] bits, logic signed [5:0] h [4]);
    logic signed [8:0] value;
    value = '0;
    for (int i = 0; i < 4; i++) begin
      value = bits[3 - i] ? value + 9'(h[i]) : value - 9'(h[i]);
    end
    return value;
  endfunction

  logic signed [5:0] target [4];
  logic              error_negative0;     // u[2p] < I(t[2p], t[2p-1], t[2p-2], t[2p-3])
  logic              error_negative1;     // u[2p+1] < I(t[2p+1], t[2p], t[2p-1], t[2p-2])
  logic              arrival;

  assign target = '{h0, h1, h2, h3};
  assign arrival = tent_valid && aged_valid[ARRIVAL_AGE];
  assign error_negative0 = 9'(aged0[ARRIVAL_AGE]) < ideal({tent[1], tent[2], tent[3], tent[4]}, target);
  assign error_negative1 = 9'(aged1[ARRIVAL_AGE]) < ideal({tent[0], tent[1], tent[2], tent[3]}, target);

  // held until the update is due
  logic waiting_valid [WAIT + 1];
  logic waiting0 [WAIT + 1];
  logic waiting1 [WAIT + 1];

  assign waiting_valid[0] = arrival;
  assign waiting0[0] = error_negative0;
  assign waiting1[0] = error_negative1;

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      for (int w = 1; w <= WAIT; w++) begin
        waiting_valid[w] <= 1'b0;
      end
    end else if (adv) begin
      for (int w = 1; w <= WAIT; w++) begin
        waiting_valid[w] <= waiting_valid[w - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      for (int w = 1; w <= WAIT; w++) begin
        waiting0[w] <= waiting0[w - 1];
        waiting1[w] <= waiting1[w - 1];
      end
    end
  end

  // COEFFICIENT UPDATE
  // U_j is 2 mu, 0 or -2 mu, and it is subtracted. Both clamped results are
  // formed ahead of the signs, which arrive late in the cycle.
  logic               update;
  logic signed [16:0] raised [8];
  logic signed [16:0] lowered [8];
  logic signed [15:0] raised_clamped [8];
  logic signed [15:0] lowered_clamped [8];
  logic               rising [8];         // U_j = -2 mu
  logic               falling [8];        // U_j = 2 mu

  assign update = adv && adapt && waiting_valid[WAIT];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      raised[j] = 17'(coefficient[j]) + $signed(17'({mu, 1'b0}));
      lowered[j] = 17'(coefficient[j]) - $signed(17'({mu, 1'b0}));
      raised_clamped[j] = (raised[j] > 17'sd32767) ? 16'sd32767 : raised[j][15:0];
      lowered_clamped[j] = (lowered[j] < -17'sd32768) ? -16'sd32768 : lowered[j][15:0];
      falling[j] = !(waiting0[WAIT] ^ negative[SIGN_BASE + 1 + j]) && !(waiting1[WAIT] ^ negative[SIGN_BASE + j]);
      rising[j] = (waiting0[WAIT] ^ negative[SIGN_BASE + 1 + j]) && (waiting1[WAIT] ^ negative[SIGN_BASE + j]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < 8; j++) begin
        coefficient[j] <= {coef_init[j], 6'b000000};
      end
    end else if (update) begin
      for (int j = 0; j < 8; j++) begin
        if (rising[j]) begin
          coefficient[j] <= raised_clamped[j];
        end else if (falling[j]) begin
          coefficient[j] <= lowered_clamped[j];
        end
      end
    end
  end

  // LATE CORRECTION
  if (LATE == 1) begin : g_late
    // The step in the multiplier missed this update. Its sums take the
    // change of C_j times the samples in the next stage.
    logic signed [1:0] missed [8];        // C_j after this update minus C_j before
    logic signed [1:0] change [8];        // missed, for the step in the sum stage
    logic signed [9:0] held0 [8];         // s[2k-j] of the step in the sum stage
    logic signed [9:0] held1 [8];

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        missed[j] = '0;
        if (update && rising[j] && (raised_clamped[j][15:6] != coefficient[j][15:6])) begin
          missed[j] = 2'sd1;
        end else if (update && falling[j] && (lowered_clamped[j][15:6] != coefficient[j][15:6])) begin
          missed[j] = -2'sd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (adv) begin
        change <= missed;
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        held0[j] = history[j + 1];
        held1[j] = history[j];
      end
    end

    always_comb begin
      correction0 = '0;
      correction1 = '0;
      for (int j = 0; j < 8; j++) begin
        if (change[j] == 2'sd1) begin
          correction0 = correction0 + 24'(held0[j]);
          correction1 = correction1 + 24'(held1[j]);
        end else if (change[j] == -2'sd1) begin
          correction0 = correction0 - 24'(held0[j]);
          correction1 = correction1 - 24'(held1[j]);
        end
      end
    end
  end else begin : g_on_time
    assign correction0 = '0;
    assign correction1 = '0;
  end

  // ASSERTIONS
  // The decisions of step k come with the outputs of step k at age
  // TENT_LATENCY, as the detector promises.
  decisions_aligned: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                      !adv || (tent_valid == aged_valid[TENT_LATENCY]));

endmodule
