// Eight-state radix-4 soft-output Viterbi detector.
module mrc_sova #(
  parameter int TENT_LATENCY = 4           // adv-cycles from in_valid to tent_valid of a step
) (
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
  input  logic [2:0]        rel_shift,
  input  logic              in_valid,
  input  logic signed [7:0] u0,
  input  logic signed [7:0] u1,
  output logic              out_valid,
  output logic [1:0]        dec,
  output logic [9:0]        rel,
  output logic              tent_valid,
  output logic [4:0]        tent
);

  // Two branch stages, the select, and the decision exchange.
  localparam int DECISION_LATENCY = 4;
  localparam int DECISION_DEPTH = 11;      // steps before the first delivered pair

  if (TENT_LATENCY != DECISION_LATENCY) begin : g_latency_check
    $error("mrc_sova: TENT_LATENCY must be %0d", DECISION_LATENCY);
  end

  // BRANCH METRICS
  logic       metric_valid;
  logic [8:0] metric [32];

  mrc_sova_branch u_branch (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .abort        (abort),
    .adv          (adv),
    .h0           (h0),
    .h1           (h1),
    .h2           (h2),
    .h3           (h3),
    .in_valid     (in_valid),
    .u0           (u0),
    .u1           (u1),
    .metric_valid (metric_valid),
    .metric       (metric)
  );

  // ADD-COMPARE-SELECT
  logic            select_valid;
  logic            delta_valid;
  logic [11:0]     path_metric [8];
  logic [1:0]      winner [8];
  logic [1:0]      winner_delayed [8];
  logic [3:0][4:0] delta [8];

  for (genvar s = 0; s < 8; s++) begin : g_state
    logic [11:0] previous [4];
    logic [8:0]  state_metric [4];

    for (genvar c = 0; c < 4; c++) begin : g_candidate
      assign previous[c] = path_metric[4 * (s % 2) + c];
      assign state_metric[c] = metric[4 * s + c];
    end

    mrc_sova_acs #(
      .STATE (s)
    ) u_acs (
      .clk            (clk),
      .start          (start),
      .adv            (adv),
      .metric_valid   (metric_valid),
      .select_valid   (select_valid),
      .rel_shift      (rel_shift),
      .previous       (previous),
      .metric         (state_metric),
      .path_metric    (path_metric[s]),
      .winner         (winner[s]),
      .winner_delayed (winner_delayed[s]),
      .delta          (delta[s])
    );
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      select_valid <= 1'b0;
      delta_valid <= 1'b0;
    end else if (adv) begin
      select_valid <= metric_valid;
      delta_valid <= select_valid;
    end
  end

  // SURVIVORS
  mrc_sova_exchange u_exchange (
    .clk            (clk),
    .start          (start),
    .adv            (adv),
    .select_valid   (select_valid),
    .delta_valid    (delta_valid),
    .winner         (winner),
    .winner_delayed (winner_delayed),
    .delta          (delta),
    .tent           (tent),
    .dec            (dec),
    .rel            (rel)
  );

  assign tent_valid = delta_valid;

  // DECISION DEPTH
  // Pair j = k - 11 leaves after step k, so the first eleven steps deliver none.
  logic [3:0] step_count;

  always_ff @(posedge clk) begin
    if (start) begin
      step_count <= '0;
    end else if (adv && delta_valid && step_count != 4'(DECISION_DEPTH)) begin
      step_count <= step_count + 1'b1;
    end
  end

  logic pair_valid;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      pair_valid <= 1'b0;
    end else if (adv) begin
      pair_valid <= delta_valid && step_count == 4'(DECISION_DEPTH);
    end
  end

  // The output FIFO has no adv of its own, so a pair is shown to it only in
  // the cycle in which the datapath advances and the pair moves on.
  assign out_valid = pair_valid && adv;

endmodule
