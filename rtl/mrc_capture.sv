// Capture writer: port register, parity, slot addressing and the record table.
module mrc_capture (
  input  logic        clk,
  input  logic        reset,

  // CAPTURE PORT
  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic        cap_last,
  input  logic [35:0] cap_data,

  // COMMANDS
  input  logic        arm,
  input  logic [2:0]  arm_slot,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic        armed,
  output logic        open,
  output logic [2:0]  slot,

  // BANK WRITE
  output logic        cap_wr_valid,
  output logic [4:0]  cap_wr_bank,
  output logic [10:0] cap_wr_row,
  output logic [38:0] cap_wr_data,

  // RECORD TABLE
  output logic [5:0]  rec_valid,
  output logic [5:0]  rec_overflow,
  output logic [12:0] rec_length [6],
  output logic [15:0] drops
);

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [35:0] word_data;
  logic [2:0]  parity;

  logic        arm_taken;
  logic [2:0]  record_slot;
  logic [4:0]  slot_base;
  logic [1:0]  phase;                  // next word mod 3
  logic [10:0] row;                    // next word div 3
  logic [12:0] word_count;             // words written so far
  logic [12:0] count_after;
  logic        full;
  logic        start_record;
  logic        write_word;
  logic        close_record;
  logic        overflow_word;
  logic        drop_word;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= cap_valid;
  end

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      word_first <= cap_first;
      word_last <= cap_last;
      word_data <= cap_data;
    end
  end

  // WORD DECISION
  // An arm or an abort in the cycle of a word applies first. A cap_first word that meets an arm
  // opens the new slot, and a word that meets an abort is dropped.
  assign arm_taken = arm && !open;
  assign record_slot = arm_taken ? arm_slot : slot;
  assign slot_base = {1'b0, record_slot, 1'b0} + {2'b00, record_slot};
  assign full = word_count[12] && word_count[11];

  always_comb begin
    start_record = 1'b0;
    write_word = 1'b0;
    close_record = 1'b0;
    overflow_word = 1'b0;
    drop_word = 1'b0;
    if (word_valid) begin
      if (abort) begin
        drop_word = 1'b1;
      end else if (open) begin
        write_word = !full;
        overflow_word = full;
        drop_word = full;
        close_record = word_last;
      end else if ((armed || arm_taken) && word_first) begin
        start_record = 1'b1;
        write_word = 1'b1;
        close_record = word_last;
      end else begin
        drop_word = 1'b1;
      end
    end
  end

  assign count_after = (start_record ? 13'd0 : word_count) + {12'd0, write_word};

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      open <= 1'b0;
      slot <= '0;
    end else begin
      armed <= (armed || arm_taken) && !start_record && !abort;
      open <= (open || start_record) && !close_record && !abort;
      if (arm_taken)
        slot <= arm_slot;
    end
  end

  // WRITE ADDRESS
  always_ff @(posedge clk) begin
    if (write_word) begin
      word_count <= count_after;
      if (start_record)
        phase <= 2'd1;
      else if (phase == 2'd2)
        phase <= 2'd0;
      else
        phase <= phase + 2'd1;
      if (start_record)
        row <= '0;
      else if (phase == 2'd2)
        row <= row + 11'd1;
    end
  end

  // BANK WRITE REGISTER
  assign parity[0] = ^word_data[11:0];
  assign parity[1] = ^word_data[23:12];
  assign parity[2] = ^word_data[35:24];

  always_ff @(posedge clk) begin
    if (reset)
      cap_wr_valid <= 1'b0;
    else
      cap_wr_valid <= write_word;
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      cap_wr_bank <= start_record ? slot_base : slot_base + {3'b000, phase};
      cap_wr_row <= start_record ? 11'd0 : row;
      cap_wr_data <= {parity, word_data};
    end
  end

  // RECORD TABLE
  for (genvar s = 0; s < 6; s++) begin : record
    always_ff @(posedge clk) begin
      if (reset) begin
        rec_valid[s] <= 1'b0;
        rec_overflow[s] <= 1'b0;
        rec_length[s] <= '0;
      end else if (record_slot == 3'(s)) begin
        if (arm_taken) begin
          rec_valid[s] <= 1'b0;
          rec_overflow[s] <= 1'b0;
          rec_length[s] <= '0;
        end
        if (overflow_word)
          rec_overflow[s] <= 1'b1;
        if (close_record) begin
          rec_valid[s] <= 1'b1;
          rec_length[s] <= count_after;
        end
      end
    end
  end

  // DROP COUNTER
  always_ff @(posedge clk) begin
    if (reset)
      drops <= '0;
    else if (drop_word && drops != 16'hffff)
      drops <= drops + 16'd1;
  end

  // COMMAND RULES
  // The control refuses an arm while a record is open and passes one command at a time.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(arm && open));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(arm && abort));

endmodule
