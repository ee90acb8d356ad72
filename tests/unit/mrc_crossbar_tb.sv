// Unit testbench of the bank crossbar with gated clocks and a rotating slot map.
module mrc_crossbar_tb;

  localparam int LANES = 4;
  localparam int BANKS = 18;
  localparam int ROWS = 2048;
  localparam int SLOT_WORDS = 6144;

  typedef struct {
    int cycle;
    int bank;
    int row;
  } request_t;

  // CLOCKS
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic bank_enable = 1'b0;
  logic lane_enable = 1'b0;
  logic clk_bank;
  logic clk_lane;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic [LANES-1:0] lane_rd_valid = '0;
  logic [4:0]       lane_rd_bank [LANES];
  logic [10:0]      lane_rd_row [LANES];
  logic [LANES-1:0] lane_word_valid;
  logic [38:0]      lane_word [LANES];
  logic             cap_wr_valid = 1'b0;
  logic [4:0]       cap_wr_bank = '0;
  logic [10:0]      cap_wr_row = '0;
  logic [38:0]      cap_wr_data = '0;
  logic             dbg_req = 1'b0;
  logic             dbg_write = 1'b0;
  logic [4:0]       dbg_bank = '0;
  logic [10:0]      dbg_row = '0;
  logic [38:0]      dbg_wdata = '0;
  logic             dbg_done;
  logic [38:0]      dbg_rdata;
  logic             busy;

  mrc_clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (bank_enable || dbg_req || busy || reset),
    .test_enable(scan_en),
    .gclk       (clk_bank)
  );

  mrc_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_enable || busy || reset),
    .test_enable(scan_en),
    .gclk       (clk_lane)
  );

  mrc_crossbar #(.LANES(LANES)) dut (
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
    .busy           (busy)
  );

  // SCOREBOARD
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // Bank contents with the last write of each row, so that a read is checked against the
  // value at the clock edge on which the macro saw it.
  logic [38:0] memory [BANKS][ROWS];
  logic [38:0] previous [BANKS][ROWS];
  int          written_at [BANKS][ROWS];
  int          served [LANES][BANKS];

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void record_write(int edge_number, int bank, int row, logic [38:0] data);
    previous[bank][row] = memory[bank][row];
    memory[bank][row] = data;
    written_at[bank][row] = edge_number;
  endfunction

  function automatic logic [38:0] value_at(int edge_number, int bank, int row);
    if (written_at[bank][row] > edge_number)
      return previous[bank][row];
    return memory[bank][row];
  endfunction

  function automatic logic [38:0] random_word();
    return {7'($urandom_range(127, 0)), $urandom()};
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // LANE MODELS
  // A lane reads its slot's words in order, so it visits each bank at most one cycle in three.
  bit       lane_active [LANES];
  int       lane_slot [LANES];
  int       lane_next [LANES];
  int       lane_left [LANES];
  int       lane_stall_percent = 25;
  request_t pending [LANES][$];

  bit reset_seen = 1'b0;   // outputs are checked once a reset edge has passed

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset_seen && lane_word_valid[l]) begin
        if (pending[l].size() == 0) begin
          check(1'b0, $sformatf("lane %0d: word with no request", l));
        end else begin
          request_t request;
          request = pending[l].pop_front();
          check(cycle == request.cycle + 4,
                $sformatf("lane %0d bank %0d: latency %0d", l, request.bank, cycle - request.cycle));
          check(lane_word[l] == value_at(request.cycle + 1, request.bank, request.row),
                $sformatf("lane %0d bank %0d row %0d: data %h", l, request.bank, request.row, lane_word[l]));
          served[l][request.bank]++;
        end
      end

      if (reset) begin
        pending[l].delete();
        lane_rd_valid[l] <= 1'b0;
      end else if (lane_active[l] && lane_left[l] > 0 && $urandom_range(99, 0) >= lane_stall_percent) begin
        request_t request;
        request.cycle = cycle + 1;
        request.bank = 3 * lane_slot[l] + lane_next[l] % 3;
        request.row = lane_next[l] / 3;
        pending[l].push_back(request);
        lane_rd_valid[l] <= 1'b1;
        lane_rd_bank[l] <= 5'(request.bank);
        lane_rd_row[l] <= 11'(request.row);
        lane_next[l] = (lane_next[l] + 1) % SLOT_WORDS;
        lane_left[l]--;
      end else begin
        lane_rd_valid[l] <= 1'b0;
      end
    end
    if (reset)
      reset_seen = 1'b1;
  end

  // CAPTURE STREAM
  bit capture_active = 1'b0;
  int capture_slot;
  int capture_next;
  int capture_left;
  int capture_gap_percent = 0;

  always @(posedge clk) begin
    if (capture_active && capture_left > 0 && $urandom_range(99, 0) >= capture_gap_percent) begin
      int bank;
      int row;
      logic [38:0] data;
      bank = 3 * capture_slot + capture_next % 3;
      row = capture_next / 3;
      data = random_word();
      cap_wr_valid <= 1'b1;
      cap_wr_bank <= 5'(bank);
      cap_wr_row <= 11'(row);
      cap_wr_data <= data;
      if (!scan_en)
        record_write(cycle + 2, bank, row, data);
      capture_next = (capture_next + 1) % SLOT_WORDS;
      capture_left--;
    end else begin
      cap_wr_valid <= 1'b0;
    end
  end

  // DEBUG READ DATA HOLDS
  logic [38:0] debug_last_read;
  bit          debug_read_seen = 1'b0;

  always @(posedge clk) begin
    if (debug_read_seen && !dbg_done)
      check(dbg_rdata == debug_last_read, "dbg_rdata changed without a debug read");
  end

  // DEBUG ACCESS
  // Tasks drive and sample at the falling edge, so that cycle numbers and outputs are unambiguous.
  task automatic debug_access(bit write, int bank, int row, logic [38:0] data);
    int request_cycle;
    int done_cycle;
    @(negedge clk);
    dbg_req = 1'b1;
    dbg_write = write;
    dbg_bank = 5'(bank);
    dbg_row = 11'(row);
    dbg_wdata = data;
    request_cycle = cycle;
    do
      @(negedge clk);
    while (!dbg_done && cycle < request_cycle + 50);
    done_cycle = cycle;
    if (write) begin
      check(done_cycle - request_cycle >= 2 && done_cycle - request_cycle <= 4,
            $sformatf("debug write bank %0d: done after %0d cycles", bank, done_cycle - request_cycle));
      record_write(done_cycle - 1, bank, row, data);
    end else begin
      check(done_cycle - request_cycle >= 4 && done_cycle - request_cycle <= 6,
            $sformatf("debug read bank %0d: done after %0d cycles", bank, done_cycle - request_cycle));
      check(dbg_rdata == value_at(done_cycle - 3, bank, row),
            $sformatf("debug read bank %0d row %0d: %h", bank, row, dbg_rdata));
      debug_last_read = dbg_rdata;
      debug_read_seen = 1'b1;
    end

    // the request falls in the cycle after dbg_done, as a registered handshake drops it
    @(negedge clk);
    check(!dbg_done, "dbg_done longer than one cycle");
    dbg_req = 1'b0;
  endtask

  task automatic debug_traffic(int count, int capture_slot_now);
    for (int i = 0; i < count; i++) begin
      int lane;
      int bank;
      int row;
      repeat ($urandom_range(6, 0)) @(negedge clk);
      lane = $urandom_range(LANES - 1, 0);
      if ($urandom_range(1, 0) == 1) begin
        // write close ahead of a lane's read pointer, so that the lane reads it soon after
        bank = 3 * lane_slot[lane] + $urandom_range(2, 0);
        row = (lane_next[lane] / 3 + $urandom_range(3, 0)) % ROWS;
        debug_access(1'b1, bank, row, random_word());
      end else begin
        bank = $urandom_range(BANKS - 1, 0);
        row = $urandom_range(ROWS - 1, 0);
        if (bank / 3 == capture_slot_now)
          row = capture_next / 3;
        debug_access(1'b0, bank, row, '0);
      end
    end
  endtask

  task automatic wait_lanes_idle();
    bit busy;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int l = 0; l < LANES; l++)
        busy = busy || lane_left[l] > 0 || pending[l].size() > 0;
    end while (busy);
  endtask

  task automatic run_rotation(int rotation, int words);
    int free_slot;
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = (l + rotation) % 6;
      lane_next[l] = $urandom_range(SLOT_WORDS - 1, 0);
      lane_left[l] = words;
      lane_active[l] = 1'b1;
    end
    free_slot = (LANES + rotation) % 6;
    capture_slot = free_slot;
    capture_next = $urandom_range(SLOT_WORDS - 1, 0);
    capture_left = words;
    capture_gap_percent = 30;
    capture_active = 1'b1;
    debug_traffic(words / 12, free_slot);
    wait_lanes_idle();
    capture_active = 1'b0;
    for (int l = 0; l < LANES; l++)
      lane_active[l] = 1'b0;
  endtask

  // TEST SEQUENCE
  initial begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        written_at[b][r] = -1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_rd_bank[l] = '0;
      lane_rd_row[l] = '0;
    end

    // reset with the gates open
    repeat (16) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(lane_word_valid == '0 && !dbg_done, "outputs after reset");

    // fill every slot through the capture port
    bank_enable = 1'b1;
    for (int s = 0; s < 6; s++) begin
      capture_slot = s;
      capture_next = 0;
      capture_left = SLOT_WORDS;
      capture_gap_percent = 0;
      capture_active = 1'b1;
      wait (capture_left == 0);
      capture_active = 1'b0;
    end
    repeat (4) @(negedge clk);

    // debug access while idle, bank gate opened by the request alone
    bank_enable = 1'b0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 8; i++)
      debug_access(1'b0, $urandom_range(BANKS - 1, 0), $urandom_range(ROWS - 1, 0), '0);
    for (int i = 0; i < 4; i++) begin
      int bank;
      int row;
      bank = $urandom_range(BANKS - 1, 0);
      row = $urandom_range(ROWS - 1, 0);
      debug_access(1'b1, bank, row, random_word());
      debug_access(1'b0, bank, row, '0);
    end

    // every lane reads every bank, next to capture and debug traffic
    bank_enable = 1'b1;
    lane_enable = 1'b1;
    for (int r = 0; r < 6; r++)
      run_rotation(r, 1200);

    // lanes without stalls, one word a cycle each
    lane_stall_percent = 0;
    run_rotation(2, 600);
    lane_stall_percent = 25;

    // core reset in the middle of the traffic drops the words in flight
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = (l + 1) % 6;
      lane_next[l] = 0;
      lane_left[l] = 400;
      lane_active[l] = 1'b1;
    end
    repeat (100) @(negedge clk);
    reset = 1'b1;
    repeat (16) @(negedge clk);
    for (int l = 0; l < LANES; l++)
      lane_active[l] = 1'b0;
    reset = 1'b0;
    repeat (10) @(negedge clk);
    check(lane_word_valid == '0, "no word after reset");
    run_rotation(3, 300);

    // both enables fall while reads are in flight, as at an abort, and busy drains the pipeline
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = (l + 4) % 6;
      lane_next[l] = 0;
      lane_left[l] = 1000;
      lane_active[l] = 1'b1;
    end
    repeat (50) @(negedge clk);
    for (int l = 0; l < LANES; l++)
      lane_active[l] = 1'b0;
    lane_enable = 1'b0;
    bank_enable = 1'b0;
    repeat (20) @(negedge clk);
    check(!busy, "busy falls once the pipeline has drained");
    for (int l = 0; l < LANES; l++)
      check(pending[l].size() == 0, $sformatf("lane %0d: words lost behind a closed gate", l));
    lane_enable = 1'b1;
    bank_enable = 1'b1;
    repeat (10) @(negedge clk);
    check(lane_word_valid == '0, "no stale word when the gates open again");

    // capture writes with no other enable, the last one issued after the capture has closed
    lane_enable = 1'b0;
    bank_enable = 1'b0;
    capture_slot = 4;
    capture_next = 300;
    capture_left = 7;
    capture_gap_percent = 0;
    capture_active = 1'b1;
    wait (capture_left == 0);
    capture_active = 1'b0;
    repeat (10) @(negedge clk);
    for (int w = 300; w < 307; w++)
      debug_access(1'b0, 12 + w % 3, w / 3, '0);

    // shift mode keeps the macros disabled
    lane_enable = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    capture_slot = 5;
    capture_next = 0;
    capture_left = 6;
    capture_gap_percent = 0;
    capture_active = 1'b1;
    wait (capture_left == 0);
    capture_active = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    for (int w = 0; w < 6; w++)
      debug_access(1'b0, 15 + w % 3, w / 3, '0);

    // coverage of the slot map rotation
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < BANKS; b++)
        check(served[l][b] > 0, $sformatf("lane %0d never read bank %0d", l, b));

    repeat (8) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1);
    $finish;
  end

endmodule
