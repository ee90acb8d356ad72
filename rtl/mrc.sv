// Multi-read combining and re-detection engine of the read channel.
module mrc #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // CAPTURE
  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic        cap_last,
  input  logic [35:0] cap_data,

  // SOFT OUTPUT
  output logic        so_valid,
  output logic        so_first,
  output logic        so_last,
  output logic [1:0]  so_dec,
  output logic [9:0]  so_rel,
  input  logic        so_ready,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,            // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int TENT_LATENCY = 4;         // the detector checks its own value

  // CLOCKS AND RESET
  logic reset;
  logic clk_bank;
  logic clk_lane;
  logic clk_back;
  logic bank_clock_enable;
  logic lane_clock_enable;
  logic back_clock_enable;

  mrc_reset_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  mrc_clock_gate u_gate_bank (
    .clk        (clk),
    .enable     (bank_clock_enable),
    .test_enable(scan_en),
    .gclk       (clk_bank)
  );

  mrc_clock_gate u_gate_lane (
    .clk        (clk),
    .enable     (lane_clock_enable),
    .test_enable(scan_en),
    .gclk       (clk_lane)
  );

  mrc_clock_gate u_gate_back (
    .clk        (clk),
    .enable     (back_clock_enable),
    .test_enable(scan_en),
    .gclk       (clk_back)
  );

  // FABRIC REGISTERS
  logic              request;
  logic [2:0]        command;
  logic [4:0]        argument;
  logic              acknowledge_sync;
  logic [3:0]        result_code;
  logic [38:0]       result_data;
  logic              core_reset_sync;
  logic              busy_sync;
  logic              armed_sync;
  logic              open_sync;
  logic              done_sync;
  logic [2:0]        slot_sync;

  logic [LANES-1:0]  cfg_lane_enable;
  logic [2:0]        cfg_ref_lane;
  logic [2:0]        cfg_slot [LANES];
  logic [2:0]        cfg_kp;
  logic [3:0]        cfg_ki;
  logic [7:0]        cfg_gain_target;
  logic [3:0]        cfg_kg;
  logic              cfg_gain_enable;
  logic              cfg_adapt;
  logic [3:0]        cfg_mu;
  logic signed [5:0] cfg_h0;
  logic signed [5:0] cfg_h1;
  logic signed [5:0] cfg_h2;
  logic signed [5:0] cfg_h3;
  logic [2:0]        cfg_rel_shift;
  logic [7:0]        cfg_weight [LANES];
  logic [15:0]       cfg_phase [LANES];
  logic [11:0]       cfg_gain [LANES];
  logic signed [9:0] cfg_coef [8];
  logic [4:0]        cfg_dbg_bank;
  logic [10:0]       cfg_dbg_row;
  logic [38:0]       cfg_dbg_wdata;

  mrc_ahb_slave #(
    .LANES(LANES)
  ) u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .request     (request),
    .command     (command),
    .argument    (argument),
    .acknowledge (acknowledge_sync),
    .result_code (result_code),
    .result_data (result_data),
    .core_reset  (core_reset_sync),
    .status_busy (busy_sync),
    .status_armed(armed_sync),
    .status_open (open_sync),
    .status_done (done_sync),
    .status_slot (slot_sync),
    .lane_enable (cfg_lane_enable),
    .ref_lane    (cfg_ref_lane),
    .slot        (cfg_slot),
    .kp          (cfg_kp),
    .ki          (cfg_ki),
    .gain_target (cfg_gain_target),
    .kg          (cfg_kg),
    .gain_enable (cfg_gain_enable),
    .adapt       (cfg_adapt),
    .mu          (cfg_mu),
    .h0          (cfg_h0),
    .h1          (cfg_h1),
    .h2          (cfg_h2),
    .h3          (cfg_h3),
    .rel_shift   (cfg_rel_shift),
    .weight      (cfg_weight),
    .phase       (cfg_phase),
    .gain        (cfg_gain),
    .coef        (cfg_coef),
    .dbg_bank    (cfg_dbg_bank),
    .dbg_row     (cfg_dbg_row),
    .dbg_wdata   (cfg_dbg_wdata)
  );

  // CROSSING AND SHADOW
  logic              request_sync;
  logic              acknowledge;
  logic              busy;
  logic              done;
  logic              armed;
  logic              open;
  logic [2:0]        capture_slot;
  logic              shadow_load;

  logic [LANES-1:0]  lane_enable;
  logic [2:0]        ref_lane;
  logic [2:0]        lane_slot [LANES];
  logic [2:0]        kp;
  logic [3:0]        ki;
  logic [7:0]        gain_target;
  logic [3:0]        kg;
  logic              gain_enable;
  logic              adapt;
  logic [3:0]        mu;
  logic signed [5:0] h0;
  logic signed [5:0] h1;
  logic signed [5:0] h2;
  logic signed [5:0] h3;
  logic [2:0]        rel_shift;
  logic [7:0]        weight [LANES];
  logic [15:0]       phase [LANES];
  logic [11:0]       gain [LANES];
  logic signed [9:0] coef [8];

  mrc_cdc #(
    .LANES(LANES)
  ) u_cdc (
    .clk             (clk),
    .hclk            (hclk),
    .request         (request),
    .request_sync    (request_sync),
    .acknowledge     (acknowledge),
    .acknowledge_sync(acknowledge_sync),
    .reset           (reset),
    .busy            (busy),
    .armed           (armed),
    .open            (open),
    .done            (done),
    .slot            (capture_slot),
    .core_reset_sync (core_reset_sync),
    .busy_sync       (busy_sync),
    .armed_sync      (armed_sync),
    .open_sync       (open_sync),
    .done_sync       (done_sync),
    .slot_sync       (slot_sync),
    .shadow_load     (shadow_load),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_ref_lane    (cfg_ref_lane),
    .cfg_slot        (cfg_slot),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_gain_target (cfg_gain_target),
    .cfg_kg          (cfg_kg),
    .cfg_gain_enable (cfg_gain_enable),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cfg_h0          (cfg_h0),
    .cfg_h1          (cfg_h1),
    .cfg_h2          (cfg_h2),
    .cfg_h3          (cfg_h3),
    .cfg_rel_shift   (cfg_rel_shift),
    .cfg_weight      (cfg_weight),
    .cfg_phase       (cfg_phase),
    .cfg_gain        (cfg_gain),
    .cfg_coef        (cfg_coef),
    .lane_enable     (lane_enable),
    .ref_lane        (ref_lane),
    .lane_slot       (lane_slot),
    .kp              (kp),
    .ki              (ki),
    .gain_target     (gain_target),
    .kg              (kg),
    .gain_enable     (gain_enable),
    .adapt           (adapt),
    .mu              (mu),
    .h0              (h0),
    .h1              (h1),
    .h2              (h2),
    .h3              (h3),
    .rel_shift       (rel_shift),
    .weight          (weight),
    .phase           (phase),
    .gain            (gain),
    .coef            (coef)
  );

  // CONTROL
  logic              cap_wr_valid;
  logic [4:0]        cap_wr_bank;
  logic [10:0]       cap_wr_row;
  logic [38:0]       cap_wr_data;
  logic [5:0]        rec_valid;
  logic [5:0]        rec_overflow;
  logic [12:0]       rec_length [6];
  logic [15:0]       drops;
  logic              arm;
  logic [2:0]        arm_slot;
  logic              abort;
  logic              start;
  logic [14:0]       pair_count;
  logic [LANES-1:0]  primed;
  logic              step_valid;
  logic              adv_request;
  logic              adv;
  logic              pass_end;
  logic              fifo_empty;
  logic [15:0]       parity_errors [LANES];
  logic              dbg_req;
  logic              dbg_write;
  logic [4:0]        dbg_bank;
  logic [10:0]       dbg_row;
  logic [38:0]       dbg_wdata;
  logic              dbg_done;
  logic [38:0]       dbg_rdata;
  logic              crossbar_busy;

  mrc_control #(
    .LANES(LANES)
  ) u_control (
    .clk              (clk),
    .reset            (reset),
    .request          (request_sync),
    .command          (command),
    .argument         (argument),
    .acknowledge      (acknowledge),
    .result_code      (result_code),
    .result_data      (result_data),
    .cfg_lane_enable  (cfg_lane_enable),
    .cfg_ref_lane     (cfg_ref_lane),
    .cfg_slot         (cfg_slot),
    .cfg_dbg_bank     (cfg_dbg_bank),
    .cfg_dbg_row      (cfg_dbg_row),
    .cfg_dbg_wdata    (cfg_dbg_wdata),
    .shadow_load      (shadow_load),
    .lane_enable      (lane_enable),
    .lane_slot        (lane_slot),
    .armed            (armed),
    .open             (open),
    .capture_slot     (capture_slot),
    .rec_valid        (rec_valid),
    .rec_overflow     (rec_overflow),
    .rec_length       (rec_length),
    .drops            (drops),
    .arm              (arm),
    .arm_slot         (arm_slot),
    .abort            (abort),
    .start            (start),
    .pair_count       (pair_count),
    .primed           (primed),
    .step_valid       (step_valid),
    .adv_request      (adv_request),
    .adv              (adv),
    .pass_end         (pass_end),
    .fifo_empty       (fifo_empty),
    .parity_errors    (parity_errors),
    .dbg_req          (dbg_req),
    .dbg_write        (dbg_write),
    .dbg_bank         (dbg_bank),
    .dbg_row          (dbg_row),
    .dbg_wdata        (dbg_wdata),
    .dbg_done         (dbg_done),
    .dbg_rdata        (dbg_rdata),
    .crossbar_busy    (crossbar_busy),
    .bank_clock_enable(bank_clock_enable),
    .lane_clock_enable(lane_clock_enable),
    .back_clock_enable(back_clock_enable),
    .busy             (busy),
    .done             (done)
  );

  // CAPTURE
  mrc_capture u_capture (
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
    .slot        (capture_slot),
    .cap_wr_valid(cap_wr_valid),
    .cap_wr_bank (cap_wr_bank),
    .cap_wr_row  (cap_wr_row),
    .cap_wr_data (cap_wr_data),
    .rec_valid   (rec_valid),
    .rec_overflow(rec_overflow),
    .rec_length  (rec_length),
    .drops       (drops)
  );

  // CROSSBAR
  logic [LANES-1:0]  lane_rd_valid;
  logic [4:0]        lane_rd_bank [LANES];
  logic [10:0]       lane_rd_row [LANES];
  logic [LANES-1:0]  lane_word_valid;
  logic [38:0]       lane_word [LANES];

  mrc_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk_bank       (clk_bank),
    .clk_lane       (clk_lane),
    .reset          (reset),
    .scan_en        (scan_en),
    .lane_rd_valid  (lane_rd_valid),
    .lane_rd_bank   (lane_rd_bank),
    .lane_rd_row    (lane_rd_row),
    .lane_word_valid(lane_word_valid),
    .lane_word      (lane_word),
    .cap_wr_valid   (cap_wr_valid),
    .cap_wr_bank    (cap_wr_bank),
    .cap_wr_row     (cap_wr_row),
    .cap_wr_data    (cap_wr_data),
    .dbg_req        (dbg_req),
    .dbg_write      (dbg_write),
    .dbg_bank       (dbg_bank),
    .dbg_row        (dbg_row),
    .dbg_wdata      (dbg_wdata),
    .dbg_done       (dbg_done),
    .dbg_rdata      (dbg_rdata),
    .busy           (crossbar_busy)
  );

  // LANES
  logic signed [8:0]  y0 [LANES];
  logic signed [8:0]  y1 [LANES];
  logic signed [8:0]  reference_y0;
  logic signed [8:0]  reference_y1;
  logic signed [11:0] v0 [LANES];
  logic signed [11:0] v1 [LANES];
  logic [LANES-1:0]   v_valid;

  always_comb begin
    reference_y0 = '0;
    reference_y1 = '0;
    for (int l = 0; l < LANES; l++) begin
      if (ref_lane == 3'(l)) begin
        reference_y0 = y0[l];
        reference_y1 = y1[l];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [12:0] length;

    always_comb begin
      length = '0;
      for (int s = 0; s < 6; s++) begin
        if (lane_slot[l] == 3'(s))
          length = rec_length[s];
      end
    end

    mrc_lane #(
      .LANES(LANES)
    ) u_lane (
      .clk          (clk_lane),
      .reset        (reset),
      .start        (start),
      .abort        (abort),
      .enable       (lane_enable[l]),
      .is_ref       (ref_lane == 3'(l)),
      .slot         (lane_slot[l]),
      .length       (length),
      .phase_init   (phase[l]),
      .gain_init    (gain[l]),
      .weight       (weight[l]),
      .kp           (kp),
      .ki           (ki),
      .gain_target  (gain_target),
      .kg           (kg),
      .gain_enable  (gain_enable),
      .rd_valid     (lane_rd_valid[l]),
      .rd_bank      (lane_rd_bank[l]),
      .rd_row       (lane_rd_row[l]),
      .word_valid   (lane_word_valid[l]),
      .word         (lane_word[l]),
      .primed       (primed[l]),
      .adv          (adv),
      .step_valid   (step_valid),
      .ref_y0       (reference_y0),
      .ref_y1       (reference_y1),
      .y0           (y0[l]),
      .y1           (y1[l]),
      /* verilator lint_off PINCONNECTEMPTY */
      .y_valid      (),
      /* verilator lint_on PINCONNECTEMPTY */
      .v0           (v0[l]),
      .v1           (v1[l]),
      .v_valid      (v_valid[l]),
      .parity_errors(parity_errors[l])
    );
  end

  // COMBINER
  logic              sum_valid;
  logic signed [9:0] s0;
  logic signed [9:0] s1;

  mrc_combiner #(
    .LANES(LANES)
  ) u_combiner (
    .clk      (clk_back),
    .reset    (reset),
    .abort    (abort),
    .adv      (adv),
    .enable   (lane_enable),
    .in_valid (|v_valid),
    .v0       (v0),
    .v1       (v1),
    .out_valid(sum_valid),
    .s0       (s0),
    .s1       (s1)
  );

  // EQUALIZER
  logic              equalized_valid;
  logic signed [7:0] u0;
  logic signed [7:0] u1;
  logic              tent_valid;
  logic [4:0]        tent;

  mrc_equalizer #(
    .TENT_LATENCY(TENT_LATENCY)
  ) u_equalizer (
    .clk       (clk_back),
    .reset     (reset),
    .start     (start),
    .abort     (abort),
    .adv       (adv),
    .coef_init (coef),
    .adapt     (adapt),
    .mu        (mu),
    .h0        (h0),
    .h1        (h1),
    .h2        (h2),
    .h3        (h3),
    .in_valid  (sum_valid),
    .s0        (s0),
    .s1        (s1),
    .out_valid (equalized_valid),
    .u0        (u0),
    .u1        (u1),
    .tent_valid(tent_valid),
    .tent      (tent)
  );

  // DETECTOR
  logic       pair_valid;
  logic [1:0] dec;
  logic [9:0] rel;

  mrc_sova #(
    .TENT_LATENCY(TENT_LATENCY)
  ) u_sova (
    .clk       (clk_back),
    .reset     (reset),
    .start     (start),
    .abort     (abort),
    .adv       (adv),
    .h0        (h0),
    .h1        (h1),
    .h2        (h2),
    .h3        (h3),
    .rel_shift (rel_shift),
    .in_valid  (equalized_valid),
    .u0        (u0),
    .u1        (u1),
    .out_valid (pair_valid),
    .dec       (dec),
    .rel       (rel),
    .tent_valid(tent_valid),
    .tent      (tent)
  );

  // OUTPUT
  mrc_output u_output (
    .clk         (clk_back),
    .reset       (reset),
    .start       (start),
    .abort       (abort),
    .pair_count  (pair_count),
    .in_valid    (pair_valid),
    .dec         (dec),
    .rel         (rel),
    .so_valid    (so_valid),
    .so_first    (so_first),
    .so_last     (so_last),
    .so_dec      (so_dec),
    .so_rel      (so_rel),
    .so_ready    (so_ready),
    .adv_request (adv_request),
    .empty       (fifo_empty),
    .pass_end    (pass_end)
  );

  // SCAN
  assign scan_out = '0;

endmodule
