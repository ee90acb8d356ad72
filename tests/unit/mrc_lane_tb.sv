// Unit testbench of the lanes against the reference model, behind a fixed-latency read path.
module mrc_lane_tb;
  import mrc_model_pkg::*;

  localparam int LANE_COUNT = LANES;
  localparam int READ_STAGES = 4;          // bank request, SRAM, bank read and gather registers

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT SIGNALS
  logic               reset;
  logic               start;
  logic               abort;
  logic               adv;
  logic               step_valid;
  logic               enable [LANE_COUNT];
  logic               is_ref [LANE_COUNT];
  logic [2:0]         slot [LANE_COUNT];
  logic [12:0]        length [LANE_COUNT];
  logic [15:0]        phase_init [LANE_COUNT];
  logic [11:0]        gain_init [LANE_COUNT];
  logic [7:0]         weight [LANE_COUNT];
  logic [2:0]         kp;
  logic [3:0]         ki;
  logic [7:0]         gain_target;
  logic [3:0]         kg;
  logic               gain_enable;
  logic               rd_valid [LANE_COUNT];
  logic [4:0]         rd_bank [LANE_COUNT];
  logic [10:0]        rd_row [LANE_COUNT];
  logic               word_valid [LANE_COUNT];
  logic [38:0]        word [LANE_COUNT];
  logic               primed [LANE_COUNT];
  logic signed [8:0]  ref_y0;
  logic signed [8:0]  ref_y1;
  logic signed [8:0]  y0 [LANE_COUNT];
  logic signed [8:0]  y1 [LANE_COUNT];
  logic               y_valid [LANE_COUNT];
  logic signed [11:0] v0 [LANE_COUNT];
  logic signed [11:0] v1 [LANE_COUNT];
  logic               v_valid [LANE_COUNT];
  logic [15:0]        parity_errors [LANE_COUNT];
  int                 ref_lane;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    mrc_lane #(.LANES(LANE_COUNT)) u_lane (
      .clk,
      .reset,
      .start,
      .abort,
      .enable (enable[l]),
      .is_ref (is_ref[l]),
      .slot (slot[l]),
      .length (length[l]),
      .phase_init (phase_init[l]),
      .gain_init (gain_init[l]),
      .weight (weight[l]),
      .kp,
      .ki,
      .gain_target,
      .kg,
      .gain_enable,
      .rd_valid (rd_valid[l]),
      .rd_bank (rd_bank[l]),
      .rd_row (rd_row[l]),
      .word_valid (word_valid[l]),
      .word (word[l]),
      .primed (primed[l]),
      .adv,
      .step_valid,
      .ref_y0,
      .ref_y1,
      .y0 (y0[l]),
      .y1 (y1[l]),
      .y_valid (y_valid[l]),
      .v0 (v0[l]),
      .v1 (v1[l]),
      .v_valid (v_valid[l]),
      .parity_errors (parity_errors[l])
    );
  end

  assign ref_y0 = y0[ref_lane];
  assign ref_y1 = y1[ref_lane];

  // BANKS AND READ PATH
  bank_word_t banks [18][2048];
  logic       stage_valid [LANE_COUNT][READ_STAGES];
  logic [4:0] stage_bank [LANE_COUNT][READ_STAGES];
  logic [10:0] stage_row [LANE_COUNT][READ_STAGES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      stage_valid[l][0] <= rd_valid[l];
      stage_bank[l][0] <= rd_bank[l];
      stage_row[l][0] <= rd_row[l];
      for (int s = 1; s < READ_STAGES; s++) begin
        stage_valid[l][s] <= stage_valid[l][s - 1];
        stage_bank[l][s] <= stage_bank[l][s - 1];
        stage_row[l][s] <= stage_row[l][s - 1];
      end
    end
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_gather
    assign word_valid[l] = stage_valid[l][READ_STAGES - 1];
    assign word[l] = stage_valid[l][READ_STAGES - 1]
                   ? banks[stage_bank[l][READ_STAGES - 1]][stage_row[l][READ_STAGES - 1]] : 39'h55_5555_5555;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Reads must walk the slot in word order and never pass the record.
  int reads [LANE_COUNT];
  bit read_order_ok [LANE_COUNT];

  always @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (!reset && rd_valid[l]) begin
        if ((int'(rd_bank[l]) != bank_of_word(int'(slot[l]), reads[l])) || (int'(rd_row[l]) != row_of_word(reads[l]))
            || (reads[l] >= int'(length[l])) || !enable[l]) begin
          read_order_ok[l] = 1'b0;
        end
        reads[l]++;
      end
    end
  end

  // Expected results, by lane and step
  int expected_y0 [LANE_COUNT][$];
  int expected_y1 [LANE_COUNT][$];
  int expected_v0 [LANE_COUNT][$];
  int expected_v1 [LANE_COUNT][$];
  bit compared [LANE_COUNT];
  int y_seen [LANE_COUNT];
  int v_seen [LANE_COUNT];
  int mismatches;

  always @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (!reset && adv && y_valid[l]) begin
        if (compared[l] && (y_seen[l] < expected_y0[l].size())) begin
          if ((int'(y0[l]) != expected_y0[l][y_seen[l]]) || (int'(y1[l]) != expected_y1[l][y_seen[l]])) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("lane %0d step %0d: y %0d %0d, expected %0d %0d", l, y_seen[l], y0[l], y1[l],
                       expected_y0[l][y_seen[l]], expected_y1[l][y_seen[l]]);
            end
          end
        end
        y_seen[l]++;
      end
      if (!reset && adv && v_valid[l]) begin
        if (compared[l] && (v_seen[l] < expected_v0[l].size())) begin
          if ((int'(v0[l]) != expected_v0[l][v_seen[l]]) || (int'(v1[l]) != expected_v1[l][v_seen[l]])) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("lane %0d step %0d: v %0d %0d, expected %0d %0d", l, v_seen[l], v0[l], v1[l],
                       expected_v0[l][v_seen[l]], expected_v1[l][v_seen[l]]);
            end
          end
        end
        v_seen[l]++;
      end
    end
  end

  // RECORDS
  typedef enum int {RANDOM, TONE, CONSTANT} record_kind_t;

  // A tone stretched by the given factor makes the loop track a rate offset,
  // which keeps the slips near one or three samples.
  function automatic data_word_t record_word(record_kind_t kind, int w, real period, real amplitude, real offset);
    sample_t samples [6];
    real angle;
    for (int n = 0; n < 6; n++) begin
      case (kind)
        TONE: begin
          angle = 2.0 * 3.14159265358979 * (real'(6 * w + n) + offset) / period;
          samples[n] = sample_t'($rtoi(amplitude * $sin(angle)));
        end
        CONSTANT: samples[n] = sample_t'($rtoi(amplitude));
        default: samples[n] = sample_t'($urandom_range(63));
      endcase
    end
    return word_of_samples(samples);
  endfunction

  // PASS
  typedef struct {
    mrc_config_t  configuration;
    int           lengths [LANE_COUNT];
    record_kind_t kind;
    real          periods [LANE_COUNT];
    int           bad_parity_percent;
    int           stall_percent;
    int           abort_after;                // steps before an abort, or -1
    bit           full_rate;                  // lanes 1 and 2 held at the fastest and slowest phase rates
  } pass_t;

  lane_model models [LANE_COUNT];
  bit        bad_word [LANE_COUNT][];

  task automatic load_records(pass_t pass);
    data_word_t data;
    bank_word_t stored;
    word_array_t words;
    int lane_slot;
    int flipped;
    for (int l = 0; l < LANE_COUNT; l++) begin
      lane_slot = int'(pass.configuration.slot_of_lane[l]);
      words = new[pass.lengths[l]];
      bad_word[l] = new[pass.lengths[l]];
      for (int w = 0; w < pass.lengths[l]; w++) begin
        data = record_word(pass.kind, w, pass.periods[l], 28.0, real'(l) * 1.7);
        stored = bank_word(data);
        bad_word[l][w] = ($urandom_range(99) < pass.bad_parity_percent);
        if (bad_word[l][w]) begin
          flipped = 36 + $urandom_range(2);
          stored[flipped] = !stored[flipped];
        end
        words[w] = stored;
        if (lane_slot < 6) begin
          banks[bank_of_word(lane_slot, w)][row_of_word(w)] = stored;
        end
      end
      models[l] = new();
      if (pass.configuration.lane_enable[l]) begin
        models[l].configure(pass.configuration, l, specified_delays());
        models[l].load_words(words, pass.lengths[l]);
      end
    end
  endtask

  task automatic predict(pass_t pass, int steps);
    int r;
    r = int'(pass.configuration.ref_lane);
    for (int l = 0; l < LANE_COUNT; l++) begin
      expected_y0[l].delete();
      expected_y1[l].delete();
      expected_v0[l].delete();
      expected_v1[l].delete();
    end
    for (int k = 0; k < steps; k++) begin
      models[r].step(0, 0);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (l != r && pass.configuration.lane_enable[l]) begin
          models[l].step(models[r].y0, models[r].y1);
        end
      end
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (pass.configuration.lane_enable[l]) begin
          expected_y0[l].push_back(models[l].y0);
          expected_y1[l].push_back(models[l].y1);
          expected_v0[l].push_back(models[l].v0);
          expected_v1[l].push_back(models[l].v1);
        end else begin
          expected_y0[l].push_back(0);
          expected_y1[l].push_back(0);
          expected_v0[l].push_back(0);
          expected_v1[l].push_back(0);
        end
      end
    end
  endtask

  task automatic run_pass(string name, pass_t pass);
    int steps;
    int issued;
    int waited;
    int errors;
    int stopped;
    bit all_primed;

    ref_lane = int'(pass.configuration.ref_lane);
    steps = 3 * pass.lengths[ref_lane] + 11;
    if (pass.abort_after >= 0) stopped = pass.abort_after;
    else stopped = steps;
    load_records(pass);
    predict(pass, steps);

    // START
    @(negedge clk);
    for (int l = 0; l < LANE_COUNT; l++) begin
      enable[l] = pass.configuration.lane_enable[l];
      is_ref[l] = (l == ref_lane);
      slot[l] = pass.configuration.slot_of_lane[l];
      length[l] = 13'(pass.lengths[l]);
      phase_init[l] = pass.configuration.phase[l];
      gain_init[l] = pass.configuration.gain[l];
      weight[l] = pass.configuration.weight[l];
      reads[l] = 0;
      read_order_ok[l] = 1'b1;
      y_seen[l] = 0;
      v_seen[l] = 0;
      compared[l] = !(pass.full_rate && (l == 1 || l == 2));
    end
    kp = pass.configuration.kp;
    ki = pass.configuration.ki;
    gain_target = pass.configuration.gain_target;
    kg = pass.configuration.kg;
    gain_enable = pass.configuration.gain_loop_enable;
    mismatches = 0;
    start = 1'b1;
    adv = 1'b1;
    step_valid = 1'b0;
    @(negedge clk);
    start = 1'b0;
    if (pass.full_rate) begin
      force g_lane[1].u_lane.correction = 12'sd2047;
      force g_lane[2].u_lane.correction = -12'sd2047;
    end

    // PRIMING
    waited = 0;
    do begin
      all_primed = 1'b1;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (!primed[l]) all_primed = 1'b0;
      end
      if (!all_primed) begin
        adv = ($urandom_range(99) >= pass.stall_percent);
        @(negedge clk);
        waited++;
      end
    end while (!all_primed && waited < 100);
    check(all_primed, $sformatf("%s: lanes primed after %0d cycles", name, waited));

    // STEPS
    // Steps follow each other without a gap, on every cycle with adv.
    issued = 0;
    while (issued < stopped) begin
      adv = ($urandom_range(99) >= pass.stall_percent);
      step_valid = 1'b1;
      if (adv) issued++;
      @(negedge clk);
    end
    step_valid = 1'b0;

    if (pass.abort_after >= 0) begin
      abort = 1'b1;
      adv = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        check(!y_valid[l] && !v_valid[l] && !primed[l] && !rd_valid[l],
              $sformatf("%s: lane %0d idle after the abort", name, l));
      end
      repeat (12) @(negedge clk);
      for (int l = 0; l < LANE_COUNT; l++) begin
        check(!rd_valid[l] && !primed[l], $sformatf("%s: lane %0d idle after the abort", name, l));
      end
      return;
    end

    // DRAIN
    adv = 1'b1;
    repeat (30) @(negedge clk);
    if (pass.full_rate) begin
      release g_lane[1].u_lane.correction;
      release g_lane[2].u_lane.correction;
    end

    check(mismatches == 0, $sformatf("%s: %0d mismatches against the model", name, mismatches));
    for (int l = 0; l < LANE_COUNT; l++) begin
      check((y_seen[l] == steps) && (v_seen[l] == steps),
            $sformatf("%s: lane %0d gave %0d y and %0d v for %0d steps", name, l, y_seen[l], v_seen[l], steps));
      check(read_order_ok[l], $sformatf("%s: lane %0d read its words in order", name, l));
      errors = 0;
      for (int w = 0; w < reads[l]; w++) begin
        if (bad_word[l][w]) errors++;
      end
      check(int'(parity_errors[l]) == errors,
            $sformatf("%s: lane %0d parity errors %0d, expected %0d", name, l, parity_errors[l], errors));
      if (pass.configuration.lane_enable[l] && compared[l]) begin
        check(int'(parity_errors[l]) >= models[l].parity_errors(),
              $sformatf("%s: lane %0d counts every word that its window reached", name, l));
      end else if (!pass.configuration.lane_enable[l]) begin
        check(reads[l] == 0, $sformatf("%s: disabled lane %0d read %0d words", name, l, reads[l]));
      end
    end
  endtask

  function automatic pass_t random_pass(int ref_index, int ref_length);
    pass_t pass;
    int slots [6];
    pass.configuration = reset_config();
    slots = '{0, 1, 2, 3, 4, 5};
    slots.shuffle();
    for (int l = 0; l < LANE_COUNT; l++) begin
      pass.configuration.slot_of_lane[l] = 3'(slots[l]);
      pass.configuration.weight[l] = 8'($urandom_range(255));
      pass.configuration.phase[l] = 16'($urandom);
      pass.configuration.gain[l] = 12'($urandom_range(600, 3000));
      pass.lengths[l] = $urandom_range(4, ref_length + 20);
      pass.periods[l] = 12.0;
    end
    pass.configuration.lane_enable = LANE_COUNT'($urandom) | LANE_COUNT'(1 << ref_index);
    pass.configuration.ref_lane = 3'(ref_index);
    pass.configuration.kp = 3'($urandom_range(7));
    pass.configuration.ki = 4'($urandom_range(15));
    pass.configuration.gain_target = 8'($urandom_range(255));
    pass.configuration.kg = 4'($urandom_range(15));
    pass.configuration.gain_loop_enable = 1'($urandom);
    pass.lengths[ref_index] = ref_length;
    pass.kind = RANDOM;
    pass.bad_parity_percent = 10;
    pass.stall_percent = 30;
    pass.abort_after = -1;
    pass.full_rate = 1'b0;
    return pass;
  endfunction

  // TESTS
  initial begin
    pass_t pass;

    reset = 1'b1;
    start = 1'b0;
    abort = 1'b0;
    adv = 1'b0;
    step_valid = 1'b0;
    ref_lane = 0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      enable[l] = 1'b0;
      is_ref[l] = 1'b0;
      slot[l] = 3'(l);
      length[l] = '0;
      phase_init[l] = '0;
      gain_init[l] = '0;
      weight[l] = '0;
    end
    kp = '0;
    ki = '0;
    gain_target = '0;
    kg = '0;
    gain_enable = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    adv = 1'b1;
    repeat (12) @(negedge clk);
    for (int l = 0; l < LANE_COUNT; l++) begin
      check(!rd_valid[l] && !primed[l] && !y_valid[l] && !v_valid[l] && (parity_errors[l] == '0),
            $sformatf("lane %0d idle after reset", l));
    end

    // Register defaults, all lanes on one record shape
    pass = random_pass(0, 24);
    pass.configuration = reset_config();
    for (int l = 0; l < LANE_COUNT; l++) pass.lengths[l] = 24;
    pass.stall_percent = 0;
    pass.bad_parity_percent = 0;
    run_pass("defaults", pass);

    // Whole-sample phases from 0 to 15, so x[-1] and every skip are read
    for (int p = 0; p < 16; p += 5) begin
      pass = random_pass(1, 20);
      for (int l = 0; l < LANE_COUNT; l++) begin
        pass.configuration.phase[l] = 16'((p + l) % 16 * 4096 + $urandom_range(4095));
      end
      run_pass($sformatf("phase %0d", p), pass);
    end

    // Random records, loops and stalls, each lane as the reference
    for (int n = 0; n < 12; n++) begin
      pass = random_pass(n % LANE_COUNT, $urandom_range(8, 60));
      pass.stall_percent = (n % 3) * 25;
      run_pass($sformatf("random %0d", n), pass);
    end

    // Tones at rate offsets that push the loop to slips of one and three
    for (int n = 0; n < 4; n++) begin
      pass = random_pass(0, 80);
      pass.kind = TONE;
      pass.configuration.lane_enable = '1;
      pass.configuration.kp = 3'd1;
      pass.configuration.ki = 4'd2;
      for (int l = 0; l < LANE_COUNT; l++) begin
        pass.lengths[l] = 120;
        pass.periods[l] = (l == 0) ? 10.0 : ((n % 2 == 0) ? 10.0 * 1.23 : 10.0 * 0.8);
        pass.configuration.gain[l] = 12'd1024;
        pass.configuration.weight[l] = 8'd64;
      end
      pass.lengths[0] = 80;
      pass.stall_percent = (n < 2) ? 0 : 40;
      run_pass($sformatf("tone %0d", n), pass);
    end

    // Fetch at the highest and lowest phase rates, where the window must
    // never run dry
    for (int n = 0; n < 2; n++) begin
      pass = random_pass(0, 200);
      pass.configuration.lane_enable = '1;
      for (int l = 0; l < LANE_COUNT; l++) pass.lengths[l] = 600;
      pass.lengths[0] = 200;
      pass.full_rate = 1'b1;
      pass.stall_percent = n * 30;
      run_pass($sformatf("full rate %0d", n), pass);
    end

    // Full-scale constant, the gain loop and its clamps
    pass = random_pass(0, 30);
    pass.kind = CONSTANT;
    pass.configuration.gain_loop_enable = 1'b1;
    pass.configuration.gain_target = 8'd255;
    pass.configuration.kg = 4'd0;
    run_pass("gain clamp", pass);

    // Abort in the middle, then a whole pass
    pass = random_pass(2, 40);
    pass.abort_after = 37;
    run_pass("abort", pass);
    pass = random_pass(2, 30);
    run_pass("after abort", pass);

    // Only the reference lane
    pass = random_pass(3, 16);
    pass.configuration.lane_enable = LANE_COUNT'(1 << 3);
    run_pass("one lane", pass);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
