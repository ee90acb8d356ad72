// Unit testbench of the capture writer against a cycle model of the capture states.
module mrc_capture_tb;

  localparam int SLOT_WORDS = 6144;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic        cap_valid = 1'b0;
  logic        cap_first = 1'b0;
  logic        cap_last = 1'b0;
  logic [35:0] cap_data = '0;
  logic        arm = 1'b0;
  logic [2:0]  arm_slot = '0;
  logic        abort = 1'b0;
  logic        armed;
  logic        open;
  logic [2:0]  slot;
  logic        cap_wr_valid;
  logic [4:0]  cap_wr_bank;
  logic [10:0] cap_wr_row;
  logic [38:0] cap_wr_data;
  logic [5:0]  rec_valid;
  logic [5:0]  rec_overflow;
  logic [12:0] rec_length [6];
  logic [15:0] drops;

  mrc_capture dut (
    .clk         (clk),
    .reset       (reset),
    .cap_valid   (cap_valid),
    .cap_first   (cap_first),
    .cap_last    (cap_last),
    .cap_data    (cap_data),
    .arm         (arm),
    .arm_slot    (arm_slot),
    .abort       (abort),
    .armed       (armed),
    .open        (open),
    .slot        (slot),
    .cap_wr_valid(cap_wr_valid),
    .cap_wr_bank (cap_wr_bank),
    .cap_wr_row  (cap_wr_row),
    .cap_wr_data (cap_wr_data),
    .rec_valid   (rec_valid),
    .rec_overflow(rec_overflow),
    .rec_length  (rec_length),
    .drops       (drops)
  );

  // SCOREBOARD
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int writes = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // CAPTURE MODEL
  typedef enum int {IDLE, ARMED, OPEN} state_t;

  state_t      model_state = IDLE;
  int          model_slot = 0;
  int          model_count = 0;
  bit          model_valid [6];
  bit          model_overflow [6];
  int          model_length [6];
  int          model_drops = 0;
  bit          model_word_valid = 1'b0;
  bit          model_first;
  bit          model_last;
  logic [35:0] model_data;
  bit          model_wr_valid = 1'b0;
  bit          model_started = 1'b0;    // outputs are compared once a reset edge has passed
  int          model_wr_bank;
  int          model_wr_row;
  logic [38:0] model_wr_data;

  function automatic logic [38:0] with_parity(logic [35:0] data);
    return {^data[35:24], ^data[23:12], ^data[11:0], data};
  endfunction

  function automatic void model_write(int word);
    model_wr_valid = 1'b1;
    model_wr_bank = 3 * model_slot + word % 3;
    model_wr_row = word / 3;
    model_wr_data = with_parity(model_data);
  endfunction

  function automatic void model_drop();
    if (model_drops < 65535)
      model_drops++;
  endfunction

  function automatic void compare_outputs();
    check(armed == (model_state == ARMED), $sformatf("armed %b", armed));
    check(open == (model_state == OPEN), $sformatf("open %b", open));
    check(slot == 3'(model_slot), $sformatf("slot %0d", slot));
    check(cap_wr_valid == model_wr_valid, $sformatf("cap_wr_valid %b", cap_wr_valid));
    if (cap_wr_valid && model_wr_valid) begin
      check(cap_wr_bank == 5'(model_wr_bank) && cap_wr_row == 11'(model_wr_row),
            $sformatf("write to bank %0d row %0d, expected bank %0d row %0d", cap_wr_bank, cap_wr_row,
                      model_wr_bank, model_wr_row));
      check(cap_wr_data == model_wr_data, $sformatf("write data %h", cap_wr_data));
      check(^cap_wr_data[11:0] == cap_wr_data[36] && ^cap_wr_data[23:12] == cap_wr_data[37] &&
            ^cap_wr_data[35:24] == cap_wr_data[38], "even parity");
      writes++;
    end
    for (int s = 0; s < 6; s++) begin
      check(rec_valid[s] == model_valid[s] && rec_overflow[s] == model_overflow[s] &&
            rec_length[s] == 13'(model_length[s]),
            $sformatf("record %0d: valid %b overflow %b length %0d", s, rec_valid[s], rec_overflow[s],
                      rec_length[s]));
    end
    check(drops == 16'(model_drops), $sformatf("drops %0d, expected %0d", drops, model_drops));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // compare the outputs of this cycle
    if (model_started)
      compare_outputs();

    // next state
    model_wr_valid = 1'b0;
    if (reset) begin
      model_started = 1'b1;
      model_state = IDLE;
      model_slot = 0;
      model_drops = 0;
      model_word_valid = 1'b0;
      for (int s = 0; s < 6; s++) begin
        model_valid[s] = 1'b0;
        model_overflow[s] = 1'b0;
        model_length[s] = 0;
      end
    end else begin
      if (abort) begin
        model_state = IDLE;
      end else if (arm && model_state != OPEN) begin
        model_slot = int'(arm_slot);
        model_valid[model_slot] = 1'b0;
        model_overflow[model_slot] = 1'b0;
        model_length[model_slot] = 0;
        model_state = ARMED;
      end
      if (model_word_valid) begin
        if (abort) begin
          model_drop();
        end else if (model_state == OPEN || (model_state == ARMED && model_first)) begin
          if (model_state == ARMED)
            model_count = 0;
          model_state = OPEN;
          if (model_count < SLOT_WORDS) begin
            model_write(model_count);
            model_count++;
          end else begin
            model_drop();
            model_overflow[model_slot] = 1'b1;
          end
          if (model_last) begin
            model_valid[model_slot] = 1'b1;
            model_length[model_slot] = model_count;
            model_state = IDLE;
          end
        end else begin
          model_drop();
        end
      end
      model_word_valid = cap_valid;
      if (cap_valid) begin
        model_first = cap_first;
        model_last = cap_last;
        model_data = cap_data;
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge, as the control and the capture source would drive them.
  function automatic logic [35:0] random_data();
    return {4'($urandom_range(15, 0)), $urandom()};
  endfunction

  task automatic idle_cycle();
    @(negedge clk);
    cap_valid = 1'b0;
    cap_first = 1'($urandom_range(1, 0));
    cap_last = 1'($urandom_range(1, 0));
    cap_data = random_data();
    arm = 1'b0;
    abort = 1'b0;
  endtask

  task automatic send_word(bit first, bit last);
    @(negedge clk);
    cap_valid = 1'b1;
    cap_first = first;
    cap_last = last;
    cap_data = random_data();
    arm = 1'b0;
    abort = 1'b0;
  endtask

  task automatic send_record(int words, int gap_percent);
    for (int w = 0; w < words; w++) begin
      while ($urandom_range(99, 0) < gap_percent)
        idle_cycle();
      send_word(w == 0, w == words - 1);
    end
  endtask

  // The control accepts an arm only while no record is open, in the cycle in which it sees that.
  task automatic pulse_arm(int target);
    @(negedge clk);
    cap_valid = 1'b0;
    abort = 1'b0;
    arm = !open;
    arm_slot = 3'(target);
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    cap_valid = 1'b0;
    arm = 1'b0;
    abort = 1'b1;
  endtask

  task automatic settle();
    repeat (3) idle_cycle();
  endtask

  task automatic expect_record(int target, bit valid, bit overflow, int length);
    check(rec_valid[target] == valid && rec_overflow[target] == overflow && rec_length[target] == 13'(length),
          $sformatf("record %0d: valid %b overflow %b length %0d, expected %b %b %0d", target,
                    rec_valid[target], rec_overflow[target], rec_length[target], valid, overflow, length));
  endtask

  // TEST SEQUENCE
  initial begin
    int drops_before;
    for (int s = 0; s < 6; s++) begin
      model_valid[s] = 1'b0;
      model_overflow[s] = 1'b0;
      model_length[s] = 0;
    end

    // words during reset are ignored
    repeat (4) send_word(1'b1, 1'b0);
    repeat (4) idle_cycle();
    @(negedge clk);
    reset = 1'b0;
    settle();
    check(drops == 0 && !armed && !open && rec_valid == '0, "state after reset");

    // idle words are dropped and counted
    repeat (3) send_word(1'b0, 1'b0);
    settle();
    check(drops == 3, "three idle words dropped");

    // armed words without cap_first are dropped, then a record of ten words
    pulse_arm(2);
    settle();
    check(armed && slot == 2, "armed on slot 2");
    repeat (2) send_word(1'b0, 1'b1);
    send_record(10, 20);
    settle();
    expect_record(2, 1'b1, 1'b0, 10);
    check(drops == 5 && !armed && !open, "record of ten words closed");

    // re-arm clears the entry, retarget, one-word record
    pulse_arm(2);
    settle();
    expect_record(2, 1'b0, 1'b0, 0);
    pulse_arm(4);
    settle();
    check(armed && slot == 4, "retargeted to slot 4");
    send_word(1'b1, 1'b1);
    settle();
    expect_record(4, 1'b1, 1'b0, 1);
    expect_record(2, 1'b0, 1'b0, 0);

    // cap_first inside an open record is written as the next word
    pulse_arm(0);
    send_word(1'b1, 1'b0);
    repeat (2) send_word(1'b0, 1'b0);
    send_word(1'b1, 1'b0);
    repeat (3) send_word(1'b0, 1'b0);
    send_word(1'b0, 1'b1);
    settle();
    expect_record(0, 1'b1, 1'b0, 8);

    // an arm while a record is open is refused, and the record goes on
    pulse_arm(1);
    send_word(1'b1, 1'b0);
    send_word(1'b0, 1'b0);
    pulse_arm(3);
    send_word(1'b0, 1'b1);
    settle();
    expect_record(1, 1'b1, 1'b0, 3);
    check(slot == 1, "slot kept while open");

    // abort closes an open record invalid, and disarms
    pulse_arm(1);
    send_word(1'b1, 1'b0);
    repeat (4) send_word(1'b0, 1'b0);
    pulse_abort();
    settle();
    expect_record(1, 1'b0, 1'b0, 0);
    check(!armed && !open, "abort closes the record");
    drops_before = int'(drops);
    send_word(1'b0, 1'b1);
    settle();
    check(drops == 16'(drops_before + 1), "word after abort dropped");
    pulse_arm(3);
    pulse_abort();
    send_word(1'b1, 1'b1);
    settle();
    check(!armed && !open && !rec_valid[3], "abort disarms");

    // an arm that meets a cap_first word opens the new slot
    send_word(1'b1, 1'b0);
    pulse_arm(3);
    send_word(1'b0, 1'b1);
    settle();
    expect_record(3, 1'b1, 1'b0, 2);

    // exactly 6,144 words, then an overflow that stays open until cap_last
    pulse_arm(5);
    send_record(SLOT_WORDS, 0);
    settle();
    expect_record(5, 1'b1, 1'b0, SLOT_WORDS);
    pulse_arm(5);
    drops_before = int'(drops);
    send_record(SLOT_WORDS + 6, 5);
    settle();
    expect_record(5, 1'b1, 1'b1, SLOT_WORDS);
    check(drops == 16'(drops_before + 6), "six words past the slot dropped");

    // core reset in the middle of a record
    pulse_arm(2);
    send_record(20, 0);
    pulse_arm(4);
    repeat (5) send_word(1'b1, 1'b0);
    @(negedge clk);
    reset = 1'b1;
    repeat (6) send_word(1'b0, 1'b1);
    @(negedge clk);
    reset = 1'b0;
    cap_valid = 1'b0;
    settle();
    check(drops == 0 && !armed && !open && rec_valid == '0 && rec_overflow == '0, "reset clears the table");
    send_word(1'b1, 1'b1);
    settle();
    check(drops == 1, "first word after reset counted");

    // random traffic with arms and aborts
    for (int i = 0; i < 3000; i++) begin
      int choice;
      choice = $urandom_range(99, 0);
      if (choice < 8)
        pulse_arm($urandom_range(5, 0));
      else if (choice < 10)
        pulse_abort();
      else if (choice < 12)
        send_record($urandom_range(SLOT_WORDS + 3, SLOT_WORDS - 3), 2);
      else if (choice < 60)
        send_record($urandom_range(40, 1), 10);
      else if (choice < 80)
        send_word(1'($urandom_range(1, 0)), 1'($urandom_range(1, 0)));
      else
        idle_cycle();
    end
    settle();

    // the drop counter saturates
    pulse_abort();
    repeat (65600) send_word(1'b0, 1'b0);
    settle();
    check(drops == 16'hffff, "drop counter saturates");

    $display("%0d writes checked", writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1);
    $finish;
  end

endmodule
