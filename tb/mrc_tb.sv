`timescale 1ns/1ps
// Self-checking top-level testbench of mrc, checked against the reference model.
module mrc_tb;
  import mrc_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_START = 12'h004;
  localparam logic [11:0] ADDR_ABORT = 12'h008;
  localparam logic [11:0] ADDR_ARM = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CMD_RESULT = 12'h014;
  localparam logic [11:0] ADDR_LANE_EN = 12'h020;
  localparam logic [11:0] ADDR_SLOT_MAP = 12'h024;
  localparam logic [11:0] ADDR_TLOOP = 12'h028;
  localparam logic [11:0] ADDR_GLOOP = 12'h02C;
  localparam logic [11:0] ADDR_EQ_CTRL = 12'h030;
  localparam logic [11:0] ADDR_TARGET = 12'h034;
  localparam logic [11:0] ADDR_REL_SHIFT = 12'h038;
  localparam logic [11:0] ADDR_WEIGHT = 12'h040;
  localparam logic [11:0] ADDR_PHASE = 12'h060;
  localparam logic [11:0] ADDR_GAIN = 12'h080;
  localparam logic [11:0] ADDR_EQ_COEF = 12'h0A0;
  localparam logic [11:0] ADDR_DBG_ADDR = 12'h100;
  localparam logic [11:0] ADDR_DBG_WDATA_LO = 12'h104;
  localparam logic [11:0] ADDR_DBG_WDATA_HI = 12'h108;
  localparam logic [11:0] ADDR_DBG_CMD = 12'h10C;
  localparam logic [11:0] ADDR_DBG_RDATA_LO = 12'h110;
  localparam logic [11:0] ADDR_DBG_RDATA_HI = 12'h114;
  localparam logic [11:0] ADDR_RECORD = 12'h200;
  localparam logic [11:0] ADDR_DROPS = 12'h220;
  localparam logic [11:0] ADDR_PARITY = 12'h240;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4301;

  // CMD_RESULT command field
  localparam int CMD_START = 1;
  localparam int CMD_ABORT = 2;
  localparam int CMD_ARM = 3;
  localparam int CMD_DEBUG = 4;
  localparam int CMD_CORE_READ = 5;

  // STATUS bits
  localparam int ST_BUSY = 0;
  localparam int ST_ARMED = 1;
  localparam int ST_OPEN = 2;
  localparam int ST_CORE_RESET = 3;
  localparam int ST_DONE = 4;

  localparam longint CLK_FIRST_PS = 500;

  // RANDOM NUMBERS
  // A generator of the bench's own keeps every run the same in every simulator.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real normal();
      real sum;
      sum = uniform() + uniform() + uniform() + uniform() - 2.0;
      return sum * 1.7320508;
    endfunction
  endclass

  // READ CHANNEL
  // Rereads of one sector through a partial response (1, 2, 1) channel, each with its own delay, gain, drift and noise.
  typedef data_word_t data_array_t [];

  class read_channel;
    bench_random random;
    bit          sector_bits [];

    function new(longint unsigned seed, int samples);
      random = new(seed);
      sector_bits = new[samples + 8];
      foreach (sector_bits[index]) sector_bits[index] = random.next() >> 31;
    endfunction

    function real level(int index);
      real sum;
      sum = 0.0;
      for (int tap = 0; tap < 3; tap++) begin
        if (index - tap >= 0 && index - tap < sector_bits.size()) begin
          sum += (tap == 1 ? 2.0 : 1.0) * (sector_bits[index - tap] ? 1.0 : -1.0);
        end
      end
      return 6.0 * sum;
    endfunction

    // Catmull-Rom between the channel's levels
    function real waveform(real position);
      int  base;
      real t;
      real p0;
      real p1;
      real p2;
      real p3;
      base = $rtoi($floor(position));
      t = position - real'(base);
      p0 = level(base - 1);
      p1 = level(base);
      p2 = level(base + 1);
      p3 = level(base + 2);
      return p1 + 0.5 * t * (p2 - p0 + t * (2.0 * p0 - 5.0 * p1 + 4.0 * p2 - p3 + t * (3.0 * (p1 - p2) + p3 - p0)));
    endfunction

    // A delay step of step_size samples at sample step_at models a timing jump within the record.
    function data_array_t record(int words, real delay, real gain, real drift_ppm, real noise,
                                 int step_at = -1, real step_size = 0.0);
      data_array_t result;
      sample_t     samples [6];
      real         position;
      real         value;
      int          quantized;
      result = new[words];
      for (int word = 0; word < words; word++) begin
        for (int index = 0; index < 6; index++) begin
          position = real'(6 * word + index) * (1.0 + drift_ppm * 1.0e-6) - delay;
          if (step_at >= 0 && 6 * word + index >= step_at) position = position - step_size;
          value = gain * waveform(position) + noise * random.normal();
          quantized = $rtoi($floor(value + 0.5));
          if (quantized > 31) quantized = 31;
          if (quantized < -32) quantized = -32;
          samples[index] = sample_t'(quantized);
        end
        result[word] = word_of_samples(samples);
      end
      return result;
    endfunction

    // Random data, for the records whose content is not a signal
    function data_array_t noise_record(int words);
      data_array_t result;
      result = new[words];
      foreach (result[word]) result[word] = {random.next(), random.next()};
      return result;
    endfunction
  endclass

  // PLUSARGS
  string       test_name;
  int          seed;
  real         period_ns;
  int          clk_ps;
  int          clk_high_ps;
  int          hclk_ps;
  int          hclk_offset_ps;
  bench_random random;                       // tests
  bench_random port_random;                  // capture idle words and so_ready
  bench_random bus_random;                   // AHB idle cycles, other slave and cancels

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("hclk_ps=%d", hclk_ps)) hclk_ps = 4000;
    if (!$value$plusargs("hclk_offset_ps=%d", hclk_offset_ps)) hclk_offset_ps = 1300;
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_ps / 2;
    random = new(longint'(seed));
    port_random = new(longint'(seed) + 1000);
    bus_random = new(longint'(seed) + 2000);
  end

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.001;
    #((CLK_FIRST_PS - 1) / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #((clk_ps - clk_high_ps) / 1000.0);
    end
  end

  initial begin
    #0.001;
    #((hclk_offset_ps - 1) / 1000.0);
    forever begin
      hclk = 1'b1;
      #((hclk_ps / 2) / 1000.0);
      hclk = 1'b0;
      #((hclk_ps - hclk_ps / 2) / 1000.0);
    end
  end

  // The time goes through a real variable, since one simulator scales $realtime inside an expression by whole units.
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic bit clk_edge_at(longint time_ps);
    longint since;
    since = time_ps - CLK_FIRST_PS;
    return since >= 0 && (since % clk_ps == 0 || since % clk_ps == clk_high_ps);
  endfunction

  // DUT
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        cap_valid = 1'b0;
  logic        cap_first = 1'b0;
  logic        cap_last = 1'b0;
  logic [35:0] cap_data = '0;
  logic        so_valid;
  logic        so_first;
  logic        so_last;
  logic [1:0]  so_dec;
  logic [9:0]  so_rel;
  logic        so_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mrc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .cap_valid (cap_valid),
    .cap_first (cap_first),
    .cap_last  (cap_last),
    .cap_data  (cap_data),
    .so_valid  (so_valid),
    .so_first  (so_first),
    .so_last   (so_last),
    .so_dec    (so_dec),
    .so_rel    (so_rel),
    .so_ready  (so_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHECK ACCOUNTING
  int    failures = 0;
  int    checks = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) $display("[%0d ns] CHECK FAILED: %s", now_ps() / 1000, message);
    if (first_failure == "") first_failure = message;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic void check_value(logic [31:0] seen, logic [31:0] expected, string what);
    checks++;
    if (seen !== expected) fail($sformatf("%s: expected 0x%08h, seen 0x%08h", what, expected, seen));
  endfunction

  task automatic finish_run(string summary);
    $display("SUMMARY test=%s seed=%0d %s command_waits_max=%0d checks=%0d failures=%0d time_ns=%0d", test_name, seed,
             summary, command_waits_max, checks, failures, now_ps() / 1000);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks, first: %s", failures, first_failure);
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run("stopped");
  endtask

  // CORE SIDE
  // One process per core edge watches the soft output and then drives the capture port and so_ready, a fifth of a period after the edge.
  typedef struct {
    bit         valid;
    bit         first;
    bit         last;
    data_word_t data;
  } capture_beat_t;

  typedef struct {
    soft_pair_t pair;
    longint     at_edge;
    longint     time_ps;
  } transfer_t;

  capture_model  capture;
  capture_beat_t capture_queue [$];
  capture_beat_t beat_on_port = '{default: 0};
  int            capture_ignored = 0;        // words sent while the core was in reset

  longint        clk_edges = 0;
  longint        last_clk_edge_ps = -1;
  // The design's synchronizer starts unknown, so the reset counts as asserted only from the second edge on.
  bit            sync_stage1 = 1'b1;
  bit            sync_stage2 = 1'b1;
  bit            core_in_reset = 1'b0;       // synchronized core reset in the cycle that just ended
  int            reset_cycles = 0;
  longint        reset_end_ps = 0;
  bit            core_judge = 1'b0;

  int            ready_permille = 1000;      // chance of so_ready high in a cycle
  bit            ready_hold_low = 1'b0;
  int            ready_credit = -1;          // transfers left, or no limit when negative
  int            words_at_reset = 0;         // words of the open record when the last core reset began
  transfer_t     transfers [$];
  bit            holding = 1'b0;
  soft_pair_t    held_pair = '0;
  bit            stream_check = 1'b0;        // every so_ready cycle between a pass's first and last pair transfers
  bit            stream_open = 1'b0;
  int            stream_bubbles = 0;

  initial capture = new();

  always @(posedge clk) begin
    soft_pair_t pair;
    transfer_t  transfer;
    logic       next_ready;
    logic [63:0] junk;

    clk_edges++;
    last_clk_edge_ps = now_ps();

    // RESET SYNCHRONIZER AS SPECIFIED
    core_in_reset = !sync_stage2;
    sync_stage2 = sync_stage1;
    sync_stage1 = rst_n;
    reset_cycles = core_in_reset ? reset_cycles + 1 : 0;
    if (core_in_reset && sync_stage2) reset_end_ps = last_clk_edge_ps;
    if (reset_cycles >= 2) core_judge = 1'b1;
    if (core_in_reset && reset_cycles == 1) words_at_reset = capture.next_word;
    if (core_in_reset && reset_cycles >= 1) begin
      capture.core_reset();
      holding = 1'b0;
      stream_open = 1'b0;
    end

    // CAPTURE WORD TAKEN AT THIS EDGE
    if (beat_on_port.valid) begin
      if (core_in_reset) begin
        capture_ignored++;
      end else begin
        capture.capture(beat_on_port.first, beat_on_port.last, beat_on_port.data);
      end
    end

    // SOFT OUTPUT
    pair.first = so_first;
    pair.last = so_last;
    pair.dec = so_dec;
    pair.rel = so_rel;
    if (core_judge) begin
      if ($isunknown(so_valid)) fail("so_valid unknown after reset");
      if (core_in_reset && reset_cycles >= 2 && so_valid !== 1'b0) fail("so_valid high during core reset");
      if (holding && !core_in_reset) begin
        if (so_valid !== 1'b1) begin
          fail("so_valid fell without a transfer");
        end else if (pair != held_pair) begin
          fail($sformatf("offered pair changed before its transfer: %h to %h", held_pair, pair));
        end
      end
      holding = (so_valid === 1'b1) && !so_ready && !core_in_reset;
      held_pair = pair;
      if (stream_check && stream_open && so_ready && so_valid !== 1'b1) begin
        stream_bubbles++;
        if (stream_bubbles <= 5) fail("no pair offered in a so_ready cycle between the first and last pair of a pass");
      end
      if (so_valid === 1'b1 && so_ready && !(core_in_reset && reset_cycles >= 2)) begin
        if ($isunknown({so_first, so_last, so_dec, so_rel})) fail("soft output unknown in a transfer");
        transfer.pair = pair;
        transfer.at_edge = clk_edges;
        transfer.time_ps = last_clk_edge_ps;
        transfers.push_back(transfer);
        if (ready_credit > 0) ready_credit--;
        if (pair.first) stream_open = 1'b1;
        if (pair.last) stream_open = 1'b0;
      end
    end

    // DRIVE THE NEXT CYCLE
    if (capture_queue.size() > 0) begin
      beat_on_port = capture_queue.pop_front();
    end else begin
      beat_on_port = '{default: 0};
    end
    next_ready = !ready_hold_low && (ready_permille >= 1000 || port_random.chance(ready_permille));
    if (ready_credit == 0) next_ready = 1'b0;
    junk = {port_random.next(), port_random.next()};
    #((clk_ps / 5) / 1000.0);
    cap_valid = beat_on_port.valid;
    if (beat_on_port.valid) begin
      cap_first = beat_on_port.first;
      cap_last = beat_on_port.last;
      cap_data = beat_on_port.data;
    end else begin
      // Marks and data without cap_valid must be ignored.
      cap_first = junk[63];
      cap_last = junk[62];
      cap_data = junk[35:0];
    end
    so_ready = next_ready;
  end

  // Edges at or before the current time; a core edge that falls at this very time counts as before.
  function automatic longint edges_until_now();
    longint now;
    now = now_ps();
    if (now >= CLK_FIRST_PS && (now - CLK_FIRST_PS) % clk_ps == 0 && last_clk_edge_ps != now) return clk_edges + 1;
    return clk_edges;
  endfunction

  // AHB-LITE MASTER
  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          neighbour;                  // addressed to the other slave on the bus
    bit          posted;                     // nobody waits for it, so an ERROR fails at once
    int          id;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          lost;                       // abandoned by a fabric reset
    int          waits;
    longint      start_ps;
    longint      done_ps;
    longint      done_edges;                 // core edges up to the end of the data phase
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_result_t  ahb_results [int];
  int           ahb_next_id = 0;
  int           ahb_completed = 0;
  event         ahb_done;
  int           ahb_transfers = 0;
  int           ahb_idle_permille = 150;
  int           ahb_neighbour_permille = 60;
  int           ahb_cancel_permille = 500;
  int           ahb_wait_limit = 500;
  int           command_waits_max = 0;
  localparam int COMMAND_WAIT_LIMIT = 10;

  // Bus decoder. The other slave answers the data phases whose address phase had hsel low.
  logic data_phase_ours = 1'b0;
  logic neighbour_busy = 1'b0;
  int   neighbour_waits = 0;
  assign hready = data_phase_ours ? hreadyout : (!neighbour_busy || neighbour_waits == 0);
  wire  bus_resp = data_phase_ours ? hresp : 1'b0;

  int     fabric_reset_request = 0;          // hresetn low for this many cycles from the next edge
  int     hook_id = -1;                      // a reset tied to the data phase of this transfer
  int     hook_delay = 0;                    // hclk cycles after the data phase starts
  int     hook_kind = 0;                     // 1 fabric reset, 2 core reset
  int     hook_length = 0;
  event   core_hook;
  bit     fabric_judge = 1'b0;
  int     fabric_low_cycles = 0;
  longint fabric_release_ps = 0;
  longint hclk_edges = 0;

  function automatic void ahb_complete(ahb_request_t request, ahb_result_t result);
    if (request.neighbour) return;
    if (request.id != ahb_completed) fail($sformatf("AHB transfers completed out of order (%0d, %0d)", request.id, ahb_completed));
    ahb_completed++;
    -> ahb_done;
    if (request.posted) begin
      if (result.error && !result.lost) fail($sformatf("ERROR response to a %s of 0x%03h", request.write ? "write" : "read", request.addr));
    end else begin
      ahb_results[request.id] = result;
    end
  endfunction

  function automatic ahb_result_t lost_result();
    ahb_result_t result;
    result = '{default: 0};
    result.lost = 1'b1;
    result.done_ps = now_ps();
    return result;
  endfunction

  // Inputs change a quarter period after the edge, so that no flop of the design samples them in the cycle they change.
  initial begin : ahb_master
    ahb_request_t address_request;
    ahb_request_t data_request;
    ahb_result_t  result;
    bit           address_valid;
    bit           data_valid;
    bit           error_first;
    bit           select_driven;
    bit           hook_armed;
    bit           ready_seen;
    bit           resp_seen;
    bit           protocol;
    logic [31:0]  rdata_seen;
    int           waits;
    int           reset_left;
    int           hook_count;
    longint       data_start_ps;
    logic         next_hsel;
    logic [11:0]  next_haddr;
    logic [1:0]   next_htrans;
    logic         next_hwrite;
    logic [2:0]   next_hsize;
    logic [31:0]  next_hwdata;
    logic         next_hresetn;
    logic         next_ours;
    logic         next_neighbour_busy;
    int           next_neighbour_waits;

    address_valid = 1'b0;
    data_valid = 1'b0;
    error_first = 1'b0;
    select_driven = 1'b0;
    hook_armed = 1'b0;
    waits = 0;
    reset_left = 0;
    hook_count = 0;
    data_start_ps = 0;
    address_request = '{default: 0};
    data_request = '{default: 0};
    result = '{default: 0};

    forever begin
      @(posedge hclk);
      hclk_edges++;
      ready_seen = hready;
      resp_seen = bus_resp;
      rdata_seen = hrdata;
      if (fabric_judge && hresetn && $isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown");
      next_hsel = hsel;
      next_haddr = haddr;
      next_htrans = htrans;
      next_hwrite = hwrite;
      next_hsize = hsize;
      next_hwdata = hwdata;
      next_hresetn = hresetn;
      next_ours = data_phase_ours;
      next_neighbour_busy = neighbour_busy;
      next_neighbour_waits = neighbour_waits;
      protocol = 1'b1;

      // FABRIC RESET
      // The slave is judged from the second cycle of a reset on, once the reset has acted at an edge.
      if (!hresetn) begin
        fabric_low_cycles++;
        if (fabric_low_cycles >= 2) begin
          fabric_judge = 1'b1;
          if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("slave not ready with OKAY during hresetn");
        end
      end else begin
        fabric_low_cycles = 0;
      end

      if (reset_left == 0 && fabric_reset_request > 0) begin
        reset_left = fabric_reset_request;
        fabric_reset_request = 0;
        next_hresetn = 1'b0;
      end
      if (reset_left > 0) begin
        // Transfers in flight are abandoned, as the master is reset as well.
        if (data_valid) ahb_complete(data_request, lost_result());
        if (address_valid) ahb_complete(address_request, lost_result());
        data_valid = 1'b0;
        address_valid = 1'b0;
        error_first = 1'b0;
        hook_armed = 1'b0;
        select_driven = 1'b0;
        next_hsel = 1'b0;
        next_htrans = 2'b00;
        if (!hresetn) begin
          next_ours = 1'b0;
          next_neighbour_busy = 1'b0;
          reset_left--;
        end
        if (reset_left > 0) begin
          protocol = 1'b0;
        end else begin
          next_hresetn = 1'b1;
          fabric_release_ps = now_ps();
          ready_seen = 1'b1;
          resp_seen = 1'b0;
        end
      end else if (!hresetn) begin
        protocol = 1'b0;
      end

      if (protocol) begin
        // DATA PHASE
        if (fabric_judge && !data_phase_ours && hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          fail("slave not ready with OKAY while it has no data phase");
        end
        if (data_valid) begin
          if (ready_seen) begin
            if (error_first && !resp_seen) fail("ERROR response not held in its second cycle");
            if (!error_first && resp_seen) fail("ERROR response without its first cycle");
            result.rdata = data_request.write ? 32'h0 : rdata_seen;
            result.error = resp_seen || error_first;
            result.lost = 1'b0;
            result.waits = waits;
            result.start_ps = data_start_ps;
            result.done_ps = now_ps();
            result.done_edges = edges_until_now();
            if (!data_request.write && !result.error && $isunknown(rdata_seen)) fail($sformatf("read data of 0x%03h unknown", data_request.addr));
            ahb_complete(data_request, result);
            data_valid = 1'b0;
            error_first = 1'b0;
          end else begin
            waits++;
            if (error_first) fail("ERROR response longer than two cycles");
            if (data_phase_ours && resp_seen) begin
              error_first = 1'b1;
              // A master may cancel its next transfer in the first ERROR cycle.
              if (address_valid && bus_random.chance(ahb_cancel_permille)) begin
                ahb_queue.push_front(address_request);
                address_valid = 1'b0;
                next_htrans = 2'b00;
              end
            end
            if (waits > ahb_wait_limit) fatal($sformatf("data phase of 0x%03h never ends", data_request.addr));
          end
        end else if (!ready_seen) begin
          fail("hready low with no data phase pending");
        end

        // ADDRESS PHASE
        if (ready_seen) begin
          if (address_valid) begin
            data_request = address_request;
            data_valid = 1'b1;
            waits = 0;
            error_first = 1'b0;
            data_start_ps = now_ps();
            next_ours = !address_request.neighbour;
            next_neighbour_busy = address_request.neighbour;
            next_neighbour_waits = address_request.neighbour ? bus_random.range(0, 3) : 0;
            next_hwdata = address_request.write ? address_request.wdata : bus_random.next();
            address_valid = 1'b0;
            if (!address_request.neighbour) ahb_transfers++;
            if (address_request.id == hook_id && !address_request.neighbour) begin
              hook_armed = 1'b1;
              hook_count = hook_delay;
              hook_id = -1;
            end
          end else begin
            next_ours = select_driven;
            next_neighbour_busy = 1'b0;
            next_hwdata = bus_random.next();
          end

          if (ahb_queue.size() > 0 && !bus_random.chance(ahb_idle_permille)) begin
            if (bus_random.chance(ahb_neighbour_permille)) begin
              address_request = '{default: 0};
              address_request.addr = 12'(bus_random.next());
              address_request.write = bus_random.next() >> 31;
              address_request.size = 3'd2;
              address_request.wdata = bus_random.next();
              address_request.neighbour = 1'b1;
              address_request.id = -1;
            end else begin
              address_request = ahb_queue.pop_front();
            end
            address_valid = 1'b1;
            select_driven = !address_request.neighbour;
            next_hsel = select_driven;
            next_htrans = 2'b10;
            next_haddr = address_request.addr;
            next_hwrite = address_request.write;
            next_hsize = address_request.size;
          end else begin
            select_driven = bus_random.chance(500);
            next_hsel = select_driven;
            next_htrans = 2'b00;
            next_haddr = 12'(bus_random.next());
            next_hwrite = bus_random.next() >> 31;
            next_hsize = 3'(bus_random.next());
          end
        end else if (neighbour_busy && neighbour_waits > 0) begin
          next_neighbour_waits = neighbour_waits - 1;
        end

        // RESET TIED TO A TRANSFER
        if (hook_armed) begin
          if (hook_count == 0) begin
            hook_armed = 1'b0;
            if (hook_kind == 1) begin
              reset_left = hook_length;
              next_hresetn = 1'b0;
              next_hsel = 1'b0;
              next_htrans = 2'b00;
              if (address_valid) ahb_queue.push_front(address_request);
              address_valid = 1'b0;
            end else begin
              -> core_hook;
            end
          end else begin
            hook_count--;
          end
        end
      end

      #((hclk_ps / 4) / 1000.0);
      hsel = next_hsel;
      haddr = next_haddr;
      htrans = next_htrans;
      hwrite = next_hwrite;
      hsize = next_hsize;
      hwdata = next_hwdata;
      hresetn = next_hresetn;
      data_phase_ours = next_ours;
      neighbour_busy = next_neighbour_busy;
      neighbour_waits = next_neighbour_waits;
    end
  end

  // COMMANDS
  mrc_config_t   fabric_config;              // what the configuration registers hold
  mrc_config_t   shadow_config;              // copied by the last accepted start
  mrc_pass_model pass_model;
  soft_pair_t    expected_pairs [$];
  bit            pass_running = 1'b0;
  longint        start_done_edges = 0;
  int            passes_checked = 0;
  longint        pairs_checked = 0;

  initial begin
    pass_model = new();
    fabric_config = reset_config();
    shadow_config = reset_config();
  end

  localparam int CONFIG_REGISTERS = 39;

  // Address phase of the first aligned start, at whose clock phases the later ones begin
  longint phase_reference_ps = -1;

  // RECORD LENGTHS OF THE RUNS
  localparam int ROTATION_WORDS = 45;
  localparam int LOOP_WORDS = 400;
  localparam int PRESSURE_WORDS = 300;
  localparam int RESET_WORDS = 240;
  localparam int FABRIC_WORDS = 360;
  localparam int ERROR_WORDS = 150;
  localparam int SATURATION_WORDS = 420;
  localparam int WEAK_WORDS = 80;
  localparam int SWEEP_WORDS = 50;
  localparam int COMBINE_WORDS = 1500;

  // TEST STEPS
  // Steps and tests are methods of a class, which keeps the compiled bench small.
  class bench_steps;

    // CLOCKS AND RESETS
    task automatic core_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Changes rst_n away from any core clock edge, since it is asynchronous.
    task automatic set_rst_n(logic value);
      if (clk_edge_at(now_ps())) #0.001;
      rst_n = value;
    endtask

    task automatic core_reset_pulse(int cycles);
      set_rst_n(1'b0);
      #((cycles * clk_ps) / 1000.0);
      set_rst_n(1'b1);
    endtask

    task automatic wait_core_reset_over();
      while (rst_n !== 1'b1 || core_in_reset) @(posedge clk);
    endtask

    // AHB ACCESS
    function automatic int ahb_post(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2, bit posted = 1'b1);
      ahb_request_t request;
      request.addr = addr;
      request.write = write;
      request.size = size;
      request.wdata = wdata;
      request.neighbour = 1'b0;
      request.posted = posted;
      request.id = ahb_next_id;
      ahb_next_id++;
      ahb_queue.push_back(request);
      return request.id;
    endfunction

    task automatic ahb_wait(int id, output ahb_result_t result);
      while (ahb_completed <= id) @(ahb_done);
      result = ahb_results[id];
      ahb_results.delete(id);
    endtask

    task automatic ahb_flush();
      while (ahb_completed < ahb_next_id) @(ahb_done);
    endtask

    task automatic ahb_access(logic [11:0] addr, bit write, logic [31:0] wdata, output ahb_result_t result, input logic [2:0] size = 3'd2);
      int id;
      id = ahb_post(addr, write, wdata, size, 1'b0);
      ahb_wait(id, result);
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data);
      void'(ahb_post(addr, 1'b1, data));
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
      ahb_result_t result;
      ahb_access(addr, 1'b0, 32'h0, result);
      if (result.error || result.lost) fail($sformatf("read of 0x%03h ended with %s", addr, result.lost ? "a reset" : "ERROR"));
      data = result.rdata;
    endtask

    task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(addr, data);
      check_value(data, expected, what);
    endtask

    task automatic read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    // Status bits cross through two flops, so a few cycles are allowed before they are read.
    task automatic expect_status(logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] status;
      repeat (3) @(posedge hclk);
      read_status(status);
      check_value(status & mask, expected & mask, $sformatf("STATUS %s", what));
    endtask

    task automatic wait_status(int bit_index, bit value, int limit_cycles, string what);
      logic [31:0] status;
      longint      deadline;
      deadline = hclk_edges + limit_cycles;
      do begin
        read_status(status);
        if (hclk_edges > deadline) begin
          fail($sformatf("STATUS bit %0d did not become %0d: %s", bit_index, value, what));
          return;
        end
      end while (status[bit_index] !== value);
    endtask

    task automatic hclk_cycles(int count);
      repeat (count) @(posedge hclk);
    endtask

    // COMMANDS
    function automatic logic [31:0] cmd_result_of(int kind, int code);
      return {25'd0, 3'(kind), 4'(code)};
    endfunction

    // A command that ends with OKAY names itself and its code in CMD_RESULT.
    task automatic command(logic [11:0] addr, logic [31:0] data, int kind, int expected_code, string what,
                           output ahb_result_t result);
      logic [31:0] cmd_result;
      ahb_access(addr, 1'b1, data, result);
      if (result.lost) return;
      if (result.error) begin
        fail($sformatf("%s ended with ERROR", what));
        return;
      end
      // Every command is answered within a bounded time, an arm at once and a debug access at the next free bank cycle.
      check(result.waits > 0, $sformatf("%s did not wait for the core", what));
      check(result.waits <= COMMAND_WAIT_LIMIT, $sformatf("%s held the bus for %0d cycles", what, result.waits));
      if (result.waits > command_waits_max) command_waits_max = result.waits;
      reg_read(ADDR_CMD_RESULT, cmd_result);
      check_value(cmd_result, cmd_result_of(kind, expected_code), $sformatf("CMD_RESULT after %s", what));
    endtask

    // A command refused by the bus: ERROR, and CMD_RESULT as it was.
    task automatic command_error(logic [11:0] addr, bit write, logic [31:0] data, string what, input logic [2:0] size = 3'd2);
      logic [31:0] previous;
      logic [31:0] after;
      ahb_result_t result;
      reg_read(ADDR_CMD_RESULT, previous);
      ahb_access(addr, write, data, result, size);
      check(result.error && !result.lost, $sformatf("%s should end with ERROR", what));
      reg_read(ADDR_CMD_RESULT, after);
      check_value(after, previous, $sformatf("CMD_RESULT after %s", what));
    endtask

    function automatic bit [SLOTS-1:0] slots_in_pass();
      bit [SLOTS-1:0] slots;
      slots = '0;
      if (pass_running) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (shadow_config.lane_enable[lane] && shadow_config.slot_of_lane[lane] < SLOTS) slots[shadow_config.slot_of_lane[lane]] = 1'b1;
        end
      end
      return slots;
    endfunction

    task automatic arm(int slot, int expected_code = -1);
      ahb_result_t result;
      int          code;
      code = capture.arm(slot, slots_in_pass());
      if (expected_code >= 0 && code != expected_code) fail($sformatf("bench expects arm code %0d, model %0d", expected_code, code));
      command(ADDR_ARM, {random.next() & 32'hFFFF_FFF8} | 32'(slot), CMD_ARM, code, $sformatf("arm of slot %0d", slot), result);
    endtask

    task automatic abort_command();
      ahb_result_t result;
      command(ADDR_ABORT, random.next(), CMD_ABORT, 0, "abort", result);
      capture.abort();
      pass_running = 1'b0;
    endtask

    task automatic start(int expected_code = -1);
      ahb_result_t result;
      int          code;
      code = capture.start_result(fabric_config, pass_running);
      if (expected_code >= 0 && code != expected_code) fail($sformatf("bench expects start code %0d, model %0d", expected_code, code));
      if (code == 0) begin
        // Transfers are counted from each accepted start on.
        transfers.delete();
      end
      command(ADDR_START, random.next(), CMD_START, code, "start", result);
      if (code == 0 && !result.error) begin
        shadow_config = fabric_config;
        pass_running = 1'b1;
        start_done_edges = result.done_edges;
        pass_model.run_capture(shadow_config, capture);
        expected_pairs = pass_model.pairs;
        if (expected_pairs.size() >= 600) expect_status((1 << ST_BUSY) | (1 << ST_DONE), (1 << ST_BUSY), "after a start");
      end
    endtask

    // DEBUG ACCESS
    task automatic debug_address(int bank, int row);
      reg_write(ADDR_DBG_ADDR, {random.next() & 32'hFFF8_00E0} | {13'd0, 11'(row), 3'd0, 5'(bank)});
    endtask

    task automatic debug_write(int bank, int row, bank_word_t word);
      ahb_result_t result;
      int          code;
      code = (bank > 17) ? 9 : 0;
      debug_address(bank, row);
      reg_write(ADDR_DBG_WDATA_LO, word[31:0]);
      reg_write(ADDR_DBG_WDATA_HI, {random.next() & 32'hFFFF_FF80} | {25'd0, word[38:32]});
      command(ADDR_DBG_CMD, {random.next() & 32'hFFFF_FFFE} | 32'd1, CMD_DEBUG, code,
              $sformatf("debug write of bank %0d row %0d", bank, row), result);
      if (code == 0 && !result.error) capture.debug_write(bank, row, word);
    endtask

    task automatic debug_read(int bank, int row, output bank_word_t word);
      ahb_result_t result;
      logic [31:0] low;
      logic [31:0] high;
      debug_address(bank, row);
      command(ADDR_DBG_CMD, {random.next() & 32'hFFFF_FFFE}, CMD_DEBUG, (bank > 17) ? 9 : 0,
              $sformatf("debug read of bank %0d row %0d", bank, row), result);
      reg_read(ADDR_DBG_RDATA_LO, low);
      reg_read(ADDR_DBG_RDATA_HI, high);
      check(high[31:7] == 0, "DBG_RDATA_HI bits above 6 read 0");
      word = {high[6:0], low};
    endtask

    task automatic expect_bank_word(int bank, int row, string what);
      bank_word_t word;
      debug_read(bank, row, word);
      checks++;
      if (word !== capture.debug_read(bank, row)) begin
        fail($sformatf("%s: bank %0d row %0d expected %h, read %h", what, bank, row, capture.debug_read(bank, row), word));
      end
    endtask

    // CORE REGISTERS
    task automatic core_read(logic [11:0] addr, output logic [31:0] data);
      logic [31:0] cmd_result;
      reg_read(addr, data);
      reg_read(ADDR_CMD_RESULT, cmd_result);
      check_value(cmd_result, cmd_result_of(CMD_CORE_READ, 0), "CMD_RESULT after a core register read");
    endtask

    task automatic expect_record(int slot);
      logic [31:0] data;
      core_read(ADDR_RECORD + 12'(4 * slot), data);
      check_value(data, capture.record_register(slot), $sformatf("RECORD[%0d]", slot));
    endtask

    task automatic expect_records();
      for (int slot = 0; slot < SLOTS; slot++) expect_record(slot);
    endtask

    task automatic expect_drops();
      logic [31:0] data;
      core_read(ADDR_DROPS, data);
      check_value(data, 32'(capture.drops), "DROPS");
    endtask

    // CONFIGURATION
    function automatic logic [11:0] config_address(int index);
      if (index < 7) return ADDR_LANE_EN + 12'(4 * index);
      if (index < 15) return ADDR_WEIGHT + 12'(4 * (index - 7));
      if (index < 23) return ADDR_PHASE + 12'(4 * (index - 15));
      if (index < 31) return ADDR_GAIN + 12'(4 * (index - 23));
      return ADDR_EQ_COEF + 12'(4 * (index - 31));
    endfunction

    function automatic logic [31:0] named_bits(logic [11:0] addr);
      mrc_config_t all_ones;
      all_ones = '1;
      return register_of_config(all_ones, addr);
    endfunction

    // Bits that the map does not name are written with noise, and must read 0.
    task automatic write_config(mrc_config_t configuration);
      logic [11:0] addr;
      for (int index = 0; index < CONFIG_REGISTERS; index++) begin
        addr = config_address(index);
        reg_write(addr, register_of_config(configuration, addr) | (random.next() & ~named_bits(addr)));
        fabric_config = config_with_register(fabric_config, addr, register_of_config(configuration, addr));
      end
      ahb_flush();
    endtask

    task automatic expect_config(string what);
      logic [11:0] addr;
      for (int index = 0; index < CONFIG_REGISTERS; index++) begin
        addr = config_address(index);
        expect_reg(addr, register_of_config(fabric_config, addr), $sformatf("%s register 0x%03h", what, addr));
      end
    endtask

    function automatic mrc_config_t random_config(bit [SLOTS-1:0] usable);
      mrc_config_t configuration;
      int          slots [$];
      int          pick;
      configuration = reset_config();
      for (int slot = 0; slot < SLOTS; slot++) if (usable[slot]) slots.push_back(slot);
      do configuration.lane_enable = LANES'(random.next());
      while (configuration.lane_enable == 0 || $countones(configuration.lane_enable) > slots.size());
      do configuration.ref_lane = 3'(random.below(LANES));
      while (!configuration.lane_enable[configuration.ref_lane]);
      for (int lane = 0; lane < LANES; lane++) begin
        if (configuration.lane_enable[lane]) begin
          pick = random.below(slots.size());
          configuration.slot_of_lane[lane] = 3'(slots[pick]);
          slots.delete(pick);
        end else begin
          // A disabled lane may name any slot, even one in use or above 5.
          configuration.slot_of_lane[lane] = 3'(random.next());
        end
      end
      configuration.kp = 3'(random.next());
      configuration.ki = 4'(random.next());
      configuration.gain_target = 8'(random.next());
      configuration.kg = 4'(random.next());
      configuration.gain_loop_enable = random.chance(700);
      configuration.adapt = random.chance(600);
      configuration.mu = 4'(random.next());
      for (int tap = 0; tap < 4; tap++) configuration.target[tap] = 6'(random.next());
      configuration.rel_shift = 3'(random.next());
      for (int lane = 0; lane < LANES; lane++) begin
        configuration.weight[lane] = 8'(random.next());
        configuration.phase[lane] = random.chance(500) ? 16'(random.range(0, 16'h3FFF)) : 16'(random.next());
        configuration.gain[lane] = 12'(random.next());
      end
      for (int tap = 0; tap < EQ_TAPS; tap++) configuration.eq_coef[tap] = 10'(random.next());
      return configuration;
    endfunction

    // CAPTURE
    task automatic capture_idle(int cycles);
      repeat (cycles) capture_queue.push_back('{default: 0});
    endtask

    task automatic capture_word(bit first, bit last, data_word_t data);
      capture_queue.push_back('{valid: 1'b1, first: first, last: last, data: data});
    endtask

    task automatic capture_drain();
      while (capture_queue.size() != 0) @(posedge clk);
      core_cycles(4);
    endtask

    // Queues a record, with idle cycles between words at the given rate.
    task automatic queue_record(data_array_t words, int gap_permille = 0, bit first_mark = 1'b1, bit last_mark = 1'b1);
      for (int word = 0; word < words.size(); word++) begin
        if (gap_permille > 0 && random.chance(gap_permille)) capture_idle(random.range(1, 3));
        capture_word(first_mark && word == 0, last_mark && word == words.size() - 1, words[word]);
      end
    endtask

    task automatic send_record(data_array_t words, int gap_permille = 0);
      queue_record(words, gap_permille);
      capture_drain();
    endtask

    task automatic load_slot(int slot, data_array_t words, int gap_permille = 0);
      arm(slot, 0);
      send_record(words, gap_permille);
      expect_record(slot);
    endtask

    // SOFT OUTPUT
    task automatic wait_transfers(int count, int limit_cycles, string what);
      longint deadline;
      deadline = clk_edges + limit_cycles;
      while (transfers.size() < count) begin
        if (clk_edges > deadline) begin
          fail($sformatf("%s: %0d of %0d pairs after %0d cycles", what, transfers.size(), count, limit_cycles));
          return;
        end
        @(posedge clk);
      end
    endtask

    // Compares the transfers from index first on with the expected pairs from index expected_first on.
    function automatic int compare_pairs(string what, int first, int count, int expected_first = 0);
      int mismatches;
      mismatches = 0;
      for (int index = 0; index < count; index++) begin
        checks++;
        if (first + index >= transfers.size() || expected_first + index >= expected_pairs.size()) begin
          fail($sformatf("%s: pair %0d missing", what, expected_first + index));
          return mismatches + 1;
        end
        if (transfers[first + index].pair != expected_pairs[expected_first + index]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: pair %0d at %0d ps expected first %0d last %0d dec %b rel %h, seen first %0d last %0d dec %b rel %h",
                           what, expected_first + index, transfers[first + index].time_ps,
                           expected_pairs[expected_first + index].first, expected_pairs[expected_first + index].last,
                           expected_pairs[expected_first + index].dec, expected_pairs[expected_first + index].rel,
                           transfers[first + index].pair.first, transfers[first + index].pair.last,
                           transfers[first + index].pair.dec, transfers[first + index].pair.rel));
          end
        end
      end
      pairs_checked += count;
      if (mismatches > 4) fail($sformatf("%s: %0d of %0d pairs differ from the model", what, mismatches, count));
      return mismatches;
    endfunction

    // Waits for the whole pass, compares it with the model and gives its cycle count.
    task automatic finish_pass(string what, output longint cycles, input int limit_cycles = 0);
      int          count;
      count = expected_pairs.size();
      if (limit_cycles == 0) limit_cycles = count + 2000;
      wait_transfers(count, limit_cycles, what);
      core_cycles(30);
      check(transfers.size() == count, $sformatf("%s: %0d pairs delivered, %0d expected", what, transfers.size(), count));
      void'(compare_pairs(what, 0, count));
      cycles = (transfers.size() > 0) ? transfers[transfers.size() - 1].at_edge - start_done_edges : 0;
      pass_running = 1'b0;
      passes_checked++;
      expect_status((1 << ST_BUSY) | (1 << ST_DONE), (1 << ST_DONE), $sformatf("after %s", what));
      for (int lane = 0; lane < LANES; lane++) begin
        if (shadow_config.lane_enable[lane]) begin
          // Only words inside the record are compared, as the lanes may read a few words ahead of the window.
          if (pass_model.parity_errors[lane] == 0) expect_reg(ADDR_PARITY + 12'(4 * lane), 32'h0, $sformatf("PARITY[%0d] after %s", lane, what));
        end
      end
    endtask

    task automatic run_pass(string what, output longint cycles);
      start(0);
      finish_pass(what, cycles);
    endtask

    // SAME CLOCK PHASES
    // Starts that are issued at the same phase of both clocks take the same number of core cycles to cross.
    function automatic longint phase_period_ps();
      longint a;
      longint b;
      longint t;
      a = clk_ps;
      b = hclk_ps;
      while (b != 0) begin
        t = a % b;
        a = b;
        b = t;
      end
      return longint'(clk_ps) * longint'(hclk_ps) / a;
    endfunction

    // Posts a start so that its address phase begins at the reference phase.
    task automatic aligned_start(int expected_code = 0);
      longint now;
      longint slot_ps;
      longint period;
      int     saved_idle;
      int     saved_neighbour;
      ahb_flush();
      saved_idle = ahb_idle_permille;
      saved_neighbour = ahb_neighbour_permille;
      ahb_idle_permille = 0;
      ahb_neighbour_permille = 0;
      @(posedge hclk);
      now = now_ps();
      if (phase_reference_ps < 0) begin
        slot_ps = now + hclk_ps;
        phase_reference_ps = slot_ps;
      end else begin
        period = phase_period_ps();
        slot_ps = phase_reference_ps + ((now + hclk_ps - phase_reference_ps + period - 1) / period) * period;
      end
      #((slot_ps - hclk_ps / 2 - now) / 1000.0);
      start(expected_code);
      ahb_idle_permille = saved_idle;
      ahb_neighbour_permille = saved_neighbour;
    endtask

    // POWER-ON RESET
    task automatic initial_reset();
      fabric_reset_request = 4;
      #((24 * clk_ps) / 1000.0 + 0.3);
      set_rst_n(1'b1);
      do @(posedge hclk);
      while (fabric_reset_request != 0 || hresetn !== 1'b1);
      wait_core_reset_over();
      wait_status(ST_CORE_RESET, 1'b0, 40, "core reset flag after power-on");
      ahb_flush();
    endtask

    // Decisions that agree with the written bits, at the best alignment.
    function automatic int agreeing_decisions(read_channel channel, output int best_shift);
      int best;
      int count;
      int sample;
      best = -1;
      best_shift = 0;
      for (int shift = -4; shift <= 4; shift++) begin
        count = 0;
        for (int index = 0; index < transfers.size(); index++) begin
          for (int half = 0; half < 2; half++) begin
            sample = 2 * index + half + shift;
            if (sample >= 0 && sample < channel.sector_bits.size() && transfers[index].pair.dec[half] == channel.sector_bits[sample]) count++;
          end
        end
        if (count > best) begin
          best = count;
          best_shift = shift;
        end
      end
      return best;
    endfunction

    // WORKLOAD
    task automatic test_workload();
      mrc_config_t configuration;
      read_channel channel;
      longint      idle_start_ps;
      longint      idle_end_ps;
      longint      cycles;
      int          agreeing;
      int          shift;
      real         delays [LANES];
      real         gains [LANES];
      real         drifts [LANES];

      initial_reset();
      configuration = reset_config();
      configuration.adapt = 1'b1;
      write_config(configuration);
      expect_config("workload configuration");

      // IDLE WINDOW
      ahb_flush();
      hclk_cycles(4);
      idle_start_ps = now_ps();
      #2600;
      idle_end_ps = now_ps();
      $display("FIGURE idle_start_ns %0d", (idle_start_ps + 999) / 1000);
      $display("FIGURE idle_end_ns %0d", idle_end_ps / 1000);

      // RECORDS
      channel = new(longint'(seed) * 1009 + 17, 6 * SLOT_WORDS);
      for (int lane = 0; lane < LANES; lane++) begin
        delays[lane] = (lane == 0) ? 0.0 : channel.random.uniform() * 1.6 - 0.8;
        gains[lane] = 0.8 + 0.4 * channel.random.uniform();
        drifts[lane] = (lane == 0) ? 0.0 : channel.random.uniform() * 160.0 - 80.0;
        load_slot(lane, channel.record(SLOT_WORDS, delays[lane], gains[lane], drifts[lane], 1.2));
      end

      // PASS
      stream_check = 1'b1;
      start(0);
      finish_pass("workload pass", cycles, 20000);
      stream_check = 1'b0;
      $display("FIGURE pass_cycles %0d", cycles);
      if (transfers.size() > 0) begin
        $display("FIGURE pass_start_ns %0d", (transfers[0].time_ps + 999) / 1000);
        $display("FIGURE pass_end_ns %0d", transfers[transfers.size() - 1].time_ps / 1000);
      end
      check(cycles <= 18500, $sformatf("pass of four full records took %0d cycles, more than 18,500", cycles));
      agreeing = agreeing_decisions(channel, shift);
      $display("workload: %0d of %0d decisions agree with the written bits, at a shift of %0d samples", agreeing, 2 * transfers.size(), shift);
    endtask

    // SLOT MAP ROTATION
    task automatic test_rotation();
      mrc_config_t configuration;
      read_channel channel;
      longint      cycles;
      longint      reference_offsets [$];
      longint      offsets [$];
      int          differing;

      initial_reset();
      configuration = reset_config();
      write_config(configuration);
      channel = new(longint'(seed) * 31 + 5, 6 * ROTATION_WORDS);
      for (int slot = 0; slot < SLOTS; slot++) begin
        load_slot(slot, channel.record(ROTATION_WORDS, channel.random.uniform() - 0.5, 0.9 + 0.2 * channel.random.uniform(), 0.0, 1.5), 200);
      end

      stream_check = 1'b1;
      for (int rotation = 0; rotation < SLOTS; rotation++) begin
        for (int lane = 0; lane < LANES; lane++) configuration.slot_of_lane[lane] = 3'((lane + rotation) % SLOTS);
        reg_write(ADDR_SLOT_MAP, register_of_config(configuration, ADDR_SLOT_MAP));
        fabric_config = configuration;
        aligned_start(0);
        finish_pass($sformatf("rotation %0d", rotation), cycles);
        offsets.delete();
        foreach (transfers[index]) offsets.push_back(transfers[index].at_edge - start_done_edges);
        if (rotation == 0) reference_offsets = offsets;
        $display("rotation %0d: lanes on slots %0d %0d %0d %0d, first pair after %0d cycles, last after %0d", rotation,
                 configuration.slot_of_lane[0], configuration.slot_of_lane[1], configuration.slot_of_lane[2],
                 configuration.slot_of_lane[3], (offsets.size() > 0) ? offsets[0] : -1, cycles);
        if (rotation > 0) begin
          differing = 0;
          checks++;
          if (offsets.size() != reference_offsets.size()) begin
            fail($sformatf("rotation %0d delivered %0d pairs, rotation 0 %0d", rotation, offsets.size(), reference_offsets.size()));
          end else begin
            foreach (offsets[index]) begin
              if (offsets[index] != reference_offsets[index]) begin
                differing++;
                if (differing == 1) fail($sformatf("rotation %0d: pair %0d after %0d cycles, %0d in rotation 0", rotation, index,
                                                   offsets[index], reference_offsets[index]));
              end
            end
          end
        end
      end
      stream_check = 1'b0;
    endtask

    // TIMING LOOP
    function automatic int differing_pairs(soft_pair_t first [$], soft_pair_t second [$]);
      int count;
      count = (first.size() > second.size()) ? first.size() - second.size() : second.size() - first.size();
      for (int index = 0; index < first.size() && index < second.size(); index++) begin
        if (first[index] != second[index]) count++;
      end
      return count;
    endfunction

    function automatic int differing_transfers(soft_pair_t model [$]);
      int count;
      count = (model.size() > transfers.size()) ? model.size() - transfers.size() : transfers.size() - model.size();
      for (int index = 0; index < model.size() && index < transfers.size(); index++) begin
        if (transfers[index].pair != model[index]) count++;
      end
      return count;
    endfunction

    task automatic test_timing_loop();
      mrc_config_t configuration;
      read_channel channel;
      longint      cycles;
      soft_pair_t  shorter [$];
      soft_pair_t  longer [$];
      int          shorter_differ;
      int          longer_differ;
      int          step_index;
      int          slips [4];
      int          slip;
      real         delay;
      real         drift;

      initial_reset();
      configuration = reset_config();
      configuration.lane_enable = LANES'(4'b0011);
      configuration.ref_lane = 3'd0;
      configuration.kp = 3'd2;
      configuration.ki = 4'd5;
      configuration.gain_loop_enable = 1'b0;
      configuration.rel_shift = 3'd0;
      write_config(configuration);

      // Lane 1 reads the reference delayed by a fraction of a sample, which steps again in mid-record.
      channel = new(longint'(seed) * 131 + 7, 6 * LOOP_WORDS);
      load_slot(0, channel.record(LOOP_WORDS, 0.0, 1.0, 0.0, 0.6), 100);
      load_slot(1, channel.record(LOOP_WORDS, 0.4, 1.0, 0.0, 0.6, 1200, 0.35), 100);

      // MODEL WITH THE LOOP ONE STEP SHORTER AND LONGER
      pass_model.delays.timing_loop = TIMING_LOOP_DELAY - 1;
      pass_model.run_capture(fabric_config, capture);
      shorter = pass_model.pairs;
      pass_model.delays.timing_loop = TIMING_LOOP_DELAY + 1;
      pass_model.run_capture(fabric_config, capture);
      longer = pass_model.pairs;
      pass_model.delays.timing_loop = TIMING_LOOP_DELAY;

      pass_model.keep_traces = 1'b1;
      start(0);
      pass_model.keep_traces = 1'b0;
      shorter_differ = differing_pairs(expected_pairs, shorter);
      longer_differ = differing_pairs(expected_pairs, longer);
      check(shorter_differ > 0 && longer_differ > 0, "the records do not tell the timing-loop delays apart");
      $display("timing loop: the model with delay %0d differs from delay %0d in %0d pairs, with delay %0d in %0d pairs",
               TIMING_LOOP_DELAY, TIMING_LOOP_DELAY - 1, shorter_differ, TIMING_LOOP_DELAY + 1, longer_differ);
      for (int sample = 0; sample < 5; sample++) begin
        step_index = sample * (pass_model.steps - 1) / 4;
        $display("timing loop: step %0d lane 1 phase - reference phase = %0d, F = %0d", step_index,
                 pass_model.lane_traces[1][step_index].phase - pass_model.lane_traces[0][step_index].phase,
                 pass_model.lane_traces[1][step_index].correction);
      end
      finish_pass("timing loop pass", cycles);
      $display("timing loop: the design differs from the model with delay %0d in %0d pairs, with delay %0d in %0d pairs, with delay %0d in %0d pairs",
               TIMING_LOOP_DELAY, differing_transfers(expected_pairs), TIMING_LOOP_DELAY - 1, differing_transfers(shorter),
               TIMING_LOOP_DELAY + 1, differing_transfers(longer));
      check(differing_transfers(shorter) > 0, "the design matches the model with a timing loop one step shorter");
      check(differing_transfers(longer) > 0, "the design matches the model with a timing loop one step longer");

      // PHASE SWEEP
      // Over four passes every lane starts from every fourth integer part of PHASE, so that its window is primed
      // from each fill level. The lanes drift against the reference in both directions, and fast loop gains on
      // noisy records make the window slip by one, two and three samples.
      channel = new(longint'(seed) * 211 + 3, 6 * SWEEP_WORDS);
      slips = '{default: 0};
      for (int sweep = 0; sweep < 4; sweep++) begin
        for (int slot = 0; slot < LANES; slot++) begin
          delay = channel.random.uniform() - 0.5;
          drift = (slot == sweep) ? 0.0 : (slot % 2 == 1 ? 1.0 : -1.0) * (10000.0 + 20000.0 * channel.random.uniform());
          load_slot(slot, channel.record(SWEEP_WORDS, delay, 1.0, drift, 2.5), 100);
        end
        configuration = reset_config();
        configuration.ref_lane = 3'(sweep);
        configuration.kp = 3'(sweep % 2);
        configuration.ki = 4'(sweep / 2);
        configuration.gain_loop_enable = 1'b0;
        for (int lane = 0; lane < LANES; lane++) configuration.phase[lane] = {4'(4 * sweep + lane), 12'(random.next())};
        write_config(configuration);
        pass_model.keep_traces = 1'b1;
        start(0);
        pass_model.keep_traces = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane != sweep) begin
            for (int k = 1; k < pass_model.steps; k++) begin
              slip = pass_model.lane_traces[lane][k].integer_part - pass_model.lane_traces[lane][k - 1].integer_part;
              if (slip >= 1 && slip <= 3) slips[slip]++;
            end
          end
        end
        finish_pass($sformatf("phase sweep %0d", sweep), cycles);
      end
      $display("timing loop: the phase sweep slips %0d times by one sample, %0d by two and %0d by three", slips[1], slips[2], slips[3]);
      check(slips[1] > 0 && slips[2] > 0 && slips[3] > 0, "bench: the phase sweep does not slip by one, two and three samples");

      combine_rereads();
    endtask

    // COMBINING
    // Rereads of one sector at half scale, aligned, each with noise of its own. With every gain preset where the gain
    // loop holds it, the pass of all lanes must detect the sector at least as well as the reference lane alone, which
    // holds only while each timing loop keeps its lane on the reference.
    task automatic combine_rereads();
      mrc_config_t configuration;
      read_channel channel;
      longint      cycles;
      int          shift;
      int          alone;
      int          combined;

      channel = new(longint'(seed) * 401 + 23, 6 * COMBINE_WORDS);
      for (int lane = 0; lane < LANES; lane++) begin
        load_slot(lane, channel.record(COMBINE_WORDS, 0.0, 0.5, 0.0, 2.0), 100);
      end
      configuration = reset_config();
      configuration.gain_target = 8'd48;
      for (int lane = 0; lane < LANES; lane++) configuration.gain[lane] = 12'd2731;

      configuration.lane_enable = LANES'(1);
      configuration.weight[0] = 8'd255;
      write_config(configuration);
      run_pass("reference lane alone", cycles);
      alone = agreeing_decisions(channel, shift);

      configuration.lane_enable = '1;
      for (int lane = 0; lane < LANES; lane++) configuration.weight[lane] = 8'((256 + LANES / 2) / LANES);
      write_config(configuration);
      run_pass("rereads combined", cycles);
      combined = agreeing_decisions(channel, shift);
      $display("timing loop: %0d of %0d decisions agree with the written bits with the reference lane alone, %0d with all %0d lanes",
               alone, 2 * transfers.size(), combined, LANES);
      check(combined >= alone, $sformatf("rereads combined: %0d lanes give %0d wrong decisions, the reference lane alone %0d",
                                         LANES, 2 * transfers.size() - combined, 2 * transfers.size() - alone));
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
      mrc_config_t configuration;
      read_channel channel;
      longint      reference_cycles;
      longint      pressed_cycles;
      longint      repeat_cycles;

      initial_reset();
      configuration = reset_config();
      configuration.adapt = 1'b1;
      configuration.mu = 4'd3;
      write_config(configuration);
      channel = new(longint'(seed) * 17 + 3, 6 * PRESSURE_WORDS);
      for (int slot = 0; slot < LANES; slot++) begin
        load_slot(slot, channel.record(PRESSURE_WORDS, channel.random.uniform() - 0.5, 0.9 + 0.2 * channel.random.uniform(),
                                       40.0 * channel.random.uniform() - 20.0, 1.5), 50);
      end

      // REFERENCE PASS WITH so_ready HIGH
      stream_check = 1'b1;
      aligned_start(0);
      finish_pass("pass with so_ready high", reference_cycles);

      // so_ready LOW FOR LONG, THEN TOGGLING
      ready_hold_low = 1'b1;
      start(0);
      core_cycles(600);
      check(transfers.size() == 0, "pairs transferred while so_ready was low");
      ready_hold_low = 1'b0;
      ready_permille = 500;
      core_cycles(300);
      ready_permille = 150;
      core_cycles(300);
      ready_hold_low = 1'b1;
      core_cycles(250);
      ready_hold_low = 1'b0;
      ready_permille = 850;
      finish_pass("pass with so_ready toggling", pressed_cycles, 20000);
      ready_permille = 1000;

      // SAME PASS AGAIN WITH so_ready HIGH
      aligned_start(0);
      finish_pass("repeated pass with so_ready high", repeat_cycles);
      stream_check = 1'b0;
      $display("backpressure: %0d cycles with so_ready high, %0d with backpressure, %0d high again (%0d pairs each)",
               reference_cycles, pressed_cycles, repeat_cycles, expected_pairs.size());
      check(repeat_cycles == reference_cycles, $sformatf("pass after backpressure took %0d cycles, first pass %0d",
                                                         repeat_cycles, reference_cycles));
    endtask

    // CORE RESET
    // Issues a transfer with a reset of the given kind tied to its data phase.
    task automatic access_with_reset(logic [11:0] addr, bit write, logic [31:0] data, int kind, int delay, int length,
                                     output ahb_result_t result);
      int saved_idle;
      saved_idle = ahb_idle_permille;
      ahb_idle_permille = 0;
      ahb_flush();
      hook_kind = kind;
      hook_delay = delay;
      hook_length = length;
      if (kind == 2) begin
        fork
          begin
            @(core_hook);
            core_reset_pulse(length);
          end
        join_none
      end
      hook_id = ahb_next_id;
      ahb_access(addr, write, data, result);
      ahb_idle_permille = saved_idle;
    endtask

    task automatic wait_core_flag_clear();
      wait_core_reset_over();
      wait_status(ST_CORE_RESET, 1'b0, 40, "core reset flag after the reset");
    endtask

    task automatic load_lanes(read_channel channel, int words, int gap_permille = 100);
      for (int slot = 0; slot < LANES; slot++) begin
        load_slot(slot, channel.record(words, channel.random.uniform() - 0.5, 0.9 + 0.2 * channel.random.uniform(), 0.0, 1.5),
                  gap_permille);
      end
    endtask

    task automatic test_core_reset();
      mrc_config_t configuration;
      read_channel channel;
      ahb_result_t result;
      logic [31:0] cmd_before;
      bank_word_t  word;
      longint      cycles;
      int          delivered;
      int          ignored_before;
      int          first_okay;
      int          kept_words [4] = '{0, 1, 2, 100};
      int          cut_slots [4] = '{3, 1, 1, 1};
      int          cut_slot;
      int          other_bank;
      int          written;
      int          first_written;
      bank_word_t  old_words [$];

      initial_reset();
      configuration = random_config(6'b001111);
      write_config(configuration);
      channel = new(longint'(seed) * 71 + 1, 6 * RESET_WORDS);
      load_lanes(channel, RESET_WORDS);
      capture_idle(2);
      repeat (5) capture_word(1'b0, 1'b0, 36'(random.next()));
      capture_drain();
      expect_drops();

      // RESET IN MID-PASS
      start(0);
      wait_transfers(100, 2000, "pairs before the core reset");
      reg_read(ADDR_CMD_RESULT, cmd_before);
      set_rst_n(1'b0);
      core_cycles(4);
      ignored_before = capture_ignored;
      repeat (10) capture_word(1'b0, 1'b0, 36'(random.next()));
      wait_status(ST_CORE_RESET, 1'b1, 40, "core reset flag");
      command_error(ADDR_START, 1'b1, 32'h0, "start during core reset");
      command_error(ADDR_ABORT, 1'b1, 32'h0, "abort during core reset");
      command_error(ADDR_ARM, 1'b1, 32'h4, "arm during core reset");
      command_error(ADDR_DBG_CMD, 1'b1, 32'h1, "debug write during core reset");
      command_error(ADDR_DBG_CMD, 1'b1, 32'h0, "debug read during core reset");
      command_error(ADDR_RECORD, 1'b0, 32'h0, "RECORD read during core reset");
      command_error(ADDR_DROPS, 1'b0, 32'h0, "DROPS read during core reset");
      command_error(ADDR_PARITY + 12'h4, 1'b0, 32'h0, "PARITY read during core reset");
      expect_reg(ADDR_ID, ID_VALUE, "ID during core reset");
      configuration.weight[2] = 8'(random.next());
      reg_write(ADDR_WEIGHT + 12'h8, register_of_config(configuration, ADDR_WEIGHT + 12'h8));
      fabric_config = configuration;
      ahb_access(ADDR_RECORD, 1'b1, 32'hFFFF_FFFF, result);
      check(!result.error, "a write to a core register completes during core reset");
      expect_config("during core reset");
      expect_reg(ADDR_CMD_RESULT, cmd_before, "CMD_RESULT during core reset");
      check(rst_n === 1'b0, "the core reset lasted through its checks");
      set_rst_n(1'b1);
      pass_running = 1'b0;
      wait_core_flag_clear();
      check(capture_ignored - ignored_before == 10, "capture words sent during the core reset");

      delivered = transfers.size();
      check(delivered >= 100 && delivered < expected_pairs.size(), "pass stopped by the core reset");
      void'(compare_pairs("pairs before the core reset", 0, delivered));
      core_cycles(100);
      check(transfers.size() == delivered, "pairs delivered after the core reset");
      expect_status((1 << ST_BUSY) | (1 << ST_ARMED) | (1 << ST_OPEN) | (1 << ST_CORE_RESET), 0, "after the core reset");
      expect_records();
      expect_drops();
      expect_config("after the core reset");
      for (int slot = 0; slot < LANES; slot++) begin
        foreach (kept_words[index]) begin
          expect_bank_word(3 * slot + kept_words[index] % 3, kept_words[index] / 3, "bank kept through a core reset");
        end
      end
      start(5);

      // RESET IN MID-CAPTURE
      // The slot still holds its older record beyond the new words, so the banks show where the writes
      // stopped. The cuts move by one word each, so that the last word in flight meets every bank of slot 1.
      foreach (cut_slots[cut]) begin
        cut_slot = cut_slots[cut];
        old_words.delete();
        for (int index = 0; index < 200; index++) old_words.push_back(capture.slot_words[cut_slot][index]);
        arm(cut_slot, 0);
        queue_record(channel.noise_record(200));
        while (capture_queue.size() >= 120 - cut) @(posedge clk);
        ignored_before = capture_ignored;
        core_reset_pulse(30);
        capture_drain();
        wait_core_flag_clear();
        check(capture_ignored > ignored_before, "capture words sent during the core reset");
        check(words_at_reset > 40 && words_at_reset < 200, "bench: core reset in mid-record");
        // A bank of another slot is read first, since a debug access must not disturb the banks it does not address.
        other_bank = 3 * ((cut_slot + 1) % LANES);
        expect_bank_word(other_bank, words_at_reset / 3, "bank of another slot after a record cut by a core reset");
        // Words taken just before the reset may still be on their way to the bank, and the record is dropped
        // anyway. The capture path has a fixed depth, so every cut leaves the same number of them unwritten.
        written = 0;
        for (int index = words_at_reset - 6; index < words_at_reset + 4; index++) begin
          if (index < words_at_reset - 3 || index >= words_at_reset) begin
            expect_bank_word(3 * cut_slot + index % 3, index / 3,
                             $sformatf("word %0d of a record cut by a core reset after %0d words", index, words_at_reset));
          end else begin
            debug_read(3 * cut_slot + index % 3, index / 3, word);
            check(word === capture.slot_words[cut_slot][index] || word === old_words[index],
                  $sformatf("word %0d of a record cut by a core reset after %0d words", index, words_at_reset));
            if (word === capture.slot_words[cut_slot][index] && word !== old_words[index]) begin
              check(written == index - (words_at_reset - 3),
                    $sformatf("word %0d written after an unwritten one before a core reset", index));
              written++;
            end
            capture.slot_words[cut_slot][index] = word;
          end
        end
        if (cut == 0) first_written = written;
        $display("core reset after %0d words of slot %0d: %0d of the last three words written", words_at_reset, cut_slot, written);
        check(written == first_written, $sformatf("core reset after %0d words of slot %0d left %0d of the last three words written, another cut %0d",
                                                   words_at_reset, cut_slot, written, first_written));
        expect_status((1 << ST_ARMED) | (1 << ST_OPEN), 0, "after a core reset in mid-record");
        expect_records();
        expect_drops();
      end

      // RESET DURING PENDING HANDSHAKES
      load_lanes(channel, 60, 0);
      reg_read(ADDR_CMD_RESULT, cmd_before);
      transfers.delete();
      access_with_reset(ADDR_START, 1'b1, 32'h0, 2, 0, 40, result);
      check(result.error, "start pending at a core reset ends with ERROR");
      wait_core_flag_clear();
      expect_reg(ADDR_CMD_RESULT, cmd_before, "CMD_RESULT after a start lost to a core reset");
      expect_status((1 << ST_BUSY), 0, "after a start lost to a core reset");
      core_cycles(300);
      check(transfers.size() == 0, "no pass after a start lost to a core reset");
      access_with_reset(ADDR_ARM, 1'b1, 32'h2, 2, 0, 40, result);
      check(result.error, "arm pending at a core reset ends with ERROR");
      wait_core_flag_clear();
      expect_status((1 << ST_ARMED), 0, "after an arm lost to a core reset");
      debug_write(13, 77, bank_word(36'(random.next())));
      debug_address(13, 77);
      reg_write(ADDR_DBG_WDATA_LO, random.next());
      access_with_reset(ADDR_DBG_CMD, 1'b1, 32'h1, 2, 0, 40, result);
      check(result.error, "debug write pending at a core reset ends with ERROR");
      wait_core_flag_clear();
      expect_bank_word(13, 77, "bank word after a debug write lost to a core reset");

      // SHORTEST CORE RESET DURING A PENDING DEBUG ACCESS
      debug_read(13, 77, word);
      debug_address(4, 9);
      access_with_reset(ADDR_DBG_CMD, 1'b1, 32'h0, 2, 0, 16, result);
      check(result.error, "debug read pending at a 16-cycle core reset ends with ERROR");
      wait_core_flag_clear();
      expect_reg(ADDR_DBG_RDATA_LO, word[31:0], "DBG_RDATA_LO after a debug read lost to a core reset");
      access_with_reset(ADDR_RECORD + 12'h8, 1'b0, 32'h0, 2, 0, 16, result);
      check(result.error, "RECORD read pending at a 16-cycle core reset ends with ERROR");
      wait_core_flag_clear();

      // COMMAND IN THE FIRST CYCLE AFTER THE CORE RESET FLAG CLEARS
      for (int attempt = 0; attempt < 2; attempt++) begin
        int ids [$];
        ahb_result_t results [$];
        ahb_idle_permille = 0;
        ahb_neighbour_permille = 0;
        ahb_flush();
        fork
          core_reset_pulse(24);
        join_none
        // The arms start while the flag is still set, so that one of them meets the first cycle after it clears.
        #(14.0 + 4.0 * attempt);
        for (int index = 0; index < 12; index++) ids.push_back(ahb_post(ADDR_ARM, 1'b1, 32'h2, 3'd2, 1'b0));
        first_okay = -1;
        foreach (ids[index]) begin
          ahb_wait(ids[index], result);
          results.push_back(result);
          if (!result.error && first_okay < 0) first_okay = index;
          if (first_okay >= 0) check(!result.error, "arm after the core reset flag cleared ends with ERROR");
        end
        ahb_idle_permille = 150;
        ahb_neighbour_permille = 60;
        if (first_okay < 0) begin
          fail("no arm accepted after the core reset");
        end else begin
          $display("core reset: first arm accepted %0d ps after the core left reset, %0d refused before it",
                   results[first_okay].start_ps - reset_end_ps, first_okay);
          check(results[first_okay].start_ps - reset_end_ps <= 7 * hclk_ps, "first command after the core reset came late");
          check(first_okay > 0, "bench: no arm met the core reset flag");
        end
        void'(capture.arm(2, '0));
        expect_reg(ADDR_CMD_RESULT, cmd_result_of(CMD_ARM, 0), "CMD_RESULT after the first arm after a core reset");
        expect_status((1 << ST_ARMED) | (7 << 5), (1 << ST_ARMED) | (2 << 5), "after the first arm after a core reset");
        abort_command();
      end

      // CAPTURE WORD IN THE LAST IGNORED AND THE FIRST ACCEPTED CYCLE
      for (int accepted = 0; accepted < 2; accepted++) begin
        set_rst_n(1'b0);
        #((20 * clk_ps) / 1000.0);
        set_rst_n(1'b1);
        if (accepted == 1) capture_idle(1);
        capture_word(1'b1, 1'b1, 36'(random.next()));
        capture_drain();
        wait_core_flag_clear();
        expect_drops();
        check(capture.drops == accepted, "bench: capture word placement around the reset");
      end

      // FULL PASS AFTER THE CORE RESETS
      load_lanes(channel, RESET_WORDS);
      run_pass("pass after core resets", cycles);
    endtask

    // FABRIC RESET
    task automatic test_fabric_reset();
      mrc_config_t first_config;
      mrc_config_t second_config;
      read_channel channel;
      ahb_result_t result;
      ahb_result_t status_result;
      ahb_result_t write_result;
      ahb_result_t read_result;
      logic [31:0] status;
      bank_word_t  word;
      bank_word_t  new_word;
      soft_pair_t  saved_pairs [$];
      longint      cycles;
      int          ids [3];
      int          old_slot;
      int          taken;

      initial_reset();
      first_config = random_config(6'b001111);
      write_config(first_config);
      channel = new(longint'(seed) * 97 + 11, 6 * FABRIC_WORDS);
      load_lanes(channel, FABRIC_WORDS);

      // RESET IN MID-PASS, WITH ACCESSES IN THE FIRST CYCLE AFTER IT
      start(0);
      wait_transfers(150, 2000, "pairs before the fabric reset");
      ahb_idle_permille = 0;
      ahb_neighbour_permille = 0;
      fabric_reset_request = 3;
      while (hresetn !== 1'b0) @(posedge hclk);
      ids[0] = ahb_post(ADDR_STATUS, 1'b0, 32'h0, 3'd2, 1'b0);
      ids[1] = ahb_post(ADDR_WEIGHT + 12'h8, 1'b1, 32'h0000_00A5, 3'd2, 1'b0);
      ids[2] = ahb_post(ADDR_WEIGHT + 12'h8, 1'b0, 32'h0, 3'd2, 1'b0);
      ahb_wait(ids[0], status_result);
      ahb_wait(ids[1], write_result);
      ahb_wait(ids[2], read_result);
      ahb_idle_permille = 150;
      ahb_neighbour_permille = 60;
      check(status_result.start_ps == fabric_release_ps + hclk_ps, "STATUS read not in the first cycle after the fabric reset");
      check(!status_result.error && status_result.rdata[ST_BUSY] === 1'b1, "STATUS read in the first cycle after a fabric reset shows the running pass");
      check(!write_result.error && !read_result.error, "accesses after the fabric reset complete");
      check_value(read_result.rdata, 32'h0000_00A5, "WEIGHT[2] written in the first cycle after a fabric reset");
      fabric_config = reset_config();
      fabric_config = config_with_register(fabric_config, ADDR_WEIGHT + 12'h8, 32'h0000_00A5);
      expect_config("after the fabric reset");
      expect_reg(ADDR_CMD_RESULT, 32'h0, "CMD_RESULT after the fabric reset");

      // A start while the pass runs is refused and leaves the shadow alone.
      second_config = random_config(6'b001111);
      write_config(second_config);
      start(3);
      finish_pass("pass across a fabric reset", cycles);

      // RESET IN MID-TRANSFER
      access_with_reset(ADDR_WEIGHT + 12'h4, 1'b1, 32'h0000_0011, 1, 0, 2, result);
      check(result.lost, "bench: write abandoned by the fabric reset");
      fabric_config = reset_config();
      reg_write(ADDR_WEIGHT + 12'h4, 32'h0000_0022);
      fabric_config = config_with_register(fabric_config, ADDR_WEIGHT + 12'h4, 32'h0000_0022);
      expect_config("after a fabric reset in mid-write");
      access_with_reset(ADDR_GAIN, 1'b0, 32'h0, 1, 0, 2, result);
      fabric_config = reset_config();
      expect_config("after a fabric reset in mid-read");
      debug_address(5, 6);
      access_with_reset(ADDR_DBG_CMD, 1'b1, 32'h0, 1, 1, 2, result);
      fabric_config = reset_config();
      expect_bank_word(5, 6, "debug read after a fabric reset in a debug read");

      // RESET DURING A PENDING ARM
      // The core takes the arm with its own slot or not at all, never a slot reset under its request.
      load_slot(5, channel.record(30, 0.0, 1.0, 0.0, 1.0));
      old_slot = 5;
      for (int delay = 0; delay < 6; delay++) begin
        arm(1, 0);
        abort_command();
        old_slot = 1;
        access_with_reset(ADDR_ARM, 1'b1, 32'h5, 1, delay % 3, 2 + delay / 3, result);
        fabric_config = reset_config();
        hclk_cycles(8);
        read_status(status);
        taken = status[ST_ARMED];
        check(status[7:5] == (taken ? 5 : old_slot), $sformatf("STATUS.slot %0d after a fabric reset during an arm of slot 5", status[7:5]));
        check(status[ST_OPEN] == 1'b0 && status[ST_BUSY] == 1'b0, "STATUS after a fabric reset during an arm");
        if (taken) void'(capture.arm(5, '0));
        $display("fabric reset %0d cycles after an arm of slot 5: arm %0s", delay % 3, taken ? "carried out" : "dropped");
        expect_records();
        if (taken) begin
          send_record(channel.record(20 + delay, 0.0, 1.0, 0.0, 1.0));
          expect_records();
          expect_bank_word(15, 0, "first word of the record after a fabric reset during its arm");
        end
        expect_drops();
      end

      // RESET DURING A PENDING START
      load_lanes(channel, 80, 0);
      for (int delay = 0; delay < 3; delay++) begin
        write_config(first_config);
        pass_model.run_capture(fabric_config, capture);
        saved_pairs = pass_model.pairs;
        transfers.delete();
        access_with_reset(ADDR_START, 1'b1, 32'h0, 1, delay, 2, result);
        core_cycles(40);
        read_status(status);
        if (status[ST_BUSY] || transfers.size() > 0) begin
          $display("fabric reset %0d cycles after a start: pass carried out", delay);
          shadow_config = first_config;
          expected_pairs = saved_pairs;
          start_done_edges = clk_edges;
          pass_running = 1'b1;
          finish_pass("pass started just before a fabric reset", cycles);
        end else begin
          $display("fabric reset %0d cycles after a start: start dropped", delay);
          core_cycles(500);
          check(transfers.size() == 0, "pairs after a dropped start");
        end
      end

      // RESET DURING A PENDING DEBUG WRITE
      for (int delay = 0; delay < 3; delay++) begin
        debug_write(0, 0, bank_word(36'(random.next())));
        debug_write(7, 100, bank_word(36'(random.next())));
        word = capture.debug_read(7, 100);
        new_word = bank_word(36'(random.next()));
        debug_address(7, 100);
        reg_write(ADDR_DBG_WDATA_LO, new_word[31:0]);
        reg_write(ADDR_DBG_WDATA_HI, {25'd0, new_word[38:32]});
        access_with_reset(ADDR_DBG_CMD, 1'b1, 32'h1, 1, delay, 2, result);
        hclk_cycles(4);
        expect_bank_word(0, 0, "bank 0 row 0 after a fabric reset during a debug write");
        debug_read(7, 100, word);
        checks++;
        if (word === new_word) begin
          capture.debug_write(7, 100, new_word);
          $display("fabric reset %0d cycles after a debug write: write carried out", delay);
        end else if (word === capture.debug_read(7, 100)) begin
          $display("fabric reset %0d cycles after a debug write: write dropped", delay);
        end else begin
          fail($sformatf("bank 7 row 100 reads %h after a fabric reset during its debug write", word));
        end
      end
      fabric_config = reset_config();
    endtask

    // ERRORS AND COMMANDS
    task automatic expect_start_refused(int code, string what);
      int          previous [LANES];
      logic [31:0] data;
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(ADDR_PARITY + 12'(4 * lane), data);
        previous[lane] = int'(data);
      end
      transfers.delete();
      start(code);
      core_cycles(200);
      check(transfers.size() == 0, $sformatf("pairs after a refused start (%s)", what));
      expect_status((1 << ST_BUSY), 0, $sformatf("after a refused start (%s)", what));
      // PARITY is cleared by every start, so unchanged counts show that the banks were not read.
      for (int lane = 0; lane < LANES; lane++) expect_reg(ADDR_PARITY + 12'(4 * lane), 32'(previous[lane]), $sformatf("PARITY[%0d] after a refused start (%s)", lane, what));
    endtask

    // Words stream into an open record while it is aborted. Each word is written or counted as dropped, and
    // slot 2, whose old contents are known, shows where the writes stopped.
    task automatic abort_in_stream();
      data_array_t words;
      bank_word_t  old_words [$];
      bank_word_t  word;
      int          drops_before;
      int          low;
      int          high;
      int          middle;
      for (int index = 0; index < 240; index++) old_words.push_back(capture.slot_words[2][index]);
      drops_before = capture.drops;
      arm(2, 0);
      words = noise_words(240);
      queue_record(words, 0, 1'b1, 1'b0);
      core_cycles(60);
      abort_command();
      capture_drain();
      low = 0;
      high = 240;
      while (low < high) begin
        middle = (low + high) / 2;
        debug_read(6 + middle % 3, middle / 3, word);
        if (word === bank_word(words[middle])) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      check(low > 40 && low < 240, $sformatf("bench: abort after %0d words of a stream", low));
      capture.drops = drops_before + 240 - low;
      for (int index = low; index < 240; index++) capture.slot_words[2][index] = old_words[index];
      expect_bank_word(6 + low % 3, low / 3, "first word after an abort in a stream");
      expect_drops();
    endtask

    function automatic data_array_t noise_words(int count);
      data_array_t words;
      words = new[count];
      foreach (words[index]) words[index] = {random.next(), random.next()};
      return words;
    endfunction

    // A pair offered at an abort belongs to the old pass, so its so_last must not end the next pass.
    task automatic stale_last_pair();
      soft_pair_t stale;
      ready_credit = 2;
      start(0);
      wait_transfers(2, 200, "pairs before the stale one");
      core_cycles(20);
      abort_command();
      stale = expected_pairs[2];
      start(0);
      expect_status((1 << ST_BUSY), (1 << ST_BUSY), "with a stale pair offered");
      ready_credit = 1;
      core_cycles(20);
      check(transfers.size() == 1 && transfers[0].pair == stale, "the pair offered at an abort comes first");
      expect_status((1 << ST_BUSY) | (1 << ST_DONE), (1 << ST_BUSY), "after the stale last pair");
      ready_credit = -1;
      wait_transfers(4, 200, "pass after a stale pair");
      void'(compare_pairs("pass after a stale pair", 1, 3));
      pass_running = 1'b0;
      expect_status((1 << ST_BUSY) | (1 << ST_DONE), (1 << ST_DONE), "after the pass behind a stale pair");
    endtask

    // Word of a lane's record that takes its planted error, well inside the record
    function automatic int planted_position(int lane, int index);
      return 20 + 11 * index + lane;
    endfunction

    task automatic test_errors();
      mrc_config_t configuration;
      mrc_config_t base_config;
      read_channel channel;
      ahb_result_t result;
      bank_word_t  word;
      longint      cycles;
      int          planted [LANES];
      int          delivered;
      logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h03C, 12'h0C0, 12'h0FC, 12'h118, 12'h1FC, 12'h218,
                                     12'h224, 12'h23C, 12'h260, 12'hFFC};
      logic [11:0] write_only [4] = '{ADDR_START, ADDR_ABORT, ADDR_ARM, ADDR_DBG_CMD};
      logic [2:0]  sizes [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};

      initial_reset();

      // RESET VALUES AND THE MAP
      expect_reg(ADDR_ID, ID_VALUE, "ID");
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after reset");
      expect_reg(ADDR_CMD_RESULT, 32'h0, "CMD_RESULT after reset");
      expect_config("reset values");
      for (int index = 0; index < 6; index++) expect_reg(ADDR_DBG_ADDR + 12'(4 * index), 32'h0, $sformatf("debug register %0d after reset", index));
      foreach (write_only[index]) expect_reg(write_only[index], 32'h0, $sformatf("read of write-only 0x%03h", write_only[index]));
      foreach (unmapped[index]) begin
        reg_write(unmapped[index], random.next());
        expect_reg(unmapped[index], 32'h0, $sformatf("unmapped 0x%03h", unmapped[index]));
      end
      for (int lane = LANES; lane < 8; lane++) begin
        reg_write(ADDR_WEIGHT + 12'(4 * lane), 32'hFFFF_FFFF);
        reg_write(ADDR_PHASE + 12'(4 * lane), 32'hFFFF_FFFF);
        reg_write(ADDR_GAIN + 12'(4 * lane), 32'hFFFF_FFFF);
        expect_reg(ADDR_PARITY + 12'(4 * lane), 32'h0, $sformatf("PARITY[%0d]", lane));
      end
      for (int index = 0; index < CONFIG_REGISTERS; index++) reg_write(config_address(index), 32'hFFFF_FFFF);
      for (int index = 0; index < CONFIG_REGISTERS; index++) begin
        expect_reg(config_address(index), named_bits(config_address(index)), $sformatf("named bits of 0x%03h", config_address(index)));
      end
      base_config = reset_config();
      write_config(base_config);
      for (int slot = 0; slot < SLOTS; slot++) expect_record(slot);
      expect_drops();
      reg_write(ADDR_RECORD, 32'hFFFF_FFFF);
      reg_write(ADDR_DROPS, 32'hFFFF_FFFF);
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_CMD_RESULT, 32'hFFFF_FFFF);
      expect_record(0);
      expect_drops();
      expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write");
      expect_reg(ADDR_CMD_RESULT, cmd_result_of(CMD_CORE_READ, 0), "CMD_RESULT after a write");

      // ERROR RESPONSES
      foreach (sizes[index]) begin
        ahb_access(ADDR_WEIGHT, 1'b1, 32'h0000_0011, result, sizes[index]);
        check(result.error, $sformatf("write of size %0d ends with ERROR", sizes[index]));
        ahb_access(ADDR_WEIGHT, 1'b0, 32'h0, result, sizes[index]);
        check(result.error, $sformatf("read of size %0d ends with ERROR", sizes[index]));
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_access(ADDR_WEIGHT + 12'(offset), 1'b1, 32'h0000_0011, result);
        check(result.error, $sformatf("write at offset %0d ends with ERROR", offset));
        ahb_access(ADDR_ID + 12'(offset), 1'b0, 32'h0, result);
        check(result.error, $sformatf("read at offset %0d ends with ERROR", offset));
      end
      expect_config("after refused accesses");
      command_error(ADDR_START, 1'b1, 32'h0, "start of size 0", 3'd0);
      command_error(ADDR_ARM + 12'h1, 1'b1, 32'h1, "unaligned arm");
      command_error(ADDR_DBG_CMD, 1'b1, 32'h1, "debug write of size 1", 3'd1);
      command_error(ADDR_RECORD + 12'h2, 1'b0, 32'h0, "unaligned RECORD read");
      expect_status((1 << ST_BUSY) | (1 << ST_ARMED), 0, "after refused commands");

      // DEBUG ACCESS IN IDLE
      word = bank_word(36'(random.next()));
      word[38] = !word[38];
      debug_write(12, 5, word);
      expect_bank_word(12, 5, "debug word with a planted parity error");
      debug_write(0, 3, {3'b101, 36'(random.next())});
      debug_write(2, 3, {3'b010, 36'(random.next())});
      debug_write(17, 2047, {3'b111, 36'hF_FFFF_FFFF});
      expect_bank_word(17, 2047, "last row of the last bank");
      debug_write(18, 3, bank_word(36'(random.next())));
      debug_write(31, 3, bank_word(36'(random.next())));
      expect_bank_word(0, 3, "bank 0 after debug writes to banks 18 and 31");
      expect_bank_word(2, 3, "bank 2 after debug writes to banks 18 and 31");
      // The same row of every bank, written in turn and read back after all writes, so that each write reaches its own bank only.
      for (int bank = 0; bank < 18; bank++) debug_write(bank, 1000, bank_word(36'(random.next())));
      for (int bank = 0; bank < 18; bank++) expect_bank_word(bank, 1000, "row 1000 of every bank after debug writes to all banks");
      debug_read(12, 5, word);
      debug_read(18, 3, word);
      checks++;
      if (word !== capture.debug_read(12, 5)) fail("DBG_RDATA changed by a refused debug read");

      // CAPTURE
      channel = new(longint'(seed) * 53 + 9, 6 * SLOT_WORDS);
      arm(1, 0);
      expect_status((1 << ST_ARMED) | (7 << 5), (1 << ST_ARMED) | (1 << 5), "after an arm of slot 1");
      send_record(channel.record(100, 0.0, 1.0, 0.0, 1.0), 300);
      expect_status((1 << ST_ARMED) | (1 << ST_OPEN), 0, "after a record");
      expect_record(1);
      arm(2, 0);
      arm(3, 0);
      expect_status((1 << ST_ARMED) | (7 << 5), (1 << ST_ARMED) | (3 << 5), "after an arm moved to slot 3");
      send_record(channel.record(50, 0.0, 1.0, 0.0, 1.0));
      expect_records();
      arm(6, 8);
      arm(7, 8);

      // Arm while a record is open: refused at once, and the record goes on.
      arm(4, 0);
      queue_record(channel.record(61, 0.0, 1.0, 0.0, 1.0), 0, 1'b1, 1'b0);
      capture_drain();
      expect_status((1 << ST_OPEN) | (1 << ST_ARMED), (1 << ST_OPEN), "with a record open");
      queue_record(channel.record(40, 0.0, 1.0, 0.0, 1.0), 200, 1'b0, 1'b1);
      arm(5, 6);
      capture_drain();
      expect_records();
      expect_status((1 << ST_OPEN) | (1 << ST_ARMED), 0, "after the record that an arm could not interrupt");

      // Words without a first mark, then a record with a first mark inside it
      arm(5, 0);
      queue_record(channel.record(10, 0.0, 1.0, 0.0, 1.0), 0, 1'b0, 1'b0);
      capture_drain();
      expect_status((1 << ST_OPEN) | (1 << ST_ARMED), (1 << ST_ARMED), "after words without a first mark");
      expect_drops();
      begin
        data_array_t words;
        words = channel.record(30, 0.0, 1.0, 0.0, 1.0);
        for (int index = 0; index < words.size(); index++) capture_word(index == 0 || index == 12, index == words.size() - 1, words[index]);
        capture_drain();
      end
      expect_records();
      expect_bank_word(15, 4, "word with cap_first inside a record");

      // One-word record, words while idle
      arm(0, 0);
      capture_word(1'b1, 1'b1, 36'(random.next()));
      capture_drain();
      expect_record(0);
      configuration = base_config;
      configuration.lane_enable = LANES'(4'b0001);
      write_config(configuration);
      run_pass("pass over a one-word record", cycles);
      check(expected_pairs.size() == 3, "bench: a one-word record gives three pairs");
      stale_last_pair();
      write_config(base_config);
      repeat (7) capture_word(random.next() >> 31, random.next() >> 31, 36'(random.next()));
      capture_drain();
      expect_drops();

      // Record overflow
      arm(2, 0);
      send_record(channel.record(SLOT_WORDS + 6, 0.0, 1.0, 0.0, 1.0));
      expect_records();
      expect_drops();
      for (int index = 0; index < 3; index++) begin
        expect_bank_word(6 + index, 0, "first words of an overflowed record");
        expect_bank_word(6 + index, 2047, "last words of an overflowed record");
      end
      expect_bank_word(9, 0, "next slot after an overflowed record");

      // Aborts in armed, open and idle
      arm(5, 0);
      abort_command();
      expect_status((1 << ST_ARMED) | (1 << ST_OPEN), 0, "after an abort while armed");
      abort_in_stream();
      expect_status((1 << ST_ARMED) | (1 << ST_OPEN), 0, "after an abort while open");
      queue_record(channel.record(5, 0.0, 1.0, 0.0, 1.0), 0, 1'b0, 1'b1);
      capture_drain();
      abort_command();
      expect_records();
      expect_drops();

      // PARITY ERRORS PLANTED THROUGH DEBUG WRITES
      // Each lane gets errors in all three 12-bit groups, in data bits and in parity bits, and in each of its banks.
      for (int slot = 0; slot < 5; slot++) load_slot(slot, channel.record(ERROR_WORDS, 0.3 * slot - 0.6, 1.0, 0.0, 1.5), 100);
      for (int lane = 0; lane < LANES; lane++) begin
        planted[lane] = 3 + lane;
        for (int index = 0; index < planted[lane]; index++) begin
          int position;
          int group;
          position = planted_position(lane, index);
          group = index % 3;
          word = capture.debug_read(3 * lane + position % 3, position / 3);
          if ((index + lane) % 2 == 0) begin
            word[12 * group + (5 * index + lane) % 12] = !word[12 * group + (5 * index + lane) % 12];
          end else begin
            word[36 + group] = !word[36 + group];
          end
          debug_write(3 * lane + position % 3, position / 3, word);
        end
      end
      start(0);
      for (int lane = 0; lane < LANES; lane++) check(pass_model.parity_errors[lane] == planted[lane], "bench: model parity count");
      finish_pass("pass over planted parity errors", cycles);
      for (int lane = 0; lane < LANES; lane++) expect_reg(ADDR_PARITY + 12'(4 * lane), 32'(planted[lane]), $sformatf("PARITY[%0d]", lane));

      // REFUSED STARTS
      configuration = base_config;
      configuration.lane_enable = LANES'(4'b1101);
      configuration.ref_lane = 3'd1;
      write_config(configuration);
      expect_start_refused(4, "reference lane disabled");
      configuration.ref_lane = 3'd4;
      write_config(configuration);
      expect_start_refused(4, "reference lane 4");
      configuration.ref_lane = 3'd7;
      configuration.slot_of_lane[2] = 3'd0;
      write_config(configuration);
      expect_start_refused(4, "reference lane 7 and two lanes on one slot");
      configuration.ref_lane = 3'd0;
      write_config(configuration);
      expect_start_refused(1, "two lanes on one slot");
      configuration.slot_of_lane[2] = 3'd2;
      configuration.slot_of_lane[3] = 3'd6;
      write_config(configuration);
      expect_start_refused(1, "a lane on slot 6");
      configuration.slot_of_lane[3] = 3'd3;
      configuration.lane_enable = LANES'(4'b1111);
      configuration.slot_of_lane[1] = 3'd7;
      write_config(configuration);
      expect_start_refused(1, "a lane on slot 7");
      configuration.slot_of_lane[1] = 3'd5;
      write_config(configuration);
      expect_start_refused(5, "a lane on a slot with no record");
      arm(5, 0);
      configuration.slot_of_lane[3] = 3'd2;
      write_config(configuration);
      expect_start_refused(1, "two lanes on one slot and a lane on the armed slot");
      configuration.slot_of_lane[3] = 3'd3;
      configuration.slot_of_lane[1] = 3'd1;
      configuration.slot_of_lane[2] = 3'd5;
      write_config(configuration);
      expect_start_refused(2, "a lane on the armed slot");
      queue_record(channel.record(8, 0.0, 1.0, 0.0, 1.0), 0, 1'b1, 1'b0);
      capture_drain();
      expect_start_refused(2, "a lane on the open slot");
      abort_command();
      expect_start_refused(5, "a lane on the slot of an aborted record");

      // A disabled lane may name a used slot or slot 7.
      configuration.lane_enable = LANES'(4'b0101);
      configuration.slot_of_lane[1] = 3'd7;
      configuration.slot_of_lane[3] = 3'd0;
      configuration.slot_of_lane[2] = 3'd2;
      configuration.ref_lane = 3'd2;
      write_config(configuration);
      run_pass("pass with disabled lanes on used slots", cycles);

      // Mending the planted words clears the parity counts at the next start.
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < planted[lane]; index++) begin
          int position;
          position = planted_position(lane, index);
          word = capture.debug_read(3 * lane + position % 3, position / 3);
          debug_write(3 * lane + position % 3, position / 3, bank_word(word[35:0]));
        end
      end

      // COMMANDS DURING A PASS
      write_config(base_config);
      ready_hold_low = 1'b1;
      start(0);
      configuration = base_config;
      configuration.weight[0] = 8'd200;
      configuration.slot_of_lane[3] = 3'd4;
      write_config(configuration);
      start(3);
      for (int slot = 0; slot < LANES; slot++) arm(slot, 7);
      arm(4, 0);
      queue_record(channel.record(40, 0.0, 1.0, 0.0, 1.0), 200);
      debug_read(5, 10, word);
      debug_write(8, 46, bank_word(36'(random.next())));
      expect_bank_word(8, 46, "debug write into a slot that the pass reads");
      expect_bank_word(3, 12, "debug read of a slot that the pass reads");
      debug_write(13, 2, bank_word(36'(random.next())));
      expect_bank_word(13, 2, "debug read of the slot being captured");
      capture_drain();
      expect_record(4);
      // Lanes read word 140 of slot 2 long after the debug write, so the pass sees the new word.
      pass_model.run_capture(shadow_config, capture);
      expected_pairs = pass_model.pairs;
      ready_hold_low = 1'b0;
      finish_pass("pass with commands and debug accesses", cycles);
      for (int lane = 0; lane < LANES; lane++) expect_reg(ADDR_PARITY + 12'(4 * lane), 32'h0, $sformatf("PARITY[%0d] after mending", lane));

      // ABORT WITH A PAIR OFFERED
      write_config(base_config);
      ready_hold_low = 1'b1;
      start(0);
      core_cycles(200);
      check(transfers.size() == 0, "pairs while so_ready is low");
      abort_command();
      expect_status((1 << ST_BUSY) | (1 << ST_DONE), (1 << ST_DONE), "after an abort");
      core_cycles(50);
      ready_hold_low = 1'b0;
      core_cycles(100);
      check(transfers.size() == 1, $sformatf("%0d pairs after an abort with one offered", transfers.size()));
      void'(compare_pairs("offered pair after an abort", 0, transfers.size()));

      // ABORT WITH so_ready TOGGLING, THEN HIGH
      for (int toggling = 1; toggling >= 0; toggling--) begin
        ready_permille = toggling ? 400 : 1000;
        start(0);
        wait_transfers(60, 3000, "pairs before an abort");
        abort_command();
        delivered = transfers.size();
        core_cycles(100);
        check(transfers.size() <= delivered + 1, "more than the offered pair after an abort");
        void'(compare_pairs("pairs up to an abort", 0, transfers.size()));
      end
      ready_permille = 1000;

      // The pass after an abort starts with so_first.
      run_pass("pass after an abort", cycles);
    endtask

    // RANDOM CONFIGURATIONS
    // Samples alternate between the two values, the first sample of each word taking the first.
    function automatic data_array_t constant_record(int words, int first, int second);
      data_array_t result;
      sample_t     samples [6];
      result = new[words];
      for (int index = 0; index < 6; index++) samples[index] = sample_t'(index % 2 ? second : first);
      foreach (result[word]) result[word] = word_of_samples(samples);
      return result;
    endfunction

    task automatic test_random();
      mrc_config_t configuration;
      read_channel channel;
      longint      cycles;
      int          words;
      int          limits [4];

      initial_reset();
      channel = new(longint'(seed) * 7 + 1, 6 * 400);
      for (int pass = 0; pass < 3; pass++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          words = random.range(20, 260);
          if (random.chance(250)) begin
            load_slot(slot, channel.noise_record(words), 100);
          end else begin
            load_slot(slot, channel.record(words, 2.0 * channel.random.uniform() - 1.0, 0.5 + 2.0 * channel.random.uniform(),
                                           400.0 * channel.random.uniform() - 200.0, 3.0 * channel.random.uniform()), 100);
          end
        end
        configuration = random_config(6'b111111);
        write_config(configuration);
        ready_permille = random.chance(500) ? 1000 : random.range(200, 900);
        start(0);
        finish_pass($sformatf("random pass %0d", pass), cycles, 20000);
        ready_permille = 1000;
        $display("random pass %0d: lanes %b, reference %0d, %0d pairs in %0d cycles", pass, configuration.lane_enable,
                 configuration.ref_lane, expected_pairs.size(), cycles);
      end

      // WEAK SIGNAL
      // With weights of a few units the detector sees little more than noise, so its survivors stay apart for
      // many steps and the reliabilities come from competitors of every rank. Under this target the nearest
      // competitor that differs from the winner is often the third one, behind two that agree with it.
      for (int slot = 0; slot < LANES; slot++) begin
        load_slot(slot, channel.record(WEAK_WORDS, 2.0 * channel.random.uniform() - 1.0, 1.0, 0.0, 3.0), 100);
      end
      for (int shift = 0; shift < 3; shift++) begin
        configuration = reset_config();
        configuration.gain_loop_enable = 1'b0;
        configuration.target = {6'(-13), 6'(7), 6'(7), 6'(-15)};
        configuration.rel_shift = 3'(shift);
        for (int lane = 0; lane < LANES; lane++) configuration.weight[lane] = 8'(random.range(2, 6));
        write_config(configuration);
        run_pass($sformatf("pass with a weak signal and REL_SHIFT %0d", shift), cycles);
      end

      // SATURATION
      // Against a reference that alternates between full-scale samples, a lane that reads a constant sees a
      // phase error of one sign in every step, so its integrator and loop filter reach their limits. The lane
      // whose loop runs fast gets a longer record, so that it does not run out of samples first.
      load_slot(0, constant_record(SATURATION_WORDS, 31, -32));
      load_slot(1, constant_record(SATURATION_WORDS, 31, 31));
      load_slot(2, constant_record(SATURATION_WORDS * 3 / 2, -32, -32));
      load_slot(3, channel.record(SATURATION_WORDS, 0.45, 3.0, 300.0, 2.0));
      configuration = reset_config();
      configuration.kp = 3'd0;
      configuration.ki = 4'd0;
      configuration.gain_loop_enable = 1'b0;
      write_config(configuration);
      run_pass("pass with the timing loops at their limits", cycles);

      // Clipped records in phase, with full weights and gains, drive the combiner to its limits, and a zero
      // gain target then drives the gains to 0.
      for (int slot = 0; slot < LANES; slot++) load_slot(slot, channel.record(200, 0.05 * slot, 3.0, 0.0, 1.0));
      configuration = reset_config();
      configuration.gain_loop_enable = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        configuration.weight[lane] = 8'd255;
        configuration.gain[lane] = 12'd4095;
      end
      write_config(configuration);
      pass_model.keep_traces = 1'b1;
      start(0);
      pass_model.keep_traces = 1'b0;
      limits = '{default: 0};
      for (int k = 0; k < pass_model.steps; k++) begin
        if (pass_model.step_traces[k].s0 == 511) limits[0]++;
        if (pass_model.step_traces[k].s0 == -511) limits[1]++;
        if (pass_model.step_traces[k].s1 == 511) limits[2]++;
        if (pass_model.step_traces[k].s1 == -511) limits[3]++;
      end
      $display("combiner limits: s[2k] at +511 in %0d steps and at -511 in %0d, s[2k+1] at +511 in %0d and at -511 in %0d",
               limits[0], limits[1], limits[2], limits[3]);
      check(limits[0] > 0 && limits[1] > 0 && limits[2] > 0 && limits[3] > 0, "bench: the combiner does not reach both limits on both samples");
      finish_pass("pass with the combiner at its limits", cycles);
      configuration.gain_loop_enable = 1'b1;
      configuration.gain_target = 8'd0;
      configuration.kg = 4'd0;
      write_config(configuration);
      run_pass("pass with the gains driven to 0", cycles);
    endtask

  endclass

  // MAIN
  initial begin : main
    bench_steps steps;
    steps = new();
    #0.002;
    fork
      begin
        #(test_name == "workload" ? 90000.0 : 70000.0);
        fatal("watchdog: the run did not end in time");
      end
    join_none
    case (test_name)
      "workload": steps.test_workload();
      "rotation": steps.test_rotation();
      "timing_loop": steps.test_timing_loop();
      "backpressure": steps.test_backpressure();
      "core_reset": steps.test_core_reset();
      "fabric_reset": steps.test_fabric_reset();
      "errors": steps.test_errors();
      "random": steps.test_random();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    steps.ahb_flush();
    steps.core_cycles(20);
    check(!pass_running, "bench: a pass left running");
    finish_run($sformatf("passes=%0d pairs=%0d ahb=%0d", passes_checked, pairs_checked, ahb_transfers));
  end

endmodule
