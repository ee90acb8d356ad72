// Bit-exact reference model of the capture, the combine pass and its datapath.
package mrc_model_pkg;

  // SIZES
  parameter int LANES = 4;
  parameter int SLOTS = 6;
  parameter int SLOT_WORDS = 6144;
  parameter int EQ_TAPS = 8;
  parameter int STATES = 8;
  parameter int SURVIVOR_LENGTH = 24;

  // LOOP DELAYS IN STEPS
  parameter int TIMING_LOOP_DELAY = 6;  // F_j enters P_{j+6}
  parameter int GAIN_LOOP_DELAY = 3;    // a_j enters G_{j+3}
  parameter int LMS_DELAY = 13;         // U_j(p) enters c_j(p+13)
  parameter int DECISION_DELAY = 11;    // output pair j = k - 11
  parameter int TENTATIVE_DELAY = 3;    // tentative pair p = k - 3

  // Ring sizes of the step histories. The delays above must stay below them.
  localparam int LOOP_HISTORY = 32;
  localparam int SAMPLE_HISTORY = 64;

  // TYPES
  typedef bit [35:0] data_word_t;
  typedef bit [38:0] bank_word_t;
  typedef bank_word_t word_array_t [];
  typedef bit signed [5:0] sample_t;
  typedef int ideal_table_t [16];

  typedef struct packed {
    bit [LANES-1:0]        lane_enable;       // LANE_EN
    bit [2:0]              ref_lane;
    bit [LANES-1:0][2:0]   slot_of_lane;      // SLOT_MAP
    bit [2:0]              kp;                // TLOOP
    bit [3:0]              ki;
    bit [7:0]              gain_target;       // GLOOP T
    bit [3:0]              kg;
    bit                    gain_loop_enable;
    bit                    adapt;             // EQ_CTRL
    bit [3:0]              mu;
    bit [3:0][5:0]         target;            // TARGET h3 .. h0, signed
    bit [2:0]              rel_shift;         // REL_SHIFT
    bit [LANES-1:0][7:0]   weight;            // WEIGHT[l], unsigned
    bit [LANES-1:0][15:0]  phase;             // PHASE[l]
    bit [LANES-1:0][11:0]  gain;              // GAIN[l]
    bit [EQ_TAPS-1:0][9:0] eq_coef;           // EQ_COEF[j], signed
  } mrc_config_t;

  typedef struct {
    int timing_loop;
    int gain_loop;
    int lms;
    int decision;                   // at most 11, the survivor's depth
    int tentative;                  // at most 9, below the LMS delay
  } mrc_delays_t;

  typedef struct packed {
    bit       first;
    bit       last;
    bit [1:0] dec;
    bit [9:0] rel;
  } soft_pair_t;

  typedef struct packed {
    bit        overflow;
    bit        valid;
    bit [12:0] length;
  } record_entry_t;

  typedef enum int {
    CAPTURE_IDLE,
    CAPTURE_ARMED,
    CAPTURE_OPEN
  } capture_state_t;

  typedef struct {
    int phase;          // P_k
    int integer_part;   // i
    int fraction;       // m
    int y0;
    int y1;
    int phase_error;    // e_k
    int integrator;     // I_{k+1}
    int correction;     // F_k
    int gain;           // G_k
    int z0;
    int z1;
    int gain_error;     // a_k
    int v0;
    int v1;
  } lane_trace_t;

  typedef struct {
    int        s0;                                    // s[2k]
    int        s1;                                    // s[2k+1]
    int        u0;                                    // u[2k]
    int        u1;                                    // u[2k+1]
    int        coefficients [EQ_TAPS];                // c_j(k)
    int        path_metrics [STATES];                 // after step k
    int        winners [STATES];                      // candidate c of each new state
    bit [23:0] survivor_decisions;                    // state 0, position 0 newest
    bit [4:0]  survivor_reliabilities [SURVIVOR_LENGTH];
    bit [4:0]  tentative;                             // t[2p+1], t[2p], .. t[2p-3] in bits 0 to 4
  } step_trace_t;

  // ARITHMETIC HELPERS
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // sgn() of the LMS update, with sgn(0) = +1
  function automatic int sign_of(int value);
    return (value < 0) ? -1 : 1;
  endfunction

  function automatic int symbol(bit value);
    return value ? 1 : -1;
  endfunction

  // A < B modulo 4096 when bit 11 of (A - B) mod 4096 is set
  function automatic bit is_less_modulo(int a, int b);
    return ((a - b) & 32'h800) != 0;
  endfunction

  function automatic mrc_delays_t specified_delays();
    mrc_delays_t delays;
    delays.timing_loop = TIMING_LOOP_DELAY;
    delays.gain_loop = GAIN_LOOP_DELAY;
    delays.lms = LMS_DELAY;
    delays.decision = DECISION_DELAY;
    delays.tentative = TENTATIVE_DELAY;
    return delays;
  endfunction

  // PACKING
  function automatic data_word_t word_of_samples(sample_t samples [6]);
    data_word_t word;
    for (int index = 0; index < 6; index++) begin
      word[6*index +: 6] = samples[index];
    end
    return word;
  endfunction

  function automatic int sample_of_word(data_word_t word, int index);
    return int'(sample_t'(word[6*index +: 6]));
  endfunction

  function automatic bit [2:0] parity_bits(data_word_t data);
    return {^data[35:24], ^data[23:12], ^data[11:0]};
  endfunction

  function automatic bank_word_t bank_word(data_word_t data);
    return {parity_bits(data), data};
  endfunction

  function automatic bit parity_ok(bank_word_t word);
    return parity_bits(word[35:0]) == word[38:36];
  endfunction

  function automatic int bank_of_word(int slot, int word);
    return 3 * slot + word % 3;
  endfunction

  function automatic int row_of_word(int word);
    return word / 3;
  endfunction

  // CONFIGURATION REGISTERS
  function automatic mrc_config_t reset_config();
    mrc_config_t configuration;
    configuration.lane_enable = LANES'(32'h0000_000F);
    configuration.ref_lane = 3'd0;
    configuration.slot_of_lane = (3*LANES)'(32'h0000_0688);
    configuration.kp = 3'd0;
    configuration.ki = 4'd10;
    configuration.gain_target = 8'd64;
    configuration.kg = 4'd6;
    configuration.gain_loop_enable = 1'b1;
    configuration.adapt = 1'b0;
    configuration.mu = 4'd1;
    configuration.target = {6'sd0, 6'sd8, 6'sd16, 6'sd8};
    configuration.rel_shift = 3'd2;
    for (int lane = 0; lane < LANES; lane++) begin
      configuration.weight[lane] = 8'd64;
      configuration.phase[lane] = 16'h1000;
      configuration.gain[lane] = 12'd1024;
    end
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      configuration.eq_coef[tap] = (tap == 0) ? 10'sd256 : 10'sd0;
    end
    return configuration;
  endfunction

  // Configuration after a register write. Addresses outside the configuration block leave it unchanged.
  function automatic mrc_config_t config_with_register(mrc_config_t configuration, bit [11:0] address, bit [31:0] data);
    int index;
    index = int'(address[4:2]);
    case (address[11:5])
      7'h01: begin
        case (address[4:0])
          5'h00: begin
            configuration.lane_enable = data[LANES-1:0];
            configuration.ref_lane = data[10:8];
          end
          5'h04: configuration.slot_of_lane = data[3*LANES-1:0];
          5'h08: begin
            configuration.kp = data[2:0];
            configuration.ki = data[7:4];
          end
          5'h0C: begin
            configuration.gain_target = data[7:0];
            configuration.kg = data[11:8];
            configuration.gain_loop_enable = data[16];
          end
          5'h10: begin
            configuration.adapt = data[0];
            configuration.mu = data[7:4];
          end
          5'h14: configuration.target = {data[29:24], data[21:16], data[13:8], data[5:0]};
          5'h18: configuration.rel_shift = data[2:0];
          default: ;
        endcase
      end
      7'h02: if (index < LANES) configuration.weight[index] = data[7:0];
      7'h03: if (index < LANES) configuration.phase[index] = data[15:0];
      7'h04: if (index < LANES) configuration.gain[index] = data[11:0];
      7'h05: configuration.eq_coef[index] = data[9:0];
      default: ;
    endcase
    return configuration;
  endfunction

  // Read value of a configuration register
  function automatic bit [31:0] register_of_config(mrc_config_t configuration, bit [11:0] address);
    bit [31:0] data;
    int index;
    data = '0;
    index = int'(address[4:2]);
    case (address[11:5])
      7'h01: begin
        case (address[4:0])
          5'h00: begin
            data[LANES-1:0] = configuration.lane_enable;
            data[10:8] = configuration.ref_lane;
          end
          5'h04: data[3*LANES-1:0] = configuration.slot_of_lane;
          5'h08: data[7:0] = {configuration.ki, 1'b0, configuration.kp};
          5'h0C: data[16:0] = {configuration.gain_loop_enable, 4'd0, configuration.kg, configuration.gain_target};
          5'h10: data[7:0] = {configuration.mu, 3'd0, configuration.adapt};
          5'h14: begin
            for (int tap = 0; tap < 4; tap++) begin
              data[8*tap +: 6] = configuration.target[tap];
            end
          end
          5'h18: data[2:0] = configuration.rel_shift;
          default: ;
        endcase
      end
      7'h02: if (index < LANES) data[7:0] = configuration.weight[index];
      7'h03: if (index < LANES) data[15:0] = configuration.phase[index];
      7'h04: if (index < LANES) data[11:0] = configuration.gain[index];
      7'h05: data[9:0] = configuration.eq_coef[index];
      default: ;
    endcase
    return data;
  endfunction

  // INTERPOLATOR COEFFICIENTS
  // c(tap, m) for tap -1 to 2, Catmull-Rom at t = m/64 scaled by 128
  function automatic int coefficient(int tap, int fraction);
    int cube;
    int square;
    int scaled;
    cube = fraction * fraction * fraction;
    square = 64 * fraction * fraction;
    case (tap)
      -1:      scaled = -cube + 2 * square - 4096 * fraction;
      0:       scaled = 3 * cube - 5 * square + 2 * 262144;
      1:       scaled = -3 * cube + 4 * square + 4096 * fraction;
      default: scaled = cube - square;
    endcase
    return (scaled + 2048) >>> 12;
  endfunction

  // IDEAL VALUES
  // I(b0, b1, b2, b3) with b0 the newest bit
  function automatic int ideal_value(bit [3:0][5:0] target, bit b0, bit b1, bit b2, bit b3);
    return int'($signed(target[0])) * symbol(b0)
         + int'($signed(target[1])) * symbol(b1)
         + int'($signed(target[2])) * symbol(b2)
         + int'($signed(target[3])) * symbol(b3);
  endfunction

  // Table indexed by 8*b0 + 4*b1 + 2*b2 + b3
  function automatic ideal_table_t ideal_table(bit [3:0][5:0] target);
    ideal_table_t table_values;
    for (int index = 0; index < 16; index++) begin
      table_values[index] = ideal_value(target, index[3], index[2], index[1], index[0]);
    end
    return table_values;
  endfunction

  // LANE
  class lane_model;
    bit  is_reference;
    int  kp;
    int  ki;
    int  gain_target;
    int  kg;
    bit  gain_loop_enable;
    int  weight;
    int  start_phase;
    int  start_gain;
    int  timing_loop_delay = TIMING_LOOP_DELAY;
    int  gain_loop_delay = GAIN_LOOP_DELAY;

    // RECORD
    byte samples [];                 // x[n] for n = 0 .. 6 L_l - 1
    bit  word_parity_bad [];
    int  furthest_sample;            // highest n that the window has reached

    // LOOP STATE
    int step_index;
    int phase_register;              // P of the next step
    int gain_register;               // G of the next step
    int integrator;                  // I
    int correction_history [LOOP_HISTORY];
    int gain_error_history [LOOP_HISTORY];

    // RESULTS OF THE LAST STEP
    int phase;                       // P_k
    int integer_part;                // i
    int fraction;                    // m
    int y0;
    int y1;
    int phase_error;                 // e_k
    int correction;                  // F_k
    int gain;                        // G_k
    int z0;
    int z1;
    int gain_error;                  // a_k
    int v0;
    int v1;

    function void configure(mrc_config_t configuration, int lane, mrc_delays_t delays);
      is_reference = (lane == int'(configuration.ref_lane));
      kp = int'(configuration.kp);
      ki = int'(configuration.ki);
      gain_target = int'(configuration.gain_target);
      kg = int'(configuration.kg);
      gain_loop_enable = configuration.gain_loop_enable;
      weight = int'(configuration.weight[lane]);
      start_phase = int'(configuration.phase[lane]);
      start_gain = int'(configuration.gain[lane]);
      timing_loop_delay = delays.timing_loop;
      gain_loop_delay = delays.gain_loop;
      reset();
    endfunction

    function void reset();
      step_index = 0;
      phase_register = start_phase;
      gain_register = start_gain;
      integrator = 0;
      furthest_sample = 0;
      for (int index = 0; index < LOOP_HISTORY; index++) begin
        correction_history[index] = 0;
        gain_error_history[index] = 0;
      end
    endfunction

    // Words 0 .. length-1 as read from the slot, parity bits included
    function void load_words(word_array_t words, int length);
      assert (words.size() >= length)
        else $error("record of %0d words holds only %0d", length, words.size());
      samples = new[6 * length];
      word_parity_bad = new[length];
      for (int word = 0; word < length; word++) begin
        for (int index = 0; index < 6; index++) begin
          samples[6*word + index] = byte'(sample_of_word(words[word][35:0], index));
        end
        word_parity_bad[word] = !parity_ok(words[word]);
      end
    endfunction

    function void load_samples(byte record_samples []);
      samples = record_samples;
      word_parity_bad = new[(record_samples.size() + 5) / 6];
    endfunction

    function int sample(int index);
      if (index < 0 || index >= samples.size()) return 0;
      return int'(samples[index]);
    endfunction

    // Parity errors in the words that the window has reached, as a 16-bit saturating count. The hardware may read a
    // longer record ahead of the window at the end of the pass, so for such a lane the count is a lower bound.
    function int parity_errors();
      int words_read;
      int count;
      words_read = furthest_sample / 6 + 1;
      if (words_read > word_parity_bad.size()) words_read = word_parity_bad.size();
      count = 0;
      for (int word = 0; word < words_read; word++) begin
        if (word_parity_bad[word]) count++;
      end
      return (count > 65535) ? 65535 : count;
    endfunction

    // One step. The reference samples are ignored on the reference lane.
    function void step(int y0_reference, int y1_reference);
      int taps [4];
      int feedback_step;

      // INTERPOLATION
      phase = phase_register;
      gain = gain_register;
      integer_part = phase >> 12;
      fraction = (phase >> 6) & 63;
      for (int tap = 0; tap < 4; tap++) begin
        taps[tap] = coefficient(tap - 1, fraction);
      end
      y0 = (taps[0] * sample(integer_part - 1) + taps[1] * sample(integer_part)
          + taps[2] * sample(integer_part + 1) + taps[3] * sample(integer_part + 2)) >>> 6;
      y1 = (taps[0] * sample(integer_part) + taps[1] * sample(integer_part + 1)
          + taps[2] * sample(integer_part + 2) + taps[3] * sample(integer_part + 3)) >>> 6;
      if (integer_part + 3 > furthest_sample) furthest_sample = integer_part + 3;

      // TIMING LOOP
      if (is_reference) begin
        phase_error = 0;
        correction = 0;
      end else begin
        phase_error = clamp((y0_reference * y1 - y1_reference * y0 + 128) >>> 8, -512, 511);
        integrator = clamp(integrator + phase_error, -32768, 32767);
        correction = clamp((phase_error >>> kp) + (integrator >>> ki), -2047, 2047);
      end
      correction_history[step_index % LOOP_HISTORY] = correction;
      feedback_step = step_index + 1 - timing_loop_delay;
      phase_register = phase + 8192;
      if (feedback_step >= 0) phase_register += correction_history[feedback_step % LOOP_HISTORY];
      phase_register &= 32'h0FFF_FFFF;

      // GAIN LOOP
      z0 = clamp((y0 * gain) >>> 10, -511, 511);
      z1 = clamp((y1 * gain) >>> 10, -511, 511);
      gain_error = 2 * gain_target - (magnitude(z0) + magnitude(z1));
      gain_error_history[step_index % LOOP_HISTORY] = gain_error;
      feedback_step = step_index + 1 - gain_loop_delay;
      if (gain_loop_enable && feedback_step >= 0) begin
        gain_register = clamp(gain + (gain_error_history[feedback_step % LOOP_HISTORY] >>> kg), 0, 4095);
      end

      // WEIGHT
      v0 = clamp((z0 * weight) >>> 6, -2047, 2047);
      v1 = clamp((z1 * weight) >>> 6, -2047, 2047);

      step_index++;
    endfunction

    function lane_trace_t trace();
      lane_trace_t entry;
      entry.phase = phase;
      entry.integer_part = integer_part;
      entry.fraction = fraction;
      entry.y0 = y0;
      entry.y1 = y1;
      entry.phase_error = phase_error;
      entry.integrator = integrator;
      entry.correction = correction;
      entry.gain = gain;
      entry.z0 = z0;
      entry.z1 = z1;
      entry.gain_error = gain_error;
      entry.v0 = v0;
      entry.v1 = v1;
      return entry;
    endfunction
  endclass

  // COMBINER
  function automatic int combined_sample(int weighted_sum);
    return clamp(weighted_sum >>> 2, -511, 511);
  endfunction

  // EQUALIZER
  class equalizer_model;
    bit           adapt;
    int           mu;
    ideal_table_t ideal;
    int           lms_delay = LMS_DELAY;
    int           tentative_delay = TENTATIVE_DELAY;

    int step_index;
    int coefficients [EQ_TAPS];                        // c_j(k), 16 s
    int sample_history [SAMPLE_HISTORY];               // s[n] at n mod 64
    int output_history [SAMPLE_HISTORY];               // u[n] at n mod 64
    int update_history [LOOP_HISTORY][EQ_TAPS];        // U_j(p) at p mod 32
    int u0;
    int u1;

    function void configure(mrc_config_t configuration, mrc_delays_t delays);
      adapt = configuration.adapt;
      mu = int'(configuration.mu);
      ideal = ideal_table(configuration.target);
      lms_delay = delays.lms;
      tentative_delay = delays.tentative;
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        coefficients[tap] = int'($signed(configuration.eq_coef[tap])) * 64;
      end
      reset();
    endfunction

    function void reset();
      step_index = 0;
      for (int index = 0; index < SAMPLE_HISTORY; index++) begin
        sample_history[index] = 0;
        output_history[index] = 0;
      end
    endfunction

    function int history_sample(int index);
      return (index < 0) ? 0 : sample_history[index % SAMPLE_HISTORY];
    endfunction

    function int filter_output(int index);
      int sum;
      sum = 0;
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        sum += (coefficients[tap] >>> 6) * history_sample(index - tap);
      end
      return clamp(sum >>> 9, -127, 127);
    endfunction

    // u[2k] and u[2k+1] with the coefficients of step k
    function void step(int s0, int s1);
      sample_history[(2 * step_index) % SAMPLE_HISTORY] = s0;
      u0 = filter_output(2 * step_index);
      sample_history[(2 * step_index + 1) % SAMPLE_HISTORY] = s1;
      u1 = filter_output(2 * step_index + 1);
      output_history[(2 * step_index) % SAMPLE_HISTORY] = u0;
      output_history[(2 * step_index + 1) % SAMPLE_HISTORY] = u1;
    endfunction

    // Closes step k with the detector's tentative bits of pair k - 3 and forms c_j(k+1). U_j is added with the
    // sign as specified, e = u - I, which moves the coefficients up the error gradient.
    function void finish_step(bit [4:0] tentative);
      int pair;
      int entering;
      int error0;
      int error1;

      pair = step_index - tentative_delay;
      if (pair >= 0) begin
        error0 = output_history[(2 * pair) % SAMPLE_HISTORY]
               - ideal[{tentative[1], tentative[2], tentative[3], tentative[4]}];
        error1 = output_history[(2 * pair + 1) % SAMPLE_HISTORY]
               - ideal[{tentative[0], tentative[1], tentative[2], tentative[3]}];
        for (int tap = 0; tap < EQ_TAPS; tap++) begin
          update_history[pair % LOOP_HISTORY][tap] =
            mu * (sign_of(error0) * sign_of(history_sample(2 * pair - tap))
                + sign_of(error1) * sign_of(history_sample(2 * pair + 1 - tap)));
        end
      end

      entering = step_index + 1 - lms_delay;
      if (adapt && entering >= 0) begin
        for (int tap = 0; tap < EQ_TAPS; tap++) begin
          coefficients[tap] = clamp(coefficients[tap] - update_history[entering % LOOP_HISTORY][tap], -32768, 32767);
        end
      end

      step_index++;
    endfunction
  endclass

  // DETECTOR
  class sova_model;
    ideal_table_t ideal;
    int           rel_shift;

    int        path_metrics [STATES];
    int        winners [STATES];
    bit [23:0] decisions [STATES];                      // position 0 newest
    bit [4:0]  reliabilities [STATES][SURVIVOR_LENGTH];

    function void configure(mrc_config_t configuration);
      ideal = ideal_table(configuration.target);
      rel_shift = int'(configuration.rel_shift);
      reset();
    endfunction

    function void reset();
      for (int state = 0; state < STATES; state++) begin
        path_metrics[state] = (state == 0) ? 0 : 384;
        winners[state] = 0;
        decisions[state] = '0;
        for (int position = 0; position < SURVIVOR_LENGTH; position++) begin
          reliabilities[state][position] = 5'd31;
        end
      end
    endfunction

    // Radix-4 step on u[2k] and u[2k+1]
    function void step(int u0, int u1);
      int        old_metrics [STATES];
      bit [23:0] old_decisions [STATES];
      bit [4:0]  old_reliabilities [STATES][SURVIVOR_LENGTH];
      int        metrics [4];
      int        deltas [4];
      bit [23:0] differs [4];
      int        predecessors;
      int        first_winner;
      int        second_winner;
      int        winner;
      int        survivor;
      int        reliability;

      old_metrics = path_metrics;
      old_decisions = decisions;
      old_reliabilities = reliabilities;

      for (int state = 0; state < STATES; state++) begin
        predecessors = 4 * (state & 1);

        // ADD
        for (int candidate = 0; candidate < 4; candidate++) begin
          metrics[candidate] = (old_metrics[predecessors + candidate]
                              + magnitude(u0 - ideal[4 * (state & 3) + candidate])
                              + magnitude(u1 - ideal[2 * state + candidate / 2])) & 4095;
        end

        // COMPARE AND SELECT
        first_winner = is_less_modulo(metrics[1], metrics[0]) ? 1 : 0;
        second_winner = is_less_modulo(metrics[3], metrics[2]) ? 3 : 2;
        winner = is_less_modulo(metrics[second_winner], metrics[first_winner]) ? second_winner : first_winner;
        survivor = predecessors + winner;
        path_metrics[state] = metrics[winner];
        winners[state] = winner;

        // SURVIVOR UPDATE
        for (int candidate = 0; candidate < 4; candidate++) begin
          deltas[candidate] = ((metrics[candidate] - metrics[winner]) & 4095) >> rel_shift;
          if (deltas[candidate] > 31) deltas[candidate] = 31;
          differs[candidate] = old_decisions[predecessors + candidate] ^ old_decisions[survivor];
        end
        decisions[state] = {old_decisions[survivor][21:0], state[1], state[2]};
        reliabilities[state][0] = 5'd31;
        reliabilities[state][1] = 5'd31;
        for (int position = 0; position < SURVIVOR_LENGTH - 2; position++) begin
          reliability = int'(old_reliabilities[survivor][position]);
          for (int candidate = 0; candidate < 4; candidate++) begin
            if (differs[candidate][position] && deltas[candidate] < reliability) reliability = deltas[candidate];
          end
          reliabilities[state][position + 2] = 5'(reliability);
        end
      end
    endfunction

    // State 0 output pair j = k - delay: dec[0] and rel[4:0] for sample 2j
    function soft_pair_t output_pair(int delay);
      soft_pair_t pair;
      pair.first = 1'b0;
      pair.last = 1'b0;
      pair.dec = {decisions[0][2 * delay], decisions[0][2 * delay + 1]};
      pair.rel = {reliabilities[0][2 * delay], reliabilities[0][2 * delay + 1]};
      return pair;
    endfunction

    // State 0 tentative bits of pair p = k - delay, t[2p+1] in bit 0 down to t[2p-3] in bit 4
    function bit [4:0] tentative(int delay);
      return decisions[0][2 * delay +: 5];
    endfunction
  endclass

  // CAPTURE
  class capture_model;
    bank_word_t     slot_words [SLOTS][SLOT_WORDS];
    record_entry_t  records [SLOTS];
    capture_state_t state;
    int             slot;            // slot of the last accepted arm
    int             next_word;
    int             drops;

    function new();
      core_reset();
    endfunction

    // Bank contents are kept. The capture slot returns to 0.
    function void core_reset();
      state = CAPTURE_IDLE;
      slot = 0;
      next_word = 0;
      drops = 0;
      for (int index = 0; index < SLOTS; index++) begin
        records[index] = '0;
      end
    endfunction

    // Result code of an arm. The open record is checked ahead of the slot range.
    function int arm(int target_slot, bit [SLOTS-1:0] slots_in_pass);
      if (state == CAPTURE_OPEN) return 6;
      if (target_slot >= SLOTS) return 8;
      if (slots_in_pass[target_slot]) return 7;
      slot = target_slot;
      records[slot] = '0;
      state = CAPTURE_ARMED;
      return 0;
    endfunction

    // The entry of an open record was cleared by its arm and stays invalid
    function void abort();
      state = CAPTURE_IDLE;
    endfunction

    function void drop();
      if (drops < 65535) drops++;
    endfunction

    // The length enters the entry only when the record closes
    function void write(data_word_t data, bit last);
      if (next_word < SLOT_WORDS) begin
        slot_words[slot][next_word] = bank_word(data);
        next_word++;
      end else begin
        drop();
        records[slot].overflow = 1'b1;
      end
      if (last) begin
        records[slot].valid = 1'b1;
        records[slot].length = 13'(next_word);
        state = CAPTURE_IDLE;
      end
    endfunction

    // One word on the capture port
    function void capture(bit first, bit last, data_word_t data);
      case (state)
        CAPTURE_ARMED: begin
          if (first) begin
            next_word = 0;
            state = CAPTURE_OPEN;
            write(data, last);
          end else begin
            drop();
          end
        end
        CAPTURE_OPEN: write(data, last);
        default: drop();
      endcase
    endfunction

    function bit [31:0] record_register(int index);
      return {14'd0, records[index].overflow, records[index].valid, 3'd0, records[index].length};
    endfunction

    function void debug_write(int bank, int row, bank_word_t word);
      slot_words[bank / 3][3 * row + bank % 3] = word;
    endfunction

    function bank_word_t debug_read(int bank, int row);
      return slot_words[bank / 3][3 * row + bank % 3];
    endfunction

    // Result code of a start, checked in the specified order
    function int start_result(mrc_config_t configuration, bit pass_running);
      int lane_slot;
      if (pass_running) return 3;
      if (int'(configuration.ref_lane) >= LANES || !configuration.lane_enable[configuration.ref_lane[$clog2(LANES)-1:0]]) return 4;
      for (int lane = 0; lane < LANES; lane++) begin
        if (configuration.lane_enable[lane]) begin
          if (int'(configuration.slot_of_lane[lane]) >= SLOTS) return 1;
          for (int other = lane + 1; other < LANES; other++) begin
            if (configuration.lane_enable[other] && configuration.slot_of_lane[other] == configuration.slot_of_lane[lane]) return 1;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (configuration.lane_enable[lane] && state != CAPTURE_IDLE && int'(configuration.slot_of_lane[lane]) == slot) return 2;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (configuration.lane_enable[lane]) begin
          lane_slot = int'(configuration.slot_of_lane[lane]);
          if (!records[lane_slot].valid || records[lane_slot].length == 0) return 5;
        end
      end
      return 0;
    endfunction
  endclass

  // COMBINE PASS
  class mrc_pass_model;
    mrc_delays_t    delays;
    bit             keep_traces;
    lane_model      lanes [LANES];
    equalizer_model equalizer;
    sova_model      detector;

    // RESULTS
    soft_pair_t  pairs [$];
    int          steps;
    int          parity_errors [LANES];
    lane_trace_t lane_traces [LANES][];      // [lane][k]
    step_trace_t step_traces [];             // [k]

    function new();
      delays = specified_delays();
      keep_traces = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane] = new();
      end
      equalizer = new();
      detector = new();
    endfunction

    // Pass over the records of the enabled lanes, indexed by lane
    function void run_lanes(mrc_config_t configuration, word_array_t records [LANES], int lengths [LANES]);
      int        reference_lane;
      int        sum0;
      int        sum1;
      int        s0;
      int        s1;
      bit [4:0]  tentative;
      soft_pair_t pair;

      reference_lane = int'(configuration.ref_lane);
      assert (reference_lane < LANES && configuration.lane_enable[reference_lane])
        else $error("reference lane %0d is not enabled", reference_lane);
      steps = 3 * lengths[reference_lane] + delays.decision;
      pairs.delete();

      // START
      for (int lane = 0; lane < LANES; lane++) begin
        parity_errors[lane] = 0;
        if (configuration.lane_enable[lane]) begin
          lanes[lane].configure(configuration, lane, delays);
          lanes[lane].load_words(records[lane], lengths[lane]);
        end
      end
      equalizer.configure(configuration, delays);
      detector.configure(configuration);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_traces[lane] = new[keep_traces ? steps : 0];
      end
      step_traces = new[keep_traces ? steps : 0];

      for (int k = 0; k < steps; k++) begin
        // LANES
        lanes[reference_lane].step(0, 0);
        sum0 = 0;
        sum1 = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (configuration.lane_enable[lane]) begin
            if (lane != reference_lane) lanes[lane].step(lanes[reference_lane].y0, lanes[reference_lane].y1);
            sum0 += lanes[lane].v0;
            sum1 += lanes[lane].v1;
          end
        end

        // COMBINER, EQUALIZER AND DETECTOR
        s0 = combined_sample(sum0);
        s1 = combined_sample(sum1);
        equalizer.step(s0, s1);
        detector.step(equalizer.u0, equalizer.u1);
        tentative = detector.tentative(delays.tentative);

        if (keep_traces) record_step(k, configuration.lane_enable, s0, s1, tentative);
        equalizer.finish_step(tentative);

        // OUTPUT
        if (k >= delays.decision) begin
          pair = detector.output_pair(delays.decision);
          pair.first = (k == delays.decision);
          pair.last = (k == steps - 1);
          pairs.push_back(pair);
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (configuration.lane_enable[lane]) parity_errors[lane] = lanes[lane].parity_errors();
      end
    endfunction

    // Pass over slot images, with the lengths of the record table
    function void run_slots(mrc_config_t configuration, word_array_t slot_records [SLOTS], int slot_lengths [SLOTS]);
      word_array_t records [LANES];
      int          lengths [LANES];
      int          lane_slot;
      for (int lane = 0; lane < LANES; lane++) begin
        lengths[lane] = 0;
        if (configuration.lane_enable[lane]) begin
          lane_slot = int'(configuration.slot_of_lane[lane]);
          records[lane] = slot_records[lane_slot];
          lengths[lane] = slot_lengths[lane_slot];
        end
      end
      run_lanes(configuration, records, lengths);
    endfunction

    // Pass over the banks and record table of a capture model
    function void run_capture(mrc_config_t configuration, capture_model capture);
      word_array_t slot_records [SLOTS];
      word_array_t words;
      int          slot_lengths [SLOTS];
      // Each slot is copied whole, because Verilator 5.046 empties a local array of dynamic arrays whose elements are written one by one.
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_lengths[slot] = int'(capture.records[slot].length);
        words = new[SLOT_WORDS];
        for (int word = 0; word < SLOT_WORDS; word++) begin
          words[word] = capture.slot_words[slot][word];
        end
        slot_records[slot] = words;
      end
      run_slots(configuration, slot_records, slot_lengths);
    endfunction

    function void record_step(int k, bit [LANES-1:0] lane_enable, int s0, int s1, bit [4:0] tentative);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_enable[lane]) lane_traces[lane][k] = lanes[lane].trace();
      end
      step_traces[k].s0 = s0;
      step_traces[k].s1 = s1;
      step_traces[k].u0 = equalizer.u0;
      step_traces[k].u1 = equalizer.u1;
      step_traces[k].coefficients = equalizer.coefficients;
      step_traces[k].path_metrics = detector.path_metrics;
      step_traces[k].winners = detector.winners;
      step_traces[k].survivor_decisions = detector.decisions[0];
      step_traces[k].survivor_reliabilities = detector.reliabilities[0];
      step_traces[k].tentative = tentative;
    endfunction
  endclass

endpackage
