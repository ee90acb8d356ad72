// Sequential reader of a lane's record slot, with its word FIFO.
module mrc_lane_fetch (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        enable,
  input  logic [2:0]  slot,
  input  logic [12:0] length,
  output logic        rd_valid,
  output logic [4:0]  rd_bank,
  output logic [10:0] rd_row,
  input  logic        word_valid,
  input  logic [38:0] word,
  input  logic        pop,
  output logic        head_valid,
  output logic [35:0] head,
  output logic        stocked,
  output logic [15:0] parity_errors
);

  // A credit comes back when its word leaves the FIFO. The seven cycles of a
  // round trip take at most three words at the fastest phase rate, so eight
  // places keep the window fed.
  localparam int DEPTH = 8;
  localparam int POINTER = $clog2(DEPTH);

  logic [12:0] remaining;                 // words still to request
  logic [1:0]  column;                    // w mod 3
  logic [10:0] row;                       // w div 3
  logic [2:0]  pending;                   // requested, not yet gathered
  logic        sample_valid;
  logic [35:0] sample;
  logic        sample_fail;
  logic [35:0] entries [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic        more;                      // remaining is not zero
  logic [POINTER:0]   credits;            // FIFO places not taken by a word in flight or stored
  logic        popped;
  logic        issue;
  logic        gather;
  logic        drained;
  logic [4:0]  bank_base;
  logic        parity_fail;

  // ADDRESS REGISTER
  // A read takes a credit, and the word returns it when it leaves the FIFO,
  // so every word in flight has its place and a gathered word never waits.
  assign issue = more && (credits != '0);
  assign bank_base = {1'b0, slot, 1'b0} + {2'b00, slot};

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      more <= 1'b0;
    end else if (start) begin
      more <= enable && (length != '0);
    end else if (issue) begin
      more <= (remaining != 13'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= length;
    end else if (issue) begin
      remaining <= remaining - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      credits <= (POINTER + 1)'(DEPTH);
    end else begin
      credits <= credits - (POINTER + 1)'(issue) + (POINTER + 1)'(popped);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column <= '0;
      row <= '0;
    end else if (issue) begin
      column <= (column == 2'd2) ? 2'd0 : column + 2'd1;
      row <= (column == 2'd2) ? row + 11'd1 : row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_bank <= bank_base + {3'b000, column};
      rd_row <= row;
    end
  end

  // WORDS IN FLIGHT
  assign gather = word_valid && (pending != '0);

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      pending <= '0;
    end else begin
      pending <= pending + {2'b00, issue} - {2'b00, gather};
    end
  end

  // SAMPLE REGISTER
  // A word that fails its parity is still used, only counted.
  assign parity_fail = (^{word[36], word[11:0]})
                     | (^{word[37], word[23:12]})
                     | (^{word[38], word[35:24]});

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= gather;
    end
  end

  always_ff @(posedge clk) begin
    if (gather) begin
      sample <= word[35:0];
      sample_fail <= parity_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      parity_errors <= '0;
    end else if (sample_valid && sample_fail && (parity_errors != '1)) begin
      parity_errors <= parity_errors + 16'd1;
    end
  end

  // WORD FIFO
  assign popped = pop && (count != '0);

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      entries[write_pointer] <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER'(sample_valid);
      read_pointer <= read_pointer + POINTER'(popped);
      count <= count + (POINTER + 1)'(sample_valid) - (POINTER + 1)'(popped);
    end
  end

  // HEAD OF THE STREAM
  // Once every word of the record has passed through, the stream continues
  // with zero words, which are the samples after the record.
  assign drained = !more && (pending == '0) && !sample_valid;
  assign head_valid = (count != '0) || drained;
  assign head = (count != '0) ? entries[read_pointer] : '0;
  assign stocked = (count >= (POINTER + 1)'(DEPTH / 2)) || drained;  // enough to start the steps

endmodule
