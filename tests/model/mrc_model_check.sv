// Self-check of the reference model on synthetic records.
module mrc_model_check;
  import mrc_model_pkg::*;

  localparam int PASS_WORDS = 2000;
  localparam real LANE1_DELAY = 0.375;          // samples
  localparam real AMPLITUDE = 7.5;

  int passed;
  int failed;
  bit transmitted [];                           // one bit per sample, from a PRBS15

  // SRAM MODEL
  logic        clk;
  logic        ce;
  logic        write_enable;
  logic [10:0] address;
  logic [38:0] write_data;
  logic [38:0] read_data;

  fakeram7_2048x39 ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce)
  );

  always #1 clk = ~clk;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // RECORD SYNTHESIS
  // Every bit gives the pulse 1 + cos(pi (t - 1) / 2) on -1 < t < 3, whose samples (1, 2, 1) match h = (8, 16, 8, 0).
  function automatic real pulse(real time_offset);
    if (time_offset <= -1.0 || time_offset >= 3.0) return 0.0;
    return 1.0 + $cos(3.14159265358979 * (time_offset - 1.0) / 2.0);
  endfunction

  function automatic void make_bits(int count);
    bit [14:0] state;
    state = 15'h5A5A;
    transmitted = new[count];
    for (int index = 0; index < count; index++) begin
      state = {state[13:0], state[14] ^ state[13]};
      transmitted[index] = state[0];
    end
  endfunction

  // Record delayed by a fraction of a sample
  function automatic word_array_t make_record(int words, real delay);
    word_array_t record_words;
    sample_t     samples [6];
    real         value;
    int          level;
    int          sample_index;
    record_words = new[words];
    for (int word = 0; word < words; word++) begin
      for (int index = 0; index < 6; index++) begin
        sample_index = 6 * word + index;
        value = 0.0;
        for (int bit_index = sample_index - 4; bit_index <= sample_index + 1; bit_index++) begin
          if (bit_index >= 0) begin
            value += (transmitted[bit_index] ? 1.0 : -1.0) * pulse(sample_index - delay - bit_index);
          end
        end
        level = clamp(int'(AMPLITUDE * value), -32, 31);
        samples[index] = sample_t'(level);
      end
      record_words[word] = bank_word(word_of_samples(samples));
    end
    return record_words;
  endfunction

  // Decisions that equal the transmitted bits. Detector sample n sees bit n + 1, because PHASE starts one sample in.
  function automatic int matching_decisions(soft_pair_t pairs [$]);
    int count;
    count = 0;
    for (int pair = 0; pair < pairs.size(); pair++) begin
      if (pairs[pair].dec[0] == transmitted[2 * pair + 1]) count++;
      if (pairs[pair].dec[1] == transmitted[2 * pair + 2]) count++;
    end
    return count;
  endfunction

  // CHECKS
  task automatic check_sram();
    ce = 1'b1;
    write_enable = 1'b1;
    address = 11'd5;
    write_data = 39'h55_5555_5555;
    @(posedge clk);
    #0.5;
    write_data = 39'h0A_AAAA_AAAA;
    @(posedge clk);
    #0.5;
    check(read_data == 39'h55_5555_5555, "sram returns the old word on a write");
    write_enable = 1'b0;
    @(posedge clk);
    #0.5;
    check(read_data == 39'h0A_AAAA_AAAA, "sram write replaces the word");
    ce = 1'b0;
  endtask

  function automatic void check_arithmetic();
    mrc_config_t configuration;
    mrc_config_t decoded;
    sample_t     samples [6];
    data_word_t  word;
    bank_word_t  stored;
    bit          round_trip;
    bit          readback;

    // COEFFICIENTS
    check(coefficient(-1, 0) == 0 && coefficient(0, 0) == 128 && coefficient(1, 0) == 0 && coefficient(2, 0) == 0,
          "c(*,0) = (0, 128, 0, 0)");
    check(coefficient(-1, 32) == -8 && coefficient(0, 32) == 72 && coefficient(1, 32) == 72 && coefficient(2, 32) == -8,
          "c(*,32) = (-8, 72, 72, -8)");

    // RESET VALUES OF THE INTERFACE NOTE
    configuration = reset_config();
    decoded = '0;
    decoded = config_with_register(decoded, 12'h020, 32'h0000_000F);
    decoded = config_with_register(decoded, 12'h024, 32'h0000_0688);
    decoded = config_with_register(decoded, 12'h028, 32'h0000_00A0);
    decoded = config_with_register(decoded, 12'h02C, 32'h0001_0640);
    decoded = config_with_register(decoded, 12'h030, 32'h0000_0010);
    decoded = config_with_register(decoded, 12'h034, 32'h0008_1008);
    decoded = config_with_register(decoded, 12'h038, 32'h0000_0002);
    for (int lane = 0; lane < LANES; lane++) begin
      decoded = config_with_register(decoded, 12'(12'h040 + 4 * lane), 32'd64);
      decoded = config_with_register(decoded, 12'(12'h060 + 4 * lane), 32'h0000_1000);
      decoded = config_with_register(decoded, 12'(12'h080 + 4 * lane), 32'd1024);
    end
    decoded = config_with_register(decoded, 12'h0A0, 32'd256);
    check(decoded == configuration, "reset configuration equals the reset register values");
    readback = register_of_config(configuration, 12'h028) == 32'hA0
            && register_of_config(configuration, 12'h02C) == 32'h10640
            && register_of_config(configuration, 12'h034) == 32'h81008
            && register_of_config(configuration, 12'h024) == 32'h688;
    check(readback, "register read values of the reset configuration");

    // PACKING AND PARITY
    round_trip = 1'b1;
    for (int index = 0; index < 6; index++) begin
      samples[index] = sample_t'(index * 11 - 32);
    end
    word = word_of_samples(samples);
    for (int index = 0; index < 6; index++) begin
      if (sample_of_word(word, index) != index * 11 - 32) round_trip = 1'b0;
    end
    check(round_trip && word[5:0] == 6'h20, "word_of_samples puts sample 0 in bits 5:0");
    stored = bank_word(word);
    check(parity_ok(stored) && !parity_ok(stored ^ (39'd1 << 37)), "even parity per 12 bits");

    // IDEAL VALUES
    check(ideal_value(configuration.target, 1, 1, 1, 1) == 32 && ideal_value(configuration.target, 1, 0, 0, 0) == -16
          && ideal_value(configuration.target, 0, 1, 1, 0) == 16, "ideal values of h = (8, 16, 8, 0)");
  endfunction

  // Lane steps worked by hand on x[n] = n at m = 32, where c = (-8, 72, 72, -8)
  function automatic void check_lane();
    lane_model   lane;
    mrc_config_t configuration;
    byte         samples [];
    int          gain_at_step3;
    int          tie_reference [3][2] = '{'{-16, 16}, '{16, -16}, '{-15, 18}};
    int          tie_error [3] = '{0, 1, -1};

    configuration = reset_config();
    configuration.phase[1] = 16'h1800;
    configuration.kp = 3'd4;                 // the proportional path of the hand-worked figures
    configuration.ki = 4'd8;
    lane = new();
    lane.configure(configuration, 1, specified_delays());
    samples = new[12];
    for (int index = 0; index < 12; index++) begin
      samples[index] = byte'(index);
    end
    lane.load_samples(samples);

    lane.step(-100, 100);
    check(lane.y0 == 3 && lane.y1 == 5 && lane.phase_error == -3 && lane.correction == -2
          && lane.gain_error == 120 && lane.v1 == 5, "lane step 0 with a phase error rounded to nearest");
    for (int k = 1; k <= 6; k++) begin
      lane.step(0, 0);
      if (k == 3) gain_at_step3 = lane.gain;
    end
    check(gain_at_step3 == 1025, "a_0 enters G_3");
    check(lane.phase == 6144 + 6 * 8192 - 2, "F_0 enters P_6");

    // The same first step at the ties of the rounding: with (y0, y1) = (3, 5) the product difference is -128, +128
    // and -129, which round to 0, 1 and -1, where a floor gives -1, 0 and -1.
    foreach (tie_reference[t]) begin
      lane = new();
      lane.configure(configuration, 1, specified_delays());
      lane.load_samples(samples);
      lane.step(tie_reference[t][0], tie_reference[t][1]);
      check(lane.y0 == 3 && lane.y1 == 5 && lane.phase_error == tie_error[t],
            $sformatf("phase error %0d rounds to %0d", 5 * tie_reference[t][0] - 3 * tie_reference[t][1], tie_error[t]));
    end
  endfunction

  // Detector steps worked by hand on u = (-32, -32), where L_c of new state 0 is (0, 0, 16, 16)
  function automatic void check_detector();
    sova_model detector;
    bit        reliabilities_ok;

    detector = new();
    detector.configure(reset_config());
    check(is_less_modulo(4095, 1) && !is_less_modulo(1, 4095) && !is_less_modulo(7, 7), "path metrics compare modulo 4096");

    // RELIABILITY UPDATE
    detector.path_metrics = '{0, 8, 100, 100, 100, 100, 100, 100};
    detector.decisions[1] = 24'h00_0004;
    detector.reliabilities[0][3] = 5'd20;
    detector.step(-32, -32);
    reliabilities_ok = 1'b1;
    for (int position = 0; position < SURVIVOR_LENGTH; position++) begin
      if (position == 4) begin
        if (detector.reliabilities[0][position] != 5'd2) reliabilities_ok = 1'b0;
      end else if (position == 5) begin
        if (detector.reliabilities[0][position] != 5'd20) reliabilities_ok = 1'b0;
      end else if (detector.reliabilities[0][position] != 5'd31) begin
        reliabilities_ok = 1'b0;
      end
    end
    check(detector.winners[0] == 0 && detector.path_metrics[0] == 0 && detector.decisions[0] == '0 && reliabilities_ok,
          "survivor reliabilities take the minimum over differing competitors");

    // TIE AND WRAP
    detector.reset();
    detector.path_metrics = '{20, 20, 4090, 4090, 0, 0, 0, 0};
    detector.step(-32, -32);
    check(detector.winners[0] == 2 && detector.path_metrics[0] == 10, "wrapped metric wins and a tie keeps the lower index");
  endfunction

  function automatic void check_capture();
    capture_model  capture;
    mrc_config_t   configuration;
    sample_t       samples [6];
    int            result;

    capture = new();
    configuration = reset_config();
    check(capture.start_result(configuration, 1'b0) == 5, "start refused without records (5)");
    check(capture.start_result(configuration, 1'b1) == 3, "start refused while a pass runs (3)");

    result = capture.arm(2, 6'b000001);
    check(result == 0 && capture.state == CAPTURE_ARMED, "arm of slot 2 accepted");
    for (int index = 0; index < 6; index++) samples[index] = sample_t'(index);
    capture.capture(1'b0, 1'b0, word_of_samples(samples));
    for (int word = 0; word < 5; word++) begin
      capture.capture(word == 0, 1'b0, word_of_samples(samples));
    end
    check(capture.arm(3, 6'b0) == 6, "arm refused while a record is open (6)");
    check(capture.start_result(configuration, 1'b0) == 2, "start refused on the open slot (2)");
    capture.capture(1'b0, 1'b1, word_of_samples(samples));
    check(capture.record_register(2) == 32'h0001_0006 && capture.drops == 1, "record of six words and one drop");
    check(capture.arm(7, 6'b0) == 8 && capture.arm(0, 6'b000001) == 7, "arm refused above slot 5 (8) and on a read slot (7)");

    // Overflow keeps the record open and its length at 6,144
    void'(capture.arm(4, 6'b0));
    for (int word = 0; word < SLOT_WORDS + 2; word++) begin
      capture.capture(word == 0, word == SLOT_WORDS + 1, word_of_samples(samples));
    end
    check(capture.record_register(4) == 32'h0003_1800 && capture.drops == 3, "overflowing record");

    configuration.slot_of_lane[1] = 3'd0;
    check(capture.start_result(configuration, 1'b0) == 1, "start refused on a shared slot (1)");
    configuration.lane_enable = '0;
    check(capture.start_result(configuration, 1'b0) == 4, "start refused without the reference lane (4)");
    configuration.lane_enable = LANES'(3);
    configuration.slot_of_lane[0] = 3'd2;
    configuration.slot_of_lane[1] = 3'd4;
    check(capture.start_result(configuration, 1'b0) == 0, "start accepted on slots 2 and 4");
  endfunction

  // The phase error e_k is only a few LSBs at these sample levels, so kp = 4 would drop the proportional path and leave a ringing loop. kp = 0 with ki = 10 damps it.
  function automatic mrc_config_t two_lane_config();
    mrc_config_t configuration;
    configuration = reset_config();
    configuration.lane_enable = LANES'(3);
    configuration.kp = 3'd0;
    configuration.ki = 4'd10;
    configuration.gain[0] = 12'd2048;
    configuration.gain[1] = 12'd2048;
    return configuration;
  endfunction

  function automatic void check_two_lane_pass();
    mrc_pass_model model;
    mrc_pass_model late_model;
    mrc_config_t   configuration;
    word_array_t   records [LANES];
    int            lengths [LANES];
    int            agreeing;
    int            differing;
    int            first_active;
    real           mean_correction;
    real           mean_lead;
    bit            marks_ok;

    configuration = two_lane_config();
    for (int lane = 0; lane < LANES; lane++) begin
      lengths[lane] = 0;
    end
    records[0] = make_record(PASS_WORDS, 0.0);
    records[1] = make_record(PASS_WORDS, LANE1_DELAY);
    lengths[0] = PASS_WORDS;
    lengths[1] = PASS_WORDS;

    // One parity error, planted in lane 1
    records[1][10][37] = !records[1][10][37];

    model = new();
    model.keep_traces = 1'b1;
    model.run_lanes(configuration, records, lengths);

    // TIMING LOOP OF LANE 1
    first_active = -1;
    for (int k = 0; k < model.steps && first_active < 0; k++) begin
      if (model.lane_traces[1][k].correction != 0) first_active = k;
    end
    $display("lane 1 F_k: first nonzero at step %0d", first_active);
    for (int window = 0; window + 1000 <= model.steps; window += 1000) begin
      mean_correction = 0.0;
      mean_lead = 0.0;
      for (int k = window; k < window + 1000; k++) begin
        mean_correction += model.lane_traces[1][k].correction;
        mean_lead += model.lane_traces[1][k].phase - model.lane_traces[0][k].phase;
      end
      $display("lane 1 F_k: steps %0d to %0d, mean F %0.3f, mean phase lead %0.0f", window, window + 999,
               mean_correction / 1000.0, mean_lead / 1000.0);
    end
    $display("lane 1 phase lead over the last 1000 steps: %0.0f (delay %0d)", mean_lead / 1000.0, int'(LANE1_DELAY * 4096));
    check(mean_lead / 1000.0 > (LANE1_DELAY - 0.1) * 4096 && mean_lead / 1000.0 < (LANE1_DELAY + 0.1) * 4096,
          "lane 1 phase settles within 0.1 sample of its delay");

    // DECISIONS
    agreeing = matching_decisions(model.pairs);
    $display("decisions matching the transmitted bits: %0d of %0d", agreeing, 6 * PASS_WORDS);
    check(agreeing >= 6 * PASS_WORDS - 6 * PASS_WORDS / 100, "at least 99% of the decisions match");

    // PASS LENGTH
    marks_ok = 1'b1;
    for (int pair = 0; pair < model.pairs.size(); pair++) begin
      if (model.pairs[pair].first != (pair == 0)) marks_ok = 1'b0;
      if (model.pairs[pair].last != (pair == model.pairs.size() - 1)) marks_ok = 1'b0;
    end
    $display("pairs: %0d for %0d words in %0d steps", model.pairs.size(), PASS_WORDS, model.steps);
    check(model.pairs.size() == 3 * PASS_WORDS && model.steps == 3 * PASS_WORDS + 11, "3L pairs in 3L + 11 steps");
    check(marks_ok, "first and last marks");
    check(model.parity_errors[0] == 0 && model.parity_errors[1] == 1, "parity error counted on lane 1 only");

    // ANOTHER TIMING-LOOP DELAY
    late_model = new();
    late_model.delays.timing_loop = TIMING_LOOP_DELAY + 1;
    late_model.run_lanes(configuration, records, lengths);
    differing = 0;
    for (int pair = 0; pair < model.pairs.size(); pair++) begin
      if (late_model.pairs[pair] != model.pairs[pair]) differing++;
    end
    $display("pairs that differ with a timing-loop delay of %0d: %0d", TIMING_LOOP_DELAY + 1, differing);
    check(differing > 0, "the timing-loop delay changes the output");
  endfunction

  function automatic int traced_sample(step_trace_t traces [], int index);
    if (index < 0) return 0;
    return (index % 2 == 0) ? traces[index / 2].s0 : traces[index / 2].s1;
  endfunction

  function automatic void check_adaptation();
    mrc_pass_model model;
    mrc_config_t   configuration;
    word_array_t   records [LANES];
    int            lengths [LANES];
    int            agreeing;
    int            last;
    int            change;
    int            expected;
    int            error0;
    int            error1;
    ideal_table_t  ideal;
    bit [4:0]      tentative;
    bit            moved;
    bit            first_update_ok;
    bit            steps_ok;

    configuration = two_lane_config();
    configuration.adapt = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lengths[lane] = 0;
    end
    records[0] = make_record(PASS_WORDS, 0.0);
    records[1] = make_record(PASS_WORDS, LANE1_DELAY);
    lengths[0] = PASS_WORDS;
    lengths[1] = PASS_WORDS;

    model = new();
    model.keep_traces = 1'b1;
    model.run_lanes(configuration, records, lengths);
    last = model.steps - 1;
    $display("adapted C_j: %0d %0d %0d %0d %0d %0d %0d %0d",
             model.step_traces[last].coefficients[0] >>> 6, model.step_traces[last].coefficients[1] >>> 6,
             model.step_traces[last].coefficients[2] >>> 6, model.step_traces[last].coefficients[3] >>> 6,
             model.step_traces[last].coefficients[4] >>> 6, model.step_traces[last].coefficients[5] >>> 6,
             model.step_traces[last].coefficients[6] >>> 6, model.step_traces[last].coefficients[7] >>> 6);
    agreeing = matching_decisions(model.pairs);
    $display("decisions matching with adaptation: %0d of %0d", agreeing, 6 * PASS_WORDS);

    // UPDATE TIMING
    moved = 1'b0;
    for (int k = 0; k < LMS_DELAY; k++) begin
      if (model.step_traces[k].coefficients != model.step_traces[0].coefficients) moved = 1'b1;
    end
    check(!moved, "coefficients hold through step 12");

    // First update recomputed from the traced s, u and tentative bits of pair 0
    tentative = model.step_traces[TENTATIVE_DELAY].tentative;
    ideal = ideal_table(configuration.target);
    error0 = model.step_traces[0].u0 - ideal[{tentative[1], tentative[2], tentative[3], tentative[4]}];
    error1 = model.step_traces[0].u1 - ideal[{tentative[0], tentative[1], tentative[2], tentative[3]}];
    first_update_ok = 1'b1;
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      expected = int'(configuration.mu) * (sign_of(error0) * sign_of(traced_sample(model.step_traces, -tap))
                                         + sign_of(error1) * sign_of(traced_sample(model.step_traces, 1 - tap)));
      change = model.step_traces[LMS_DELAY].coefficients[tap] - model.step_traces[LMS_DELAY - 1].coefficients[tap];
      if (change != -expected) first_update_ok = 1'b0;
    end
    check(first_update_ok, "update of pair 0 enters the coefficients of step 13");

    steps_ok = 1'b1;
    for (int k = 1; k < model.steps; k++) begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        change = model.step_traces[k].coefficients[tap] - model.step_traces[k - 1].coefficients[tap];
        if (change != 0 && magnitude(change) != 2 * int'(configuration.mu)) steps_ok = 1'b0;
      end
    end
    check(steps_ok, "coefficient steps are 0 or 2 mu");
  endfunction

  // Four lanes of full records through the slot path of the capture model
  function automatic void check_full_pass();
    mrc_pass_model model;
    mrc_config_t   configuration;
    capture_model  capture;
    word_array_t   record_words;
    int            agreeing;

    capture = new();
    configuration = reset_config();
    for (int lane = 0; lane < LANES; lane++) begin
      record_words = make_record(SLOT_WORDS, 0.2 * lane);
      void'(capture.arm(lane, 6'b0));
      for (int word = 0; word < SLOT_WORDS; word++) begin
        capture.capture(word == 0, word == SLOT_WORDS - 1, record_words[word][35:0]);
      end
    end
    check(capture.start_result(configuration, 1'b0) == 0, "full-size start accepted");

    model = new();
    model.run_capture(configuration, capture);
    agreeing = matching_decisions(model.pairs);
    $display("full-size pass: %0d steps, %0d pairs, %0d of %0d decisions match",
             model.steps, model.pairs.size(), agreeing, 6 * SLOT_WORDS);
    check(model.pairs.size() == 3 * SLOT_WORDS && agreeing >= 6 * SLOT_WORDS - 6 * SLOT_WORDS / 100,
          "full-size pass");
  endfunction

  initial begin
    clk = 1'b0;
    ce = 1'b0;
    write_enable = 1'b0;
    address = '0;
    write_data = '0;
    passed = 0;
    failed = 0;
    make_bits(6 * SLOT_WORDS + 16);

    check_sram();
    check_arithmetic();
    check_lane();
    check_detector();
    check_capture();
    check_two_lane_pass();
    check_adaptation();
    check_full_pass();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-check failed");
    $finish;
  end

endmodule
