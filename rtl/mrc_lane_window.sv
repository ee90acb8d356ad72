// Sample window of a lane, moved by the phase accumulator.
module mrc_lane_window (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic               abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic               adv,
  input  logic               step,
  input  logic [15:0]        phase_init,
  input  logic signed [11:0] correction,
  input  logic               head_valid,
  input  logic [35:0]        head,
  input  logic               stocked,
  output logic               pop,
  output logic               primed,
  output logic signed [5:0]  samples [5],
  output logic               fraction_load,
  output logic [5:0]         fraction_next
);

  // A word is taken once four samples or fewer are left, so ten places
  // suffice and at least five samples remain after a step of three.
  localparam int SIZE = 10;

  logic signed [5:0] window [SIZE];       // window[0] is x[i-1]
  logic [3:0]        count;               // valid samples in the window
  logic [11:0]       phase;               // fraction of P, the integer part is the window position
  logic [3:0]        skip;                // samples still to drop before step 0
  logic              active;              // a pass has started and not been abandoned
  logic signed [13:0] phase_sum;
  logic [1:0]        slip;
  logic [1:0]        drop;
  logic [1:0]        shift;
  logic [3:0]        kept;
  logic              refill;
  logic signed [5:0] padded [SIZE + 3];   // window and three spare places for the shift
  logic signed [5:0] incoming [8];        // samples of the head word, two spare places

  // PHASE ACCUMULATOR
  // Only the fraction of P is held. Its carry is the slip of one, two or
  // three samples, and the window position stands for the integer part.
  assign phase_sum = {2'b00, phase} + {{2{correction[11]}}, correction};
  assign slip = phase_sum[13:12] + 2'd2;

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= phase_init[11:0];
    end else if (step) begin
      phase <= phase_sum[11:0];
    end
  end

  // PRIMING
  // The window starts with x[-1] = 0 and drops the integer part of the
  // initial phase, up to three samples a cycle, before the first step.
  always_comb begin
    drop = 2'd3;
    if ((skip < 4'd3) && (skip <= count)) begin
      drop = skip[1:0];
    end else if (count < 4'd3) begin
      drop = count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      skip <= '0;
    end else if (start) begin
      skip <= phase_init[15:12];
    end else if (adv) begin
      skip <= skip - {2'b00, drop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      primed <= 1'b0;
    end else if (active && (skip == '0) && (count >= 4'd5) && stocked) begin
      primed <= 1'b1;
    end
  end

  // WINDOW
  assign shift = step ? slip : drop;
  assign kept = count - {2'b00, shift};
  assign refill = active && (kept <= 4'(SIZE - 6)) && head_valid;
  assign pop = adv && refill;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd1;
    end else if (adv) begin
      count <= refill ? kept + 4'd6 : kept;
    end
  end

  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      padded[p] = window[p];
    end
    for (int p = SIZE; p < SIZE + 3; p++) begin
      padded[p] = '0;
    end
    for (int j = 0; j < 6; j++) begin
      incoming[j] = head[6 * j +: 6];
    end
    incoming[6] = '0;
    incoming[7] = '0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      window[0] <= '0;
    end else if (adv) begin
      for (int p = 0; p < SIZE; p++) begin
        if (4'(p) < kept) begin
          window[p] <= padded[4'(p) + {2'b00, shift}];
        end else if (refill && (4'(p) < kept + 4'd6)) begin
          window[p] <= incoming[3'(4'(p) - kept)];
        end
      end
    end
  end

  assign samples = window[0:4];
  assign fraction_load = start || step;
  assign fraction_next = start ? phase_init[11:6] : phase_sum[11:6];

  // ASSERTIONS
  step_primed: assert property (@(posedge clk) disable iff (reset !== 1'b0) !step || primed);
  step_window: assert property (@(posedge clk) disable iff (reset !== 1'b0) !step || (count >= 4'd5));
  window_fed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                               !(primed && adv && (kept < 4'd5)) || head_valid);

endmodule
