// Register-exchange survivors of the detector with their reliabilities.
module mrc_sova_exchange (
  input  logic            clk,
  input  logic            start,
  input  logic            adv,
  input  logic            select_valid,
  input  logic            delta_valid,
  input  logic [1:0]      winner [8],
  input  logic [1:0]      winner_delayed [8],
  input  logic [3:0][4:0] delta [8],
  output logic [4:0]      tent,
  output logic [1:0]      dec,
  output logic [9:0]      rel
);

  // The nearest competitor is the first one in order of difference whose bit
  // differs from the winner's.
  function automatic logic [4:0] reliability_next(
    input logic [4:0]      survivor,
    input logic [3:0]      differs,
    input logic [2:0][3:0] order,
    input logic [2:0][4:0] sorted
  );
    logic [4:0] nearest;
    nearest = 5'd31;
    for (int r = 2; r >= 0; r--) begin
      if ((order[r] & differs) != '0) begin
        nearest = sorted[r];
      end
    end
    return (nearest < survivor) ? nearest : survivor;
  endfunction

  // ORDER OF THE COMPETITORS
  // Each state's four differences are ranked once, by how many are smaller,
  // so that a position needs no tree of minimums. Equal differences share a
  // rank. The winner's difference arrives as 31, so it ranks last or beside
  // equals that give the same result, and three ranks suffice.
  logic [2:0][3:0] order [8];              // candidates of each rank
  logic [2:0][4:0] sorted [8];

  for (genvar s = 0; s < 8; s++) begin : g_order
    logic [1:0] rank [4];

    for (genvar c = 0; c < 4; c++) begin : g_candidate
      assign rank[c] = 2'(delta[s][0] < delta[s][c]) + 2'(delta[s][1] < delta[s][c])
                     + 2'(delta[s][2] < delta[s][c]) + 2'(delta[s][3] < delta[s][c]);
    end

    always_comb begin
      for (int r = 0; r < 3; r++) begin
        sorted[s][r] = '0;
        for (int c = 0; c < 4; c++) begin
          order[s][r][c] = rank[c] == 2'(r);
          if (rank[c] == 2'(r)) begin
            sorted[s][r] = delta[s][c];
          end
        end
      end
    end
  end

  // DECISIONS
  // The three newest positions of a survivor are the state's own bits x, y
  // and z once enough steps have passed, and 0 from the start until then, so
  // they are formed from a step count instead of being stored. Positions 22
  // and 23 are read only at state 0 and go straight into the output register.
  logic [1:0]  filled;                 // steps since the start, up to 2
  logic [1:0]  filled_previous;
  logic [21:3] decision [8];
  logic [21:3] decision_previous [8];
  logic [21:0] survivor [8];
  logic [21:0] survivor_previous [8];

  for (genvar s = 0; s < 8; s++) begin : g_survivor
    localparam logic [2:0] BITS = 3'(s);

    assign survivor[s] = {
      decision[s],
      BITS[0] && filled == 2'd2,
      BITS[1] && filled != 2'd0,
      BITS[2] && filled != 2'd0
    };

    assign survivor_previous[s] = {
      decision_previous[s],
      BITS[0] && filled_previous == 2'd2,
      BITS[1] && filled_previous != 2'd0,
      BITS[2] && filled_previous != 2'd0
    };
  end

  always_ff @(posedge clk) begin
    if (start) begin
      filled <= 2'd0;
      for (int s = 0; s < 8; s++) begin
        decision[s] <= '0;
      end
    end else if (adv && select_valid) begin
      if (filled != 2'd2) begin
        filled <= filled + 2'd1;
      end
      for (int s = 0; s < 8; s++) begin
        decision[s] <= survivor[{s[0], winner[s]}][19:1];
      end
    end
  end

  // The reliabilities lag the decisions by one cycle and compare the
  // predecessors' bits, so they keep the survivors of the step before.
  always_ff @(posedge clk) begin
    if (adv && select_valid) begin
      filled_previous <= filled;
      decision_previous <= decision;
    end
  end

  assign tent = survivor[0][10:6];

  // RELIABILITIES
  // Positions 0 to 2 are always 31 and need no register. Position 2 compares
  // the predecessors' newest bits, and those are always equal.
  logic [4:0] reliability [8][3:21];

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int Z = s % 2;

    for (genvar p = 1; p < 20; p++) begin : g_position
      logic [3:0] differs;
      logic [4:0] survivor_reliability;

      for (genvar c = 0; c < 4; c++) begin : g_candidate
        assign differs[c] = survivor_previous[4 * Z + c][p] != survivor[s][p + 2];
      end

      if (p < 3) begin : g_fresh
        assign survivor_reliability = 5'd31;
      end else begin : g_kept
        assign survivor_reliability = reliability[{Z[0], winner_delayed[s]}][p];
      end

      always_ff @(posedge clk) begin
        if (start) begin
          reliability[s][p + 2] <= 5'd31;
        end else if (adv && delta_valid) begin
          reliability[s][p + 2] <= reliability_next(survivor_reliability, differs, order[s], sorted[s]);
        end
      end
    end
  end

  // OUTPUT PAIR
  // State 0's positions 22 and 23 come from its winner's positions 20 and 21.
  logic [1:0] tail;
  logic [1:0] tail_differs [4];
  logic [4:0] tail_reliability [2];

  for (genvar i = 0; i < 2; i++) begin : g_tail
    assign tail[i] = survivor_previous[{1'b0, winner_delayed[0]}][20 + i];

    for (genvar c = 0; c < 4; c++) begin : g_candidate
      assign tail_differs[c][i] = survivor_previous[c][20 + i] != tail[i];
    end

    assign tail_reliability[i] = reliability_next(
      reliability[{1'b0, winner_delayed[0]}][20 + i],
      {tail_differs[3][i], tail_differs[2][i], tail_differs[1][i], tail_differs[0][i]},
      order[0],
      sorted[0]
    );
  end

  always_ff @(posedge clk) begin
    if (adv && delta_valid) begin
      dec <= {tail[0], tail[1]};
      rel <= {tail_reliability[0], tail_reliability[1]};
    end
  end

endmodule
