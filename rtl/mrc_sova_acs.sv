// Add-compare-select of one detector state and its reliability differences.
module mrc_sova_acs #(
  parameter int STATE = 0
) (
  input  logic            clk,
  input  logic            start,
  input  logic            adv,
  input  logic            metric_valid,
  input  logic            select_valid,
  input  logic [2:0]      rel_shift,
  input  logic [11:0]     previous [4],        // path metrics of states 4z + c
  input  logic [8:0]      metric [4],
  output logic [11:0]     path_metric,
  output logic [1:0]      winner,
  output logic [1:0]      winner_delayed,
  output logic [3:0][4:0] delta
);

  // A is below B when bit 11 of (A - B) mod 4096 is set.
  function automatic logic below(input logic [11:0] a, input logic [11:0] b);
    return 1'((a - b) >> 11);
  endfunction

  // CANDIDATES
  logic [11:0] candidate_next [4];

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    assign candidate_next[c] = previous[c] + 12'(metric[c]);
  end

  // TOURNAMENT
  // All six comparisons run side by side, and the two first-round winners
  // only pick which of the four cross results decides, to keep the loop short.
  logic       below_1_0;
  logic       below_3_2;
  logic       below_2_0;
  logic       below_2_1;
  logic       below_3_0;
  logic       below_3_1;
  logic       b_below_a;
  logic [1:0] winner_next;

  assign below_1_0 = below(candidate_next[1], candidate_next[0]);
  assign below_3_2 = below(candidate_next[3], candidate_next[2]);
  assign below_2_0 = below(candidate_next[2], candidate_next[0]);
  assign below_2_1 = below(candidate_next[2], candidate_next[1]);
  assign below_3_0 = below(candidate_next[3], candidate_next[0]);
  assign below_3_1 = below(candidate_next[3], candidate_next[1]);

  always_comb begin
    case ({below_3_2, below_1_0})
      2'b00:   b_below_a = below_2_0;
      2'b01:   b_below_a = below_2_1;
      2'b10:   b_below_a = below_3_0;
      default: b_below_a = below_3_1;
    endcase
  end

  assign winner_next = b_below_a ? {1'b1, below_3_2} : {1'b0, below_1_0};

  // SELECT
  logic [11:0] candidate [4];

  always_ff @(posedge clk) begin
    if (start) begin
      path_metric <= (STATE == 0) ? 12'd0 : 12'd384;
    end else if (adv && metric_valid) begin
      path_metric <= candidate_next[winner_next];
    end
  end

  always_ff @(posedge clk) begin
    if (adv && metric_valid) begin
      winner <= winner_next;
      candidate <= candidate_next;
    end
  end

  // DIFFERENCES TO THE WINNER
  // path_metric still holds the winner's metric of this step, because the
  // next select loads it at the end of the same cycle. The winner's own
  // difference is given as 31, so that the survivor update sorts it last.
  for (genvar c = 0; c < 4; c++) begin : g_delta
    logic [11:0] difference;
    logic [11:0] shifted;

    assign difference = candidate[c] - path_metric;
    assign shifted = difference >> rel_shift;

    always_ff @(posedge clk) begin
      if (adv && select_valid) begin
        if (winner == 2'(c) || shifted[11:5] != '0) begin
          delta[c] <= 5'd31;
        end else begin
          delta[c] <= shifted[4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv && select_valid) begin
      winner_delayed <= winner;
    end
  end

endmodule
