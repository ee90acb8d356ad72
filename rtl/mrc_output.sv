// Output FIFO of decision pairs and the advance request of the datapath.
module mrc_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [14:0] pair_count,
  input  logic        in_valid,
  input  logic [1:0]  dec,
  input  logic [9:0]  rel,
  output logic        so_valid,
  output logic        so_first,
  output logic        so_last,
  output logic [1:0]  so_dec,
  output logic [9:0]  so_rel,
  input  logic        so_ready,
  output logic        adv_request,
  output logic        empty,
  output logic        pass_end
);

  localparam int DEPTH = 16;
  localparam int DISTRIBUTION = 2;         // cycles from adv_request to adv
  localparam int ROOM = DISTRIBUTION + 3;

  // PASS MARKS
  logic [14:0] remaining;
  logic        first;
  logic [13:0] entry;                      // {first, last, dec, rel}

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= pair_count;
      first <= 1'b1;
    end else if (in_valid) begin
      remaining <= remaining - 15'd1;
      first <= 1'b0;
    end
  end

  assign entry = {first, remaining == 15'd1, dec, rel};

  // QUEUE
  logic [13:0] store [DEPTH];
  logic [3:0]  read_index;
  logic [3:0]  write_index;
  logic [4:0]  count;
  logic        transfer;
  logic        kept;

  assign transfer = so_valid && so_ready;
  assign kept = so_valid && !so_ready;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      store[write_index] <= entry;
    end
  end

  // An abort keeps only the pair that is already offered. A pair written in
  // the same cycle lands in a free entry and is not counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else if (abort) begin
      if (transfer) begin
        read_index <= read_index + 4'd1;
      end
      write_index <= read_index + 4'(so_valid);
      count <= 5'(kept);
    end else begin
      if (transfer) begin
        read_index <= read_index + 4'd1;
      end
      if (in_valid) begin
        write_index <= write_index + 4'd1;
      end
      if (in_valid && !transfer) begin
        count <= count + 5'd1;
      end else if (transfer && !in_valid) begin
        count <= count - 5'd1;
      end
    end
  end

  // A pair that outlives an abort belongs to the abandoned pass, so its
  // so_last must not end the next one.
  logic stale;

  always_ff @(posedge clk) begin
    if (abort) begin
      stale <= kept;
    end else if (transfer) begin
      stale <= 1'b0;
    end
  end

  // SOFT OUTPUT
  // The offered pair is a registered copy of the head entry, so that the
  // ports see no read multiplexer. A core reset drops so_valid in its first
  // cycle, ahead of the count.
  logic [13:0] offer;

  always_ff @(posedge clk) begin
    if (transfer || count == 5'd0) begin
      offer <= (count <= 5'd1) ? entry : store[read_index + 4'd1];
    end
  end

  assign so_valid = count != 5'd0 && !reset;
  assign {so_first, so_last, so_dec, so_rel} = offer;
  assign pass_end = transfer && so_last && !stale;
  assign empty = count == 5'd0;

  // ADVANCE REQUEST
  // Pairs keep arriving for DISTRIBUTION cycles after the request falls, so
  // it falls while ROOM entries are still free.
  assign adv_request = count <= 5'(DEPTH - ROOM);

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    in_valid && !transfer |-> count != 5'(DEPTH));

  offer_holds: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    kept |=> so_valid && $stable({so_first, so_last, so_dec, so_rel}));

endmodule
