// Core control: commands, pass sequencing, advance enable and root clock enables.
module mrc_control #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset,

  // COMMAND HANDSHAKE
  input  logic              request,            // synchronized
  input  logic [2:0]        command,
  input  logic [4:0]        argument,
  output logic              acknowledge,
  output logic [3:0]        result_code,
  output logic [38:0]       result_data,

  // CONFIGURATION
  input  logic [LANES-1:0]  cfg_lane_enable,
  input  logic [2:0]        cfg_ref_lane,
  input  logic [2:0]        cfg_slot [LANES],
  input  logic [4:0]        cfg_dbg_bank,
  input  logic [10:0]       cfg_dbg_row,
  input  logic [38:0]       cfg_dbg_wdata,
  output logic              shadow_load,
  input  logic [LANES-1:0]  lane_enable,        // shadow
  input  logic [2:0]        lane_slot [LANES],  // shadow

  // CAPTURE
  input  logic              armed,
  input  logic              open,
  input  logic [2:0]        capture_slot,
  input  logic [5:0]        rec_valid,
  input  logic [5:0]        rec_overflow,
  input  logic [12:0]       rec_length [6],
  input  logic [15:0]       drops,
  output logic              arm,
  output logic [2:0]        arm_slot,
  output logic              abort,

  // PASS
  output logic              start,
  output logic [14:0]       pair_count,
  input  logic [LANES-1:0]  primed,
  output logic              step_valid,
  input  logic              adv_request,
  output logic              adv,
  input  logic              pass_end,
  input  logic              fifo_empty,
  input  logic [15:0]       parity_errors [LANES],

  // DEBUG ACCESS
  output logic              dbg_req,
  output logic              dbg_write,
  output logic [4:0]        dbg_bank,
  output logic [10:0]       dbg_row,
  output logic [38:0]       dbg_wdata,
  input  logic              dbg_done,
  input  logic [38:0]       dbg_rdata,
  input  logic              crossbar_busy,

  // CLOCK ENABLES AND STATUS
  output logic              bank_clock_enable,
  output logic              lane_clock_enable,
  output logic              back_clock_enable,
  output logic              busy,
  output logic              done
);

  // COMMAND CODES
  localparam logic [2:0] COMMAND_START = 3'd1;
  localparam logic [2:0] COMMAND_ABORT = 3'd2;
  localparam logic [2:0] COMMAND_ARM   = 3'd3;
  localparam logic [2:0] COMMAND_DEBUG = 3'd4;
  localparam logic [2:0] COMMAND_READ  = 3'd5;

  localparam int          DECISION_DEPTH = 11;
  localparam logic [14:0] LAST_STEP = 15'(1 - DECISION_DEPTH);

  logic        request_ready;              // request seen low since the last accept
  logic        accept;
  logic        accept_start;
  logic        accept_abort;
  logic        accept_arm;
  logic        accept_debug;
  logic        accept_read;
  logic        bank_refused;               // debug bank above 17
  logic        debug_go;
  logic        answer;                     // a command other than a debug access was accepted
  logic        start_go;                   // the start passed its checks
  logic        arm_pending;
  logic        arm_go;                     // the arm passed the checks of the pass and the slot

  logic        reference_enabled;
  logic [2:0]  reference_slot;
  logic [12:0] reference_length;
  logic        slot_clash;
  logic        capture_clash;
  logic        record_missing;
  logic        pass_reads_slot;
  logic [3:0]  start_code;
  logic [3:0]  arm_code;
  logic [3:0]  code;
  logic [17:0] register_value;

  logic [12:0] pass_length;                // reference record length
  logic        priming;
  logic        issuing;
  logic        all_primed;
  logic        finish;
  logic [14:0] steps_left;
  logic        adv_stage;

  // COMMAND ACCEPT
  // A request that is high when the reset ends is taken only after it has been seen low.
  always_ff @(posedge clk) begin
    if (reset)
      request_ready <= 1'b0;
    else if (!request)
      request_ready <= 1'b1;
    else if (accept)
      request_ready <= 1'b0;
  end

  assign accept = request && request_ready && !dbg_req;
  assign accept_start = accept && command == COMMAND_START;
  assign accept_abort = accept && command == COMMAND_ABORT;
  assign accept_arm = accept && command == COMMAND_ARM;
  assign accept_debug = accept && command == COMMAND_DEBUG;
  assign accept_read = accept && command == COMMAND_READ;

  // START CHECKS
  always_comb begin
    reference_enabled = 1'b0;
    reference_slot = '0;
    slot_clash = 1'b0;
    capture_clash = 1'b0;
    record_missing = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (cfg_ref_lane == 3'(l)) begin
        reference_enabled = cfg_lane_enable[l];
        reference_slot = cfg_slot[l];
      end
      if (cfg_lane_enable[l]) begin
        if (cfg_slot[l] > 3'd5)
          slot_clash = 1'b1;
        for (int m = l + 1; m < LANES; m++) begin
          if (cfg_lane_enable[m] && cfg_slot[m] == cfg_slot[l])
            slot_clash = 1'b1;
        end
        if ((armed || open) && cfg_slot[l] == capture_slot)
          capture_clash = 1'b1;
        for (int s = 0; s < 6; s++) begin
          if (cfg_slot[l] == 3'(s) && !rec_valid[s])
            record_missing = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (busy)
      start_code = 4'd3;
    else if (!reference_enabled)
      start_code = 4'd4;
    else if (slot_clash)
      start_code = 4'd1;
    else if (capture_clash)
      start_code = 4'd2;
    else if (record_missing)
      start_code = 4'd5;
    else
      start_code = 4'd0;
  end

  always_comb begin
    reference_length = '0;
    for (int s = 0; s < 6; s++) begin
      if (reference_slot == 3'(s))
        reference_length = rec_length[s];
    end
  end

  // ARM CHECKS
  always_comb begin
    pass_reads_slot = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (busy && lane_enable[l] && lane_slot[l] == argument[2:0])
        pass_reads_slot = 1'b1;
    end
  end

  always_comb begin
    if (pass_reads_slot)
      arm_code = 4'd7;
    else if (argument[2:0] > 3'd5)
      arm_code = 4'd8;
    else
      arm_code = 4'd0;
  end

  // DEBUG CHECK
  assign bank_refused = cfg_dbg_bank > 5'd17;

  // RESULT
  always_comb begin
    case (command)
      COMMAND_START: code = start_code;
      COMMAND_ARM:   code = arm_code;
      COMMAND_DEBUG: code = bank_refused ? 4'd9 : 4'd0;
      default:       code = 4'd0;
    endcase
  end

  always_comb begin
    register_value = '0;
    for (int s = 0; s < 6; s++) begin
      if (argument == 5'(s))
        register_value = {rec_overflow[s], rec_valid[s], 3'd0, rec_length[s]};
    end
    if (argument == 5'd8)
      register_value = {2'd0, drops};
    for (int l = 0; l < LANES; l++) begin
      if (argument == 5'(16 + l))
        register_value = {2'd0, parity_errors[l]};
    end
  end

  assign debug_go = accept_debug && !bank_refused;

  // Commands are checked in their accept cycle and take effect in the next, with the acknowledge.
  // A debug access acknowledges when its data returns. Neither acknowledges a request that was
  // withdrawn meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      answer <= 1'b0;
      start_go <= 1'b0;
      arm_pending <= 1'b0;
      arm_go <= 1'b0;
    end else begin
      answer <= accept && !debug_go;
      start_go <= accept_start && start_code == 4'd0;
      arm_pending <= accept_arm;
      arm_go <= accept_arm && arm_code == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else if (!request)
      acknowledge <= 1'b0;
    else if ((answer || (dbg_req && dbg_done)) && !request_ready)
      acknowledge <= 1'b1;
  end

  // The open record is checked in the cycle in which the arm meets the capture, so a record
  // that opens meanwhile refuses the arm instead of losing it.
  always_ff @(posedge clk) begin
    if (accept)
      result_code <= code;
    else if (arm_pending && open)
      result_code <= 4'd6;
  end

  always_ff @(posedge clk) begin
    if (accept_read)
      result_data <= {21'd0, register_value};
    else if (dbg_req && dbg_done)
      result_data <= dbg_rdata;
  end

  // CAPTURE COMMANDS
  always_ff @(posedge clk) begin
    if (accept_arm)
      arm_slot <= argument[2:0];
  end

  assign arm = arm_go && !open;

  // DEBUG ACCESS
  always_ff @(posedge clk) begin
    if (reset)
      dbg_req <= 1'b0;
    else if (debug_go)
      dbg_req <= 1'b1;
    else if (dbg_done)
      dbg_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (debug_go) begin
      dbg_write <= argument[0];
      dbg_bank <= cfg_dbg_bank;
      dbg_row <= cfg_dbg_row;
      dbg_wdata <= cfg_dbg_wdata;
    end
  end

  // PASS SEQUENCE
  assign shadow_load = start_go;
  assign all_primed = &(primed | ~lane_enable);
  assign finish = busy && pass_end && !start && !priming && !issuing;
  assign step_valid = issuing;

  always_ff @(posedge clk) begin
    if (accept_start)
      pass_length <= reference_length;
  end

  always_ff @(posedge clk) begin
    if (shadow_load)
      pair_count <= {1'b0, pass_length, 1'b0} + {2'b00, pass_length};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      abort <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      priming <= 1'b0;
      issuing <= 1'b0;
    end else begin
      start <= shadow_load;
      abort <= accept_abort;
      if (shadow_load) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (accept_abort || finish) begin
        busy <= 1'b0;
        done <= done || busy;
      end
      if (accept_abort)
        priming <= 1'b0;
      else if (start)
        priming <= 1'b1;
      else if (all_primed)
        priming <= 1'b0;
      if (accept_abort)
        issuing <= 1'b0;
      else if (priming && all_primed)
        issuing <= 1'b1;
      else if (issuing && adv && steps_left == LAST_STEP)
        issuing <= 1'b0;
    end
  end

  // A pass of 3L pairs runs 3L + 11 detector steps. The count runs from 3L through zero down to
  // -10, modulo 2^15, so the extra steps need no adder.
  always_ff @(posedge clk) begin
    if (start)
      steps_left <= pair_count;
    else if (issuing && adv)
      steps_left <= steps_left - 15'd1;
  end

  // ADVANCE DISTRIBUTION
  always_ff @(posedge clk) begin
    adv_stage <= adv_request;
    adv <= adv_stage;
  end

  // ROOT CLOCK ENABLES
  // The crossbar keeps the bank and lane clocks running until its requests, reads and gathered
  // words have drained, and the abort pulse opens the gates so that stopped units still clear.
  assign bank_clock_enable = reset || busy || armed || open || dbg_req || crossbar_busy;
  assign lane_clock_enable = reset || busy || abort || crossbar_busy;
  assign back_clock_enable = reset || busy || abort || !fifo_empty;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) acknowledge |-> !dbg_req);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(priming && issuing));

endmodule
