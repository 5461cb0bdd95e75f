`timescale 1ns / 1fs

// Self-checking top-level testbench of the tag-matching engine.
// The bench plays both network ports and host software. It works out from the ports the order in
// which the arbiter accepts operations, feeds the reference model in that order, and compares every
// result and record with it.
module tmu_tb;
  import tmu_pkg::*;
  import tmu_model_pkg::*;
  import tmu_tb_pkg::*;

  // contexts that keep the traffic classes apart
  localparam bit [15:0] CTX_POOL = 16'h0100;
  localparam bit [15:0] CTX_MISS = 16'h0bad;
  localparam bit [15:0] CTX_FAMILY = 16'h0200;
  localparam bit [15:0] CTX_LONG = 16'h0300;
  localparam bit [15:0] CTX_DIRECT = 16'h0400;

  // ready modes
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  // The respin changes two things at the ports: a post that has lost its bank to a lookup eight
  // cycles in a row wins the next one, and sts_ecc_corr reports corrected reads. Its bench sets this.
  localparam bit RESPIN = 1'b0;
  localparam int POST_LOSSES = 8;

  // a post counts as accepted once this many later posts have passed the port
  localparam int SETTLE_FOLLOWERS = 4;
  localparam int SETTLE_CYCLES = 100;

  real period_ns = 1.0666667;
  real host_period_ns = 1.4285714;
  logic clk = 1'b0;
  logic hst_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hst_rst_n = 1'b0;

  logic lkp_valid = 1'b0;
  logic lkp_ready;
  logic [127:0] lkp_data = '0;
  logic pst_valid = 1'b0;
  logic pst_ready;
  logic [127:0] pst_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic [3:0] sts_ecc_corr;
  logic sts_ecc_fatal;
  logic hst_rec_valid;
  logic hst_rec_ready = 1'b0;
  logic [95:0] hst_rec_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hst_clk(hst_clk),
    .hst_rst_n(hst_rst_n),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_data(lkp_data),
    .pst_valid(pst_valid),
    .pst_ready(pst_ready),
    .pst_data(pst_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .sts_ecc_corr(sts_ecc_corr),
    .sts_ecc_fatal(sts_ecc_fatal),
    .hst_rec_valid(hst_rec_valid),
    .hst_rec_ready(hst_rec_ready),
    .hst_rec_data(hst_rec_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(host_period_ns / 2.0) hst_clk = ~hst_clk;

  // bench state
  tmu_scoreboard board;
  tmu_random rng;
  tmu_random ready_rng;
  tmu_random host_rng;
  string test_name = "";
  bit verbose = 1'b0;
  int cycle = 0;
  bit running = 1'b0;
  bit [9:0] hash_seed = '0;
  int next_msg = 1;
  int next_handle = 1;
  int key_serial = 0;

  typedef struct {
    logic [127:0] data;
    bit fill_generation;
    int not_before;
  } send_t;

  typedef struct {
    int handshake;
    logic [127:0] data;
  } pending_t;

  typedef struct {
    int index;
    int handshake;
    int fed;
    bit kept;
    logic [127:0] data;
  } post_info_t;

  send_t lkp_queue[$];
  send_t pst_queue[$];
  bit lkp_showing = 1'b0;
  bit pst_showing = 1'b0;
  pending_t lkp_pending[$];
  pending_t pst_pending[$];
  int lkp_handshake_cycle[$];
  post_info_t post_info[int];
  int post_handshakes = 0;
  int lookup_handshakes = 0;
  int idle_cycles = 0;
  int post_losses = 0;
  int recent_quiet_ops[$];
  int lookups_fed = 0;
  int results_seen = 0;
  int misses_sent = 0;
  int miss_results = 0;
  logic [63:0] result_by_msg[int];
  // lookups fed ahead of each fence record not yet read
  int fence_lookups[$];
  int latency_max = 0;
  logic [63:0] last_result = '0;
  int last_latency = 0;
  int res_mode = READY_HIGH;
  int host_mode = READY_LOW;

  // reset tracking
  bit rst_prev = 1'b0;
  int core_reset_cycles = 0;
  int host_reset_cycles = 0;
  bit initial_resync = 1'b1;

  // The core sees hst_rst_n through a two-flop synchronizer, so the ports may still take a word
  // at the first two clk edges that sample it low, and the arbiter may still grant at them.
  localparam int HOST_RESET_OPEN_EDGES = 2;

  // first edge and ready at the open edges of the latest host reset
  int host_reset_first_edge = -1;
  bit [HOST_RESET_OPEN_EDGES-1:0] host_reset_lkp_open;
  bit [HOST_RESET_OPEN_EDGES-1:0] host_reset_pst_open;

  // host software
  int host_reads = 0;
  int records_read = 0;
  int rejects_read = 0;
  int fences_read = 0;
  int resyncs_read = 0;
  int resync_read_cycle = 0;
  bit [RESYNC_NUMBER_BITS-1:0] resync_read = '0;
  logic [95:0] last_record = '0;
  logic [95:0] last_reject = '0;
  int fence_read_cycle = 0;
  int host_reset_host_cycles = 0;
  int core_reset_host_cycles = 0;

  // measurement window
  int window_start = -1;
  int window_end = -1;
  int window_lookups = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;

  // last miss and last post in each set, to keep posts clear of unread records
  int miss_cycle[BANKS * SETS];
  int post_cycle[BANKS * SETS];

  bit failed = 1'b0;

  // A failure is reported by a process of its own, because the simulator copies a function's
  // body into every place that calls it, and the bench calls this one from hundreds of places.
  string failure = "";
  int failure_cycle = 0;

  function automatic void fail(string what);
    if (failed) return;
    failed = 1'b1;
    failure = what;
    failure_cycle = cycle;
  endfunction

  initial begin
    wait (failed);
    $display("ports: lkp valid %b ready %b, pst valid %b ready %b, res valid %b ready %b, rec valid %b ready %b",
             lkp_valid, lkp_ready, pst_valid, pst_ready, res_valid, res_ready, hst_rec_valid, hst_rec_ready);
    $display("bench: %0d lookups and %0d posts queued, %0d and %0d waiting, %0d results and %0d records due, %0d read",
             lkp_queue.size(), pst_queue.size(), lkp_pending.size(), pst_pending.size(),
             board.main().results.size(), board.main().records.size(), host_reads);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, failure_cycle, failure);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // core clock: monitor, arbiter prediction, checks, drivers

  always @(posedge clk) begin
    cycle++;
    core_edge();
  end

  task automatic core_edge();
    // resets
    if (!rst_n) begin
      if (rst_prev && running) begin
        board.core_reset();
        lkp_pending.delete();
        pst_pending.delete();
        lkp_handshake_cycle.delete();
        recent_quiet_ops.delete();
        fence_lookups.delete();
        lookups_fed = 0;
        results_seen = 0;
        idle_cycles = 0;
      end
      core_reset_cycles++;
    end else begin
      if (!rst_prev) begin
        running = 1'b1;
        board.resync(CAUSE_CORE_RESET, initial_resync);
        initial_resync = 1'b0;
      end
      core_reset_cycles = 0;
    end
    rst_prev = rst_n;

    if (!hst_rst_n) begin
      host_reset_cycles++;
      if (host_reset_cycles == 1) host_reset_first_edge = cycle;
      if (host_reset_cycles <= HOST_RESET_OPEN_EDGES) begin
        host_reset_lkp_open[host_reset_cycles - 1] = lkp_ready === 1'b1;
        host_reset_pst_open[host_reset_cycles - 1] = pst_ready === 1'b1;
      end
    end else begin
      if (host_reset_cycles != 0 && running && rst_n) begin
        board.host_reset_resync();
        fence_lookups.delete();
      end
      host_reset_cycles = 0;
    end

    if (running) begin
      monitor_ports();
      if (rst_n) predict_arbiter();
      if (rst_n) check_corrected_flags();
    end

    drive_ports();
  endtask

  // a flag may rise only after a corrected read in its bank, and must rise soon after one
  int corrected_since[BANKS];

  task automatic check_corrected_flags();
    if (!RESPIN) begin
      if (sts_ecc_corr !== 4'b0000) fail($sformatf("sts_ecc_corr %b in the base revision", sts_ecc_corr));
      return;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (!board.main().corrected_read[b]) begin
        corrected_since[b] = -1;
        if (sts_ecc_corr[b] !== 1'b0) fail($sformatf("sts_ecc_corr[%0d] set with no corrected read", b));
      end else begin
        if (corrected_since[b] < 0) corrected_since[b] = cycle;
        if (cycle - corrected_since[b] > 20 && sts_ecc_corr[b] !== 1'b1)
          fail($sformatf("sts_ecc_corr[%0d] not set after a corrected read", b));
      end
    end
  endtask

  task automatic monitor_ports();
    bit host_closed = host_reset_cycles > HOST_RESET_OPEN_EDGES;
    bit closed = core_reset_cycles >= 1 || host_closed;

    if (rst_n && host_closed && (lkp_ready !== 1'b0 || pst_ready !== 1'b0))
      fail($sformatf("lkp_ready %b and pst_ready %b at clk edge %0d of a host reset", lkp_ready, pst_ready,
                     host_reset_cycles));

    if (!rst_n) begin
      if (closed && (lkp_valid && lkp_ready === 1'b1 || pst_valid && pst_ready === 1'b1))
        fail("transfer accepted while the core is in reset");
    end else if (lkp_valid && lkp_ready === 1'b1) begin
      if (closed) fail($sformatf("lookup accepted at clk edge %0d of a host reset", host_reset_cycles));
      lkp_pending.push_back('{cycle, lkp_data});
      lkp_handshake_cycle.push_back(cycle);
      lookup_handshakes++;
      if (cycle >= window_start && cycle < window_end) window_lookups++;
      void'(lkp_queue.pop_front());
      lkp_showing = 1'b0;
    end

    if (rst_n && pst_valid && pst_ready === 1'b1) begin
      if (closed) fail($sformatf("post accepted at clk edge %0d of a host reset", host_reset_cycles));
      pst_pending.push_back('{cycle, pst_data});
      if (pst_data[PST_OPC_MSB -: 2] != OPC_CONFIG) begin
        post_info_t p;
        p.index = post_handshakes;
        p.handshake = cycle;
        p.fed = -1;
        p.kept = 0;
        p.data = pst_data;
        post_info[int'(pst_data[PST_HANDLE_MSB -: HANDLE_BITS])] = p;
      end
      post_handshakes++;
      void'(pst_queue.pop_front());
      pst_showing = 1'b0;
    end

    if (core_reset_cycles >= 1 && res_valid !== 1'b0) fail("res_valid while the core is in reset");
    if (core_reset_cycles >= 1 && sts_ecc_fatal !== 1'b0) fail("sts_ecc_fatal while the core is in reset");
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      int lat;
      if (lookups_fed == results_seen && lkp_pending.size() != 0) feed_lookup();
      if (verbose) $display("%0d: result %s", cycle, show_result(res_data));
      if (!board.check_result(res_data)) fail(board.why);
      results_seen++;
      if (!res_data[RES_HIT]) miss_results++;
      if (res_data[RES_FATAL] && sts_ecc_fatal !== 1'b1) fail("result carries bit 16 before sts_ecc_fatal is set");
      last_result = res_data;
      result_by_msg[int'(res_data[RES_MSG_MSB -: MSG_BITS])] = res_data;
      if (lkp_handshake_cycle.size() == 0) fail("result with no lookup outstanding");
      lat = cycle - lkp_handshake_cycle.pop_front();
      if (lat > latency_max) latency_max = lat;
      last_latency = lat;
    end

    if (cycle == window_start) window_start_time = $realtime;
    if (cycle == window_end) window_end_time = $realtime;
  endtask

  // The arbiter sees an operation one cycle after its handshake. A lookup goes first, an exact post
  // waits while the lookup of the same cycle needs its bank, and a configuration write waits until
  // nothing has been accepted for DRAIN_CYCLES while it holds back every lookup. A fence write also
  // waits until every result has been transferred. The credits that the ports cannot see are not
  // modelled, so an operation is taken at the latest when a third one is behind it, because each
  // port buffers two. Tests keep interacting lookups and posts far enough apart that the remaining
  // error does not change an outcome.
  task automatic predict_arbiter();
    tmu_model m = board.main();
    bit lkp_head = lkp_pending.size() != 0 && lkp_pending[0].handshake < cycle;
    bit pst_head = pst_pending.size() != 0 && pst_pending[0].handshake < cycle;
    bit head_config = pst_head && pst_pending[0].data[PST_OPC_MSB -: 2] == OPC_CONFIG;
    bit take_lookup = 0;
    bit take_post = 0;
    bit [1:0] lookup_bank = '0;
    bit lost_bank = 0;

    // From the third edge of a host reset the arbiter grants nothing until the resync, and the
    // words still waiting at the ports are accepted after it.
    if (!hst_rst_n && host_reset_cycles > HOST_RESET_OPEN_EDGES) begin
      idle_cycles = 0;
      post_losses = 0;
      return;
    end

    if (lkp_head && m.enable && !head_config
        && (lookups_fed - results_seen < RESULT_FIFO_DEPTH && acknowledge_credits_used() < ACK_CREDITS
            || lkp_pending.size() > 2)) begin
      take_lookup = 1;
      lookup_bank = key_bank(lookup_key(lkp_pending[0].data), m.seed);
    end

    if (head_config) begin
      take_post = !take_lookup && idle_cycles >= DRAIN_CYCLES
                  && (!pst_pending[0].data[CFG_FENCE] || lookups_fed == results_seen);
    end else if (pst_head) begin
      logic [127:0] d = pst_pending[0].data;
      bit [1:0] opcode = d[PST_OPC_MSB -: 2];
      bit exact = post_is_exact(d);
      take_post = 1;
      if (exact && take_lookup && key_bank(post_key(d), m.seed) == lookup_bank) begin
        if (RESPIN && post_losses >= POST_LOSSES) take_lookup = 0;
        else begin
          take_post = 0;
          lost_bank = 1;
        end
      end
      if (pst_pending.size() > 2) take_post = 1;
    end

    if (take_lookup) feed_lookup();
    if (take_post) feed_post();

    post_losses = lost_bank && !take_post ? post_losses + 1 : 0;
    idle_cycles = take_lookup || take_post ? 0 : idle_cycles + 1;
  endtask

  task automatic feed_lookup();
    pending_t p = lkp_pending.pop_front();
    bit [7:0] made = board.main().gen_count;
    if (verbose) $display("%0d: lookup key %h msg %0h (port %0d)", cycle, lookup_key(p.data), p.data[LKP_MSG_MSB -: MSG_BITS], p.handshake);
    if (!board.lookup(p.data, cycle)) fail(board.why);
    lookups_fed++;
    if (board.main().gen_count == made) recent_quiet_ops.push_back(cycle);
  endtask

  task automatic feed_post();
    pending_t p = pst_pending.pop_front();
    bit [7:0] made = board.main().gen_count;
    if (verbose) $display("%0d: post %h (port %0d)", cycle, p.data, p.handshake);
    if (!board.post(p.data, cycle)) fail(board.why);
    if (p.data[PST_OPC_MSB -: 2] == OPC_CONFIG && p.data[CFG_FENCE] && board.main().gen_count != made)
      fence_lookups.push_back(lookups_fed);
    if (board.main().gen_count == made) recent_quiet_ops.push_back(cycle);
    if (verbose && p.data[PST_OPC_MSB -: 2] != OPC_CONFIG)
      $display("%0d:   kept %0b reason %0d, list %0d, %0d orders open", cycle, board.main().last_kept,
               board.main().last_reason, board.main().list.size(), board.branch.size());
    if (p.data[PST_OPC_MSB -: 2] != OPC_CONFIG) begin
      int h = int'(p.data[PST_HANDLE_MSB -: HANDLE_BITS]);
      if (post_info.exists(h)) begin
        post_info[h].fed = cycle;
        post_info[h].kept = board.main().last_kept;
      end
    end
  endtask

  // Acknowledge credits held by lookups: records not yet acknowledged, and operations that will
  // make none but have not finished yet. An operation finishes about ten cycles after acceptance.
  function automatic int acknowledge_credits_used();
    while (recent_quiet_ops.size() != 0 && cycle - recent_quiet_ops[0] > 10) void'(recent_quiet_ops.pop_front());
    return board.main().unacked() + recent_quiet_ops.size();
  endfunction

  task automatic drive_ports();
    if (!lkp_showing && lkp_queue.size() != 0 && lkp_queue[0].not_before <= cycle) begin
      lkp_showing = 1'b1;
      lkp_valid <= 1'b1;
      lkp_data <= lkp_queue[0].data;
    end else if (!lkp_showing) begin
      lkp_valid <= 1'b0;
    end

    if (!pst_showing && pst_queue.size() != 0 && pst_queue[0].not_before <= cycle) begin
      logic [127:0] d = pst_queue[0].data;
      if (pst_queue[0].fill_generation) d[PST_GEN_MSB -: GEN_BITS] = host_reads[7:0];
      pst_showing = 1'b1;
      pst_valid <= 1'b1;
      pst_data <= d;
    end else if (!pst_showing) begin
      pst_valid <= 1'b0;
    end

    case (res_mode)
      READY_LOW: res_ready <= 1'b0;
      READY_HIGH: res_ready <= 1'b1;
      READY_RANDOM: res_ready <= ready_rng.chance(50);
      default: res_ready <= ~res_ready;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // host clock: software reads records

  // the block needs hst_rst_n low for at least two hst_clk cycles
  realtime host_reset_fall = 0;

  always @(negedge hst_rst_n) host_reset_fall = $realtime;

  always @(posedge hst_rst_n) begin
    if (running && $realtime - host_reset_fall < 2.0 * host_period_ns)
      fail($sformatf("hst_rst_n released %0.3f ns after it fell", $realtime - host_reset_fall));
  end

  always @(posedge hst_clk) begin
    if (!hst_rst_n) host_reset_host_cycles++;
    else host_reset_host_cycles = 0;
    if (!rst_n) core_reset_host_cycles++;
    else core_reset_host_cycles = 0;

    if (running && core_reset_host_cycles >= 1 && hst_rec_valid !== 1'b0)
      fail("hst_rec_valid while the core is in reset");

    if (running && host_reset_host_cycles >= 1 && hst_rec_valid !== 1'b0)
      fail("hst_rec_valid while the host side is in reset");

    if (running && hst_rst_n && hst_rec_valid === 1'b1 && hst_rec_ready) begin
      if (verbose) $display("%0d: record %s", cycle, show_record(hst_rec_data));
      if (!board.check_record(hst_rec_data)) fail(board.why);
      last_record = hst_rec_data;
      records_read++;
      case (hst_rec_data[REC_KIND_MSB -: 2])
        REC_RESYNC: begin
          if (board.results_due()) fail("resync record read while results of earlier lookups are still due");
          host_reads = 1;
          resyncs_read++;
          resync_read = hst_rec_data[REC_RESYNC_NUMBER_MSB -: RESYNC_NUMBER_BITS];
          resync_read_cycle = cycle;
        end
        REC_REJECT: begin
          host_reads++;
          rejects_read++;
          last_reject = hst_rec_data;
        end
        REC_FENCE: begin
          if (fence_lookups.size() == 0) fail("fence record with no fence write fed");
          else if (results_seen < fence_lookups.pop_front())
            fail("fence record read while results of lookups ahead of the fence write are still due");
          host_reads++;
          fences_read++;
          fence_read_cycle = cycle;
        end
        default: host_reads++;
      endcase
    end

    if (!hst_rst_n) hst_rec_ready <= 1'b0;
    else case (host_mode)
      READY_LOW: hst_rec_ready <= 1'b0;
      READY_HIGH: hst_rec_ready <= 1'b1;
      READY_RANDOM: hst_rec_ready <= host_rng.chance(50);
      default: hst_rec_ready <= ~hst_rec_ready;
    endcase
  end

  // ---------------------------------------------------------------------------
  // stimulus helpers; tests act at the falling edge of clk

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit [21:0] new_handle();
    next_handle++;
    return 22'(next_handle);
  endfunction

  function automatic bit [63:0] fresh_key(bit [15:0] ctx, bit [1:0] bank, bit [7:0] set);
    key_serial++;
    return aimed_key(ctx, rng.next() >> 16, 22'(key_serial), bank, set, hash_seed);
  endfunction

  function automatic bit [63:0] random_key(bit [15:0] ctx);
    return fresh_key(ctx, 2'(rng.below(BANKS)), 8'(rng.below(SETS)));
  endfunction

  function automatic int bank_set(bit [63:0] key);
    return key_bank(key, hash_seed) * SETS + key_set(key, hash_seed);
  endfunction

  function automatic void send_lookup(bit [63:0] key, int at = 0);
    send_t s;
    s.data = lookup_word(key, 22'(next_msg));
    s.fill_generation = 0;
    s.not_before = at;
    next_msg++;
    lkp_queue.push_back(s);
  endfunction

  function automatic void send_lookup_word(logic [127:0] d);
    send_t s;
    s.data = d;
    s.fill_generation = 0;
    s.not_before = 0;
    lkp_queue.push_back(s);
  endfunction

  function automatic void send_post_word(logic [127:0] d, bit fill_generation, int at = 0);
    send_t s;
    s.data = d;
    s.fill_generation = fill_generation;
    s.not_before = at;
    pst_queue.push_back(s);
  endfunction

  function automatic void send_exact(bit [63:0] key, bit [21:0] handle, int at = 0);
    post_cycle[bank_set(key)] = cycle;
    send_post_word(post_word(OPC_POST, 0, key, handle, '1), 1, at);
  endfunction

  function automatic void send_wild(bit [63:0] key, bit [21:0] handle, bit anysrc, bit [31:0] mask, int at = 0);
    send_post_word(post_word(anysrc ? OPC_POST_ANY : OPC_POST, 0, key, handle, mask), 1, at);
  endfunction

  function automatic void send_miss(int at = 0);
    bit [63:0] key;
    for (int tries = 0; tries < 16; tries++) begin
      key = random_key(CTX_MISS);
      if (cycle - post_cycle[bank_set(key)] > 400) break;
    end
    miss_cycle[bank_set(key)] = cycle;
    misses_sent++;
    send_lookup(key, at);
  endfunction

  task automatic wait_sent(int limit = 20000);
    int start = cycle;
    while (lkp_queue.size() != 0 || pst_queue.size() != 0 || lkp_showing || pst_showing) begin
      if (cycle - start > limit) fail("operations not accepted at the ports");
      step();
    end
  endtask

  // everything accepted, fed and answered; records too when the host is reading
  // The two long waits below each run in a process of their own and are called through a flag,
  // for the reason given at fail.
  bit quiet_wanted = 1'b0;
  int quiet_extra = 0;
  int quiet_limit = 0;

  task automatic wait_quiet(int extra = 8, int limit = 20000);
    quiet_extra = extra;
    quiet_limit = limit;
    quiet_wanted = 1'b1;
    wait (!quiet_wanted);
  endtask

  initial forever begin
    int start;
    wait (quiet_wanted);
    start = cycle;
    wait_sent(quiet_limit);
    while (lkp_pending.size() != 0 || pst_pending.size() != 0 || board.results_due()
           || (host_mode != READY_LOW && board.records_due())) begin
      if (cycle - start > quiet_limit)
        fail($sformatf("outputs missing: %0d results and %0d records still due",
                       board.main().results.size(), board.main().records.size()));
      step();
    end
    step(quiet_extra);
    quiet_wanted = 1'b0;
  end

  // a configuration write waits for the block to drain; lookups stay away until it has surely gone
  bit config_wanted = 1'b0;

  task automatic send_config(logic [127:0] d);
    send_post_word(d, 0);
    config_wanted = 1'b1;
    wait (!config_wanted);
  endtask

  initial forever begin
    int start;
    wait (config_wanted);
    start = cycle;
    while (pst_queue.size() != 0 || pst_showing) begin
      if (cycle - start > 20000) fail("configuration write not taken at the post port");
      step();
    end
    step(2 * DRAIN_CYCLES + 8);
    config_wanted = 1'b0;
  end

  task automatic acknowledge();
    send_config(config_ack(host_reads[7:0], resync_read));
  endtask

  task automatic start_up(bit [9:0] seed);
    res_mode = READY_HIGH;
    host_mode = READY_HIGH;
    step(12);
    hst_rst_n = 1'b1;
    step(6);
    rst_n = 1'b1;
    wait_resync();
    hash_seed = seed;
    send_config(config_resume(host_reads[7:0], seed, resync_read));
  endtask

  // A word offered while the block is in reset is taken once ready rises at the 19th clk edge
  // after the reset ends, or the 20th when the release is close to an edge.
  task automatic wait_port_open(bit lookup_port, int released);
    int taken = lookup_port ? lookup_handshakes : post_handshakes;
    while ((lookup_port ? lookup_handshakes : post_handshakes) == taken) begin
      if (cycle - released > 22) fail($sformatf("%s port still closed 22 cycles after the reset", lookup_port ? "lookup" : "post"));
      step();
    end
    if (cycle - released < 20)
      fail($sformatf("%s port open %0d cycles after the reset", lookup_port ? "lookup" : "post", cycle - released));
  endtask

  task automatic wait_resync(int limit = 2000);
    int start = cycle;
    int resyncs_before = resyncs_read;
    while (resyncs_read == resyncs_before) begin
      if (cycle - start > limit) fail("no resync record after reset");
      step();
    end
  endtask

  // pool of exact receives that lookups can aim at
  int pool[$];

  function automatic bit settled(int h);
    if (!post_info.exists(h) || post_info[h].fed < 0) return 0;
    return post_handshakes - 1 - post_info[h].index >= SETTLE_FOLLOWERS || cycle - post_info[h].handshake >= SETTLE_CYCLES;
  endfunction

  // a settled, kept receive from near the front of the pool, or -1
  function automatic int take_target();
    for (int i = 0; i < pool.size() && i < 24; i++) begin
      int h = pool[i];
      if (post_info.exists(h) && post_info[h].fed >= 0 && !post_info[h].kept) begin
        pool.delete(i);
        i--;
        continue;
      end
      if (settled(h)) begin
        pool.delete(i);
        return h;
      end
    end
    return -1;
  endfunction

  bit [63:0] handle_key[int];

  function automatic int pending_to(int set_index);
    int n = 0;
    foreach (pst_queue[i])
      if (post_is_exact(pst_queue[i].data) && bank_set(post_key(pst_queue[i].data)) == set_index) n++;
    foreach (pst_pending[i])
      if (post_is_exact(pst_pending[i].data) && bank_set(post_key(pst_pending[i].data)) == set_index) n++;
    return n;
  endfunction

  // Posts go to sets with two free ways and no recent miss, so none spills or finds an unread record.
  function automatic bit pool_post(int at = 0, int avoid_bank = -1);
    for (int tries = 0; tries < 16; tries++) begin
      int b = rng.below(BANKS);
      int s = rng.below(SETS);
      int set_index = b * SETS + s;
      if (b == avoid_bank) continue;
      if (board.main().occupancy(b, s) + pending_to(set_index) > WAYS - 2) continue;
      if (cycle - miss_cycle[set_index] < 400) continue;
      begin
        bit [63:0] key = fresh_key(CTX_POOL, 2'(b), 8'(s));
        bit [21:0] h = new_handle();
        handle_key[int'(h)] = key;
        send_exact(key, h, at);
        pool.push_back(int'(h));
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit pool_lookup(int at = 0);
    int h = take_target();
    if (h < 0) return 0;
    send_lookup(handle_key[h], at);
    return 1;
  endfunction

  function automatic bit host_caught_up();
    return host_reads[7:0] == board.main().gen_count && !board.records_due();
  endfunction

  // After an unexpected reject, posting stops until software has read every record. Software then
  // posts the rejected receive and every later one of its own again, in their order.
  int rejects_handled = 0;
  int repost_from = 0;

  task automatic hold_after_reject();
    int again[int];
    if (rejects_read == rejects_handled && board.main().posts_rejected == rejects_handled) return;
    wait_sent();
    while (pst_pending.size() != 0 || !host_caught_up()) step();
    step(8);
    rejects_handled = board.main().posts_rejected;
    foreach (post_info[h])
      if (post_info[h].index >= repost_from && post_info[h].fed >= 0 && !post_info[h].kept && handle_key.exists(h))
        again[post_info[h].index] = h;
    repost_from = post_handshakes;
    foreach (again[i]) begin
      int h = again[i];
      for (int j = pool.size() - 1; j >= 0; j--) if (pool[j] == h) pool.delete(j);
      send_exact(handle_key[h], 22'(h));
      pool.push_back(h);
    end
  endtask

  // after a resync and its resume, software posts every receive that it still holds open
  task automatic repost_open();
    int open[$] = pool;
    pool.delete();
    foreach (open[i]) begin
      send_exact(handle_key[open[i]], 22'(open[i]));
      pool.push_back(open[i]);
      while (pst_queue.size() > 2) step();
    end
  endtask

  // ---------------------------------------------------------------------------
  // tests

  // Misses and wildcard reposts take turns: a wildcard repost is stale while any record is unread,
  // and a post can wait at its port long after it was queued.
  task automatic test_workload();
    int families = 4;
    int family_handle[4];
    int family_state[4];
    int base;
    int lookups_planned = 0;
    int window = 12000;
    int lookup_total;
    int phase_length = 480;
    int skipped = 0;
    real mlps;

    start_up(10'h2a5);
    for (int i = 0; i < 1024; i++) begin
      bit [63:0] key = fresh_key(CTX_POOL, 2'(i % BANKS), 8'(i / BANKS));
      bit [21:0] h = new_handle();
      handle_key[int'(h)] = key;
      send_exact(key, h);
      pool.push_back(int'(h));
      while (pst_queue.size() > 2) step();
    end
    for (int f = 0; f < families; f++) begin
      family_handle[f] = int'(new_handle());
      send_wild({CTX_FAMILY + 16'(f), 48'h0}, 22'(family_handle[f]), 1, 32'h0);
      family_state[f] = 0;
    end
    wait_quiet(16);

    base = cycle + 4;
    window_start = base + 24;
    window_end = window_start + window;
    lookup_total = (window + 60) * 5 / 6;
    while (lookups_planned < lookup_total) begin
      bit miss_phase = ((cycle - base) / phase_length) % 2 == 0;
      bit repost_open = !miss_phase && (cycle - base) % phase_length < phase_length / 2
                        && misses_sent == miss_results && host_caught_up();

      // lookups, five in six cycles
      while (lkp_queue.size() < 2 && lookups_planned < lookup_total) begin
        int at = base + lookups_planned * 6 / 5;
        int roll = rng.below(100);
        int f = rng.below(families);
        if (miss_phase && roll < 2) send_miss(at);
        else if (roll < 4 && family_state[f] == 0 && settled(family_handle[f])) begin
          send_lookup({CTX_FAMILY + 16'(f), 16'(rng.next()), 32'(rng.next())}, at);
          family_state[f] = 1;
        end else if (!pool_lookup(at)) skipped++;
        lookups_planned++;
      end

      // posts, offered in every cycle
      hold_after_reject();
      while (pst_queue.size() < 2) begin
        bit reposted = 0;
        for (int f = 0; f < families && !reposted; f++) begin
          if (family_state[f] == 1 && repost_open) begin
            family_handle[f] = int'(new_handle());
            send_wild({CTX_FAMILY + 16'(f), 48'h0}, 22'(family_handle[f]), 1, 32'h0);
            family_state[f] = 0;
            reposted = 1;
          end
        end
        if (!reposted && !pool_post()) break;
      end
      step();
    end
    wait_quiet(16);

    mlps = window_lookups * 1000.0 / (window_end_time - window_start_time);
    $display("FIGURE lookup_mlps %0.2f", mlps);
    $display("FIGURE activity_from_ns %0.1f", window_start_time + 4000.0);
    $display("FIGURE activity_to_ns %0.1f", window_start_time + 7000.0);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("workload: %0d lookups in the window, %0d hits, %0d misses, %0d posts kept, %0d lookup slots without a target",
             window_lookups, board.main().lookups_hit, board.main().lookups_missed, board.main().posts_kept, skipped);
    if (mlps < 781.0) fail($sformatf("lookup rate %0.2f M/s is below 781", mlps));
    if (latency_max > 12) fail($sformatf("latency %0d cycles is above 12", latency_max));
  endtask

  task automatic test_ordering();
    bit [63:0] k[$];
    bit [21:0] h[$];
    int at;

    start_up(10'h155);

    // the worked example of the interface specification, word for word
    if (config_resume(8'd1, 10'h155, 4'd0) !== 128'h0077_5540_0000_0000_0000_0000_0000_0000)
      fail("the resume write differs from the specification's example");
    if (config_resume(8'd1, 10'h155, 4'd1) !== 128'h0077_5540_0000_0000_0020_0000_0000_0000)
      fail("the resume write for resync 1 differs from the specification's example");
    send_config(config_sequence(24'd7));
    send_post_word(128'h4040_0040_0080_0000_00c1_2345_ffff_ffff, 0);
    wait_quiet();
    send_lookup_word(128'h0001_0002_0000_0003_0000_a800_0000_0000);
    wait_quiet();
    if (last_result !== 64'h0000_a812_3458_0007) fail($sformatf("example result %h", last_result));
    hash_seed = 10'h155;

    // two posts to one set in consecutive cycles, then two lookups of it in consecutive cycles
    k.delete();
    for (int i = 0; i < 2; i++) k.push_back(fresh_key(CTX_DIRECT, 2'd1, 8'h21));
    at = cycle + 2;
    send_exact(k[0], new_handle(), at);
    send_exact(k[1], new_handle(), at + 1);
    wait_quiet();
    at = cycle + 2;
    send_lookup(k[1], at);
    send_lookup(k[0], at + 1);
    wait_quiet();

    // post then lookup of one key in consecutive cycles: the lookup finds it
    k[0] = fresh_key(CTX_DIRECT, 2'd2, 8'h40);
    at = cycle + 2;
    send_exact(k[0], new_handle(), at);
    send_lookup(k[0], at + 1);
    wait_quiet();

    // lookup then post of one key in consecutive cycles: a miss, and the post finds its record
    // unread; a lookup right behind the rejected post does not see it
    k[0] = fresh_key(CTX_DIRECT, 2'd3, 8'h41);
    at = cycle + 2;
    send_lookup(k[0], at);
    send_exact(k[0], 22'h3a0001, at + 1);
    send_lookup(k[0], at + 2);
    wait_quiet();
    send_exact(k[0], 22'h3a0001);
    wait_quiet();
    send_lookup(k[0]);
    wait_quiet();

    // lookup and post of one key in the same cycle: the lookup goes first
    k[0] = fresh_key(CTX_DIRECT, 2'd0, 8'h42);
    at = cycle + 2;
    send_lookup(k[0], at);
    send_exact(k[0], 22'h3a0002, at);
    wait_quiet();
    send_exact(k[0], 22'h3a0002);
    wait_quiet();
    send_lookup(k[0]);
    wait_quiet();

    // same cycle, other banks, and same bank other set (the post waits a cycle)
    k.delete();
    k.push_back(fresh_key(CTX_DIRECT, 2'd0, 8'h50));
    k.push_back(fresh_key(CTX_DIRECT, 2'd1, 8'h51));
    k.push_back(fresh_key(CTX_DIRECT, 2'd2, 8'h52));
    k.push_back(fresh_key(CTX_DIRECT, 2'd2, 8'h53));
    send_exact(k[0], new_handle());
    send_exact(k[2], new_handle());
    wait_quiet();
    at = cycle + 2;
    send_lookup(k[0], at);
    send_exact(k[1], new_handle(), at);
    send_lookup(k[2], at + 1);
    send_exact(k[3], new_handle(), at + 1);
    wait_quiet();
    send_lookup(k[1]);
    send_lookup(k[3]);
    wait_quiet();

    // a bank entry and a wildcard entry both match: the older wins, in both orders
    k[0] = fresh_key(CTX_DIRECT, 2'd1, 8'h60);
    send_exact(k[0], new_handle());
    send_wild(k[0], new_handle(), 1, '1);
    wait_quiet();
    send_lookup(k[0]);
    send_lookup(k[0]);
    wait_quiet();
    k[1] = fresh_key(CTX_DIRECT, 2'd3, 8'h61);
    send_wild({k[1][63:32], k[1][31:8], 8'h00}, new_handle(), 0, 32'hffff_ff00);
    send_exact(k[1], new_handle());
    wait_quiet();
    send_lookup(k[1]);
    send_lookup(k[1]);
    send_lookup(k[1]);
    wait_quiet();

    // two more posts than ways to one set back to back: the last two spill to the list
    k.delete();
    for (int i = 0; i < WAYS + 2; i++) k.push_back(fresh_key(CTX_DIRECT, 2'd2, 8'h70));
    foreach (k[i]) send_exact(k[i], new_handle());
    wait_quiet();
    send_lookup(k[WAYS + 1]);
    send_lookup(k[0]);
    send_lookup(k[WAYS]);
    wait_quiet();
    k.push_back(fresh_key(CTX_DIRECT, 2'd2, 8'h70));
    send_exact(k[WAYS + 2], new_handle());
    wait_quiet();
    for (int i = 1; i < WAYS; i++) send_lookup(k[i]);
    send_lookup(k[WAYS + 2]);
    wait_quiet();

    // two lookups take one bank entry, and then one list entry, in consecutive cycles
    k[0] = fresh_key(CTX_DIRECT, 2'd1, 8'h74);
    send_exact(k[0], new_handle());
    send_wild({CTX_DIRECT, 16'h0, 32'h7575_0000}, new_handle(), 1, 32'hffff_0000);
    wait_quiet();
    at = cycle + 2;
    send_lookup(k[0], at);
    send_lookup(k[0], at + 1);
    send_lookup({CTX_DIRECT, 16'h31, 32'h7575_0001}, at + 2);
    send_lookup({CTX_DIRECT, 16'h32, 32'h7575_0002}, at + 3);
    wait_quiet();

    // a post just behind the lookup that frees a way of its full set: the way may still look taken
    k.delete();
    for (int i = 0; i <= WAYS; i++) k.push_back(fresh_key(CTX_DIRECT, 2'd0, 8'h76));
    for (int i = 0; i < WAYS; i++) send_exact(k[i], new_handle());
    wait_quiet();
    at = cycle + 2;
    send_lookup(k[0], at);
    send_exact(k[WAYS], new_handle(), at + 1);
    wait_quiet();
    send_lookup(k[WAYS]);
    for (int i = 1; i < WAYS; i++) send_lookup(k[i]);
    wait_quiet();

    // flush between a post and a lookup of one key, back to back
    k[0] = fresh_key(CTX_DIRECT, 2'd0, 8'h80);
    k[1] = fresh_key(CTX_DIRECT, 2'd1, 8'h81);
    send_exact(k[1], new_handle());
    wait_quiet();
    at = cycle + 2;
    send_exact(k[0], new_handle(), at);
    send_post_word(config_flush(), 0, at + 1);
    send_lookup(k[0], at + 2);
    wait_sent();
    step(2 * DRAIN_CYCLES + 8);
    wait_quiet();
    if (last_latency < DRAIN_CYCLES + 12 || last_latency > DRAIN_CYCLES + 16)
      fail($sformatf("a lookup behind a configuration write took %0d cycles", last_latency));
    send_lookup(k[1]);
    wait_quiet();

    // copies of one key fill a set: lookups back to back take them oldest first, also when the
    // oldest sits in the highest way
    for (int b = 0; b < BANKS; b++) begin
      k[0] = fresh_key(CTX_DIRECT, 2'(b), 8'ha0 + 8'(b));
      for (int i = 0; i < WAYS; i++) send_exact(k[0], new_handle());
      wait_quiet();
      at = cycle + 2;
      for (int i = 0; i < WAYS; i++) send_lookup(k[0], at + i);
      wait_quiet();
      for (int i = 0; i < WAYS; i++) send_exact(k[0], new_handle());
      wait_quiet();
      for (int r = 0; r < WAYS - 1; r++) begin
        send_lookup(k[0]);
        wait_quiet();
        send_exact(k[0], new_handle());
        wait_quiet();
      end
      at = cycle + 2;
      for (int i = 0; i < WAYS; i++) send_lookup(k[0], at + i);
      wait_quiet();
    end

    set_sweep();

    // lookups wait while enable is 0, posts go on
    begin
      logic [127:0] d = config_word();
      int lookups_before;
      d[CFG_SET_ENABLE] = 1;
      send_config(d);
      k[0] = fresh_key(CTX_DIRECT, 2'd3, 8'h88);
      lookups_before = results_seen;
      send_lookup(k[0]);
      send_exact(k[0], new_handle());
      step(60);
      if (pst_showing || results_seen != lookups_before) fail("enable 0 did not hold the lookup alone");
      d[CFG_ENABLE] = 1;
      send_config(d);
      wait_quiet();
    end

    // configuration writes among operations in flight
    k.delete();
    for (int i = 0; i < 8; i++) k.push_back(fresh_key(CTX_DIRECT, 2'(i), 8'h90 + 8'(i)));
    for (int i = 0; i < 4; i++) send_exact(k[i], new_handle());
    wait_quiet();
    send_lookup(k[0]);
    send_lookup(k[1]);
    send_exact(k[4], new_handle());
    send_exact(k[5], new_handle());
    send_post_word(config_ack(host_reads[7:0], resync_read), 0);
    send_exact(k[6], new_handle());
    send_post_word(config_flush(), 0);
    send_exact(k[7], new_handle());
    wait_sent();
    step(2 * DRAIN_CYCLES + 8);
    wait_quiet();
    for (int i = 2; i < 8; i++) send_lookup(k[i]);
    wait_quiet();
  endtask

  // One key in every way of every set of every bank. The first two lookups of a key come back to
  // back and the others after about 80 other matches, so every set's clears must land on their own
  // ways: the removal table no longer hides a way that kept its valid bit. Posts run 48 keys ahead.
  task automatic set_sweep();
    bit [63:0] keys[$];
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++) keys.push_back(fresh_key(CTX_DIRECT + 16'h10, 2'(b), 8'(s)));
    for (int i = 0; i < keys.size() + 64; i++) begin
      if (i < keys.size())
        for (int c = 0; c < WAYS; c++) send_exact(keys[i], new_handle());
      if (i >= 48 && i - 48 < keys.size()) begin
        send_lookup(keys[i - 48]);
        send_lookup(keys[i - 48]);
      end
      if (i >= 64)
        for (int c = 2; c < WAYS; c++) send_lookup(keys[i - 64]);
      while (pst_queue.size() > 6 || lkp_queue.size() > 6) step();
    end
    wait_quiet();
  endtask

  task automatic test_wildcard_repost();
    int families = 8;
    int family_handle[8];
    int family_busy[8];
    int spills[$];
    bit [63:0] full_key[WAYS];
    int matched = 0;
    int total = 240;
    int f;

    start_up(10'h133);

    // a full set whose entries stay, so that exact posts to it spill
    for (int i = 0; i < WAYS; i++) begin
      full_key[i] = fresh_key(CTX_DIRECT, 2'd3, 8'hc4);
      send_exact(full_key[i], new_handle());
    end
    for (int i = 0; i < families; i++) begin
      family_handle[i] = int'(new_handle());
      family_busy[i] = 0;
      send_wild({CTX_FAMILY + 16'(i), 48'h0}, 22'(family_handle[i]), 1, 32'hffff_0000);
    end
    wait_quiet();

    // each match is reposted at once; exact posts to the full set spill between them
    f = 0;
    while (matched < total) begin
      if (lkp_queue.size() == 0 && pst_queue.size() < 2) begin
        for (int n = 0; n < families; n++) begin
          int g = (f + n) % families;
          if (settled(family_handle[g])) begin
            send_lookup({CTX_FAMILY + 16'(g), 16'(rng.next()), 16'h0, 16'(rng.next())});
            family_handle[g] = int'(new_handle());
            send_wild({CTX_FAMILY + 16'(g), 48'h0}, 22'(family_handle[g]), 1, 32'hffff_0000);
            matched++;
            f = g + 1;
            break;
          end
        end
      end
      if (matched % 8 == 7 && spills.size() < 4 && pst_queue.size() < 3) begin
        bit [63:0] key = fresh_key(CTX_DIRECT, 2'd3, 8'hc4);
        bit [21:0] h = new_handle();
        handle_key[int'(h)] = key;
        send_exact(key, h);
        spills.push_back(int'(h));
        matched++;
      end
      if (spills.size() != 0 && settled(spills[0]) && lkp_queue.size() == 0) begin
        send_lookup(handle_key[spills.pop_front()]);
      end
      step();
    end
    wait_quiet();
    foreach (spills[i]) send_lookup(handle_key[spills[i]]);
    for (int i = 0; i < WAYS; i++) send_lookup(full_key[i]);
    wait_quiet();
    $display("wildcard_repost: %0d hits, %0d misses", board.main().lookups_hit, board.main().lookups_missed);
    if (board.main().lookups_missed != 0) fail("a lookup missed its wildcard receive");
  endtask

  // One wildcard receive stays in the list while 100 others are posted and matched behind it. At
  // most ten run ahead of the lookups: with a match every two cycles, four more entries may still
  // be on their way back to the list credits, and a 17th would be rejected.
  task automatic test_long_lived();
    bit [63:0] key0 = {CTX_LONG, 16'h0, 32'haaaa_0000};
    int handle[101];
    int next_post = 1;
    int next_lookup = 1;

    start_up(10'h2c6);
    handle[0] = int'(new_handle());
    send_wild(key0, 22'(handle[0]), 1, '1);
    wait_quiet();

    while (next_lookup <= 100) begin
      if (next_post <= 100 && next_post - next_lookup < 10 && pst_queue.size() < 2) begin
        handle[next_post] = int'(new_handle());
        send_wild({CTX_LONG, 16'h0, 32'(next_post)}, 22'(handle[next_post]), 1, '1);
        next_post++;
      end
      if (next_lookup < next_post && settled(handle[next_lookup]) && lkp_queue.size() == 0) begin
        send_lookup({CTX_LONG, 16'(rng.next()), 32'(next_lookup)});
        next_lookup++;
      end
      step();
    end
    wait_quiet();
    send_lookup({CTX_LONG, 16'h1234, 32'haaaa_0000});
    wait_quiet();
    if (board.main().lookups_missed != 0) fail("a wildcard lookup missed");
  endtask

  task automatic test_record_backpressure();
    bit [63:0] bad_key;
    bit [63:0] good_key;
    int handshakes_before;
    int dropped_before;
    int rounds = 4;
    int counted = 0;
    realtime counted_time = 0;
    real rate;

    start_up(10'h0aa);

    // an uncorrectable word in bank 2 and a good neighbour in its set
    bad_key = fresh_key(CTX_DIRECT, 2'd2, 8'h3c);
    good_key = fresh_key(CTX_DIRECT, 2'd2, 8'h3c);
    send_config(config_inject(3'd2, 1, 7'd9, 1, 7'd77));
    send_exact(bad_key, new_handle());
    send_exact(good_key, new_handle());
    wait_quiet();

    // misses, one of them also finding the uncorrectable word, with the host not reading
    host_mode = READY_LOW;
    step(8);
    handshakes_before = lookup_handshakes + post_handshakes;
    dropped_before = board.main().posts_dropped;
    for (int i = 0; i < 16; i++) send_miss();
    send_lookup(bad_key);
    wait_quiet();

    // stale posts: wildcard posts and exact posts to a set with an unread miss. The first is
    // rejected, and the other nine are dropped behind its unread record.
    for (int i = 0; i < 6; i++) send_wild(random_key(CTX_DIRECT), new_handle(), 1, '1);
    for (int i = 0; i < 4; i++) send_exact(fresh_key(CTX_DIRECT, 2'd2, 8'h3c), new_handle());
    wait_sent();
    step(60);

    // more misses than the record FIFO holds: they wait at the port
    for (int i = 0; i < 24; i++) send_miss();
    step(300);
    if (board.main().posts_dropped - dropped_before != 9)
      fail($sformatf("%0d posts dropped behind the unread reject", board.main().posts_dropped - dropped_before));
    if (lookup_handshakes + post_handshakes - handshakes_before - 9 != RECORD_QUEUE_DEPTH + 2 + 2)
      fail($sformatf("%0d operations that make a record taken with the host stalled",
                     lookup_handshakes + post_handshakes - handshakes_before - 9));
    host_mode = READY_HIGH;
    wait_quiet();
    host_mode = READY_RANDOM;
    for (int i = 0; i < 40; i++) send_miss();
    wait_quiet();
    host_mode = READY_HIGH;
    wait_quiet();
    acknowledge();
    send_lookup(good_key);
    wait_quiet();
    if (sts_ecc_fatal !== 1'b1) fail("sts_ecc_fatal not set by the uncorrectable word");

    // every lookup misses: the rate is held to the host's record rate. Each round first fills the
    // record FIFO with the host stalled, so that the measured stretch sees the steady drain rate.
    for (int r = 0; r < rounds; r++) begin
      int first = lookup_handshakes;
      realtime t0 = 0;
      host_mode = READY_LOW;
      for (int i = 0; i < RECORD_QUEUE_DEPTH + 4; i++) send_miss();
      step(3 * RECORD_QUEUE_DEPTH);
      host_mode = READY_HIGH;
      while (lookup_handshakes - first < 116) begin
        if (lkp_queue.size() < 2 && lookup_handshakes - first + lkp_queue.size() < 116) send_miss();
        if (lookup_handshakes - first == 46 && t0 == 0) t0 = $realtime;
        step();
      end
      counted += 70;
      counted_time += $realtime - t0;
      wait_quiet();
      acknowledge();
    end
    rate = counted * 1000.0 / counted_time;
    $display("FIGURE all_miss_mlps %0.2f", rate);
  endtask

  task automatic test_reject_order();
    bit [63:0] set_key[WAYS];
    bit [63:0] key;
    bit [63:0] other;
    bit [63:0] q[3];
    bit [63:0] late[2];
    int wild_handle[16];
    int at;

    start_up(10'h1d2);

    // a full set and a full list
    for (int i = 0; i < WAYS; i++) begin
      set_key[i] = fresh_key(CTX_DIRECT, 2'd1, 8'h17);
      send_exact(set_key[i], new_handle());
    end
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      wild_handle[i] = int'(new_handle());
      send_wild({CTX_FAMILY, 16'h0, 32'(i)}, 22'(wild_handle[i]), 1, '1);
    end
    wait_quiet();

    // P1 finds the list full, a lookup then frees an entry, P2 with the same key finds its reject unread
    key = fresh_key(CTX_DIRECT, 2'd1, 8'h17);
    other = fresh_key(CTX_DIRECT, 2'd0, 8'h18);
    at = cycle + 2;
    send_exact(key, 22'h3b0001, at);
    send_lookup({CTX_FAMILY, 16'h5, 32'h0}, at + 1);
    send_exact(key, 22'h3b0002, at + 1);
    send_exact(other, 22'h3b0003, at + 2);
    wait_quiet();

    // The lookup above freed one list entry: the next wildcard receive fills it, and the one after
    // finds none and is rejected for the full list, without holding the port. The two exact posts
    // behind it have not read its record and are dropped.
    late[0] = fresh_key(CTX_DIRECT, 2'd2, 8'h19);
    late[1] = fresh_key(CTX_DIRECT, 2'd3, 8'h1a);
    begin
      int posts_before = post_handshakes;
      int dropped_before = board.main().posts_dropped;
      send_wild({CTX_FAMILY, 16'h0, 32'h100}, 22'h3b0010, 1, '1);
      send_wild({CTX_FAMILY, 16'h0, 32'h101}, 22'h3b0011, 1, '1);
      send_exact(late[0], 22'h3b0012);
      send_exact(late[1], 22'h3b0013);
      step(60);
      if (post_handshakes - posts_before != 4) fail("a 17th wildcard receive held the post port");
      wait_quiet();
      if (last_record[REC_KIND_MSB -: 2] != REC_REJECT || last_record[REC_HANDLE_MSB -: HANDLE_BITS] != 22'h3b0011
          || last_record[REC_REASON_MSB -: 4] != RSN_LIST_FULL)
        fail($sformatf("the 17th wildcard receive gave %s", show_record(last_record)));
      if (board.main().posts_dropped - dropped_before != 2) fail("the posts behind the 17th wildcard receive were not dropped");
    end

    // software makes room and posts the six again in order
    for (int i = 1; i < 5; i++) send_lookup({CTX_FAMILY, 16'h5, 32'(i)});
    wait_quiet();
    send_post_word(post_word(OPC_INVALID, 0, key, 22'h3b0020, '1), 1);
    wait_quiet();
    send_exact(key, 22'h3b0001);
    send_exact(key, 22'h3b0002);
    send_exact(other, 22'h3b0003);
    send_wild({CTX_FAMILY, 16'h0, 32'h101}, 22'h3b0011, 1, '1);
    send_exact(late[0], 22'h3b0012);
    send_exact(late[1], 22'h3b0013);
    wait_quiet();
    send_lookup(key);
    send_lookup(key);
    send_lookup(other);
    send_lookup({CTX_FAMILY, 16'h6, 32'h101});
    send_lookup(late[0]);
    send_lookup(late[1]);
    wait_quiet();
    expect_hit(22'h3b0013, "last of the six posted again");

    // stale posts of one key that the bank stores for a few cycles, each with a lookup of the key
    // 1 to 8 cycles behind it and a post elsewhere now and then to vary the sequence: no lookup may
    // match them
    begin
      bit [63:0] stale_key = fresh_key(CTX_DIRECT, 2'd3, 8'h1b);
      send_lookup(fresh_key(CTX_MISS, 2'd3, 8'h1b));
      wait_quiet();
      for (int i = 0; i < 24; i++) begin
        int at = cycle + 2;
        if (i % 3 == 1) send_exact(fresh_key(CTX_DIRECT, 2'd0, 8'h1c), new_handle(), at - 1);
        send_post_word(post_word(OPC_POST, host_reads[7:0] - 8'd1, stale_key, new_handle(), '1), 0, at);
        send_lookup(stale_key, at + 1 + i % 8);
        wait_quiet();
      end
    end

    // two copies of one key, the second lookup 1 to 10 cycles after the first, in both parities
    for (int d = 1; d <= 10; d++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit [63:0] twin = fresh_key(CTX_DIRECT, 2'(d % BANKS), 8'h1d + 8'(d));
        int at;
        if (parity == 1) send_exact(fresh_key(CTX_DIRECT, 2'd0, 8'h1c), new_handle());
        send_exact(twin, new_handle());
        send_exact(twin, new_handle());
        wait_quiet();
        at = cycle + 2;
        send_lookup(twin, at);
        send_lookup(twin, at + d);
        wait_quiet();
      end
    end

    // a sequence window reject, with the posts behind it
    send_config(config_flush());
    send_config(config_sequence(24'h3f_fffe));
    send_exact(fresh_key(CTX_DIRECT, 2'd2, 8'h20), new_handle());
    wait_quiet();
    send_config(config_sequence(24'h7f_ffff));
    for (int i = 0; i < 3; i++) q[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h21);
    send_exact(fresh_key(CTX_DIRECT, 2'd3, 8'h22), new_handle());
    send_exact(q[0], 22'h3c0000);
    send_exact(q[1], 22'h3c0001);
    send_exact(q[2], 22'h3c0002);
    wait_quiet();
    send_config(config_flush());
    for (int i = 0; i < 3; i++) send_exact(q[i], 22'h3c0000 + 22'(i));
    wait_quiet();
    for (int i = 0; i < 3; i++) send_lookup(q[i]);
    wait_quiet();
  endtask

  task automatic test_generation();
    bit [63:0] key;
    bit [7:0] old_gen;
    bit old_sent = 0;
    int sent = 0;
    int quiet_since;
    int last_accepted;
    int kept_before;
    int rejected_before;

    start_up(10'h2e1);

    // The history holds exactly the 32 newest records. With 32 misses in 32 sets, a post whose
    // generation leaves u records unread is stored when its set is that of the (u+1)-th newest,
    // and is stale when its set is that of the u-th newest. Each round starts the 32 misses at
    // another place in the record numbering.
    for (int round = 0; round < 4; round++) begin
      bit [7:0] count;
      int deepest = HISTORY_ENTRIES - 8 * round;
      int rejected = board.main().posts_rejected;
      for (int i = 0; i < 5 * round + 1; i++) send_miss();
      for (int i = 0; i < HISTORY_ENTRIES; i++) send_lookup(fresh_key(CTX_MISS, 2'(i % BANKS), 8'h80 + 8'(i)));
      wait_quiet();
      count = board.main().gen_count;
      for (int u = 1; u < HISTORY_ENTRIES; u++) begin
        int j = HISTORY_ENTRIES - 1 - u;
        send_post_word(post_word(OPC_POST, count - 8'(u), fresh_key(CTX_DIRECT, 2'(j % BANKS), 8'h80 + 8'(j)),
                                 new_handle(), '1), 0);
      end
      wait_quiet();
      if (board.main().posts_rejected != rejected) fail("a post was rejected for a record beyond its unread ones");
      begin
        int j = HISTORY_ENTRIES - deepest;
        send_post_word(post_word(OPC_POST, count - 8'(deepest), fresh_key(CTX_DIRECT, 2'(j % BANKS), 8'h80 + 8'(j)),
                                 new_handle(), '1), 0);
      end
      wait_quiet();
      if (board.main().posts_rejected != rejected + 1) fail("a post was not rejected for the oldest record it had not read");
      acknowledge();
    end

    // One stale probe a round, at a depth and ring slot that move from round to round: the post
    // is stale for the oldest of its unread records and stored for the one just beyond.
    for (int round = 0; round < 24; round++) begin
      int u = 1 + (round * 11) % HISTORY_ENTRIES;
      int rejected = board.main().posts_rejected;
      bit [7:0] count;
      bit [63:0] recent[$];
      for (int i = 0; i < round % 3; i++) send_miss();
      for (int i = 0; i <= u; i++) begin
        recent.push_back(fresh_key(CTX_MISS, 2'((round + i) % BANKS), 8'h40 + 8'(i)));
        send_lookup(recent[i]);
      end
      wait_quiet();
      count = board.main().gen_count;
      send_post_word(post_word(OPC_POST, count - 8'(u), fresh_key(CTX_DIRECT, 2'(round % BANKS), 8'h40),
                               new_handle(), '1), 0);
      wait_quiet();
      send_post_word(post_word(OPC_POST, count - 8'(u), fresh_key(CTX_DIRECT, 2'((round + 1) % BANKS), 8'h41),
                               new_handle(), '1), 0);
      wait_quiet();
      if (board.main().posts_rejected != rejected + 1) fail("a post was judged wrongly against its oldest unread record");
      if (8'(host_reads[7:0] - board.main().ack) > 64) acknowledge();
    end

    // 300 misses that software does not acknowledge, then a post built before them
    key = fresh_key(CTX_DIRECT, 2'd1, 8'h66);
    acknowledge();
    old_gen = host_reads[7:0];
    last_accepted = lookup_handshakes;
    quiet_since = cycle;
    while (sent < 300) begin
      if (lkp_queue.size() < 2) begin
        if (sent % 50 == 0) begin
          send_lookup(fresh_key(CTX_MISS, 2'd1, 8'h66));
          miss_cycle[1 * SETS + 8'h66] = cycle;
        end else send_miss();
        sent++;
      end
      if (lookup_handshakes != last_accepted) begin
        last_accepted = lookup_handshakes;
        quiet_since = cycle;
      end
      if (8'(host_reads[7:0] - board.main().ack) > ACK_CREDITS + 1)
        fail($sformatf("%0d records read without an acknowledge", 8'(host_reads[7:0] - board.main().ack)));

      // The acknowledge limit stops the lookups at exactly 127 unacknowledged records. Posts are
      // not held: the first old post comes back stale, and the ones behind it are dropped without
      // a record, since software has not read that reject. Software then catches up.
      if (cycle - quiet_since > 60) begin
        int stalled = lookup_handshakes;
        step(40);
        if (8'(host_reads[7:0] - board.main().ack) != ACK_CREDITS)
          fail($sformatf("lookups stopped at %0d unacknowledged records", 8'(host_reads[7:0] - board.main().ack)));
        if (!old_sent) begin
          int rejects_before = rejects_read;
          int dropped_before = board.main().posts_dropped;
          for (int i = 0; i < ACK_CREDITS + 8; i++)
            send_post_word(post_word(OPC_POST, old_gen, key, 22'h3d0000 + 22'(i), '1), 0);
          old_sent = 1;
          while (pst_queue.size() != 0 || pst_showing || pst_pending.size() != 0 || board.records_due()) step();
          step(8);
          if (rejects_read != rejects_before + 1 || board.main().posts_dropped - dropped_before != ACK_CREDITS + 7
              || lookup_handshakes != stalled || 8'(host_reads[7:0] - board.main().ack) != ACK_CREDITS + 1)
            fail($sformatf("%0d rejects and %0d dropped posts at the acknowledge limit",
                           rejects_read - rejects_before, board.main().posts_dropped - dropped_before));
        end
        send_config(config_ack(host_reads[7:0], resync_read));
        quiet_since = cycle;
        step(60);
        if (lookup_handshakes == stalled && lkp_showing)
          fail("lookups still held after the acknowledge");
      end
      step();
    end
    wait_quiet();
    send_post_word(post_word(OPC_POST, old_gen, key, 22'h3d0001, '1), 0);
    wait_quiet();
    if (last_record[REC_KIND_MSB -: 2] != REC_REJECT || last_record[REC_REASON_MSB -: 4] != RSN_STALE)
      fail("the old post was not rejected as stale");
    send_exact(key, 22'h3d0001);
    wait_quiet();
    send_lookup(key);
    wait_quiet();

    // with the record history wrapped many times, a miss and then a post to its set
    for (int i = 0; i < 3; i++) begin
      bit [63:0] miss_key = fresh_key(CTX_MISS, 2'(i), 8'h27 + 8'(i));
      int at = cycle + 2;
      send_lookup(miss_key, at);
      send_exact(fresh_key(CTX_DIRECT, 2'(i), 8'h27 + 8'(i)), new_handle(), at + 1 + 8 * i);
      wait_quiet();
      hold_after_reject();
    end

    // a steady 1% miss rate while exact posts keep being accepted
    for (int i = 0; i < 120; i++) void'(pool_post());
    wait_quiet();
    kept_before = board.main().posts_kept;
    rejected_before = board.main().posts_rejected;
    for (int c = 0; c < 1200; c++) begin
      if (c % 2 == 0 && lkp_queue.size() < 2) begin
        if (rng.chance(1)) send_miss();
        else if (!pool_lookup()) send_miss();
      end
      if (c % 2 == 1 && pst_queue.size() < 2) void'(pool_post());
      step();
    end
    wait_quiet();
    $display("generation: %0d posts kept, %0d rejected, %0d misses in the steady phase",
             board.main().posts_kept - kept_before, board.main().posts_rejected - rejected_before,
             board.main().lookups_missed);
    if (board.main().posts_rejected != rejected_before) fail("an exact post was rejected at a 1% miss rate");
  endtask

  task automatic test_window();
    bit [63:0] a[4];
    bit [63:0] b[2];
    bit [63:0] c[4];
    bit [63:0] d[3];
    bit [63:0] e[2];

    start_up(10'h3a9);

    // quarter 0 live, then posts at the end of quarter 1 and into quarter 2
    send_config(config_sequence(24'h3f_fffc));
    for (int i = 0; i < 4; i++) begin
      a[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h10);
      send_exact(a[i], new_handle());
    end
    for (int i = 0; i < 2; i++) begin
      b[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h11);
      send_exact(b[i], new_handle());
    end
    wait_quiet();
    send_config(config_sequence(24'h7f_fffe));
    for (int i = 0; i < 4; i++) begin
      c[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h12);
      send_exact(c[i], 22'h3e0000 + 22'(i));
    end
    wait_quiet();

    // quarter 0 drains, and the rejected posts go in again in order
    for (int i = 0; i < 4; i++) send_lookup(a[i]);
    wait_quiet();
    send_exact(c[2], 22'h3e0002);
    send_exact(c[3], 22'h3e0003);
    wait_quiet();

    // end of quarter 2 into quarter 3, blocked by quarter 1
    send_config(config_sequence(24'hbf_ffff));
    for (int i = 0; i < 3; i++) begin
      d[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h13);
      send_exact(d[i], 22'h3e0010 + 22'(i));
    end
    wait_quiet();
    for (int i = 0; i < 2; i++) send_lookup(b[i]);
    send_lookup(c[0]);
    send_lookup(c[1]);
    wait_quiet();
    send_exact(d[1], 22'h3e0011);
    send_exact(d[2], 22'h3e0012);
    wait_quiet();

    // the wrap from quarter 3 to quarter 0, blocked by quarter 2
    send_config(config_sequence(24'hff_ffff));
    for (int i = 0; i < 2; i++) begin
      e[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h14);
      send_exact(e[i], 22'h3e0020 + 22'(i));
    end
    wait_quiet();
    send_lookup(c[2]);
    send_lookup(c[3]);
    send_lookup(d[0]);
    wait_quiet();
    send_exact(e[1], 22'h3e0021);
    wait_quiet();
    send_lookup(d[1]);
    send_lookup(d[2]);
    send_lookup(e[0]);
    send_lookup(e[1]);
    wait_quiet();

    // a lookup in the same cycle frees the blocking quarter, two steps ahead and then one step ahead
    send_config(config_flush());
    send_config(config_sequence(24'h3f_ffff));
    a[0] = fresh_key(CTX_DIRECT, 2'd0, 8'h15);
    send_exact(a[0], new_handle());
    wait_quiet();
    send_config(config_sequence(24'h80_0000));
    same_cycle(a[0], fresh_key(CTX_DIRECT, 2'd1, 8'h15));
    send_config(config_flush());
    send_config(config_sequence(24'hc0_0000));
    b[0] = fresh_key(CTX_DIRECT, 2'd2, 8'h16);
    b[1] = fresh_key(CTX_DIRECT, 2'd2, 8'h17);
    send_exact(b[0], new_handle());
    wait_quiet();
    send_config(config_sequence(24'h80_0010));
    same_cycle(b[0], fresh_key(CTX_DIRECT, 2'd3, 8'h16));

    // and with the lookup one or two cycles ahead of the post
    for (int delay = 1; delay <= 2; delay++) begin
      send_config(config_flush());
      send_config(config_sequence(24'h3f_ffff));
      a[1] = fresh_key(CTX_DIRECT, 2'd0, 8'h19 + 8'(delay));
      send_exact(a[1], new_handle());
      wait_quiet();
      send_config(config_sequence(24'h80_0000 + 24'(delay)));
      same_cycle(a[1], fresh_key(CTX_DIRECT, 2'd1, 8'h19 + 8'(delay)), delay);
      send_config(config_flush());
      send_config(config_sequence(24'hc0_0000));
      b[1] = fresh_key(CTX_DIRECT, 2'd2, 8'h1b + 8'(delay));
      send_exact(b[1], new_handle());
      wait_quiet();
      send_config(config_sequence(24'h80_0030 + 24'(delay)));
      same_cycle(b[1], fresh_key(CTX_DIRECT, 2'd3, 8'h1b + 8'(delay)), delay);
    end

    // random lookups and posts around quarter boundaries, with the live entries few
    for (int round = 0; round < 24; round++) begin
      bit [63:0] live[$];
      int base_quarter = rng.below(4);
      send_config(config_flush());
      send_config(config_sequence({2'(base_quarter), 22'h3f_fffe}));
      for (int i = 0; i < 1 + rng.below(3); i++) begin
        live.push_back(fresh_key(CTX_DIRECT, 2'(i), 8'h30 + 8'(round)));
        send_exact(live[i], new_handle());
      end
      wait_quiet();
      send_config(config_sequence({2'(base_quarter + 1 + rng.below(2)), 22'h3f_fffe - 22'(rng.below(3))}));
      begin
        int at = cycle + 2;
        for (int i = 0; i < 6; i++) begin
          if (rng.chance(50) && live.size() != 0) begin
            int pick = rng.below(live.size());
            send_lookup(live[pick], at + rng.below(3));
            live.delete(pick);
          end
          send_exact(fresh_key(CTX_DIRECT + 16'h20, 2'(rng.below(BANKS)), 8'(rng.below(SETS))), new_handle(), at + rng.below(3));
          at += 1 + rng.below(3);
        end
      end
      wait_quiet();
    end

    // with two entries in the blocking quarter, freeing one is not enough
    send_config(config_flush());
    send_config(config_sequence(24'hc0_0000));
    send_exact(b[0], new_handle());
    send_exact(b[1], new_handle());
    wait_quiet();
    send_config(config_sequence(24'h80_0020));
    same_cycle(b[0], fresh_key(CTX_DIRECT, 2'd3, 8'h18));
    send_config(config_flush());
  endtask

  task automatic same_cycle(bit [63:0] lookup_target, bit [63:0] post_target, int post_delay = 0);
    int at = cycle + 2;
    send_lookup(lookup_target, at);
    send_exact(post_target, new_handle(), at + post_delay);
    wait_quiet();
  endtask

  // traffic of hits, misses and posts for a reset test
  task automatic mixed_traffic(int cycles);
    for (int c = 0; c < cycles; c++) begin
      hold_after_reject();
      if (lkp_queue.size() < 2) begin
        if (rng.chance(10)) send_miss();
        else if (!pool_lookup()) send_miss();
      end
      if (pst_queue.size() < 2) void'(pool_post());
      step();
    end
  endtask

  task automatic test_host_reset();
    bit [63:0] key;
    int results_before;

    start_up(10'h151);
    for (int i = 0; i < 80; i++) void'(pool_post());
    wait_quiet();
    key = handle_key[pool.pop_front()];

    // traffic, then the host side alone goes into reset with operations still in flight
    mixed_traffic(150);
    host_mode = READY_LOW;
    mixed_traffic(60);
    wait_sent();
    while (lkp_pending.size() != 0 || pst_pending.size() != 0) step();
    @(negedge hst_clk);
    hst_rst_n = 1'b0;
    results_before = results_seen;
    repeat (40) @(negedge hst_clk);
    if (board.results_due()) fail("results of earlier lookups stopped during the host reset");

    // valid already high when the reset ends
    send_lookup(key);
    send_exact(fresh_key(CTX_DIRECT, 2'd1, 8'h05), new_handle());
    step(2);
    @(negedge hst_clk);
    hst_rst_n = 1'b1;
    host_mode = READY_HIGH;
    begin
      int released = cycle;
      fork
        wait_port_open(1, released);
        wait_port_open(0, released);
      join
    end
    wait_resync();
    hash_seed = 10'h152;
    send_config(config_resume(host_reads[7:0], 10'h152, resync_read));
    repost_open();
    wait_quiet();
    for (int i = 0; i < 60; i++) void'(pool_post());
    wait_quiet();
    mixed_traffic(150);
    wait_quiet();
  endtask

  // Host resets that fall at a chosen time before a clk edge while a lookup and a post are offered
  // in every cycle. The ports still take a word at the first two clk edges that sample hst_rst_n
  // low and are closed from the third. The lookup taken at the first edge is granted before the
  // arbiter stops and gets its result as usual, and the one taken at the second waits for the
  // resync and misses after the resume. In every second round the lookups taken just before and at
  // the first edge miss and the post before them is rejected, and the reset drops their records.
  task automatic test_host_reset_phase();
    real before_edge[3];
    bit [63:0] key[$];
    int hits_before;

    before_edge[0] = 0.030;
    before_edge[1] = period_ns / 2.0;
    before_edge[2] = period_ns - 0.001;
    start_up(10'h0d3);
    for (int round = 0; round < 6; round++)
      host_reset_round(before_edge[round / 2], round % 2 == 1, 10'h0d4 + 10'(round));

    // the block runs on
    for (int i = 0; i < 40; i++) begin
      key.push_back(fresh_key(CTX_POOL, 2'(i % BANKS), 8'(i)));
      send_exact(key[i], new_handle());
    end
    wait_quiet();
    hits_before = board.main().lookups_hit;
    foreach (key[i]) send_lookup(key[i]);
    wait_quiet();
    if (board.main().lookups_hit - hits_before != 40)
      fail($sformatf("%0d of 40 lookups hit after the host resets", board.main().lookups_hit - hits_before));
  endtask

  task automatic host_reset_round(real before_edge_ns, bit with_records, bit [9:0] next_seed);
    localparam int LEAD = 30;
    localparam int OFFERED = LEAD + 4;
    bit [63:0] target[$];
    int first_msg = next_msg;
    int base;
    int fall_edge;
    int lookups_before;
    int posts_before;
    int released;
    realtime release_at;

    // receives for the lookups in banks 0 and 1, with the posts in banks 2 and 3 so that neither port waits
    for (int i = 0; i < OFFERED; i++) begin
      target.push_back(fresh_key(CTX_POOL, 2'(i % 2), 8'(i)));
      send_exact(target[i], new_handle());
    end
    wait_quiet();
    acknowledge();

    // a lookup and a post in every cycle, word i taken at edge base + i + 1
    base = cycle + 4;
    fall_edge = base + LEAD;
    for (int i = 0; i < OFFERED; i++) begin
      bit [63:0] post_key = fresh_key(CTX_DIRECT, 2'(2 + i % 2), 8'(i));
      if (with_records && i >= LEAD - 2 && i < LEAD) begin
        send_lookup(fresh_key(CTX_MISS, 2'(i % 2), 8'h80 + 8'(i)), base + i);
        send_post_word(post_word(OPC_INVALID, 0, post_key, new_handle(), '1), 1, base + i);
      end else begin
        send_lookup(target[i], base + i);
        send_exact(post_key, new_handle(), base + i);
      end
    end

    // hst_rst_n falls before_edge_ns ahead of fall_edge and stays low for three hst_clk cycles
    while (cycle < fall_edge - 2) step();
    lookups_before = lookup_handshakes;
    posts_before = post_handshakes;
    @(posedge clk);
    #(period_ns - before_edge_ns);
    hst_rst_n = 1'b0;
    release_at = $realtime + 3.0 * host_period_ns;
    while (cycle < fall_edge + HOST_RESET_OPEN_EDGES) step();
    if (host_reset_first_edge != fall_edge)
      fail($sformatf("host reset %0.3f ns before edge %0d first seen at edge %0d", before_edge_ns, fall_edge,
                     host_reset_first_edge));
    if (host_reset_lkp_open != '1 || host_reset_pst_open != '1)
      fail($sformatf("lkp_ready %b and pst_ready %b at the first two clk edges of a host reset %0.3f ns before an edge",
                     host_reset_lkp_open, host_reset_pst_open, before_edge_ns));
    if (lookup_handshakes - lookups_before != 1 + HOST_RESET_OPEN_EDGES
        || post_handshakes - posts_before != 1 + HOST_RESET_OPEN_EDGES)
      fail($sformatf("%0d lookups and %0d posts taken at the edge before a host reset and its first three",
                     lookup_handshakes - lookups_before, post_handshakes - posts_before));
    if (release_at > $realtime) #(release_at - $realtime);
    hst_rst_n = 1'b1;
    released = cycle;
    fork
      wait_port_open(1, released);
      wait_port_open(0, released);
    join
    wait_resync();

    // software resumes, and the words left at the ports are taken after the resync
    hash_seed = next_seed;
    send_config(config_resume(host_reads[7:0], next_seed, resync_read));
    wait_quiet();
    for (int msg = first_msg; msg < next_msg; msg++)
      if (!result_by_msg.exists(msg)) fail($sformatf("no result for message %0h after a host reset", msg));
    if (results_seen != lookup_handshakes)
      fail($sformatf("%0d results for %0d lookups taken around a host reset", results_seen, lookup_handshakes));
    $display("host_reset_phase: fall %0.3f ns before an edge, lookups taken at its first two edges: %s and %s",
             before_edge_ns, show_result(result_by_msg[first_msg + LEAD - 1]), show_result(result_by_msg[first_msg + LEAD]));
    acknowledge();
  endtask

  task automatic test_core_reset();
    start_up(10'h0c7);
    for (int i = 0; i < 80; i++) void'(pool_post());
    wait_quiet();

    // traffic, then the core alone goes into reset in the middle of it
    mixed_traffic(200);
    rst_n = 1'b0;
    lkp_queue.delete();
    pst_queue.delete();
    step(20);

    // a post with valid already high when the reset ends
    lkp_showing = 1'b0;
    pst_showing = 1'b0;
    send_exact(fresh_key(CTX_DIRECT, 2'd2, 8'h06), new_handle());
    step(2);
    rst_n = 1'b1;
    wait_port_open(0, cycle);
    wait_resync();
    send_post_word(post_word(OPC_INVALID, 0, fresh_key(CTX_DIRECT, 2'd2, 8'h07), new_handle(), '1), 1);
    wait_quiet();
    hash_seed = 10'h0c8;
    send_config(config_resume(host_reads[7:0], 10'h0c8, resync_read));
    repost_open();
    for (int i = 0; i < 60; i++) void'(pool_post());
    wait_quiet();
    mixed_traffic(150);
    wait_quiet();
  endtask

  task automatic test_ecc();
    int single_bit[4] = '{3, 70, 100, 112};
    bit [63:0] p;
    bit [63:0] q;

    start_up(10'h26b);
    for (int b = 0; b < BANKS; b++) begin
      // single-bit error on the way that hits
      p = fresh_key(CTX_DIRECT, 2'(b), 8'h30);
      send_config(config_inject(3'(b), 1, 7'(single_bit[b]), 0, 7'd0));
      send_exact(p, new_handle());
      wait_quiet();
      send_lookup(p);
      wait_quiet();

      // single-bit error on a way that does not hit
      p = fresh_key(CTX_DIRECT, 2'(b), 8'h31);
      q = fresh_key(CTX_DIRECT, 2'(b), 8'h31);
      send_config(config_inject(3'(b), 1, 7'(single_bit[(b + 1) % 4]), 0, 7'd0));
      send_exact(p, new_handle());
      send_exact(q, new_handle());
      wait_quiet();
      send_lookup(q);
      wait_quiet();
      send_lookup(p);
      wait_quiet();

      // a flip beyond the code word changes nothing
      p = fresh_key(CTX_DIRECT, 2'(b), 8'h32);
      send_config(config_inject(3'(b), 1, 7'd121, 0, 7'd0));
      send_exact(p, new_handle());
      wait_quiet();
      send_lookup(p);
      wait_quiet();

      // double-bit error: the way is cleared and flagged, its neighbour still hits
      p = fresh_key(CTX_DIRECT, 2'(b), 8'h33);
      q = fresh_key(CTX_DIRECT, 2'(b), 8'h33);
      send_config(config_inject(3'(b), 1, 7'(8 + b), 1, 7'(90 + b)));
      send_exact(p, new_handle());
      send_exact(q, new_handle());
      wait_quiet();
      send_lookup(p);
      wait_quiet(24);
      if (sts_ecc_fatal !== 1'b1) fail($sformatf("sts_ecc_fatal not set by bank %0d", b));
      send_lookup(q);
      wait_quiet();
      send_config(config_flush());
      if (sts_ecc_fatal !== 1'b0) fail("sts_ecc_fatal not cleared by a flush");
    end

    // A single-bit error in every way of every bank, each written right behind its injection.
    // A wildcard receive of the same key follows each one, so that a corrected sequence that
    // comes out younger than the wildcard's loses the match. The result carries only the low 16
    // sequence bits.
    begin
      int bits[5] = '{5, 66, 95, 111, 117};
      bit [63:0] target[$];
      for (int b = 0; b < BANKS; b++)
        for (int w = 1; w < WAYS; w++)
          for (int i = 0; i < w; i++) send_exact(fresh_key(CTX_DIRECT, 2'(b), 8'h50 + 8'(w)), new_handle());
      wait_quiet();
      for (int b = 0; b < BANKS; b++) begin
        target.delete();
        for (int w = 0; w < WAYS; w++) begin
          target.push_back(fresh_key(CTX_DIRECT, 2'(b), 8'h50 + 8'(w)));
          send_post_word(config_inject(3'(b), w % 2 == 0, 7'(bits[w]), w % 2 == 1, 7'(bits[w])), 0);
          send_exact(target[$], new_handle());
          send_wild(target[$], new_handle(), 1, '1);
          wait_sent();
          step(4);
        end
        wait_quiet();

        // bank entries first, then the wildcards
        repeat (2) foreach (target[i]) send_lookup(target[i]);
        wait_quiet();
      end
    end

    // a post into a set right after its uncorrectable way was cleared keeps its entry
    for (int b = 0; b < BANKS; b++) begin
      int at;
      p = fresh_key(CTX_DIRECT, 2'(b), 8'h60);
      q = fresh_key(CTX_DIRECT, 2'(b), 8'h60);
      send_config(config_inject(3'(b), 1, 7'd20, 1, 7'd100));
      send_exact(p, new_handle());
      wait_quiet();
      at = cycle + 2;
      send_lookup(p, at);
      send_exact(q, new_handle(), at + 1);
      wait_quiet(24);
      send_lookup(q);
      wait_quiet();
    end
    send_config(config_flush());

    // uncorrectable word in each way of a full set
    for (int w = 0; w < WAYS; w++) begin
      bit [63:0] target;

      for (int i = 0; i < w; i++) send_exact(fresh_key(CTX_DIRECT, 2'd2, 8'h70), new_handle());
      send_config(config_inject(3'd2, 1, 7'd5, 1, 7'd70));
      target = fresh_key(CTX_DIRECT, 2'd2, 8'h70);
      send_exact(target, new_handle());
      for (int i = w + 1; i < WAYS; i++) send_exact(fresh_key(CTX_DIRECT, 2'd2, 8'h70), new_handle());
      wait_quiet();

      send_lookup(target);
      wait_quiet(24);
      if (last_result[RES_HIT] || !last_result[RES_FATAL])
        fail($sformatf("uncorrectable way %0d gave result %h", w, last_result));
      if (sts_ecc_fatal !== 1'b1) fail($sformatf("sts_ecc_fatal not set by way %0d", w));

      // The set was full, so this post stays in the bank only if the way was cleared.
      p = fresh_key(CTX_DIRECT, 2'd2, 8'h70);
      send_exact(p, new_handle());
      wait_quiet();
      send_lookup(p);
      wait_quiet();
      if (!last_result[RES_HIT] || last_result[RES_WILD])
        fail($sformatf("post after clearing way %0d gave result %h", w, last_result));

      send_config(config_flush());
      if (sts_ecc_fatal !== 1'b0) fail("sts_ecc_fatal not cleared by a flush");
    end

    // both bit enables on one index flip it once; an inject target above 4 arms nothing
    p = fresh_key(CTX_DIRECT, 2'd1, 8'h34);
    send_config(config_inject(3'd1, 1, 7'd40, 1, 7'd40));
    send_exact(p, new_handle());
    wait_quiet();
    send_lookup(p);
    wait_quiet();
    p = fresh_key(CTX_DIRECT, 2'd2, 8'h35);
    send_config(config_inject(3'd6, 1, 7'd12, 1, 7'd13));
    send_exact(p, new_handle());
    wait_quiet();
    send_lookup(p);
    wait_quiet();

    // handle SRAM: single-bit error corrected, double-bit error flagged
    p = {CTX_FAMILY, 16'h0, 32'h77};
    send_config(config_inject(INJ_TARGET_HANDLE, 1, 7'd4, 0, 7'd0));
    send_wild(p, new_handle(), 1, '1);
    wait_quiet(40);
    send_lookup({CTX_FAMILY, 16'h9, 32'h77});
    wait_quiet();
    send_config(config_inject(INJ_TARGET_HANDLE, 1, 7'd2, 1, 7'd25));
    send_wild(p, new_handle(), 1, '1);
    wait_quiet(40);
    send_lookup({CTX_FAMILY, 16'ha, 32'h77});
    wait_quiet(24);
    if (sts_ecc_fatal !== 1'b1) fail("sts_ecc_fatal not set by the handle word");
    send_config(config_flush());
  endtask

  task automatic test_result_backpressure();
    start_up(10'h3c3);
    for (int i = 0; i < 160; i++) void'(pool_post());
    wait_quiet();

    res_mode = READY_RANDOM;
    for (int c = 0; c < 700; c++) begin
      if (lkp_queue.size() < 2) void'(pool_lookup());
      if (pst_queue.size() < 2 && pool.size() < 200) void'(pool_post());
      step();
    end
    res_mode = READY_TOGGLE;
    for (int c = 0; c < 500; c++) begin
      if (lkp_queue.size() < 2) void'(pool_lookup());
      if (pst_queue.size() < 2 && pool.size() < 200) void'(pool_post());
      step();
    end
    wait_quiet();
    res_mode = READY_LOW;
    begin
      int posts_before = post_handshakes;
      for (int i = 0; i < 30; i++) void'(pool_lookup());
      for (int i = 0; i < 8; i++) void'(pool_post());
      step(120);
      if (lookup_handshakes - results_seen != RESULT_FIFO_DEPTH + 2)
        fail($sformatf("%0d lookups taken beyond the last result with res_ready low", lookup_handshakes - results_seen));
      if (lkp_ready !== 1'b0) fail("lkp_ready high with every result credit used");
      if (post_handshakes - posts_before != 8) fail("posts held while only the result port is stalled");
    end
    res_mode = READY_HIGH;
    wait_quiet();
    if (board.main().lookups_missed != 0) fail("a lookup missed its receive");
  endtask


  // ---------------------------------------------------------------------------
  // resync, resume and reject rules

  task automatic pulse_host_reset(int host_cycles = 40);
    @(negedge hst_clk);
    hst_rst_n = 1'b0;
    repeat (host_cycles) @(negedge hst_clk);
    hst_rst_n = 1'b1;
  endtask

  // misses until the acknowledge limit holds the lookups, with software reading every record
  task automatic misses_to_limit();
    int quiet = 0;
    int last = lookup_handshakes;
    while (quiet < 60) begin
      if (lkp_queue.size() < 2) send_miss();
      step();
      if (lookup_handshakes != last) begin
        last = lookup_handshakes;
        quiet = 0;
      end else quiet++;
    end
    while (board.records_due()) step();
    step(8);
  endtask

  // posts taken and fed, while lookups may be held at the acknowledge limit
  task automatic wait_posts_fed(int limit = 2000);
    int start = cycle;
    while (pst_queue.size() != 0 || pst_showing || pst_pending.size() != 0) begin
      if (cycle - start > limit) fail("posts not accepted at the post port");
      step();
    end
  endtask

  // The acknowledged value is seen at the ports only through the limit: lookups stop when 127
  // records read are unacknowledged.
  function automatic void check_ack_limit(bit [7:0] acked, string what);
    if (board.main().ack != acked || 8'(host_reads[7:0] - acked) != ACK_CREDITS)
      fail($sformatf("%s: lookups stopped with %0d records read and %0d acknowledged, expected %0d and %0d",
                     what, host_reads, board.main().ack, acked + ACK_CREDITS, acked));
  endfunction

  function automatic logic [127:0] resume_without_ack(bit [9:0] seed);
    logic [127:0] d = config_resume(host_reads[7:0], seed, resync_read);
    d[CFG_ACK] = 0;
    return d;
  endfunction

  function automatic void expect_hit(bit [21:0] handle, string what);
    if (!last_result[RES_HIT] || last_result[RES_HANDLE_MSB -: HANDLE_BITS] != handle)
      fail($sformatf("%s: result %s, expected handle %0h", what, show_result(last_result), handle));
  endfunction

  // the result of the lookup sent with message id msg: a hit on handle, or a miss
  function automatic void expect_result(int msg, bit hit, bit [21:0] handle, string what);
    if (!result_by_msg.exists(msg)) fail($sformatf("%s: no result for message %0h", what, msg));
    else if (result_by_msg[msg][RES_HIT] !== hit
             || hit && result_by_msg[msg][RES_HANDLE_MSB -: HANDLE_BITS] !== handle)
      fail($sformatf("%s: result %s, expected %s", what, show_result(result_by_msg[msg]),
                     hit ? $sformatf("handle %0h", handle) : "a miss"));
  endfunction

  function automatic void expect_reject(bit [21:0] handle, bit [3:0] reason, string what);
    if (last_reject[REC_HANDLE_MSB -: HANDLE_BITS] !== handle || last_reject[REC_REASON_MSB -: 4] !== reason)
      fail($sformatf("%s: last reject %s, expected handle %0h reason %0d", what, show_record(last_reject), handle, reason));
  endfunction

  task automatic test_resync_number();
    bit [63:0] key[3];
    bit [21:0] handle[3];
    int dropped;

    start_up(10'h0e1);
    if (resync_read != 0) fail($sformatf("the core reset's resync has number %0d", resync_read));
    for (int i = 0; i < 3; i++) begin
      key[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h31);
      handle[i] = new_handle();
    end
    send_exact(key[0], handle[0]);
    wait_quiet();

    // first host reset
    pulse_host_reset();
    wait_resync();
    if (resync_read != 1) fail($sformatf("the first host reset's resync has number %0d", resync_read));

    // Software answers resync 1, but a second host reset closes the ports before the answer is
    // taken. After resync 2 the answer sets enable and the seed, and neither acknowledges nor
    // resumes, so the post behind it is dropped.
    @(negedge hst_clk);
    hst_rst_n = 1'b0;
    step(2);
    send_post_word(config_resume(host_reads[7:0], 10'h0e1, resync_read), 0);
    send_post_word(config_ack(host_reads[7:0], resync_read), 0);
    send_post_word(post_word(OPC_POST, host_reads[7:0], key[1], handle[1], '1), 0);
    repeat (40) @(negedge hst_clk);
    hst_rst_n = 1'b1;
    wait_resync();
    if (resync_read != 2) fail($sformatf("the second host reset's resync has number %0d", resync_read));
    hash_seed = 10'h0e1;
    wait_sent();
    step(3 * DRAIN_CYCLES + 8);
    wait_quiet();
    if (host_reads != 1 || board.main().posts_unresumed != 1)
      fail("the post behind a late resume was not dropped without a record");
    misses_to_limit();
    check_ack_limit(8'd0, "late acknowledge");

    // an answer to an earlier resync still changes nothing
    send_config(config_resume(host_reads[7:0], 10'h0e1, 4'd1));
    send_exact(key[2], handle[2]);
    wait_posts_fed();
    step(40);
    if (board.main().posts_unresumed != 2) fail("a post after a resume with an old number was not dropped");
    check_ack_limit(8'd0, "acknowledge with an old number");

    // the matching number acknowledges and resumes; software posts its open receives again
    send_config(config_resume(host_reads[7:0], 10'h0e1, resync_read));
    wait_quiet();
    for (int i = 0; i < 3; i++) send_exact(key[i], handle[i]);
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      send_lookup(key[i]);
      wait_quiet();
      expect_hit(handle[i], "receive posted after the resume");
    end

    // the number counts host resets modulo 16
    for (int n = 3; n <= 16; n++) begin
      pulse_host_reset(8 + n);
      wait_resync();
      if (resync_read != 4'(n)) fail($sformatf("host reset %0d gave resync number %0d", n - 1, resync_read));
    end
    hash_seed = 10'h0e2;
    send_config(config_resume(host_reads[7:0], 10'h0e2, 4'd15));
    key[0] = fresh_key(CTX_DIRECT, 2'd3, 8'h32);
    send_exact(key[0], handle[0]);
    wait_quiet();
    send_lookup(key[0]);
    wait_quiet();
    if (last_result[RES_HIT]) fail("a resume for resync 15 was taken after the number wrapped to 0");
    send_config(config_resume(host_reads[7:0], 10'h0e2, 4'd0));
    send_exact(key[0], handle[0]);
    wait_quiet();
    send_lookup(key[0]);
    wait_quiet();
    expect_hit(handle[0], "receive posted after the resume for resync 16");

    // a core reset starts the count again at 0
    pulse_host_reset();
    wait_resync();
    rst_n = 1'b0;
    step(20);
    rst_n = 1'b1;
    wait_resync();
    if (resync_read != 0 || last_record[REC_CAUSE_MSB -: 2] != CAUSE_CORE_RESET)
      fail($sformatf("a core reset after a host reset gave %s", show_record(last_record)));
    hash_seed = 10'h0e3;
    send_config(config_resume(host_reads[7:0], 10'h0e3, resync_read));
    send_exact(key[1], handle[1]);
    wait_quiet();
    send_lookup(key[1]);
    wait_quiet();
    expect_hit(handle[1], "receive posted after the core reset's resume");
  endtask

  task automatic test_resume_drop();
    bit [63:0] key[3];
    bit [21:0] handle[3];
    int released;
    int unresumed_before;

    start_up(10'h1c5);
    for (int i = 0; i < 3; i++) begin
      key[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h44);
      handle[i] = new_handle();
    end

    // Core reset. Software has read one record, so the descriptors it offers through the reset
    // carry generation 1, which would acknowledge the new resync record unread. The first is
    // taken in the first cycle that the port is open.
    rst_n = 1'b0;
    lkp_queue.delete();
    pst_queue.delete();
    step(20);
    lkp_showing = 1'b0;
    pst_showing = 1'b0;
    send_post_word(post_word(OPC_POST, 8'd1, key[0], handle[0], '1), 0);
    send_post_word(post_word(OPC_POST_ANY, 8'd1, key[1], handle[1], 32'hffff_0000), 0);
    send_post_word(post_word(OPC_INVALID, 8'd1, key[2], handle[2], '1), 0);
    step(2);
    rst_n = 1'b1;
    wait_port_open(0, cycle);
    wait_resync();

    // one more post before the resume, with the generation that software has read
    send_exact(key[0], handle[0]);
    wait_quiet();
    if (host_reads != 1 || board.main().posts_unresumed != 4) fail("a post before the resume made a record");

    // a resume without acknowledge: the acknowledged value is still 0
    hash_seed = 10'h1c6;
    send_config(resume_without_ack(10'h1c6));
    misses_to_limit();
    check_ack_limit(8'd0, "posts before the resume after a core reset");
    acknowledge();
    wait_quiet();
    send_exact(key[0], handle[0]);
    send_wild(key[1], handle[1], 1, 32'hffff_0000);
    wait_quiet();
    send_lookup(key[0]);
    wait_quiet();
    expect_hit(handle[0], "exact receive posted again");
    send_lookup({key[1][63:48], 16'h77, key[1][31:16], 16'h1234});
    wait_quiet();
    expect_hit(handle[1], "wildcard receive posted again");

    // Host reset, with posts of generation 1 offered through it
    for (int i = 0; i < 3; i++) begin
      key[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h45);
      handle[i] = new_handle();
    end
    unresumed_before = board.main().posts_unresumed;
    @(negedge hst_clk);
    hst_rst_n = 1'b0;
    step(4);
    send_post_word(post_word(OPC_POST, 8'd1, key[0], handle[0], '1), 0);
    send_post_word(post_word(OPC_POST, 8'd1, key[1], handle[1], '1), 0);
    repeat (40) @(negedge hst_clk);
    hst_rst_n = 1'b1;
    released = cycle;
    wait_port_open(0, released);
    wait_resync();
    send_post_word(post_word(OPC_INVALID, host_reads[7:0], key[2], handle[2], '1), 0);
    wait_quiet();
    if (host_reads != 1 || board.main().posts_unresumed != unresumed_before + 3)
      fail("a post before the resume made a record");
    hash_seed = 10'h1c7;
    send_config(resume_without_ack(10'h1c7));
    misses_to_limit();
    check_ack_limit(8'd0, "posts before the resume after a host reset");
    acknowledge();
    wait_quiet();
    send_exact(key[0], handle[0]);
    send_exact(key[1], handle[1]);
    wait_quiet();
    for (int i = 0; i < 2; i++) begin
      send_lookup(key[i]);
      wait_quiet();
      expect_hit(handle[i], "receive posted again after the host reset");
    end
  endtask

  task automatic test_reject_drop();
    bit [63:0] wild;
    bit [63:0] key[$];
    bit [21:0] handle[$];
    bit [7:0] g;
    int rejects_before;
    int dropped_before;
    int hits_before;
    int stalled;
    int start;

    start_up(10'h2d3);

    // Three posts with an old generation follow two misses. The wildcard post at their head is
    // stale, and the two exact posts behind its unread reject are dropped without a record.
    g = host_reads[7:0];
    send_miss();
    send_miss();
    wait_quiet();
    wild = {CTX_FAMILY, 16'h0, 32'h5150_0000};
    for (int i = 0; i < 3; i++) handle.push_back(new_handle());
    key.push_back(fresh_key(CTX_DIRECT, 2'd1, 8'h52));
    key.push_back(fresh_key(CTX_DIRECT, 2'd2, 8'h53));
    rejects_before = rejects_read;
    dropped_before = board.main().posts_dropped;
    send_post_word(post_word(OPC_POST_ANY, g, wild, handle[0], 32'hffff_0000), 0);
    send_post_word(post_word(OPC_POST, g, key[0], handle[1], '1), 0);
    send_post_word(post_word(OPC_POST, g, key[1], handle[2], '1), 0);
    wait_quiet();
    if (rejects_read != rejects_before + 1 || board.main().posts_dropped != dropped_before + 2
        || last_record[REC_KIND_MSB -: 2] != REC_REJECT || last_record[REC_HANDLE_MSB -: HANDLE_BITS] != handle[0])
      fail("three old posts did not give one reject and two drops");

    // software posts all three again, in order
    hits_before = board.main().lookups_hit;
    send_wild(wild, handle[0], 1, 32'hffff_0000);
    send_exact(key[0], handle[1]);
    send_exact(key[1], handle[2]);
    wait_quiet();
    send_lookup(key[0]);
    send_lookup(key[1]);
    send_lookup({CTX_FAMILY, 16'h9, 32'h5150_4321});
    wait_quiet();
    if (board.main().lookups_hit != hits_before + 3) fail("the posts sent again after a reject were not kept");

    // An invalid descriptor is rejected. A post one record short of that reject is dropped, and
    // the same post sent again with the generation read is kept.
    send_post_word(post_word(OPC_INVALID, 0, key[0], new_handle(), '1), 1);
    wait_quiet();
    if (last_record[REC_REASON_MSB -: 4] != RSN_OPCODE) fail("opcode 3 was not rejected with reason 4");
    key[0] = fresh_key(CTX_DIRECT, 2'd3, 8'h54);
    dropped_before = board.main().posts_dropped;
    send_post_word(post_word(OPC_POST, host_reads[7:0] - 8'd1, key[0], handle[1], '1), 0);
    wait_quiet();
    if (board.main().posts_dropped != dropped_before + 1) fail("a post one record short of a reject was not dropped");
    send_exact(key[0], handle[1]);
    wait_quiet();
    send_lookup(key[0]);
    wait_quiet();
    expect_hit(handle[1], "post that has read the reject");

    // Lookups stop at 127 unacknowledged records. A stale post makes the 128th, and 300 posts
    // behind it with the same generation are dropped: the count stays at 128, the lookups stay
    // stopped, and the post port keeps taking descriptors.
    acknowledge();
    g = host_reads[7:0];
    misses_to_limit();
    check_ack_limit(g, "misses");
    stalled = lookup_handshakes;
    rejects_before = rejects_read;
    dropped_before = board.main().posts_dropped;
    key.delete();
    handle.delete();
    for (int i = 0; i <= 300; i++) begin
      key.push_back(i == 0 ? {CTX_FAMILY, 16'h0, 32'h5160_0000} : fresh_key(CTX_DIRECT, 2'(i % BANKS), 8'(i / BANKS)));
      handle.push_back(new_handle());
    end
    start = cycle;
    send_post_word(post_word(OPC_POST_ANY, g, key[0], handle[0], 32'hffff_0000), 0);
    for (int i = 1; i <= 300; i++) begin
      send_post_word(post_word(OPC_POST, g, key[i], handle[i], '1), 0);
      while (pst_queue.size() > 2) step();
    end
    wait_posts_fed();
    if (cycle - start > 1000) fail($sformatf("301 posts took %0d cycles at the acknowledge limit", cycle - start));
    while (board.records_due()) step();
    step(20);
    if (rejects_read != rejects_before + 1 || board.main().posts_dropped != dropped_before + 300)
      fail($sformatf("%0d rejects and %0d drops behind an unread reject", rejects_read - rejects_before,
                     board.main().posts_dropped - dropped_before));
    if (8'(host_reads[7:0] - board.main().ack) != ACK_CREDITS + 1)
      fail($sformatf("%0d records unacknowledged after the drops", 8'(host_reads[7:0] - board.main().ack)));
    if (lookup_handshakes != stalled) fail("lookups taken above the acknowledge limit");

    // software acknowledges and posts the 301 again, in order
    acknowledge();
    wait_quiet();
    send_wild(key[0], handle[0], 1, 32'hffff_0000);
    for (int i = 1; i <= 300; i++) begin
      send_exact(key[i], handle[i]);
      while (pst_queue.size() > 2) step();
    end
    wait_quiet();
    send_lookup({CTX_FAMILY, 16'h3, 32'h5160_0007});
    send_lookup(key[1]);
    send_lookup(key[300]);
    wait_quiet();
    expect_hit(handle[300], "last of the posts sent again");
  endtask

  task automatic test_resync_result_drain();
    bit [63:0] key[2];
    bit [21:0] handle[2];
    int results_before;
    int last_result_cycle;
    int open_cycle = -1;

    start_up(10'h0f7);
    for (int i = 0; i < 2; i++) begin
      key[i] = fresh_key(CTX_DIRECT, 2'(i), 8'h66);
      handle[i] = new_handle();
      send_exact(key[i], handle[i]);
    end
    wait_quiet();

    // two hits and a miss wait at the result port
    res_mode = READY_LOW;
    results_before = results_seen;
    send_lookup(key[0]);
    send_lookup(key[1]);
    send_miss();
    wait_sent();
    while (lkp_pending.size() != 0) step();
    step(20);

    // A host reset comes and goes. The resync, and with it the ports and the resync record, waits
    // until the results have been taken.
    pulse_host_reset();
    send_lookup(fresh_key(CTX_DIRECT, 2'd2, 8'h67));
    send_exact(fresh_key(CTX_DIRECT, 2'd3, 8'h67), new_handle());
    for (int c = 0; c < 150; c++) begin
      if (lkp_ready !== 1'b0 || pst_ready !== 1'b0) fail("a port opened while results were outstanding");
      if (hst_rec_valid !== 1'b0) fail("a record was presented while results were outstanding");
      step();
    end
    if (results_seen != results_before) fail("a result transferred with res_ready low");
    res_mode = READY_HIGH;
    while (results_seen < results_before + 3) step();
    last_result_cycle = cycle;
    while (open_cycle < 0) begin
      if (pst_ready === 1'b1) open_cycle = cycle;
      if (cycle - last_result_cycle > 100) fail("the ports stayed closed after the results were taken");
      step();
    end
    wait_resync();
    if (resync_read_cycle <= last_result_cycle) fail("the resync record was read before the results");
    $display("resync_result_drain: ports open %0d cycles and resync record read %0d cycles after the last result",
             open_cycle - last_result_cycle, resync_read_cycle - last_result_cycle);

    // software resumes; the offered post was dropped, the offered lookup misses
    hash_seed = 10'h0f8;
    send_config(config_resume(host_reads[7:0], 10'h0f8, resync_read));
    wait_quiet();
    if (board.main().posts_unresumed != 1) fail("the post offered during the wait was not dropped");
    key[0] = fresh_key(CTX_DIRECT, 2'd0, 8'h68);
    send_exact(key[0], handle[0]);
    wait_quiet();
    send_lookup(key[0]);
    wait_quiet();
    expect_hit(handle[0], "receive posted after the resume");
  endtask

  // Each case of the ordering models' runs, at the ports
  task automatic test_ordering_directed();
    bit [63:0] key[$];
    bit [21:0] handle[$];
    bit [7:0] g;
    int at;

    start_up(10'h3b1);

    // A lookup misses and an exact post of its key a cycle later is stored, then rejected as
    // stale. A lookup of the key 1 to 8 cycles after the post must not take it. Software gives
    // the miss to the rejected receive.
    for (int d = 1; d <= 8; d++) begin
      bit [63:0] k = fresh_key(CTX_DIRECT, 2'(d % BANKS), 8'h10 + 8'(d));
      at = cycle + 2;
      send_lookup(k, at);
      send_exact(k, new_handle(), at + 1);
      send_lookup(k, at + 1 + d);
      wait_quiet();
      if (last_result[RES_HIT]) fail($sformatf("a lookup %0d cycles behind a rejected post took it", d));
    end

    // A lookup misses, an exact post to its set is rejected as stale, and an exact post elsewhere
    // right behind it is stored, then dropped behind the unread reject. A lookup 1 to 8 cycles
    // after the dropped post must not take it. Software then posts both again.
    for (int d = 1; d <= 8; d++) begin
      bit [63:0] m = fresh_key(CTX_MISS, 2'(d % BANKS), 8'h20 + 8'(d));
      bit [63:0] s = fresh_key(CTX_DIRECT, 2'(d % BANKS), 8'h20 + 8'(d));
      bit [63:0] p = fresh_key(CTX_DIRECT, 2'((d + 1) % BANKS), 8'h30 + 8'(d));
      bit [21:0] hs = new_handle();
      bit [21:0] hp = new_handle();
      g = host_reads[7:0];
      at = cycle + 2;
      send_lookup(m, at);
      send_post_word(post_word(OPC_POST, g, s, hs, '1), 0, at + 1);
      send_post_word(post_word(OPC_POST, g, p, hp, '1), 0, at + 2);
      send_lookup(p, at + 2 + d);
      wait_quiet();
      if (last_result[RES_HIT]) fail($sformatf("a lookup %0d cycles behind a dropped post took it", d));
      send_exact(s, hs);
      send_exact(p, hp);
      wait_quiet();
      send_lookup(s);
      send_lookup(p);
      wait_quiet();
      expect_hit(hp, "dropped post sent again");
    end

    // A wildcard post and a lookup that it matches 0 to 3 cycles later. In the same cycle the
    // lookup goes first and misses, and the post is stale for its unread record; software gives
    // it the miss. From one cycle on, the lookup sees the entry just appended.
    for (int d = 0; d <= 3; d++) begin
      bit [63:0] w = {CTX_FAMILY + 16'h10, 16'h0, 24'h6000_00 + 24'(d), 8'h00};
      bit [21:0] hw = new_handle();
      at = cycle + 2;
      send_wild(w, hw, 1, 32'hffff_ff00, at);
      send_lookup({w[63:48], 16'h33, w[31:8], 8'h5a}, at + d);
      wait_quiet();
      if (d == 0 && last_result[RES_HIT]) fail("a lookup took the wildcard post of its own cycle");
      if (d != 0) expect_hit(hw, $sformatf("lookup %0d cycles after a wildcard post", d));
    end

    // the same for an exact post that spills from a full set into the list
    key.delete();
    for (int i = 0; i <= WAYS; i++) key.push_back(fresh_key(CTX_DIRECT, 2'd2, 8'h40));
    for (int i = 0; i < WAYS; i++) send_exact(key[i], new_handle());
    wait_quiet();
    handle.delete();
    handle.push_back(new_handle());
    at = cycle + 2;
    send_exact(key[WAYS], handle[0], at);
    send_lookup(key[WAYS], at + 1);
    wait_quiet();
    expect_hit(handle[0], "lookup one cycle after a spill to the list");
    for (int i = 0; i < WAYS; i++) send_lookup(key[i]);
    wait_quiet();

    // Two list entries and three lookups back to back, with a third entry appended in the cycle
    // of the second lookup: the early compare must be corrected for both the removal and the
    // append.
    handle.delete();
    for (int i = 0; i < 3; i++) handle.push_back(new_handle());
    send_wild({CTX_FAMILY + 16'h11, 48'h0}, handle[0], 1, 32'h0);
    send_wild({CTX_FAMILY + 16'h11, 48'h0}, handle[1], 1, 32'h0);
    wait_quiet();
    at = cycle + 2;
    send_lookup({CTX_FAMILY + 16'h11, 16'h1, 32'h1}, at);
    send_lookup({CTX_FAMILY + 16'h11, 16'h2, 32'h2}, at + 1);
    send_wild({CTX_FAMILY + 16'h11, 48'h0}, handle[2], 1, 32'h0, at + 1);
    send_lookup({CTX_FAMILY + 16'h11, 16'h3, 32'h3}, at + 2);
    wait_quiet();
    expect_hit(handle[2], "third lookup over a removal and an append");

    // A lookup frees way 0 of a set, and an exact post to that set follows 1 to 12 cycles later,
    // while the clear is on its way back to the bank. The post must keep its entry.
    for (int d = 1; d <= 12; d++) begin
      bit [63:0] first = fresh_key(CTX_DIRECT, 2'(d % BANKS), 8'h50 + 8'(d));
      bit [63:0] second = fresh_key(CTX_DIRECT, 2'(d % BANKS), 8'h50 + 8'(d));
      bit [21:0] h = new_handle();
      send_exact(first, new_handle());
      wait_quiet();
      at = cycle + 2;
      send_lookup(first, at);
      send_exact(second, h, at + d);
      wait_quiet();
      send_lookup(second);
      wait_quiet();
      expect_hit(h, $sformatf("post %0d cycles after the lookup that freed its way", d));
    end

    // R0 and a lookup of its key in one cycle: the lookup misses and R0 comes back stale. Software
    // holds R1 of the same key until R0's reject has arrived, gives the miss to R0, and posts R1.
    key.delete();
    key.push_back(fresh_key(CTX_DIRECT, 2'd1, 8'h60));
    handle.delete();
    handle.push_back(new_handle());
    handle.push_back(new_handle());
    at = cycle + 2;
    send_lookup(key[0], at);
    send_exact(key[0], handle[0], at);
    wait_quiet();
    if (last_record[REC_KIND_MSB -: 2] != REC_REJECT || last_record[REC_HANDLE_MSB -: HANDLE_BITS] != handle[0])
      fail("R0 was not rejected behind the miss of its own cycle");
    send_exact(key[0], handle[1]);
    wait_quiet();
    send_lookup(key[0]);
    wait_quiet();
    expect_hit(handle[1], "R1 posted after R0's reject");

    // A wildcard entry in quarter 0 and an exact post that it matches in quarter 2: the post is
    // rejected for the sequence window, and the lookup takes the wildcard. Software flushes and
    // posts the exact receive again.
    send_config(config_flush());
    send_config(config_sequence(24'h00_0010));
    handle.delete();
    handle.push_back(new_handle());
    handle.push_back(new_handle());
    send_wild({CTX_FAMILY + 16'h12, 48'h0}, handle[0], 1, 32'h0);
    wait_quiet();
    send_config(config_sequence(24'h80_0000));
    key[0] = fresh_key(CTX_FAMILY + 16'h12, 2'd0, 8'h61);
    send_exact(key[0], handle[1]);
    wait_quiet();
    if (last_record[REC_KIND_MSB -: 2] != REC_REJECT || last_record[REC_REASON_MSB -: 4] != RSN_WINDOW)
      fail("the post two quarters ahead of a wildcard entry was not rejected for the window");
    send_lookup(key[0]);
    wait_quiet();
    expect_hit(handle[0], "lookup after a window reject");
    send_config(config_flush());
    send_exact(key[0], handle[1]);
    wait_quiet();
    send_lookup(key[0]);
    wait_quiet();
    expect_hit(handle[1], "exact receive posted again after the flush");
  endtask

  // Sixteen wildcard receives fill the list and are matched youngest first, so that a lookup
  // matches at every list position. Five rounds write 81 handles, more than the 64 handle slots,
  // which works only if every match frees its slot. In the first round an exact post spills into
  // the list one cycle after the oldest entry has been matched, while that slot is still held, so
  // its handle goes to slot 16 with slots 1 to 15 live.
  task automatic test_wildcard_slots();
    bit [63:0] full_key[WAYS];
    bit [63:0] spill_key;
    bit [21:0] spill_handle;
    int at;

    start_up(10'h0e9);
    for (int i = 0; i < WAYS; i++) begin
      full_key[i] = fresh_key(CTX_DIRECT, 2'd3, 8'h9c);
      send_exact(full_key[i], new_handle());
    end
    wait_quiet();

    for (int r = 0; r < 5; r++) begin
      int last = 0;
      for (int i = 0; i < LIST_ENTRIES; i++) send_wild({CTX_FAMILY, 16'h0, 8'(r), 8'h0, 16'(i)}, new_handle(), 1, '1);
      wait_quiet();

      if (r == 0) begin
        // keys that differ from a list entry in the context alone miss
        send_lookup({CTX_FAMILY ^ 16'h0001, 16'h0, 8'(r), 8'h0, 16'd0});
        send_lookup({CTX_FAMILY ^ 16'h8000, 16'h0, 8'(r), 8'h0, 16'd15});
        wait_quiet();
        spill_key = fresh_key(CTX_DIRECT, 2'd3, 8'h9c);
        spill_handle = new_handle();
        at = cycle + 2;
        send_lookup({CTX_FAMILY, 16'h7, 8'(r), 8'h0, 16'd0}, at);
        send_exact(spill_key, spill_handle, at + 1);
        wait_quiet();
        send_lookup(spill_key);
        wait_quiet();
        expect_hit(spill_handle, "receive spilled behind a match");
        last = 1;
      end

      for (int i = LIST_ENTRIES - 1; i >= last; i--) send_lookup({CTX_FAMILY, 16'(i + 1), 8'(r), 8'h0, 16'(i)});
      wait_quiet();
    end
    if (board.main().lookups_missed != 2) fail($sformatf("%0d lookups missed", board.main().lookups_missed));
    for (int i = 0; i < WAYS; i++) send_lookup(full_key[i]);
    wait_quiet();
  endtask

  // A single-bit error at each position of the handle word, set by the second bit enable, is
  // corrected and flagged in the result.
  task automatic test_handle_ecc();
    start_up(10'h1e4);
    for (int first = 0; first < HWORD_BITS; first += LIST_ENTRIES) begin
      int last = first + LIST_ENTRIES < HWORD_BITS ? first + LIST_ENTRIES : HWORD_BITS;
      for (int b = first; b < last; b++) begin
        send_post_word(config_inject(INJ_TARGET_HANDLE, 0, 7'd0, 1, 7'(b)), 0);
        send_wild({CTX_FAMILY, 16'h0, 32'(b)}, new_handle(), 1, '1);
      end
      wait_quiet();
      for (int b = first; b < last; b++) send_lookup({CTX_FAMILY, 16'(b), 32'(b)});
      wait_quiet();
    end
  endtask

  // Every set of bank 0 gets an uncorrectable word and two receives of one key behind it. The
  // first lookup of each key takes the older receive and reports the word, and the second, a set
  // sweep later, takes the other one without bit 16, since the way was cleared in the valid bits.
  // The two flipped bits walk over the code word, the second enable's 59 places ahead of the first.
  task automatic test_fatal_sets();
    bit [63:0] key[SETS];

    start_up(10'h15d);
    for (int s = 0; s < SETS; s++) begin
      key[s] = fresh_key(CTX_DIRECT, 2'd0, 8'(s));
      send_post_word(config_inject(3'd0, 1, 7'(s % 118), 1, 7'((s + 59) % 118)), 0);
      repeat (3) send_exact(key[s], new_handle());
      wait_sent();
    end
    wait_quiet();

    repeat (2) foreach (key[s]) send_lookup(key[s]);
    wait_quiet();
  endtask

  // Every valid-bit group of every bank (32 groups of eight sets, four banks) gets an
  // uncorrectable word and two receives of one key behind it, as fatal_sets does for every set of
  // bank 0. The set takes a different one of its group's eight places as the group and the bank
  // change, and the two flipped bits walk over the code word. The first lookup of each key takes
  // the older receive and reports the word, and the second, a sweep later, takes the other one
  // without bit 16, since the bank cleared the way in that group's valid bits.
  task automatic test_fatal_groups();
    localparam int GROUPS = SETS / 8;
    bit [63:0] key[BANKS * GROUPS];

    start_up(10'h2f3);
    for (int b = 0; b < BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        int i = b * GROUPS + g;
        key[i] = fresh_key(CTX_DIRECT, 2'(b), 8'(g * 8 + (g + 3 * b) % 8));
        send_post_word(config_inject(3'(b), 1, 7'((i * 7) % ENTRY_CODE_BITS), 1,
                                     7'((i * 7 + 41) % ENTRY_CODE_BITS)), 0);
        repeat (3) send_exact(key[i], new_handle());
        wait_sent();
      end
    end
    wait_quiet();

    repeat (2) foreach (key[i]) send_lookup(key[i]);
    wait_quiet();
  endtask

  // A single flipped bit at each of the 118 bits that are read, in the fifth way of every bank:
  // the way that a post takes only when the other four of its set are full. Four receives fill
  // ways 0 to 3 of a set first, and the receive behind each injection goes to way 4, where its
  // lookup must hit with the word corrected and result bit 17 set. The flip comes from one bit
  // enable while the other, off, names another index, which must flip nothing.
  task automatic test_corr_ways();
    bit [63:0] target[BANKS * ENTRY_CODE_BITS];

    start_up(10'h0e5);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRY_CODE_BITS; i++) begin
        repeat (WAYS - 1) send_exact(fresh_key(CTX_DIRECT, 2'(b), 8'(i)), new_handle());
        while (pst_queue.size() > 2) step();
      end
    end
    wait_quiet();

    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRY_CODE_BITS; i++) begin
        bit [6:0] other = 7'((i + 50 + b) % ENTRY_CODE_BITS);
        target[b * ENTRY_CODE_BITS + i] = fresh_key(CTX_DIRECT, 2'(b), 8'(i));
        if ((i + b) % 2 == 0) send_post_word(config_inject(3'(b), 1, 7'(i), 0, other), 0);
        else send_post_word(config_inject(3'(b), 0, other, 1, 7'(i)), 0);
        send_exact(target[b * ENTRY_CODE_BITS + i], new_handle());
        wait_sent();
      end
    end
    wait_quiet();

    foreach (target[i]) send_lookup(target[i]);
    wait_quiet();
  endtask

  // An exact post that finds an unread miss record of its bank and set is rejected as stale after
  // the bank has stored it, and a lookup of its key accepted one to four cycles behind it reads the
  // word before the merge's clear lands. That lookup must still miss, since the block never matches
  // a post that it rejects. The rejected posts take even and odd sequences in turn.
  task automatic test_reject_removal();
    start_up(10'h1a9);
    for (int k = 0; k < 8; k++) begin
      bit [63:0] key = fresh_key(CTX_DIRECT, 2'(k % BANKS), 8'h90 + 8'(k));
      int at;

      // software has read every record; a receive elsewhere sets the sequence's parity
      host_mode = READY_HIGH;
      wait_quiet();
      while (!host_caught_up()) step();
      if (board.main().seq_next[0] != 1'(k % 2)) begin
        send_exact(fresh_key(CTX_DIRECT, 2'((k + 1) % BANKS), 8'h90 + 8'(k)), new_handle());
        wait_quiet();
      end

      // a miss whose record software leaves unread, then the stale post and the lookup
      host_mode = READY_LOW;
      send_lookup(key);
      wait_quiet();
      at = cycle + 2;
      send_exact(key, new_handle(), at);
      send_lookup(key, at + 1 + k / 2);
      wait_quiet();
      if (board.main().last_kept || last_result[RES_HIT])
        fail($sformatf("stale post %0d kept, or its lookup %0d cycles behind hit: %h", k, 1 + k / 2, last_result));
    end
    host_mode = READY_HIGH;
    wait_quiet();
  endtask

  // An exact post with an uncorrectable word, dropped because its generation has not read a
  // reject record, is stored in bank 0 and read by a lookup of its set one cycle later, which
  // clears the way itself. A receive whose generation has read the record posts to that set one
  // to four cycles behind the lookup and is kept; from the second cycle on it finds the way free
  // and takes it. The merge's clear for the dropped post lands after that and must not remove
  // it, so the receive's own lookup hits.
  task automatic test_reused_way();
    start_up(10'h0d5);
    for (int d = 1; d <= 4; d++) begin
      bit [7:0] s = 8'h18 + 8'(d);
      bit [63:0] older = fresh_key(CTX_DIRECT, 2'd0, s);
      bit [63:0] dropped = fresh_key(CTX_DIRECT, 2'd0, s);
      bit [63:0] reused = fresh_key(CTX_DIRECT, 2'd0, s);
      bit [21:0] h = new_handle();
      bit [7:0] unread;
      int at;

      // a receive in way 0 for the lookup to take, and the injection for the next word
      send_exact(older, new_handle());
      wait_quiet();
      send_config(config_inject(3'd0, 1, 7'(3 * d), 1, 7'(60 + 9 * d)));

      // an invalid post makes a reject record, which software reads after noting its generation
      wait_quiet();
      while (!host_caught_up()) step();
      host_mode = READY_LOW;
      unread = host_reads[7:0];
      send_post_word(post_word(OPC_INVALID, 0, fresh_key(CTX_DIRECT, 2'd1, s), new_handle(), '1), 1);
      wait_quiet();
      host_mode = READY_HIGH;
      wait_quiet();
      while (!host_caught_up()) step();

      at = cycle + 2;
      send_post_word(post_word(OPC_POST, unread, dropped, new_handle(), '1), 0, at);
      send_lookup(older, at + 1);
      send_exact(reused, h, at + 1 + d);
      wait_quiet(24);
      send_lookup(reused);
      wait_quiet();
      expect_hit(h, $sformatf("receive posted %0d cycles behind the lookup that cleared a dropped word", d));
    end
  endtask

  // The record queue is filled with the host stalled until it holds records 28 to 46, whose
  // places wrap around its 32 entries. The last two come from a miss and a reject of one cycle.
  // Every queued record must still come out unchanged.
  task automatic test_record_queue();
    int at;

    start_up(10'h2d1);
    for (int i = 0; i < 12; i++) send_miss();
    wait_quiet();
    if (host_reads != 13) fail($sformatf("%0d records read before the stall, expected 13", host_reads));
    host_mode = READY_LOW;
    step(8);

    // Two records wait on the host side and 30 behind them. The misses come slowly, so that the
    // record FIFO stops at 13 rows and the queue holds the other 17.
    at = cycle + 2;
    for (int i = 0; i < 32; i++) send_miss(at + 8 * i);
    wait_quiet();
    step(40);

    // a miss and a reject from one cycle
    at = cycle + 2;
    send_miss(at);
    send_post_word(post_word(OPC_INVALID, 0, fresh_key(CTX_DIRECT, 2'd1, 8'h11), new_handle(), '1), 1, at);
    wait_quiet();
    step(40);
    if (lookup_handshakes != 45 || post_handshakes != 2)
      fail($sformatf("%0d lookups and %0d posts taken with the host stalled", lookup_handshakes, post_handshakes));
    host_mode = READY_HIGH;
    wait_quiet();
  endtask

  // A bank match enters the removal table, and an exact post of another key passes the merge 5
  // cycles before it or 3 cycles after it. A lookup of the post's key 1 to 8 cycles behind the
  // match, and behind the post, must find the post.
  task automatic test_removal_ages();
    start_up(10'h34a);
    for (int k = 0; k < 8; k++) begin
      bit [63:0] matched = fresh_key(CTX_DIRECT, 2'd0, 8'h40 + 8'(k));
      bit [63:0] posted = fresh_key(CTX_DIRECT, 2'd2, 8'h48 + 8'(k));
      bit [21:0] h = new_handle();
      int at;
      send_exact(matched, new_handle());
      wait_quiet();
      at = cycle + 2;
      if (k >= 4) begin
        send_lookup(matched, at);
        send_exact(posted, h, at + 3);
      end else begin
        send_exact(posted, h, at);
        at += 5;
        send_lookup(matched, at);
      end
      send_lookup(posted, at + k + 1);
      wait_quiet();
      expect_hit(h, $sformatf("lookup %0d cycles behind a bank match", k + 1));
    end
  endtask

  // Five receives of one key fill a set with their ages rotated against the ways, and five lookups
  // of the key follow back to back. The second to the fourth reach the sort before the clears of
  // the lookups ahead of them, so lookup k takes sort slot k past the removal table, while the
  // fifth finds the first clear landed and takes slot 3. Over the rotations every way passes
  // through slots 0 to 3.
  task automatic test_bank_slots();
    start_up(10'h0b7);
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < WAYS; r++) begin
        bit [63:0] key = fresh_key(CTX_DIRECT, 2'(b), 8'h20 + 8'(r));
        bit [63:0] filler[$];
        int at;

        // ways below r hold fillers while the key takes the others
        for (int w = 0; w < r; w++) begin
          filler.push_back(fresh_key(CTX_DIRECT, 2'(b), 8'h20 + 8'(r)));
          send_exact(filler[$], new_handle());
        end
        for (int w = r; w < WAYS; w++) send_exact(key, new_handle());
        wait_quiet();
        foreach (filler[i]) send_lookup(filler[i]);
        wait_quiet();
        for (int w = 0; w < r; w++) send_exact(key, new_handle());
        wait_quiet();

        at = cycle + 2;
        for (int k = 0; k < WAYS; k++) send_lookup(key, at + k);
        wait_quiet();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // fence, list credits and the flush

  // Posts that are dropped or rejected give back every credit, so the port never hangs. First an
  // exact post finds its set and the list full, misses stop the lookups at the acknowledge limit,
  // and 200 posts follow that have not read the reject. Then 200 posts come between a resync and
  // its resume. Last, a 17th wildcard receive comes while lookups are stopped, with the acknowledge
  // right behind it.
  task automatic test_credit_hang();
    bit [63:0] key;
    bit [63:0] probe;
    bit [21:0] probe_handle;
    bit [21:0] wild_handle[LIST_ENTRIES];
    bit [7:0] g;
    int results_before;
    int dropped_before;
    int records_before;
    int rejects_before;
    int start;
    int msg;

    start_up(10'h2b9);

    // a full set, a full list and a receive that a held lookup will take
    for (int i = 0; i < WAYS; i++) send_exact(fresh_key(CTX_DIRECT, 2'd1, 8'h2a), new_handle());
    for (int i = 0; i < LIST_ENTRIES; i++) send_wild({CTX_FAMILY, 16'h0, 32'h2a00 + 32'(i)}, new_handle(), 1, '1);
    probe = fresh_key(CTX_DIRECT, 2'd2, 8'h2b);
    probe_handle = new_handle();
    send_exact(probe, probe_handle);
    wait_quiet();

    // the post is rejected, and misses then stop the lookups at the acknowledge limit
    acknowledge();
    g = host_reads[7:0];
    key = fresh_key(CTX_DIRECT, 2'd1, 8'h2a);
    send_post_word(post_word(OPC_POST, g, key, 22'h3f0000, '1), 0);
    wait_quiet();
    expect_reject(22'h3f0000, RSN_LIST_FULL, "exact post to a full set and list");
    misses_to_limit();
    check_ack_limit(g, "misses behind a rejected post");

    // 200 posts that have not read the reject, and a lookup held at the limit
    results_before = results_seen;
    records_before = records_read;
    dropped_before = board.main().posts_dropped;
    start = cycle;
    for (int i = 1; i <= 200; i++) begin
      send_post_word(post_word(OPC_POST, g, fresh_key(CTX_DIRECT + 16'h30, 2'(i % BANKS), 8'(i)),
                               22'h3f0000 + 22'(i), '1), 0);
      while (pst_queue.size() > 2) step();
    end
    msg = next_msg;
    send_lookup(probe);
    wait_posts_fed();
    if (cycle - start > 1000) fail($sformatf("200 posts took %0d cycles at the acknowledge limit", cycle - start));
    while (board.records_due()) step();
    step(40);
    if (records_read != records_before) fail($sformatf("%0d records for 200 posts behind an unread reject", records_read - records_before));
    if (board.main().posts_dropped - dropped_before != 200)
      fail($sformatf("%0d of 200 posts dropped behind an unread reject", board.main().posts_dropped - dropped_before));
    if (results_seen != results_before) fail("a lookup was taken above the acknowledge limit");
    check_ack_limit(g, "200 dropped posts");

    // the acknowledge gets through and the lookups resume
    send_config(config_ack(host_reads[7:0], resync_read));
    wait_quiet(8, 2000);
    expect_result(msg, 1, probe_handle, "lookup held until the acknowledge");

    // 200 posts between a resync and its resume, every fourth for any source
    pulse_host_reset();
    wait_resync();
    records_before = records_read;
    dropped_before = board.main().posts_unresumed;
    start = cycle;
    for (int i = 0; i < 200; i++) begin
      bit [63:0] k = fresh_key(CTX_DIRECT + 16'h31, 2'(i % BANKS), 8'(i));
      send_post_word(post_word(i % 4 == 0 ? OPC_POST_ANY : OPC_POST, host_reads[7:0], k, 22'h3f0100 + 22'(i),
                               i % 4 == 0 ? 32'hffff_0000 : '1), 0);
      while (pst_queue.size() > 2) step();
    end
    wait_posts_fed();
    if (cycle - start > 1000) fail($sformatf("200 posts before the resume took %0d cycles", cycle - start));
    step(40);
    if (board.main().posts_unresumed - dropped_before != 200 || records_read != records_before)
      fail($sformatf("%0d posts dropped and %0d records made before the resume",
                     board.main().posts_unresumed - dropped_before, records_read - records_before));
    hash_seed = 10'h2ba;
    send_config(config_resume(host_reads[7:0], 10'h2ba, resync_read));
    probe = fresh_key(CTX_DIRECT, 2'd3, 8'h2c);
    send_exact(probe, probe_handle);
    wait_quiet();
    msg = next_msg;
    send_lookup(probe);
    wait_quiet();
    expect_result(msg, 1, probe_handle, "receive posted after the resume");

    // sixteen wildcard receives that nothing matches, and lookups stopped at the limit
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      wild_handle[i] = new_handle();
      send_wild({CTX_FAMILY + 16'h40, 16'h0, 32'(i)}, wild_handle[i], 1, '1);
    end
    wait_quiet();
    misses_to_limit();
    if (8'(host_reads[7:0] - board.main().ack) != ACK_CREDITS) fail("lookups did not stop at the acknowledge limit");
    msg = next_msg;
    rejects_before = rejects_read;
    send_lookup({CTX_FAMILY + 16'h40, 16'h9, 32'd3});
    send_wild({CTX_FAMILY + 16'h40, 16'h0, 32'h10}, 22'h3f0200, 1, '1);
    send_post_word(config_ack(host_reads[7:0], resync_read), 0);
    start = cycle;
    while (rejects_read == rejects_before) begin
      if (cycle - start > 200) begin
        fail("a 17th wildcard receive was held at the post port, with the acknowledge behind it");
        break;
      end
      step();
    end
    while (!result_by_msg.exists(msg)) begin
      if (cycle - start > 600) begin
        fail("lookups did not resume after the acknowledge behind a 17th wildcard receive");
        break;
      end
      step();
    end
    wait_quiet();
    expect_reject(22'h3f0200, RSN_LIST_FULL, "17th wildcard receive");
    expect_result(msg, 1, wild_handle[3], "lookup held until the acknowledge");
  endtask

  // A lookup of receive R, a flush and an exact post P of R's key are offered back to back. The
  // lookup takes R, and P lands in the way that the lookup cleared, so a late clear would remove
  // it. The flush comes one cycle after the lookup, and then two. Last, a lookup of R and a flush
  // reach their port heads in the same cycle: the flush goes first and the lookup misses.
  task automatic test_flush_clear();
    bit [63:0] key;
    bit [21:0] handle;
    int msg;
    int start;

    start_up(10'h17d);
    for (int d = 1; d <= 2; d++) begin
      bit [63:0] k = fresh_key(CTX_DIRECT, 2'(d), 8'h5c + 8'(d));
      bit [21:0] r = new_handle();
      bit [21:0] p = new_handle();
      int first;
      int second;
      int at;
      send_exact(k, r);
      wait_quiet();
      at = cycle + 2;
      first = next_msg;
      send_lookup(k, at);
      send_post_word(config_flush(), 0, at + d);
      send_exact(k, p, at + d + 1);
      wait_sent();
      step(2 * DRAIN_CYCLES + 8);
      wait_quiet();
      second = next_msg;
      send_lookup(k);
      wait_quiet();
      expect_result(first, 1, r, "lookup ahead of the flush");
      expect_result(second, 1, p, "post behind the flush");
    end

    key = fresh_key(CTX_DIRECT, 2'd3, 8'h5f);
    handle = new_handle();
    send_exact(key, handle);
    wait_quiet();
    start = cycle + 2;
    msg = next_msg;
    send_lookup(key, start);
    send_post_word(config_flush(), 0, start);
    wait_sent();
    step(2 * DRAIN_CYCLES + 8);
    wait_quiet();
    expect_result(msg, 0, 0, "lookup that met a flush at the port heads");
  endtask

  // Fence writes: the result of a lookup ahead of the write goes out before the fence record,
  // posts that have not read the record are dropped, a fence behind an unread reject makes no
  // record, and with res_ready at 0 the write and the lookups behind it wait.
  task automatic test_fence();
    bit [63:0] r_key;
    bit [63:0] s_key;
    bit [63:0] x_key;
    bit [63:0] w_key;
    bit [63:0] held[$];
    bit [63:0] behind[$];
    bit [21:0] r_handle;
    bit [21:0] s_handle;
    bit [21:0] x_handle;
    bit [21:0] w_handle;
    bit [7:0] g;
    int msg;
    int result_cycle;
    int records_before;
    int fences_before;
    int dropped_before;
    int lookups_before;
    int posts_before;
    int results_before;
    int at;

    start_up(10'h3d5);

    // R is taken by a lookup just before a write of flush and fence; S is flushed
    r_key = fresh_key(CTX_DIRECT, 2'd0, 8'h71);
    s_key = fresh_key(CTX_DIRECT, 2'd1, 8'h72);
    x_key = fresh_key(CTX_DIRECT, 2'd2, 8'h73);
    w_key = {CTX_FAMILY + 16'h60, 16'h0, 32'h7400_0000};
    r_handle = new_handle();
    s_handle = new_handle();
    x_handle = new_handle();
    w_handle = new_handle();
    send_exact(r_key, r_handle);
    send_exact(s_key, s_handle);
    wait_quiet();

    // an exact and a wildcard post behind the write, with the generation from before the fence
    g = host_reads[7:0];
    records_before = records_read;
    fences_before = fences_read;
    dropped_before = board.main().posts_dropped;
    msg = next_msg;
    at = cycle + 2;
    send_lookup(r_key, at);
    send_post_word(config_fence(g, 1, resync_read), 0, at + 1);
    send_post_word(post_word(OPC_POST, g, x_key, x_handle, '1), 0);
    send_post_word(post_word(OPC_POST_ANY, g, w_key, w_handle, 32'hffff_0000), 0);
    while (!result_by_msg.exists(msg) && cycle - at < 200) step();
    result_cycle = cycle;
    wait_sent();
    step(2 * DRAIN_CYCLES + 8);
    wait_quiet(8, 2000);
    expect_result(msg, 1, r_handle, "lookup ahead of the fence write");
    if (fences_read != fences_before + 1 || records_read != records_before + 1)
      fail($sformatf("%0d fence records and %0d records in all for a fence write", fences_read - fences_before,
                     records_read - records_before));
    else if (last_record[REC_KIND_MSB -: 2] != REC_FENCE || last_record[REC_GEN_MSB -: 8] != g
             || last_record[85:0] != 0)
      fail($sformatf("fence write gave %s, expected a fence record with generation %0d", show_record(last_record), g));
    if (fence_read_cycle <= result_cycle) fail("the fence record came before the result of the lookup ahead of it");
    if (board.main().posts_dropped - dropped_before != 2) fail("posts that had not read the fence record were not dropped");

    // The fence record read: neither post was stored, and S was flushed. Software posts again S
    // and the two posts, but not R, which the lookup took.
    begin
      int m[3];
      foreach (m[i]) m[i] = next_msg + i;
      send_lookup(x_key);
      send_lookup({w_key[63:48], 16'h5, w_key[31:16], 16'h0001});
      send_lookup(s_key);
      wait_quiet();
      expect_result(m[0], 0, 0, "exact post sent before the fence record was read");
      expect_result(m[1], 0, 0, "wildcard post sent before the fence record was read");
      expect_result(m[2], 0, 0, "receive removed by the fence write's flush");
    end
    send_exact(s_key, s_handle);
    send_exact(x_key, x_handle);
    send_wild(w_key, w_handle, 1, 32'hffff_0000);
    wait_quiet();
    begin
      int m[4];
      foreach (m[i]) m[i] = next_msg + i;
      send_lookup(s_key);
      send_lookup(x_key);
      send_lookup({w_key[63:48], 16'h6, w_key[31:16], 16'h0002});
      send_lookup(r_key);
      wait_quiet();
      expect_result(m[0], 1, s_handle, "receive posted again after the fence record");
      expect_result(m[1], 1, x_handle, "exact post sent again after the fence record");
      expect_result(m[2], 1, w_handle, "wildcard post sent again after the fence record");
      expect_result(m[3], 0, 0, "key of the receive taken ahead of the fence");
    end

    // A fence write whose generation has not read the newest reject makes no record, and still
    // flushes.
    r_key = fresh_key(CTX_DIRECT, 2'd3, 8'h75);
    send_exact(r_key, r_handle);
    wait_quiet();
    g = host_reads[7:0];
    records_before = records_read;
    fences_before = fences_read;
    send_post_word(post_word(OPC_INVALID, g, fresh_key(CTX_DIRECT, 2'd0, 8'h76), 22'h3f0300, '1), 0);
    send_post_word(config_fence(g, 1, resync_read), 0);
    wait_sent();
    step(2 * DRAIN_CYCLES + 8);
    wait_quiet();
    expect_reject(22'h3f0300, RSN_OPCODE, "invalid descriptor ahead of the fence write");
    if (fences_read != fences_before || records_read != records_before + 1)
      fail("a fence write behind an unread reject made a record");
    msg = next_msg;
    send_lookup(r_key);
    wait_quiet();
    expect_result(msg, 0, 0, "receive flushed by a fence write that made no record");
    g = host_reads[7:0];
    send_config(config_fence(g, 0, resync_read));
    wait_quiet();
    if (fences_read != fences_before + 1) fail("a fence write that had read every record made no record");

    // With res_ready at 0, four results wait. The fence write waits for them at the head of the
    // post port with one post behind it in the port's buffer, and the lookups behind it wait in
    // theirs. The posts behind it have not read its record and are dropped.
    for (int i = 0; i < 8; i++) begin
      held.push_back(fresh_key(CTX_DIRECT, 2'(i), 8'h78 + 8'(i)));
      send_exact(held[i], new_handle());
    end
    for (int i = 0; i < 3; i++) behind.push_back(fresh_key(CTX_DIRECT, 2'(i), 8'h80 + 8'(i)));
    wait_quiet();
    res_mode = READY_LOW;
    results_before = results_seen;
    fences_before = fences_read;
    for (int i = 0; i < 4; i++) send_lookup(held[i]);
    wait_sent();
    step(20);
    lookups_before = lookup_handshakes;
    posts_before = post_handshakes;
    dropped_before = board.main().posts_dropped;
    send_post_word(config_fence(host_reads[7:0], 0, resync_read), 0);
    for (int i = 0; i < 3; i++) send_exact(behind[i], new_handle());
    for (int i = 4; i < 8; i++) send_lookup(held[i], cycle + 6);
    step(150);
    if (results_seen != results_before) fail("a result transferred with res_ready low");
    if (fences_read != fences_before) fail("a fence record came before the results ahead of it were transferred");
    if (lookup_handshakes - lookups_before != 2)
      fail($sformatf("%0d lookups taken behind a waiting fence write, expected 2 in the port's buffer",
                     lookup_handshakes - lookups_before));
    if (post_handshakes - posts_before != 2)
      fail($sformatf("%0d descriptors taken at the post port with a fence write waiting, expected 2",
                     post_handshakes - posts_before));
    res_mode = READY_HIGH;
    wait_quiet();
    if (fences_read != fences_before + 1) fail("no fence record after the results were transferred");
    if (board.main().posts_dropped - dropped_before != 3) fail("posts queued behind the fence write were not dropped");
    for (int i = 0; i < 3; i++) send_lookup(behind[i]);
    wait_quiet();

    // A fence write is the last descriptor before two host resets. Each resync travels through
    // the block with the post port's last descriptor fields, and must make no fence record. At
    // the first resync the write's own fence record still holds back a second one, at the second
    // nothing does.
    send_config(config_fence(host_reads[7:0], 0, resync_read));
    wait_quiet();
    if (last_record[REC_KIND_MSB -: 2] != REC_FENCE) fail("no fence record before the host reset");
    for (int n = 0; n < 2; n++) begin
      records_before = records_read;
      fences_before = fences_read;
      pulse_host_reset();
      wait_resync();
      step(60);
      if (records_read != records_before + 1 || fences_read != fences_before)
        fail($sformatf("%0d records and %0d fence records after host reset %0d behind a fence write",
                       records_read - records_before, fences_read - fences_before, n + 1));
    end
    hash_seed = 10'h3d6;
    send_config(config_resume(host_reads[7:0], 10'h3d6, resync_read));
    r_key = fresh_key(CTX_DIRECT, 2'd1, 8'h84);
    send_exact(r_key, r_handle);
    wait_quiet();
    msg = next_msg;
    send_lookup(r_key);
    wait_quiet();
    expect_result(msg, 1, r_handle, "receive posted after the resyncs");
  endtask

  // A fence answers one resync, as the acknowledge and the resume do. After a host reset, a write
  // of flush and fence that carries the number of the resync before makes no fence record, so a
  // post sent after the resume with the generation of the resync record is stored. The same write
  // with the current number makes its record. Then the fence recovery meets a stale reject that
  // software has not read when it writes the fence: no fence record comes, and software writes
  // the fence again once it has read the reject.
  task automatic test_fence_number();
    bit [63:0] key;
    bit [21:0] handle;
    bit [7:0] g;
    int records_before;
    int fences_before;
    int dropped_before;
    int msg;

    start_up(10'h1e9);
    pulse_host_reset();
    wait_resync();
    if (resync_read != 1) fail($sformatf("the host reset's resync has number %0d", resync_read));

    // fence for resync 0, then the resume and a post with the generation of the resync record
    g = host_reads[7:0];
    records_before = records_read;
    fences_before = fences_read;
    dropped_before = board.main().posts_dropped;
    hash_seed = 10'h1ea;
    key = fresh_key(CTX_DIRECT, 2'd2, 8'h3b);
    handle = new_handle();
    send_config(config_fence(g, 1, resync_read - 4'd1));
    send_config(config_resume(g, 10'h1ea, resync_read));
    send_post_word(post_word(OPC_POST, g, key, handle, '1), 0);
    wait_quiet();
    if (fences_read != fences_before || records_read != records_before)
      fail($sformatf("a fence write for the resync before made %0d records, last %s", records_read - records_before,
                     show_record(last_record)));
    if (board.main().posts_dropped != dropped_before) fail("a post after a fence write for the resync before was dropped");
    msg = next_msg;
    send_lookup(key);
    wait_quiet();
    expect_result(msg, 1, handle, "post after a fence write for the resync before");

    // the same write for the current resync
    send_config(config_fence(g, 1, resync_read));
    wait_quiet();
    if (fences_read != fences_before + 1 || records_read != records_before + 1)
      fail($sformatf("%0d fence records and %0d records in all for a fence write for the current resync",
                     fences_read - fences_before, records_read - records_before));
    else if (last_record[REC_KIND_MSB -: 2] != REC_FENCE || last_record[REC_GEN_MSB -: 8] != g)
      fail($sformatf("fence write for the current resync gave %s, expected a fence record with generation %0d",
                     show_record(last_record), g));

    // A miss of the key is read, and a post of the key that has not read it is rejected as stale.
    // The flush and fence right behind it carry the generation that includes the miss, not the reject.
    g = host_reads[7:0];
    msg = next_msg;
    send_lookup(key);
    wait_quiet();
    expect_result(msg, 0, 0, "lookup of a key whose receive was flushed");
    records_before = records_read;
    fences_before = fences_read;
    send_post_word(post_word(OPC_POST, g, key, handle, '1), 0);
    send_post_word(config_fence(host_reads[7:0], 1, resync_read), 0);
    wait_sent();
    step(2 * DRAIN_CYCLES + 8);
    wait_quiet();
    expect_reject(handle, RSN_STALE, "post that has not read the miss of its key");
    if (fences_read != fences_before || records_read != records_before + 1)
      fail($sformatf("a fence write that had not read a stale reject made %0d records, last %s",
                     records_read - records_before, show_record(last_record)));

    // the reject read, software writes the fence again and then posts the receive again
    g = host_reads[7:0];
    send_config(config_fence(g, 0, resync_read));
    wait_quiet();
    if (fences_read != fences_before + 1 || last_record[REC_KIND_MSB -: 2] != REC_FENCE
        || last_record[REC_GEN_MSB -: 8] != g)
      fail($sformatf("fence written again after reading the reject gave %s, expected a fence record with generation %0d",
                     show_record(last_record), g));
    send_exact(key, handle);
    wait_quiet();
    msg = next_msg;
    send_lookup(key);
    wait_quiet();
    expect_result(msg, 1, handle, "receive posted again after the fence record");
  endtask

  // Misses come faster than software reads their records, so a wildcard receive posted with the
  // generation read comes back stale. Software stops the lookups with enable 0, reads every
  // record, posts the receive again and enables the lookups, and the receive is then stored.
  task automatic test_wild_steady_miss();
    bit [63:0] w = {CTX_FAMILY + 16'h50, 16'h0, 32'h5eed_0000};
    bit [21:0] hw = new_handle();
    int rejects_before;
    int results_held;
    int records_held;
    int msg;

    start_up(10'h0d3);
    rejects_before = rejects_read;
    for (int c = 0; c < 160; c++) begin
      if (c % 2 == 0 && lkp_queue.size() < 2) send_miss();
      if (c == 80) send_wild(w, hw, 1, 32'hffff_0000);
      step();
    end
    while (pst_queue.size() != 0 || pst_showing || pst_pending.size() != 0) step();
    while (rejects_read == rejects_before && board.records_due()) step();
    if (rejects_read != rejects_before + 1) fail("the wildcard post among steady misses made no reject");
    expect_reject(hw, RSN_STALE, "wildcard post among steady misses");

    // the procedure, with misses still offered
    send_post_word(config_enable(0), 0);
    for (int c = 0; c < 120; c++) begin
      if (c % 2 == 0 && lkp_queue.size() < 2) send_miss();
      step();
    end
    while (!host_caught_up()) step();
    results_held = results_seen;
    records_held = records_read;
    step(60);
    if (results_seen != results_held || records_read != records_held)
      fail("a lookup was taken after the write of enable 0");
    send_wild(w, hw, 1, 32'hffff_0000);
    send_post_word(config_enable(1), 0);
    wait_sent();
    step(2 * DRAIN_CYCLES + 8);
    wait_quiet();
    if (rejects_read != rejects_before + 1) fail("the wildcard post sent again was rejected");
    msg = next_msg;
    send_lookup({CTX_FAMILY + 16'h50, 16'h77, 32'h5eed_1234});
    wait_quiet();
    expect_result(msg, 1, hw, "wildcard receive posted in the steady-miss procedure");
  endtask

  // A miss under seed A is unread when software writes seed B. The key then hashes to another
  // bank and set, but the seed write flushes, which makes the miss concern every post, so an exact
  // post of the key with the generation from before the miss is stale.
  task automatic test_seed_stale();
    bit [63:0] k;
    bit [21:0] h = new_handle();
    bit [7:0] g;
    int msg;

    start_up(10'h0a5);
    k = fresh_key(CTX_DIRECT, 2'd1, 8'h3e);
    if (key_bank(k, 10'h2f1) == 2'd1 && key_set(k, 10'h2f1) == 8'h3e) fail("seed B leaves the key in its set");
    g = host_reads[7:0];
    msg = next_msg;
    send_lookup(k);
    wait_quiet();
    expect_result(msg, 0, 0, "lookup under seed A");
    hash_seed = 10'h2f1;
    send_config(config_seed(10'h2f1));
    send_post_word(post_word(OPC_POST, g, k, h, '1), 0);
    wait_quiet();
    expect_reject(h, RSN_STALE, "exact post after a seed write with the miss unread");
    send_exact(k, h);
    wait_quiet();
    msg = next_msg;
    send_lookup(k);
    wait_quiet();
    expect_result(msg, 1, h, "exact post after reading the miss and the reject");
  endtask

  // Once an acknowledge passes the newest reject record, the block forgets it. A post or fence
  // write whose generation is behind the acknowledged value is then not dropped: the exact post
  // is stale for the unread reject, and the fence write makes its record.
  task automatic test_ack_behind();
    bit [63:0] k;
    bit [21:0] h = new_handle();
    int msg;

    start_up(10'h1b7);
    k = fresh_key(CTX_DIRECT, 2'd2, 8'h4d);

    // record 1 rejects an invalid descriptor, and a configuration write acknowledges it
    send_post_word(post_word(OPC_INVALID, 8'd1, fresh_key(CTX_DIRECT, 2'd0, 8'h4c), 22'h3e0000, '1), 0);
    wait_quiet();
    expect_reject(22'h3e0000, RSN_OPCODE, "invalid descriptor");
    if (last_record[REC_GEN_MSB -: 8] != 8'd1) fail($sformatf("reject of the invalid descriptor is %s", show_record(last_record)));
    send_config(config_ack(8'd2, resync_read));

    // an exact post that has not read record 1
    send_post_word(post_word(OPC_POST, 8'd1, k, h, '1), 0);
    wait_quiet();
    if (rejects_read != 2 || last_record[REC_GEN_MSB -: 8] != 8'd2)
      fail($sformatf("exact post behind the acknowledged value gave %s, expected a reject with generation 2",
                     show_record(last_record)));
    expect_reject(h, RSN_STALE, "exact post behind the acknowledged value");

    // a fence write that has not read records 1 and 2, once record 2 is acknowledged too
    send_config(config_ack(8'd3, resync_read));
    send_config(config_fence(8'd1, 0, resync_read));
    wait_quiet();
    if (fences_read != 1 || last_record[REC_KIND_MSB -: 2] != REC_FENCE || last_record[REC_GEN_MSB -: 8] != 8'd3)
      fail($sformatf("fence write behind the acknowledged value gave %s, expected a fence record with generation 3",
                     show_record(last_record)));

    // with every record read, the receive is posted again and stored
    send_exact(k, h);
    wait_quiet();
    msg = next_msg;
    send_lookup(k);
    wait_quiet();
    expect_result(msg, 1, h, "receive posted again after the fence record");
  endtask

  // Fifteen wildcard receives stay live, so one list credit is left. A wildcard post X takes it
  // and is dropped (behind an unread reject) or rejected (stale behind a miss), and a wildcard
  // post Y accepted k cycles after X may find the credit back for k < 8 and must for k >= 8.
  // Then an exact receive spills into the list and fills it: a wildcard post finds no room, and
  // one accepted right after a lookup has matched the exact entry is stored, because the exact
  // entry held no credit.
  task automatic test_list_credit();
    bit [63:0] full_key[WAYS];
    bit [63:0] spill_key;
    bit [21:0] spill_handle;
    bit [21:0] x;
    bit [21:0] y;
    bit [7:0] g;
    string outcomes = "";
    int msg;
    int at;

    start_up(10'h26f);
    for (int i = 0; i < LIST_ENTRIES - 1; i++) send_wild({CTX_FAMILY + 16'h70, 16'h0, 32'(i)}, new_handle(), 1, '1);
    wait_quiet();

    for (int k = 1; k <= 9; k++) begin
      for (int rejected = 0; rejected < 2; rejected++) begin
        bit [31:0] tag = 32'(2 * k + rejected);
        y = new_handle();
        g = host_reads[7:0];
        at = cycle + 2;
        if (rejected) send_lookup(fresh_key(CTX_MISS, 2'(k % BANKS), 8'h90 + 8'(k)), at);
        else send_post_word(post_word(OPC_INVALID, g, fresh_key(CTX_DIRECT, 2'd0, 8'h90), new_handle(), '1), 0, at);
        x = new_handle();
        send_post_word(post_word(OPC_POST_ANY, g, {CTX_FAMILY + 16'h72, 16'h0, tag}, x, '1), 0, at + 1);
        send_post_word(post_word(OPC_POST_ANY, g + 8'd1 + 8'(rejected), {CTX_FAMILY + 16'h71, 16'h0, tag}, y, '1),
                       0, at + 1 + k);
        msg = next_msg;
        send_lookup({CTX_FAMILY + 16'h71, 16'h9, tag}, at + k + 4);
        wait_quiet();
        if (post_info[int'(y)].fed - post_info[int'(x)].fed != k)
          fail($sformatf("wildcard posts accepted %0d cycles apart, expected %0d", post_info[int'(y)].fed - post_info[int'(x)].fed, k));
        if (k >= LIST_FREE_WINDOW)
          expect_result(msg, 1, y, $sformatf("wildcard post %0d cycles behind a %s one", k, rejected ? "rejected" : "dropped"));
        outcomes = {outcomes, result_by_msg[msg][RES_HIT] ? "+" : "-"};
      end
    end
    $display("list_credit: wildcard posts 1 to 9 cycles behind a dropped and a rejected one: %s", outcomes);

    // a full set, and exact posts to it that spill into the last list entry
    for (int i = 0; i < WAYS; i++) begin
      full_key[i] = fresh_key(CTX_DIRECT, 2'd3, 8'hd0);
      send_exact(full_key[i], new_handle());
    end
    wait_quiet();
    for (int d = 0; d <= 2; d++) begin
      spill_key = fresh_key(CTX_DIRECT, 2'd3, 8'hd0);
      spill_handle = new_handle();
      send_exact(spill_key, spill_handle);
      wait_quiet();
      if (d == 0) begin
        y = new_handle();
        send_wild({CTX_FAMILY + 16'h71, 16'h0, 32'h100}, y, 1, '1);
        wait_quiet();
        expect_reject(y, RSN_LIST_FULL, "wildcard post to a list that an exact entry fills");
      end

      // the wildcard post in the lookup's cycle or d cycles after it
      y = new_handle();
      at = cycle + 2;
      msg = next_msg;
      send_lookup(spill_key, at);
      send_wild({CTX_FAMILY + 16'h71, 16'h0, 32'h101}, y, 1, '1, at + d);
      send_lookup({CTX_FAMILY + 16'h71, 16'h9, 32'h101}, at + 4);
      wait_quiet();
      expect_result(msg, 1, spill_handle, "exact entry in the list");
      expect_result(msg + 1, 1, y, $sformatf("wildcard post %0d cycles after a lookup took an exact list entry", d));
    end
    for (int i = 0; i < WAYS; i++) send_lookup(full_key[i]);
    wait_quiet();
  endtask

  // Posts that write the handle memory are taken one a cycle. After a flush, with the list empty and
  // every record read and acknowledged, fifteen posts offered back to back must be taken at fifteen
  // edges in a row: exact receives stored in their banks, wildcard receives with and without
  // lookups of bank entries beside them, exact receives that spill from full sets into the list,
  // and streams with every second or third post a wildcard.
  task automatic test_post_rate();
    start_up(10'h2c9);
    post_stream("exact", 0, 0, 0);
    post_stream("wildcard", 1, 0, 0);
    post_stream("wildcard beside bank hits", 1, 0, 1);
    post_stream("spilled exact", 0, 1, 0);
    post_stream("every second wildcard", 2, 0, 0);
    post_stream("every third wildcard", 3, 0, 0);
    post_stream("every second wildcard, spilled exact", 2, 1, 0);
    post_stream("every third wildcard, spilled exact", 3, 1, 0);
  endtask

  // Every wild_every-th post is a wildcard one (none for 0), and with spill the exact posts go to full sets.
  task automatic post_stream(string name, int wild_every, bit spill, bit with_lookups);
    localparam int STREAM = 15;
    bit [63:0] lookup_keys[$];
    bit [63:0] bank_keys[$];
    bit [21:0] handle[STREAM];
    int hits_before;
    int taken;

    // an empty list, and full sets in banks 0 to 2 for the spilled posts
    send_config(config_flush());
    if (spill) begin
      for (int i = 0; i < 3 * WAYS; i++) send_exact(fresh_key(CTX_DIRECT, 2'(i % 3), 8'h60), new_handle());
    end
    if (with_lookups) begin
      for (int i = 0; i < STREAM; i++) begin
        bank_keys.push_back(fresh_key(CTX_POOL, 2'(i % BANKS), 8'h70 + 8'(i)));
        send_exact(bank_keys[i], new_handle());
      end
    end
    wait_quiet();
    acknowledge();
    wait_quiet();

    // the stream, with lookups of the bank entries offered in the same cycles
    for (int i = 0; i < STREAM; i++) begin
      bit wild = wild_every != 0 && i % wild_every == 0;
      bit [63:0] key;
      handle[i] = new_handle();
      if (wild) begin
        key_serial++;
        key = {CTX_FAMILY + 16'h60, 16'h0, 32'(key_serial)};
        send_wild(key, handle[i], 1, '1);
        lookup_keys.push_back({key[63:48], 16'h9, key[31:0]});
      end else begin
        key = spill ? fresh_key(CTX_DIRECT, 2'(i % 3), 8'h60) : fresh_key(CTX_DIRECT, 2'(i % BANKS), 8'h50 + 8'(i));
        send_exact(key, handle[i]);
        lookup_keys.push_back(key);
      end
    end
    foreach (bank_keys[i]) send_lookup(bank_keys[i]);
    wait_quiet();
    taken = post_info[int'(handle[STREAM - 1])].handshake - post_info[int'(handle[0])].handshake + 1;
    $display("post_rate: %s, %0d posts taken in %0d cycles", name, STREAM, taken);
    if (taken != STREAM) fail($sformatf("%s: %0d posts taken in %0d cycles", name, STREAM, taken));

    // every receive of the stream is stored
    hits_before = board.main().lookups_hit;
    foreach (lookup_keys[i]) send_lookup(lookup_keys[i]);
    wait_quiet();
    if (board.main().lookups_hit - hits_before != STREAM)
      fail($sformatf("%s: %0d of %0d receives found", name, board.main().lookups_hit - hits_before, STREAM));
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_test(string name);
    if (verbose) $display("%0d: test %s", cycle, name);
    case (name)
      "workload": test_workload();
      "ordering": test_ordering();
      "wildcard_repost": test_wildcard_repost();
      "long_lived": test_long_lived();
      "record_backpressure": test_record_backpressure();
      "reject_order": test_reject_order();
      "generation": test_generation();
      "window": test_window();
      "host_reset": test_host_reset();
      "host_reset_phase": test_host_reset_phase();
      "core_reset": test_core_reset();
      "ecc": test_ecc();
      "result_backpressure": test_result_backpressure();
      "resync_number": test_resync_number();
      "resume_drop": test_resume_drop();
      "reject_drop": test_reject_drop();
      "resync_result_drain": test_resync_result_drain();
      "ordering_directed": test_ordering_directed();
      "wildcard_slots": test_wildcard_slots();
      "handle_ecc": test_handle_ecc();
      "fatal_sets": test_fatal_sets();
      "fatal_groups": test_fatal_groups();
      "corr_ways": test_corr_ways();
      "reject_removal": test_reject_removal();
      "reused_way": test_reused_way();
      "record_queue": test_record_queue();
      "removal_ages": test_removal_ages();
      "bank_slots": test_bank_slots();
      "credit_hang": test_credit_hang();
      "flush_clear": test_flush_clear();
      "fence": test_fence();
      "fence_number": test_fence_number();
      "wild_steady_miss": test_wild_steady_miss();
      "seed_stale": test_seed_stale();
      "ack_behind": test_ack_behind();
      "list_credit": test_list_credit();
      "post_rate": test_post_rate();
      default: fail($sformatf("no test named %s", name));
    endcase
    wait_quiet();
  endtask

  // Between two tests of one run both resets are applied, and the bench starts again as at time 0.
  task automatic restart();
    rst_n = 1'b0;
    hst_rst_n = 1'b0;
    lkp_queue.delete();
    pst_queue.delete();
    step(4);
    lkp_showing = 1'b0;
    pst_showing = 1'b0;
    step(4);
    board = new();
    post_info.delete();
    pool.delete();
    handle_key.delete();
    foreach (miss_cycle[i]) miss_cycle[i] = -1000000;
    foreach (post_cycle[i]) post_cycle[i] = -1000000;
    post_handshakes = 0;
    lookup_handshakes = 0;
    host_reads = 0;
    rejects_read = 0;
    fences_read = 0;
    fence_lookups.delete();
    last_reject = '0;
    result_by_msg.delete();
    rejects_handled = 0;
    repost_from = 0;
    resync_read = '0;
    hash_seed = '0;
    idle_cycles = 0;
    post_losses = 0;
    initial_resync = 1'b1;
  endtask

  // A run names one test, or several separated by commas that run one after another. Each test
  // has its own watchdog of 40 us.
  realtime test_started = 0;

  initial begin
    string tests[$];
    string name = "";
    string run = "workload";
    board = new();
    rng = new(32'h5eed_0001);
    ready_rng = new(32'h5eed_0002);
    host_rng = new(32'h5eed_0003);
    foreach (miss_cycle[i]) miss_cycle[i] = -1000000;
    foreach (corrected_since[i]) corrected_since[i] = -1;
    foreach (post_cycle[i]) post_cycle[i] = -1000000;
    void'($value$plusargs("test=%s", run));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i <= run.len(); i++) begin
      if (i == run.len() || run[i] == ",") begin
        tests.push_back(name);
        name = "";
      end else name = {name, run.substr(i, i)};
    end

    fork
      forever begin
        #(1us);
        if ($realtime - test_started > 40us) fail("watchdog");
      end
    join_none

    foreach (tests[i]) begin
      if (i > 0) restart();
      test_started = $realtime;
      test_name = tests[i];
      run_test(tests[i]);
      $display("%s: %0d lookups, %0d posts, %0d results, %0d records checked by cycle %0d, latency at most %0d",
               tests[i], lookup_handshakes, post_handshakes, results_seen, records_read, cycle, latency_max);
    end

    if (board.branch.size() > 1) $display("%0d orders of events still open at the end", board.branch.size());
    if (board.uncertain_posts != 0) $display("%0d posts met a way clear or a list credit still on its way back", board.uncertain_posts);
    step(2);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
