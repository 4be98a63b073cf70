module l1d_tb;
  import l1d_tb_pkg::*;
  import l1d_ref_model::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic rp_clk;
  logic rst_n;
  logic rp_rst_n;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register port clock starts at an odd phase, so its edges walk across the core's.
  initial begin
    rp_clk = 1'b0;
    #1.37;
    forever #2.5 rp_clk = ~rp_clk;
  end

  // LOAD PORTS
  logic [1:0]        ld_req_valid;
  logic [1:0]        ld_req_ready;
  logic [1:0][47:0]  ld_req_addr;
  logic [1:0][2:0]   ld_req_size;
  logic [1:0][6:0]   ld_req_id;
  logic [1:0]        ld_rsp_valid;
  logic [1:0]        ld_rsp_ready;
  logic [1:0][127:0] ld_rsp_data;
  logic [1:0]        ld_rsp_hit;
  logic [1:0]        ld_rsp_replay;
  logic [1:0][6:0]   ld_rsp_id;
  logic [1:0][1:0]   ld_rsp_fbid;
  logic              ld_wake_valid;
  logic [1:0]        ld_wake_fbid;

  // STORE PORT
  logic         st_valid;
  logic         st_ready;
  logic [47:0]  st_addr;
  logic [127:0] st_data;
  logic [15:0]  st_be;
  logic         st_done;

  // L2 PORTS
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [47:6]  l2_req_addr;
  logic [1:0]   l2_req_type;
  logic [1:0]   l2_req_id;
  logic         l2_fill_valid;
  logic [1:0]   l2_fill_id;
  logic [1:0]   l2_fill_state;
  logic [127:0] l2_fill_data;
  logic         l2_fill_credit;
  logic         l2_evict_valid;
  logic         l2_evict_ready;
  logic [47:6]  l2_evict_addr;
  logic [127:0] l2_evict_data;
  logic         l2_evict_last;
  logic         l2_probe_valid;
  logic         l2_probe_ready;
  logic [47:6]  l2_probe_addr;
  logic [1:0]   l2_probe_type;
  logic         l2_prsp_valid;
  logic         l2_prsp_ready;
  logic         l2_prsp_hit;
  logic         l2_prsp_dirty;
  logic [127:0] l2_prsp_data;
  logic         l2_prsp_last;

  // TLB PORTS
  logic         tlb_req_valid;
  logic         tlb_req_ready;
  logic [35:0]  tlb_req_vpn;
  logic         tlb_fill_valid;
  logic         tlb_fill_ready;
  logic [35:0]  tlb_fill_vpn;
  logic [35:0]  tlb_fill_ppn;
  logic         tlb_inv_valid;
  logic         tlb_inv_ready;

  // REGISTER PORT AND TEST
  logic         rp_req;
  logic         rp_ack;
  logic         rp_write;
  logic [3:0]   rp_addr;
  logic [31:0]  rp_wdata;
  logic [31:0]  rp_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bermuda_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp_clk         (rp_clk),
    .rp_rst_n       (rp_rst_n),
    .ld0_req_valid  (ld_req_valid[0]),
    .ld0_req_ready  (ld_req_ready[0]),
    .ld0_req_addr   (ld_req_addr[0]),
    .ld0_req_size   (ld_req_size[0]),
    .ld0_req_id     (ld_req_id[0]),
    .ld0_rsp_valid  (ld_rsp_valid[0]),
    .ld0_rsp_ready  (ld_rsp_ready[0]),
    .ld0_rsp_data   (ld_rsp_data[0]),
    .ld0_rsp_hit    (ld_rsp_hit[0]),
    .ld0_rsp_replay (ld_rsp_replay[0]),
    .ld0_rsp_id     (ld_rsp_id[0]),
    .ld0_rsp_fbid   (ld_rsp_fbid[0]),
    .ld1_req_valid  (ld_req_valid[1]),
    .ld1_req_ready  (ld_req_ready[1]),
    .ld1_req_addr   (ld_req_addr[1]),
    .ld1_req_size   (ld_req_size[1]),
    .ld1_req_id     (ld_req_id[1]),
    .ld1_rsp_valid  (ld_rsp_valid[1]),
    .ld1_rsp_ready  (ld_rsp_ready[1]),
    .ld1_rsp_data   (ld_rsp_data[1]),
    .ld1_rsp_hit    (ld_rsp_hit[1]),
    .ld1_rsp_replay (ld_rsp_replay[1]),
    .ld1_rsp_id     (ld_rsp_id[1]),
    .ld1_rsp_fbid   (ld_rsp_fbid[1]),
    .ld_wake_valid  (ld_wake_valid),
    .ld_wake_fbid   (ld_wake_fbid),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_be          (st_be),
    .st_done        (st_done),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_type    (l2_req_type),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_state  (l2_fill_state),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .l2_evict_valid (l2_evict_valid),
    .l2_evict_ready (l2_evict_ready),
    .l2_evict_addr  (l2_evict_addr),
    .l2_evict_data  (l2_evict_data),
    .l2_evict_last  (l2_evict_last),
    .l2_probe_valid (l2_probe_valid),
    .l2_probe_ready (l2_probe_ready),
    .l2_probe_addr  (l2_probe_addr),
    .l2_probe_type  (l2_probe_type),
    .l2_prsp_valid  (l2_prsp_valid),
    .l2_prsp_ready  (l2_prsp_ready),
    .l2_prsp_hit    (l2_prsp_hit),
    .l2_prsp_dirty  (l2_prsp_dirty),
    .l2_prsp_data   (l2_prsp_data),
    .l2_prsp_last   (l2_prsp_last),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_ready  (tlb_req_ready),
    .tlb_req_vpn    (tlb_req_vpn),
    .tlb_fill_valid (tlb_fill_valid),
    .tlb_fill_ready (tlb_fill_ready),
    .tlb_fill_vpn   (tlb_fill_vpn),
    .tlb_fill_ppn   (tlb_fill_ppn),
    .tlb_inv_valid  (tlb_inv_valid),
    .tlb_inv_ready  (tlb_inv_ready),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH TYPES
  typedef struct {
    logic [47:0] address;            // linear
    logic [2:0]  size;
    int          serial;
    int          replays;
    bit          store_after_hit;
  } load_t;

  typedef struct {
    load_t        load;
    logic [6:0]   id;
    longint       accepted;
    load_expect_t prediction;
    bit           tlb_ok;
    int           pair;              // same-cycle load of the other port on one microtag, or -1
    bit           measured;          // accepted inside a measuring window
  } flight_t;

  typedef struct {
    load_t      load;
    int         port;
    logic [1:0] fbid;
    line_t      line;
    longint     since;
  } waiter_t;

  typedef struct {
    logic [47:0]  address;           // physical
    logic [127:0] data;
    logic [15:0]  enables;
  } store_request_t;

  typedef struct {
    logic [1:0] id;
    line_t      line;
    logic [1:0] kind;
    longint     ready_at;
  } l2_pending_t;

  typedef struct {
    line_t      line;
    logic [1:0] kind;
  } probe_request_t;

  typedef struct {
    int          serial;
    bit          write;
    logic [3:0]  address;
    logic [31:0] data;
  } register_op_t;

  typedef struct {
    bit          lost;
    logic [31:0] value;
  } register_result_t;

  typedef struct {
    int     port;
    line_t  line;
    longint accepted;
    int     verdict;                 // 0 hit, 1 miss, 2 replay
  } response_record_t;

  typedef struct {
    bit seen[2];
    bit hit[2];
    bit replay[2];
  } pair_t;

  typedef enum int {PHASE_RESET, PHASE_SWEEP, PHASE_UP} phase_t;

  // BENCH STATE
  reference_model model;
  string          test_name;
  int             seed;
  longint         cycle;
  longint         rp_cycle;
  longint         watchdog_cycles;
  int             errors;
  bit             verbose;
  bit             keep_going;            // report every failure, for diagnosis
  event           cycle_done;

  phase_t         phase;
  longint         reset_seen;
  longint         release_seen;
  longint         up_cycle;
  bit [4:0]       ready_up;              // ld0, ld1, st, probe, tlb_fill
  longint         ready_up_cycle[5];

  load_t          issue_queue[2][$];
  flight_t        flight[2][$];
  waiter_t        waiting[$];
  int             next_serial;
  logic [6:0]     next_id[2];
  bit             loads_paused[2];
  int             rsp_ready_percent[2];
  bit             rsp_ready_low[2];
  bit             completed[int];
  int             replay_count[int];
  pair_t          pairs[int];
  int             next_pair;
  int             occupancy_1[2];        // flight size at the end of the previous cycle
  int             occupancy_2[2];        // and of the one before
  bit             ready_1[2];
  bit             departed_1[2];
  bit               log_responses;
  response_record_t response_log[$];

  store_request_t store_queue[$];
  bit             stores_paused;
  longint         last_store_accepted;
  bit             store_miss_guard;
  int             store_guard_target;

  l2_pending_t    l2_pending[$];
  int             l2_req_ready_percent;
  int             evict_ready_percent;
  int             prsp_ready_percent;
  bit             evict_ready_low;
  int             l2_latency_min;
  int             l2_latency_max;
  int             fill_gap_percent;
  int             fill_shared_percent;
  bit             fill_hold[line_t];
  line_t          pause_line;            // its fill holds pause_beat back for pause_cycles
  int             pause_beat = -1;
  int             pause_cycles;
  logic [1:0]     fill_state_for[line_t];
  bit             fill_active;
  logic [1:0]     fill_id;
  int             fill_beat;
  line_data_t     fill_data;
  logic [1:0]     fill_state;
  line_t          fill_line;
  longint         fill_started;
  probe_request_t probe_queue[$];

  int             tlb_req_ready_percent;
  int             tlb_latency_min;
  int             tlb_latency_max;
  bit             tlb_fill_hold;
  longint         tlb_fill_at;
  bit             inv_requested;
  longint         inv_valid_since;
  longint         inv_done_cycle;
  page_t          remap_vpn[$];
  page_t          remap_ppn[$];

  register_op_t     register_queue[$];
  register_result_t register_results[int];
  int               next_register_serial;
  int               register_state;      // 0 idle, 1 waiting for ack, 2 waiting for ack to fall
  register_op_t     register_current;
  longint           register_raised;
  logic [31:0]      register_data_seen;
  bit               register_ack_1;
  bit               rp_in_reset;
  longint           rp_reset_seen;
  longint           rp_release_seen;

  longint         first_accept[4];       // ld0, ld1, st, probe after a reset
  bit             latency_checks;        // bounds that hold without contention
  longint         wake_due[int];
  longint         tlb_request_due;
  bit             core_up_seen;
  longint         core_up_rp;
  longint         register_dropped;
  bit             measuring;
  longint         window_start;
  longint         window_end;
  int             window_hits;
  int             window_stores;
  int             window_credits;
  int             window_evictions;

  // previous-cycle payloads for the stability checks
  bit [1:0]         rsp_held;
  logic [1:0][138:0] rsp_payload;
  bit               req_held;
  logic [45:0]      req_payload;
  bit               evict_held;
  logic [170:0]     evict_payload;
  bit               prsp_held;
  logic [130:0]     prsp_payload;
  bit               tlb_req_held;
  logic [35:0]      tlb_req_payload;

  // FAILURES
  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    if (!keep_going) $error("%s", reason);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void check(string reason);
    if (reason != "") fail(reason);
  endfunction

  // RESET AND SWEEP
  localparam int RESET_GRACE = 4;        // cycles for the reset synchronizer to act

  function automatic void drop_everything();
    model.core_reset();
    for (int k = 0; k < 2; k++) begin
      issue_queue[k].delete();
      flight[k].delete();
      occupancy_1[k] = 0;
      occupancy_2[k] = 0;
      ready_1[k] = 1'b0;
      departed_1[k] = 1'b0;
    end
    waiting.delete();
    pairs.delete();
    store_queue.delete();
    store_miss_guard = 1'b0;
    wake_due.delete();
    tlb_request_due = -1;
    l2_pending.delete();
    fill_active = 1'b0;
    probe_queue.delete();
    inv_requested = 1'b0;
    remap_vpn.delete();
    remap_ppn.delete();
    rsp_held = '0;
    req_held = 1'b0;
    evict_held = 1'b0;
    prsp_held = 1'b0;
    tlb_req_held = 1'b0;
    ready_up = '0;
  endfunction

  function automatic void check_quiet(string when);
    if (ld_req_ready !== 2'b00 || st_ready !== 1'b0 || l2_probe_ready !== 1'b0 ||
        tlb_fill_ready !== 1'b0 || tlb_inv_ready !== 1'b0)
      fail($sformatf("a ready output is not low %s", when));
    check_valids_quiet(when);
  endfunction

  function automatic void check_valids_quiet(string when);
    if (ld_rsp_valid !== 2'b00 || l2_req_valid !== 1'b0 || l2_evict_valid !== 1'b0 ||
        l2_prsp_valid !== 1'b0 || tlb_req_valid !== 1'b0 || ld_wake_valid !== 1'b0 ||
        st_done !== 1'b0 || l2_fill_credit !== 1'b0)
      fail($sformatf("a valid output is not low %s", when));
  endfunction

  function automatic bit [4:0] readies();
    return {tlb_fill_ready === 1'b1, l2_probe_ready === 1'b1, st_ready === 1'b1,
            ld_req_ready[1] === 1'b1, ld_req_ready[0] === 1'b1};
  endfunction

  // Returns 1 while the ports are not yet up, so the step does nothing more.
  function automatic bit track_reset(longint now);
    bit [4:0] rising;
    if (rst_n !== 1'b1) begin
      if (phase != PHASE_RESET) begin
        phase = PHASE_RESET;
        reset_seen = now;
        drop_everything();
      end
      if (now >= reset_seen + RESET_GRACE) check_quiet("during reset");
      return 1'b1;
    end
    if (phase == PHASE_RESET) begin
      phase = PHASE_SWEEP;
      release_seen = now;
    end
    rising = readies() & ~ready_up;
    if (phase == PHASE_SWEEP) begin
      if (rising == '0) begin
        check_valids_quiet("before the tag sweep is done");
        if (now > release_seen + SWEEP_CYCLES + SWEEP_MARGIN)
          fail("no port became ready after the tag sweep");
        return 1'b1;
      end
      check_valids_quiet("in the first ready cycle");
      phase = PHASE_UP;
      up_cycle = now;
    end
    for (int r = 0; r < 5; r++)
      if (rising[r]) begin
        ready_up[r] = 1'b1;
        ready_up_cycle[r] = now;
        if (now < release_seen + SWEEP_CYCLES)
          fail($sformatf("ready %0d rose %0d cycles after reset, before the tag sweep could end", r, now - release_seen));
      end
    if (ready_up != '1 && now > release_seen + SWEEP_CYCLES + SWEEP_MARGIN)
      fail($sformatf("ready outputs %b still low after the tag sweep", ~ready_up));
    return 1'b0;
  endfunction

  function automatic void check_unknown();
    if ($isunknown({ld_req_ready, ld_rsp_valid, ld_wake_valid, st_ready, st_done, l2_req_valid,
                    l2_fill_credit, l2_evict_valid, l2_probe_ready, l2_prsp_valid, tlb_req_valid,
                    tlb_fill_ready, tlb_inv_ready}))
      fail("a ready or valid output is unknown");
    for (int k = 0; k < 2; k++)
      if (ld_rsp_valid[k] === 1'b1 && $isunknown({ld_rsp_hit[k], ld_rsp_replay[k], ld_rsp_id[k]}))
        fail($sformatf("port %0d response with an unknown verdict or id", k));
    if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_type, l2_req_id}))
      fail("l2_req with an unknown payload");
    if (l2_evict_valid === 1'b1 && $isunknown({l2_evict_addr, l2_evict_last}))
      fail("l2_evict with an unknown address");
    if (l2_prsp_valid === 1'b1 && $isunknown({l2_prsp_hit, l2_prsp_dirty, l2_prsp_last}))
      fail("l2_prsp with an unknown payload");
    if (tlb_req_valid === 1'b1 && $isunknown(tlb_req_vpn)) fail("tlb_req with an unknown vpn");
    if (ld_wake_valid === 1'b1 && $isunknown(ld_wake_fbid)) fail("ld_wake with an unknown entry");
  endfunction

  // STORES
  function automatic void process_stores(longint now);
    if (st_done === 1'b1) begin
      if (verbose) $display("%0d st_done", now);
      check(model.store_done(now));
      if (store_miss_guard && model.stores_done >= store_guard_target) store_miss_guard = 1'b0;
    end
    if (store_miss_guard && st_ready === 1'b1)
      fail("st_ready high while a store miss is outstanding");
    if (now == last_store_accepted + 1 && st_ready === 1'b1) fail("st_ready high in the cycle after a store");
    if (st_valid && st_ready === 1'b1) begin
      if (now == last_store_accepted + 1) fail("stores accepted in two consecutive cycles");
      model.accept_store(st_addr, st_data, st_be, now);
      if (verbose) $display("%0d store %h be %h", now, st_addr, st_be);
      if (first_accept[2] < 0) first_accept[2] = now;
      void'(store_queue.pop_front());
      last_store_accepted = now;
      if (measuring && now >= window_start && now < window_end) window_stores++;
    end
  endfunction

  // L2 SIDE
  function automatic void process_l2(longint now);
    int position;
    if (l2_probe_valid && l2_probe_ready === 1'b1) begin
      model.accept_probe(l2_probe_addr, l2_probe_type, now);
      if (verbose) $display("%0d probe %h type %0d", now, l2_probe_addr, l2_probe_type);
      if (first_accept[3] < 0) first_accept[3] = now;
      void'(probe_queue.pop_front());
    end

    if (l2_prsp_valid === 1'b1 && model.probes.size() == 0)
      fail("l2_prsp_valid with no probe outstanding");
    else if (l2_prsp_valid === 1'b1 && l2_prsp_ready) begin
      if (verbose) $display("%0d probe response hit %b dirty %b last %b", now, l2_prsp_hit, l2_prsp_dirty, l2_prsp_last);
      check(model.probe_beat(l2_prsp_hit, l2_prsp_dirty, l2_prsp_data, l2_prsp_last, now));
    end

    if (l2_evict_valid === 1'b1 && l2_evict_ready) begin
      if (verbose) $display("%0d evict %h last %b", now, l2_evict_addr, l2_evict_last);
      check(model.evict_beat(l2_evict_addr, l2_evict_data, l2_evict_last));
      if (l2_evict_last && measuring && now >= window_start && now < window_end) window_evictions++;
    end

    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      l2_pending_t pending;
      if (verbose) $display("%0d l2_req %h type %0d id %0d", now, l2_req_addr, l2_req_type, l2_req_id);
      check(model.accept_request(l2_req_addr, l2_req_type, l2_req_id, now));
      pending.id = l2_req_id;
      pending.line = l2_req_addr;
      pending.kind = l2_req_type;
      pending.ready_at = now + l2_latency_min + random_below(l2_latency_max - l2_latency_min + 1);
      l2_pending.push_back(pending);
      if (l2_req_type != REQUEST_GETS) begin
        model.note_store_fill(l2_req_addr);
        position = -1;
        foreach (model.pending_stores[k])
          if (position < 0 && model.pending_stores[k].address[47:6] == l2_req_addr) position = k;
        store_miss_guard = 1'b1;
        store_guard_target = model.stores_done + position + 1;
      end
    end

    if (l2_fill_valid) begin
      if (verbose) $display("%0d fill beat %0d id %0d line %h", now, fill_beat, fill_id, fill_line);
      model.fill_beat(fill_id);
      fill_beat++;
      if (fill_beat == 4) begin
        fill_active = 1'b0;
        if (latency_checks) wake_due[fill_id] = now + 6;
      end
    end
    for (int k = 0; k < FILL_ENTRIES; k++)
      if (wake_due.exists(k) && now > wake_due[k]) begin
        fail($sformatf("no wake for entry %0d within 6 cycles of its fill's last beat", k));
        wake_due.delete(k);
      end

    if (l2_fill_credit === 1'b1) begin
      if (verbose) $display("%0d credit", now);
      check(model.credit_returned());
      if (measuring && now >= window_start && now < window_end) window_credits++;
    end
  endfunction

  // LOADS
  function automatic void accept_loads(longint now);
    bit accepted[2];
    for (int k = 0; k < 2; k++) begin
      bit must_be_ready;
      // The ready register cannot see the request of its own cycle, so it must allow for one
      // more load whenever it was high. Beyond that the queue decides alone.
      must_be_ready = ready_up[k] && !tlb_inv_valid && now > inv_done_cycle + 3 &&
                      occupancy_2[k] + int'(ready_1[k]) - int'(departed_1[k]) <= RESPONSE_QUEUE - 1;
      if (must_be_ready && ld_req_ready[k] !== 1'b1)
        fail($sformatf("ld%0d_req_ready low with room in the response queue", k));
      if (ld_req_ready[k] === 1'b1 && tlb_inv_valid && now >= inv_valid_since + 3)
        fail($sformatf("ld%0d_req_ready high during a TLB invalidate", k));
      accepted[k] = ld_req_valid[k] && ld_req_ready[k] === 1'b1;
    end

    for (int k = 0; k < 2; k++)
      if (accepted[k]) begin
        flight_t entry;
        entry.load = issue_queue[k].pop_front();
        if (first_accept[k] < 0) first_accept[k] = now;
        entry.id = ld_req_id[k];
        entry.accepted = now;
        entry.prediction = model.expect_load(entry.load.address, entry.load.size);
        entry.tlb_ok = model.tlb_present(entry.prediction.vpn);
        entry.pair = -1;
        entry.measured = measuring && now >= window_start && now < window_end;
        if (latency_checks && !entry.tlb_ok && !model.tlb_outstanding && tlb_request_due < 0)
          tlb_request_due = now + 6;
        model.vpn_seen[entry.prediction.vpn] = 1'b1;
        model.add_interest(entry.prediction.line, 1);
        model.note_load(entry.load.address, entry.prediction.line);
        flight[k].push_back(entry);
        if (verbose) $display("%0d ld%0d accept %h size %0d id %h line %h", now, k, entry.load.address,
                              entry.load.size, entry.id, entry.prediction.line);
      end

    if (accepted[0] && accepted[1]) begin
      logic [47:0] first;
      logic [47:0] second;
      first = flight[0][$].load.address;
      second = flight[1][$].load.address;
      if (first[11:6] == second[11:6] && microtag(first) == microtag(second)) begin
        flight[0][flight[0].size() - 1].pair = next_pair;
        flight[1][flight[1].size() - 1].pair = next_pair;
        pairs[next_pair] = '{default: '0};
        next_pair++;
      end
    end
  endfunction

  function automatic void check_pair(int pair, int port, bit hit, bit replay);
    pairs[pair].seen[port] = 1'b1;
    pairs[pair].hit[port] = hit;
    pairs[pair].replay[port] = replay;
    if (!(pairs[pair].seen[0] && pairs[pair].seen[1])) return;
    if (pairs[pair].hit[0] && pairs[pair].hit[1])
      fail("both ports hit through one predicted way in one cycle");
    else if (!WINNER_ALTERNATES && pairs[pair].hit[1])
      fail("port 1 won a same-way conflict");
    else if (!WINNER_ALTERNATES && pairs[pair].hit[0] && !pairs[pair].replay[1])
      fail("port 1 lost a same-way conflict without a replay");
    else if (WINNER_ALTERNATES && (pairs[pair].hit[0] || pairs[pair].hit[1]) &&
             !(pairs[pair].replay[0] || pairs[pair].replay[1]))
      fail("the loser of a same-way conflict was not replayed");
    pairs.delete(pair);
  endfunction

  function automatic void respond_loads(longint now);
    // A wake counts only for misses that left in earlier cycles.
    if (ld_wake_valid === 1'b1) begin
      waiter_t remaining[$];
      if (verbose) $display("%0d wake %0d", now, ld_wake_fbid);
      check(model.wake(ld_wake_fbid, now));
      wake_due.delete(ld_wake_fbid);
      foreach (waiting[w])
        if (waiting[w].fbid == ld_wake_fbid) begin
          load_t load;
          load = waiting[w].load;
          model.add_interest(waiting[w].line, -1);
          // the line has just been installed, so a store now makes its next victim dirty
          if (load.store_after_hit) begin
            push_store({model.translate(load.address[47:12]), load.address[11:4], 4'h0}, random_chunk(), 16'hFFFF);
            load.store_after_hit = 1'b0;
          end
          issue_queue[waiting[w].port].push_back(load);
        end else begin
          remaining.push_back(waiting[w]);
        end
      waiting = remaining;
    end
    for (int k = 0; k < 2; k++) begin
      bit      expected;
      flight_t entry;
      // Responses leave exactly four cycles after acceptance, or in the cycle after the one ahead.
      expected = flight[k].size() > 0 && flight[k][0].accepted + RESPONSE_LATENCY <= now;
      departed_1[k] = 1'b0;
      if (ld_rsp_valid[k] !== expected) begin
        if (flight[k].size() == 0)
          fail($sformatf("ld%0d_rsp_valid with no load outstanding", k));
        else if (expected)
          fail($sformatf("ld%0d response for a load accepted in cycle %0d is late", k, flight[k][0].accepted));
        else
          fail($sformatf("ld%0d response for a load accepted in cycle %0d is early", k, flight[k][0].accepted));
        continue;
      end
      if (!expected) continue;
      entry = flight[k][0];
      if (ld_rsp_hit[k] && ld_rsp_replay[k]) fail($sformatf("ld%0d response with both hit and replay", k));
      if (ld_rsp_id[k] !== entry.id)
        fail($sformatf("ld%0d response id %h, expected %h", k, ld_rsp_id[k], entry.id));
      if (!ld_rsp_ready[k]) continue;

      void'(flight[k].pop_front());
      departed_1[k] = 1'b1;
      if (verbose) $display("%0d ld%0d response id %h %s fbid %0d line %h", now, k, entry.id,
                            ld_rsp_hit[k] ? "hit" : (ld_rsp_replay[k] ? "replay" : "miss"), ld_rsp_fbid[k],
                            entry.prediction.line);
      if (entry.pair >= 0) check_pair(entry.pair, k, ld_rsp_hit[k], ld_rsp_replay[k]);
      if (log_responses)
        response_log.push_back('{k, entry.prediction.line, entry.accepted,
                                 ld_rsp_hit[k] ? 0 : (ld_rsp_replay[k] ? 2 : 1)});

      if (!ld_rsp_replay[k] && !entry.tlb_ok)
        fail($sformatf("ld%0d load of vpn %h answered %s without a translation", k, entry.prediction.vpn,
                       ld_rsp_hit[k] ? "hit" : "miss"));

      if (ld_rsp_hit[k]) begin
        if (entry.prediction.directory == STATE_I)
          fail($sformatf("ld%0d hit on line %h, which the block cannot hold", k, entry.prediction.line));
        if (((ld_rsp_data[k] ^ entry.prediction.data) & entry.prediction.care) !== '0)
          fail($sformatf("ld%0d load %h size %0d (cycle %0d) returned %h, expected %h under mask %h", k,
                         entry.load.address, entry.load.size, entry.accepted, ld_rsp_data[k],
                         entry.prediction.data, entry.prediction.care));
        model.add_interest(entry.prediction.line, -1);
        completed[entry.load.serial] = 1'b1;
        if (entry.measured) window_hits++;
        if (entry.load.store_after_hit)
          push_store({model.translate(entry.load.address[47:12]), entry.load.address[11:4], 4'h0},
                     random_chunk(), 16'hFFFF);
      end else if (ld_rsp_replay[k]) begin
        model.add_interest(entry.prediction.line, -1);
        entry.load.replays++;
        replay_count[entry.load.serial] = entry.load.replays;
        if (entry.load.replays > 3000)
          fail($sformatf("load %h replayed %0d times", entry.load.address, entry.load.replays));
        issue_queue[k].push_back(entry.load);
      end else begin
        waiter_t waiter;
        if ($isunknown(ld_rsp_fbid[k])) fail($sformatf("ld%0d miss with an unknown entry", k));
        check(model.miss(entry.prediction.line, ld_rsp_fbid[k], entry.accepted, now));
        waiter.load = entry.load;
        waiter.port = k;
        waiter.fbid = ld_rsp_fbid[k];
        waiter.line = entry.prediction.line;
        waiter.since = now;
        waiting.push_back(waiter);
      end
    end


    for (int k = 0; k < 2; k++) begin
      occupancy_2[k] = occupancy_1[k];
      occupancy_1[k] = flight[k].size();
      ready_1[k] = ld_req_ready[k] === 1'b1;
    end
  endfunction

  // TLB
  function automatic void process_tlb(longint now);
    if (ready_up[4] && tlb_fill_ready !== 1'b1) fail("tlb_fill_ready low after the sweep");
    if (tlb_req_valid === 1'b1 || (tlb_fill_valid && tlb_fill_ready === 1'b1) || !latency_checks)
      tlb_request_due = -1;
    else if (tlb_request_due >= 0 && now > tlb_request_due) begin
      fail("no refill request within 6 cycles of a load that missed the micro-DTLB");
      tlb_request_due = -1;
    end

    if (tlb_req_valid === 1'b1 && tlb_req_ready) begin
      if (verbose) $display("%0d tlb_req %h", now, tlb_req_vpn);
      check(model.tlb_request(tlb_req_vpn, now));
      tlb_fill_at = now + tlb_latency_min + random_below(tlb_latency_max - tlb_latency_min + 1);
    end

    if (tlb_fill_valid && tlb_fill_ready === 1'b1) begin
      if (verbose) $display("%0d tlb_fill %h -> %h", now, tlb_fill_vpn, tlb_fill_ppn);
      model.tlb_fill(now);
      for (int k = 0; k < 2; k++)
        if (flight[k].size() > 0 && flight[k][$].accepted == now - 1 && !flight[k][$].tlb_ok &&
            model.tlb_filled_at(flight[k][$].prediction.vpn, now))
          flight[k][flight[k].size() - 1].tlb_ok = 1'b1;
    end

    if (tlb_inv_ready === 1'b1 && !tlb_inv_valid) fail("tlb_inv_ready high without tlb_inv_valid");
    if (tlb_inv_valid && tlb_inv_ready === 1'b1) begin
      if (now < inv_valid_since + 2) fail("tlb_inv_ready in the cycle after tlb_inv_valid rose");
      if (verbose) $display("%0d tlb_inv", now);
      model.tlb_invalidate();
      while (remap_vpn.size() > 0) model.page_override[remap_vpn.pop_front()] = remap_ppn.pop_front();
      inv_requested = 1'b0;
      inv_done_cycle = now;
    end
  endfunction

  // STABILITY
  function automatic void check_stability();
    for (int k = 0; k < 2; k++) begin
      logic [138:0] payload;
      payload = {ld_rsp_data[k], ld_rsp_hit[k], ld_rsp_replay[k], ld_rsp_id[k], ld_rsp_fbid[k]};
      // A held miss may still turn into a replay when its entry completes.
      if (rsp_held[k] && (ld_rsp_valid[k] !== 1'b1 || payload !== rsp_payload[k]) &&
          !(ld_rsp_valid[k] === 1'b1 && rsp_payload[k][10:9] == 2'b00 && ld_rsp_hit[k] === 1'b0 &&
            ld_rsp_replay[k] === 1'b1 && ld_rsp_id[k] === rsp_payload[k][8:2]))
        fail($sformatf("ld%0d response changed while ld%0d_rsp_ready was low", k, k));
      rsp_held[k] = ld_rsp_valid[k] === 1'b1 && !ld_rsp_ready[k];
      rsp_payload[k] = payload;
    end
    if (req_held && (l2_req_valid !== 1'b1 || {l2_req_addr, l2_req_type, l2_req_id} !== req_payload))
      fail("l2_req changed before l2_req_ready");
    req_held = l2_req_valid === 1'b1 && !l2_req_ready;
    req_payload = {l2_req_addr, l2_req_type, l2_req_id};
    if (evict_held && (l2_evict_valid !== 1'b1 || {l2_evict_addr, l2_evict_data, l2_evict_last} !== evict_payload))
      fail("l2_evict changed before l2_evict_ready");
    evict_held = l2_evict_valid === 1'b1 && !l2_evict_ready;
    evict_payload = {l2_evict_addr, l2_evict_data, l2_evict_last};
    if (prsp_held && (l2_prsp_valid !== 1'b1 || {l2_prsp_hit, l2_prsp_dirty, l2_prsp_data, l2_prsp_last} !== prsp_payload))
      fail("l2_prsp changed before l2_prsp_ready");
    prsp_held = l2_prsp_valid === 1'b1 && !l2_prsp_ready;
    prsp_payload = {l2_prsp_hit, l2_prsp_dirty, l2_prsp_data, l2_prsp_last};
    if (tlb_req_held && (tlb_req_valid !== 1'b1 || tlb_req_vpn !== tlb_req_payload))
      fail("tlb_req changed before tlb_req_ready");
    tlb_req_held = tlb_req_valid === 1'b1 && !tlb_req_ready;
    tlb_req_payload = tlb_req_vpn;
  endfunction

  // LIVENESS
  localparam int PATIENCE = 3000;

  function automatic void check_liveness(longint now);
    if (waiting.size() > 0 && now > waiting[0].since + PATIENCE)
      fail($sformatf("load %h waits %0d cycles for a wake of entry %0d", waiting[0].load.address,
                     now - waiting[0].since, waiting[0].fbid));
    if (model.pending_stores.size() > 0 && now > model.pending_stores[0].accepted + PATIENCE)
      fail($sformatf("store to %h has no st_done after %0d cycles", model.pending_stores[0].address, PATIENCE));
    if (model.probes.size() > 0 && now > model.probes[0].accepted + PATIENCE)
      fail($sformatf("probe of line %h unanswered after %0d cycles", model.probes[0].line, PATIENCE));
    if (now > watchdog_cycles) begin
      fail("watchdog: the test did not finish in time");
      $finish;
    end
  endfunction

  // DRIVERS
  function automatic bit probe_blocks_fill(line_t line);
    foreach (probe_queue[k])
      if (probe_queue[k].line == line) return 1'b1;
    return model.probe_outstanding_for(line);
  endfunction

  function automatic void drive_loads(longint now);
    for (int k = 0; k < 2; k++) begin
      bit accepted;
      accepted = ld_req_valid[k] && ld_req_ready[k] === 1'b1;
      if (ld_req_valid[k] && !accepted) continue;
      if (issue_queue[k].size() > 0 && !loads_paused[k]) begin
        ld_req_valid[k] <= 1'b1;
        ld_req_addr[k] <= issue_queue[k][0].address;
        ld_req_size[k] <= issue_queue[k][0].size;
        ld_req_id[k] <= next_id[k];
        next_id[k] = next_id[k] + 7'd1;
      end else begin
        ld_req_valid[k] <= 1'b0;
      end
    end
    for (int k = 0; k < 2; k++)
      ld_rsp_ready[k] <= !rsp_ready_low[k] && random_percent(rsp_ready_percent[k]);
  endfunction

  function automatic void drive_stores();
    bit accepted;
    accepted = st_valid && st_ready === 1'b1;
    if (st_valid && !accepted) return;
    if (store_queue.size() > 0 && !stores_paused) begin
      st_valid <= 1'b1;
      st_addr <= store_queue[0].address;
      st_data <= store_queue[0].data;
      st_be <= store_queue[0].enables;
    end else begin
      st_valid <= 1'b0;
    end
  endfunction

  function automatic void drive_l2(longint now);
    bit accepted;
    l2_req_ready <= random_percent(l2_req_ready_percent);
    l2_evict_ready <= !evict_ready_low && random_percent(evict_ready_percent);
    l2_prsp_ready <= random_percent(prsp_ready_percent);

    // probes wait two cycles after a fill of their line has started
    accepted = l2_probe_valid && l2_probe_ready === 1'b1;
    if (!l2_probe_valid || accepted) begin
      if (probe_queue.size() > 0 &&
          !(fill_active && fill_line == probe_queue[0].line && now < fill_started + 1)) begin
        l2_probe_valid <= 1'b1;
        l2_probe_addr <= probe_queue[0].line;
        l2_probe_type <= probe_queue[0].kind;
      end else begin
        l2_probe_valid <= 1'b0;
      end
    end

    // a fill starts only with a credit and never while a probe of its line is pending
    if (!fill_active) begin
      int chosen;
      chosen = -1;
      foreach (l2_pending[k])
        if (chosen < 0 && l2_pending[k].ready_at <= now && !probe_blocks_fill(l2_pending[k].line) &&
            !(fill_hold.exists(l2_pending[k].line) && fill_hold[l2_pending[k].line]))
          chosen = k;
      if (chosen >= 0 && model.credits() > 0) begin
        l2_pending_t pending;
        pending = l2_pending[chosen];
        l2_pending.delete(chosen);
        if (pending.kind != REQUEST_GETS) fill_state = STATE_M;
        else if (fill_state_for.exists(pending.line)) fill_state = fill_state_for[pending.line];
        else fill_state = random_percent(fill_shared_percent) ? STATE_S : STATE_E;
        check(model.start_fill(pending.id, fill_state, fill_data));
        fill_active = 1'b1;
        fill_id = pending.id;
        fill_line = pending.line;
        fill_beat = 0;
        fill_started = now + 1;
        l2_fill_valid <= 1'b1;
        l2_fill_id <= pending.id;
        l2_fill_state <= fill_state;
        l2_fill_data <= fill_data[127:0];
        return;
      end
      l2_fill_valid <= 1'b0;
      return;
    end
    if (fill_line == pause_line && fill_beat == pause_beat && pause_cycles > 0) begin
      pause_cycles--;
      l2_fill_valid <= 1'b0;
    end else if (random_percent(fill_gap_percent)) begin
      l2_fill_valid <= 1'b0;
    end else begin
      l2_fill_valid <= 1'b1;
      l2_fill_id <= fill_id;
      l2_fill_state <= fill_state;
      l2_fill_data <= fill_data[fill_beat * 128 +: 128];
    end
  endfunction

  function automatic void drive_tlb(longint now);
    bit accepted;
    tlb_req_ready <= random_percent(tlb_req_ready_percent);
    accepted = tlb_fill_valid && tlb_fill_ready === 1'b1;
    if (!tlb_fill_valid || accepted) begin
      if (!accepted && model.tlb_outstanding && now >= tlb_fill_at && !tlb_fill_hold) begin
        tlb_fill_valid <= 1'b1;
        tlb_fill_vpn <= model.tlb_outstanding_vpn;
        tlb_fill_ppn <= model.tlb_outstanding_ppn;
      end else begin
        tlb_fill_valid <= 1'b0;
      end
    end
    if (inv_requested && !tlb_inv_valid) begin
      tlb_inv_valid <= 1'b1;
      inv_valid_since = now + 1;
    end else if (!inv_requested) begin
      tlb_inv_valid <= 1'b0;
    end
  endfunction

  function automatic void drive_idle();
    ld_req_valid <= '0;
    ld_rsp_ready <= '0;
    st_valid <= 1'b0;
    l2_req_ready <= 1'b0;
    l2_fill_valid <= 1'b0;
    l2_evict_ready <= 1'b0;
    l2_probe_valid <= 1'b0;
    l2_prsp_ready <= 1'b0;
    tlb_req_ready <= 1'b0;
    tlb_fill_valid <= 1'b0;
    tlb_inv_valid <= 1'b0;
  endfunction

  // CORE CYCLE
  function automatic void step_core();
    longint now;
    now = cycle;
    cycle++;
    if (track_reset(now)) begin
      if (phase == PHASE_RESET) drive_idle();
      else begin
        drive_loads(now);
        drive_stores();
        drive_l2(now);
        drive_tlb(now);
      end
      return;
    end
    check_unknown();
    process_stores(now);
    process_l2(now);
    process_tlb(now);
    accept_loads(now);
    respond_loads(now);
    check_stability();
    check_liveness(now);
    drive_loads(now);
    drive_stores();
    drive_l2(now);
    drive_tlb(now);
  endfunction

  always @(posedge clk) begin
    step_core();
    -> cycle_done;
  end

  // REGISTER PORT
  localparam int RP_GRACE = 3;           // rp_clk cycles for the reset synchronizer to act
  localparam int RP_PATIENCE = 10;       // rp_clk cycles for 6 rp_clk plus 6 clk cycles and margin

  function automatic bit core_held();
    return phase != PHASE_UP && cycle >= reset_seen + 12;
  endfunction

  function automatic void finish_register_op(bit lost, logic [31:0] value);
    register_result_t result;
    result.lost = lost;
    result.value = value;
    register_results[register_current.serial] = result;
  endfunction

  function automatic void check_read(logic [3:0] address, logic [31:0] value);
    logic [31:0] expected;
    if (address >= 4) begin
      if (value !== '0) fail($sformatf("register %0d read %h, expected zero", address, value));
      return;
    end
    if (!model.register_known[address]) return;
    expected = model.register_value[address];
    if (value !== expected)
      fail($sformatf("register %0d read %h, expected %h", address, value, expected));
  endfunction

  function automatic void step_register_port();
    longint now;
    logic   ack;
    now = rp_cycle;
    rp_cycle++;
    if (rp_rst_n !== 1'b1) begin
      if (!rp_in_reset) begin
        rp_in_reset = 1'b1;
        rp_reset_seen = now;
        if (register_state != 0) begin
          if (register_current.write && register_current.address < 4)
            model.register_known[register_current.address] = 1'b0;
          finish_register_op(1'b1, '0);
        end
        register_state = 0;
      end
      if (now >= rp_reset_seen + RP_GRACE && rp_ack !== 1'b0) fail("rp_ack high during the register port reset");
      rp_req <= 1'b0;
      register_ack_1 = 1'b0;
      return;
    end
    if (rp_in_reset) begin
      rp_in_reset = 1'b0;
      rp_release_seen = now;
    end
    if (phase == PHASE_UP && !core_up_seen) begin
      core_up_seen = 1'b1;
      core_up_rp = now;
    end
    if (phase != PHASE_UP) core_up_seen = 1'b0;
    ack = rp_ack;
    if ($isunknown(ack)) begin
      if (now > rp_release_seen + RP_GRACE) fail("rp_ack unknown");
      ack = 1'b0;
    end

    case (register_state)
      0: begin
        if (ack && !register_ack_1 && now > rp_release_seen + RP_GRACE) fail("rp_ack rose without a request");
        if (register_queue.size() > 0) begin
          register_current = register_queue.pop_front();
          rp_req <= 1'b1;
          rp_write <= register_current.write;
          rp_addr <= register_current.address;
          rp_wdata <= register_current.data;
          register_raised = now + 1;
          register_state = 1;
        end
      end
      1: begin
        if (ack) begin
          if (now < register_raised + 2) fail("rp_ack rose too soon to have crossed into the core");
          if (core_held()) fail("rp_ack rose while the core was in reset or sweep");
          register_data_seen = rp_rdata;
          if (register_current.write) model.register_write(register_current.address, register_current.data);
          else check_read(register_current.address, rp_rdata);
          rp_req <= 1'b0;
          register_dropped = now + 1;
          register_state = 2;
        end else if (core_up_seen && now > (register_raised > core_up_rp ? register_raised : core_up_rp) + RP_PATIENCE) begin
          fail("no rp_ack for a register request");
          rp_req <= 1'b0;
          register_dropped = now + 1;
          register_state = 2;
        end
      end
      default: begin
        if (ack) begin
          if (!register_current.write && rp_rdata !== register_data_seen)
            fail("rp_rdata changed while rp_ack was high");
          if (core_up_seen && now > (register_dropped > core_up_rp ? register_dropped : core_up_rp) + RP_PATIENCE) begin
            fail("rp_ack did not fall after rp_req fell");
            finish_register_op(1'b1, '0);
            register_state = 0;
          end
        end else begin
          finish_register_op(1'b0, register_data_seen);
          register_state = 0;
        end
      end
    endcase
    register_ack_1 = ack;
  endfunction

  always @(posedge rp_clk) step_register_port();

  // STIMULUS HELPERS
  function automatic int push_load(int port, logic [47:0] address, logic [2:0] size,
                                   bit store_after_hit = 1'b0);
    load_t load;
    load.address = address;
    load.size = size;
    load.serial = next_serial++;
    load.replays = 0;
    load.store_after_hit = store_after_hit;
    issue_queue[port].push_back(load);
    return load.serial;
  endfunction

  function automatic void push_store(logic [47:0] address, logic [127:0] data, logic [15:0] enables);
    store_request_t store;
    store.address = address;
    store.data = data;
    store.enables = enables;
    store_queue.push_back(store);
  endfunction

  function automatic void push_probe(line_t line, logic [1:0] kind);
    probe_request_t probe;
    probe.line = line;
    probe.kind = kind;
    probe_queue.push_back(probe);
  endfunction

  function automatic logic [47:0] physical(page_t vpn, logic [5:0] set, logic [1:0] chunk);
    return {model.translate(vpn), set, chunk, 4'h0};
  endfunction

  function automatic line_t line_of(page_t vpn, logic [5:0] set);
    return {model.translate(vpn), set};
  endfunction

  function automatic int live_loads(int port);
    int count;
    count = issue_queue[port].size() + flight[port].size();
    foreach (waiting[w])
      if (waiting[w].port == port) count++;
    return count;
  endfunction

  function automatic int request_count(line_t line);
    return model.request_count.exists(line) ? model.request_count[line] : 0;
  endfunction

  function automatic int eviction_count(line_t line);
    return model.eviction_count.exists(line) ? model.eviction_count[line] : 0;
  endfunction

  function automatic bit idle();
    return issue_queue[0].size() == 0 && issue_queue[1].size() == 0 && flight[0].size() == 0 &&
           flight[1].size() == 0 && waiting.size() == 0 && store_queue.size() == 0 &&
           model.pending_stores.size() == 0 && probe_queue.size() == 0 && model.probes.size() == 0 &&
           l2_pending.size() == 0 && !fill_active && !model.evict_active && !model.tlb_outstanding &&
           !ld_req_valid[0] && !ld_req_valid[1] && !st_valid && !l2_probe_valid && !inv_requested &&
           l2_req_valid !== 1'b1 && l2_evict_valid !== 1'b1 && l2_prsp_valid !== 1'b1 &&
           tlb_req_valid !== 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic drain(int limit = 20000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 16) begin
      @(cycle_done);
      quiet = idle() ? quiet + 1 : 0;
      if (cycle > start + limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d loads waiting, %0d stores pending)",
                       limit, waiting.size(), model.pending_stores.size()));
        return;
      end
    end
  endtask

  task automatic wait_load(int serial, int limit = 6000);
    longint start;
    start = cycle;
    while (!completed.exists(serial)) begin
      @(cycle_done);
      if (cycle > start + limit) begin
        fail($sformatf("load %0d did not hit within %0d cycles", serial, limit));
        return;
      end
    end
  endtask

  task automatic load_until_hit(int port, logic [47:0] address, logic [2:0] size = 3'd4);
    wait_load(push_load(port, address, size));
  endtask

  task automatic wait_stores(int limit = 6000);
    longint start;
    start = cycle;
    while (store_queue.size() > 0 || model.pending_stores.size() > 0) begin
      @(cycle_done);
      if (cycle > start + limit) begin
        fail("stores did not complete");
        return;
      end
    end
  endtask

  task automatic register_access(bit write, logic [3:0] address, logic [31:0] data,
                                 output logic [31:0] value, output bit lost);
    register_op_t op;
    longint start;
    op.serial = next_register_serial++;
    op.write = write;
    op.address = address;
    op.data = data;
    register_queue.push_back(op);
    start = cycle;
    while (!register_results.exists(op.serial)) begin
      @(cycle_done);
      if (cycle > start + 4000) begin
        fail($sformatf("register access to %0d never completed", address));
        value = '0;
        lost = 1'b1;
        return;
      end
    end
    value = register_results[op.serial].value;
    lost = register_results[op.serial].lost;
  endtask

  task automatic register_write(logic [3:0] address, logic [31:0] data);
    logic [31:0] value;
    bit lost;
    register_access(1'b1, address, data, value, lost);
  endtask

  task automatic register_read(logic [3:0] address, output logic [31:0] value);
    bit lost;
    register_access(1'b0, address, '0, value, lost);
  endtask

  // Reads every register; the register port checks each value the model predicts.
  task automatic check_registers();
    logic [31:0] value;
    for (int a = 0; a < 4; a++) register_read(a[3:0], value);
    register_read(4'd4 + 4'(random_below(12)), value);
  endtask

  task automatic tlb_invalidate(page_t vpn = '0, page_t ppn = '0, bit remap = 1'b0);
    longint start;
    if (remap) begin
      remap_vpn.push_back(vpn);
      remap_ppn.push_back(ppn);
    end
    inv_requested = 1'b1;
    start = cycle;
    while (inv_requested) begin
      @(cycle_done);
      if (cycle > start + 2000) begin
        fail("tlb_inv_ready never rose");
        return;
      end
    end
  endtask

  task automatic core_reset(int length);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(length);
    #(period_ns * 0.21);
    rst_n = 1'b1;
  endtask

  task automatic wait_up(int limit = 400);
    longint start;
    start = cycle;
    while (phase != PHASE_UP || ready_up != '1) begin
      @(cycle_done);
      if (cycle > start + limit) begin
        fail("the block did not come out of reset");
        return;
      end
    end
  endtask

  // Probes out every line L2 thinks the block may hold, then compares the two images.
  task automatic flush_and_compare();
    line_t lines[$];
    int    others;
    others = 0;
    foreach (model.directory[k])
      if (model.directory[k] != STATE_I) begin
        if (model.dirty_of(k) > 0 || model.directory[k] == STATE_M) lines.push_back(k);
        else if (others < 256) begin
          lines.push_back(k);
          others++;
        end
      end
    foreach (lines[k]) push_probe(lines[k], PROBE_INVALIDATE);
    drain();
    check(model.compare_images());
  endtask

  function automatic void configure_fast();
    for (int k = 0; k < 2; k++) begin
      rsp_ready_percent[k] = 100;
      rsp_ready_low[k] = 1'b0;
      loads_paused[k] = 1'b0;
    end
    stores_paused = 1'b0;
    l2_req_ready_percent = 100;
    evict_ready_percent = 100;
    prsp_ready_percent = 100;
    evict_ready_low = 1'b0;
    l2_latency_min = 2;
    l2_latency_max = 2;
    fill_gap_percent = 0;
    fill_shared_percent = 0;
    tlb_req_ready_percent = 100;
    tlb_latency_min = 2;
    tlb_latency_max = 2;
    tlb_fill_hold = 1'b0;
  endfunction

  function automatic void configure_random();
    configure_fast();
    for (int k = 0; k < 2; k++) rsp_ready_percent[k] = 85;
    l2_req_ready_percent = 75;
    evict_ready_percent = 75;
    prsp_ready_percent = 75;
    l2_latency_min = 2;
    l2_latency_max = 24;
    fill_gap_percent = 25;
    fill_shared_percent = 30;
    tlb_req_ready_percent = 70;
    tlb_latency_min = 1;
    tlb_latency_max = 12;
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    wait_cycles(12);
    #(period_ns * 0.3);
    rp_rst_n = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    wait_up();
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      drain();
      flush_and_compare();
      check_registers();
    end
    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // WORKLOAD
  localparam page_t      WORK_PAGE    = 36'h0_0010_0100;   // eight pages, eight microtags
  localparam page_t      CLEAN_PAGE   = 36'h0_0020_1000;
  localparam page_t      DIRTY_PAGE   = 36'h0_0030_2000;
  localparam page_t      MIX_PAGE     = 36'h0_0040_3000;
  localparam logic [5:0] LOAD_SET     = 6'd5;
  localparam logic [5:0] STORE_SET    = 6'd9;
  localparam int         LOAD_WINDOW  = 1000;
  localparam int         STORE_WINDOW = 1000;
  localparam int         FILL_WINDOW  = 800;

  function automatic void open_window(int length);
    window_start = cycle;
    window_end = cycle + length;
    window_hits = 0;
    window_stores = 0;
    window_credits = 0;
    window_evictions = 0;
    measuring = 1'b1;
  endfunction

  // Port 0 reads four lines of one set and port 1 the other four, so no two loads of a
  // cycle can meet in one way.
  function automatic void feed_conflict_free_loads();
    for (int k = 0; k < 2; k++)
      while (issue_queue[k].size() < 3)
        void'(push_load(k, compose(WORK_PAGE + 4 * k + random_below(4), LOAD_SET, random_below(4),
                                   random_below(16)), random_below(5)));
  endfunction

  // Loads of lines never used before, over a group of sets. After the warm-up every fill
  // replaces a line: a clean one, or in the dirty phase one that was filled and stored to
  // beforehand. Half-way through a page, one load of the next page fetches its translation.
  task automatic fill_phase(page_t base, logic [5:0] first_set, int sets, int warm_fills, int window,
                            output real rate);
    int     cursor;
    int     credit_base;
    bit     windowed;
    longint start;
    cursor = 0;
    credit_base = model.credits_returned;
    windowed = 1'b0;
    start = cycle;
    forever begin
      for (int k = 0; k < 2; k++)
        while (live_loads(k) < 10) begin
          void'(push_load(k, compose(base + cursor / sets, first_set + 6'(cursor % sets), random_below(4), 0),
                          3'd4));
          if (cursor % sets == sets / 2)
            void'(push_load(k, compose(base + cursor / sets + 1, first_set, 0, 0), 3'd4));
          cursor++;
        end
      @(cycle_done);
      if (!windowed && model.credits_returned - credit_base >= warm_fills) begin
        open_window(window);
        windowed = 1'b1;
      end
      if (windowed && cycle >= window_end) break;
      if (cycle > start + 20000) begin
        fail("the fill phase did not reach its window");
        break;
      end
    end
    measuring = 1'b0;
    rate = real'(window_credits) / window;
    $display("fill phase: %0d fills and %0d dirty evictions in %0d cycles", window_credits, window_evictions,
             window);
    drain();
  endtask

  // Fills every way of a group of sets and stores to each line, so every line is dirty.
  task automatic make_dirty_sets(page_t base, logic [5:0] first_set, int sets);
    for (int p = 0; p < WAYS; p++)
      for (int s = 0; s < sets; s++) begin
        while (live_loads(s % 2) >= 10) @(cycle_done);
        void'(push_load(s % 2, compose(base + p, first_set + 6'(s), 0, 0), 3'd4));
      end
    drain();
    for (int p = 0; p < WAYS; p++)
      for (int s = 0; s < sets; s++) begin
        while (store_queue.size() >= 4) @(cycle_done);
        push_store(physical(base + p, first_set + 6'(s), 2'(p)), random_chunk(), 16'hFFFF);
      end
    drain();
  endtask

  task automatic test_workload();
    real load_rate;
    real store_rate;
    real clean_rate;
    real dirty_rate;

    configure_fast();
    for (int i = 0; i < 8; i++) begin
      void'(push_load(0, compose(WORK_PAGE + i, LOAD_SET, 0, 0), 3'd4));
      void'(push_load(1, compose(WORK_PAGE + i, STORE_SET, 0, 0), 3'd4));
    end
    drain();

    // conflict-free loads
    repeat (50) begin
      feed_conflict_free_loads();
      @(cycle_done);
    end
    open_window(LOAD_WINDOW);
    while (cycle < window_end) begin
      feed_conflict_free_loads();
      @(cycle_done);
    end
    measuring = 1'b0;
    drain();
    load_rate = real'(window_hits) / LOAD_WINDOW;

    // same-way conflicts
    repeat (300) begin
      for (int k = 0; k < 2; k++)
        while (issue_queue[k].size() < 2)
          void'(push_load(k, compose(WORK_PAGE, LOAD_SET, random_below(4), 0), 3'd4));
      @(cycle_done);
    end
    drain();

    // stores beside conflict-free loads
    for (int i = 0; i < 60 + STORE_WINDOW; i++) begin
      if (i == 60) open_window(STORE_WINDOW);
      while (store_queue.size() < 3)
        push_store(physical(WORK_PAGE + random_below(8), STORE_SET, random_below(4)), random_chunk(),
                   random_word() | 1);
      feed_conflict_free_loads();
      @(cycle_done);
    end
    measuring = 1'b0;
    store_rate = real'(window_stores) / STORE_WINDOW;
    drain();

    // fills with clean and with dirty victims, from an L2 that answers in the next cycle
    l2_latency_min = 0;
    l2_latency_max = 0;
    fill_phase(CLEAN_PAGE, 6'd16, 16, 16 * WAYS + 16, FILL_WINDOW, clean_rate);
    make_dirty_sets(DIRTY_PAGE, 6'd32, 32);
    fill_phase(DIRTY_PAGE + WAYS, 6'd32, 32, 32, FILL_WINDOW, dirty_rate);

    // mixed traffic
    for (int k = 0; k < 2; k++) rsp_ready_percent[k] = 90;
    l2_latency_max = 8;
    repeat (1500) begin
      for (int k = 0; k < 2; k++)
        if (issue_queue[k].size() < 2 && random_percent(80))
          void'(push_load(k, compose(MIX_PAGE + random_below(12), 6'd10 + 6'(random_below(4)),
                                     random_below(4), random_below(16)), random_below(8)));
      if (store_queue.size() < 2 && random_percent(30))
        push_store(physical(MIX_PAGE + random_below(12), 6'd10 + 6'(random_below(4)), random_below(4)),
                   random_chunk(), random_word());
      @(cycle_done);
    end
    drain();

    $display("FIGURE load_rate %0.4f", load_rate);
    $display("FIGURE store_rate %0.4f", store_rate);
    $display("FIGURE fill_rate %0.4f", clean_rate < dirty_rate ? clean_rate : dirty_rate);
  endtask

  // RANDOM TRAFFIC
  page_t      random_pages[$];
  logic [5:0] random_sets[4];
  int         hold_timer[2];
  int         evict_timer;

  // Twelve physical pages over four sets, so sets overflow and lines are evicted. With
  // aliases, some pages get a second linear page.
  function automatic void choose_pages(bit aliases, bit distinct_microtags);
    random_pages.delete();
    for (int s = 0; s < 4; s++) begin
      bit fresh;
      do begin
        random_sets[s] = random_below(64);
        fresh = 1'b1;
        for (int t = 0; t < s; t++) if (random_sets[t] == random_sets[s]) fresh = 1'b0;
      end while (!fresh);
    end
    for (int p = 0; p < 12; p++) begin
      page_t vpn;
      if (distinct_microtags) vpn = {20'h5_0000 + 20'(random_below(1024)), 8'h07, 8'(p)};
      else vpn = {random_word(), random_word()};
      random_pages.push_back(vpn);
      if (aliases && random_percent(50)) begin
        page_t alias_vpn;
        alias_vpn = {random_word(), random_word()};
        model.page_override[alias_vpn] = model.translate(vpn);
        random_pages.push_back(alias_vpn);
      end
    end
  endfunction

  function automatic logic [47:0] random_linear();
    return compose(random_pages[random_below(random_pages.size())], random_sets[random_below(4)],
                   random_below(4), random_below(16));
  endfunction

  function automatic line_t random_line();
    return line_of(random_pages[random_below(random_pages.size())], random_sets[random_below(4)]);
  endfunction

  function automatic void random_step(bit stores, bit probes, bit aliases);
    for (int k = 0; k < 2; k++) begin
      if (issue_queue[k].size() < 2 && random_percent(60))
        void'(push_load(k, random_linear(), random_below(8)));
      if (hold_timer[k] > 0) hold_timer[k]--;
      else if (random_below(300) == 0) hold_timer[k] = 5 + random_below(30);
      rsp_ready_low[k] = hold_timer[k] > 0;
    end
    if (stores && store_queue.size() < 2 && random_percent(15)) begin
      logic [15:0] enables;
      logic [47:0] linear;
      enables = random_percent(5) ? 16'h0 : (random_percent(25) ? 16'hFFFF : random_word());
      linear = random_linear();
      push_store({model.translate(linear[47:12]), linear[11:4], 4'h0}, random_chunk(), enables);
    end
    if (probes && probe_queue.size() < 2 && random_percent(3)) push_probe(random_line(), random_below(2));
    if (probes && random_percent(2)) void'(model.external_write(random_line(), random_word()));
    if (evict_timer > 0) evict_timer--;
    else if (random_below(400) == 0) evict_timer = 10 + random_below(50);
    evict_ready_low = evict_timer > 0;
    if (aliases && !inv_requested && random_below(900) == 0) begin
      page_t vpn;
      vpn = random_pages[random_below(random_pages.size())];
      remap_vpn.push_back(vpn);
      remap_ppn.push_back(model.translate(random_pages[random_below(random_pages.size())]));
      inv_requested = 1'b1;
    end
  endfunction

  task automatic random_traffic(int length, bit stores, bit probes, bit aliases);
    repeat (length) begin
      random_step(stores, probes, aliases);
      @(cycle_done);
    end
    for (int k = 0; k < 2; k++) begin
      hold_timer[k] = 0;
      rsp_ready_low[k] = 1'b0;
    end
    evict_timer = 0;
    evict_ready_low = 1'b0;
  endtask

  task automatic test_random();
    configure_random();
    choose_pages(1'b1, 1'b0);
    random_traffic(6000, 1'b1, 1'b1, 1'b1);
    drain();
  endtask

  // CORE RESET

  task automatic first_access_after_reset();
    int loads[2];
    longint start;
    for (int k = 0; k < 4; k++) first_accept[k] = -1;
    wait_cycles(2);
    for (int k = 0; k < 2; k++) loads[k] = push_load(k, random_linear(), 3'd4);
    push_store({model.translate(random_pages[0]), random_sets[0], 2'd1, 4'h0}, random_chunk(), 16'hFFFF);
    push_probe(random_line(), PROBE_INVALIDATE);
    wait_up();
    start = cycle;
    while (cycle < start + 4) @(cycle_done);
    for (int k = 0; k < 4; k++)
      if (first_accept[k] != ready_up_cycle[k])
        fail($sformatf("port %0d did not take its first access in the first ready cycle (%0d, ready in %0d)",
                       k, first_accept[k], ready_up_cycle[k]));
  endtask

  // One line in every set through one page. Loaded again after a core reset, they must all
  // miss on clear microtags, so mispredict counter 0 stays at zero.
  localparam page_t EVERY_SET_PAGE = 36'h0_0060_5A5A;

  task automatic load_every_set();
    for (int s = 0; s < SETS; s++) begin
      while (live_loads(s % 2) >= 6) @(cycle_done);
      void'(push_load(s % 2, compose(EVERY_SET_PAGE, 6'(s), 0, 0), 3'd4));
    end
    drain();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    register_op_t op;
    configure_random();
    choose_pages(1'b1, 1'b0);
    load_every_set();
    random_traffic(700, 1'b1, 1'b1, 1'b1);

    // reset in mid-traffic, with a register read that must wait for the sweep
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(3);
    op.serial = next_register_serial++;
    op.write = 1'b0;
    op.address = REGISTER_MISPREDICT0;
    op.data = '0;
    register_queue.push_back(op);
    wait_cycles(6);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    first_access_after_reset();
    while (!register_results.exists(op.serial)) @(cycle_done);
    load_every_set();
    register_read(REGISTER_MISPREDICT0, value);
    random_traffic(700, 1'b1, 1'b1, 1'b1);

    // reset with evictions held back and fills in flight
    load_every_set();
    evict_ready_low = 1'b1;
    random_traffic(150, 1'b1, 1'b0, 1'b0);
    evict_timer = 1000;
    core_reset(8);
    evict_timer = 0;
    evict_ready_low = 1'b0;
    first_access_after_reset();
    load_every_set();
    register_read(REGISTER_MISPREDICT0, value);
    random_traffic(700, 1'b1, 1'b1, 1'b1);
    drain();
  endtask

  // REGISTER PORT RESET
  task automatic rp_reset_during(int stage, logic [3:0] held, logic [3:0] after);
    register_op_t op;
    longint start;
    op.serial = next_register_serial++;
    op.write = 1'b0;
    op.address = held;
    op.data = '0;
    register_queue.push_back(op);
    start = cycle;
    while (!(register_state == stage && register_current.serial == op.serial) &&
           !(stage == 0 && register_results.exists(op.serial))) begin
      @(cycle_done);
      if (cycle > start + 2000) begin
        fail("register access never reached the stage for the reset");
        return;
      end
    end
    #0.83;
    rp_rst_n = 1'b0;
    #(5.0 * 4 + 1.1);
    op.serial = next_register_serial++;
    op.address = after;
    register_queue.push_back(op);
    rp_rst_n = 1'b1;
    start = cycle;
    while (!register_results.exists(op.serial)) begin
      @(cycle_done);
      if (cycle > start + 2000) begin
        fail("register access after the register port reset never completed");
        return;
      end
    end
    if (register_results[op.serial].lost) fail("register access after the register port reset was lost");
  endtask

  task automatic test_reset_rp();
    configure_random();
    choose_pages(1'b0, 1'b1);
    register_write(REGISTER_MISPREDICT0, 32'h1234_5678);
    register_write(REGISTER_MISPREDICT1, 32'hCAFE_0001);
    register_write(REGISTER_PARITY, 32'h0000_0055);
    register_write(REGISTER_ERROR_LOG, 32'h8000_0A5A);
    fork
      random_traffic(2500, 1'b0, 1'b1, 1'b0);
      begin
        wait_cycles(100);
        rp_reset_during(1, REGISTER_MISPREDICT1, REGISTER_MISPREDICT0);
        wait_cycles(150);
        rp_reset_during(2, REGISTER_PARITY, REGISTER_ERROR_LOG);
        wait_cycles(150);
        rp_reset_during(0, REGISTER_ERROR_LOG, REGISTER_MISPREDICT1);
      end
    join
    drain();
  endtask

  // REGISTER PORT TRAFFIC
  // Two lines under one microtag in one set: each load of the other line meets a wrong
  // tag, so mispredict counter 0 counts exactly once per load.
  task automatic mispredict_setup(page_t first, page_t second, logic [5:0] set, logic [5:0] scratch);
    load_until_hit(0, compose(first, scratch, 0, 0));
    load_until_hit(0, compose(second, scratch + 6'd1, 0, 0));
    load_until_hit(0, compose(first, set, 0, 0));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    page_t first;
    page_t second;
    page_t alias_a;
    page_t alias_b;
    configure_fast();
    model.track_events = 1'b0;
    latency_checks = 1'b1;

    for (int a = 0; a < 16; a++) register_read(a[3:0], value);
    for (int a = 0; a < 16; a++) register_write(a[3:0], 32'hA5C3_0000 | a);
    for (int a = 15; a >= 0; a--) register_read(a[3:0], value);
    for (int a = 0; a < 4; a++) register_write(a[3:0], '0);
    for (int a = 0; a < 4; a++) register_read(a[3:0], value);

    // mispredict counter 0: counting and saturation
    first = 36'h6_0001_0044;
    second = 36'h6_0002_0145;
    mispredict_setup(first, second, 6'd10, 6'd20);
    register_write(REGISTER_MISPREDICT0, 32'hFFFF_FFFD);
    load_until_hit(1, compose(second, 6'd10, 1, 0));
    model.register_count(0, 1);
    register_read(REGISTER_MISPREDICT0, value);
    load_until_hit(0, compose(first, 6'd10, 2, 0));
    load_until_hit(1, compose(second, 6'd10, 3, 0));
    model.register_count(0, 2);
    register_read(REGISTER_MISPREDICT0, value);

    // mispredict counter 1: one line through two linear pages
    alias_a = 36'h6_0003_0011;
    alias_b = 36'h6_0004_0152;
    model.page_override[alias_b] = model.translate(alias_a);
    load_until_hit(0, compose(alias_b, 6'd23, 0, 0));
    load_until_hit(0, compose(alias_a, 6'd11, 0, 0));
    register_write(REGISTER_MISPREDICT1, 32'd7);
    load_until_hit(1, compose(alias_b, 6'd11, 1, 0));
    model.register_count(1, 1);
    register_read(REGISTER_MISPREDICT1, value);
    register_write(REGISTER_MISPREDICT1, 32'hFFFF_FFFF);
    load_until_hit(0, compose(alias_a, 6'd11, 2, 0));
    load_until_hit(1, compose(alias_b, 6'd11, 3, 0));
    model.register_count(1, 2);
    register_read(REGISTER_MISPREDICT1, value);

    // back-to-back accesses beside loads that count nothing
    fork
      repeat (1500) begin
        for (int k = 0; k < 2; k++)
          if (issue_queue[k].size() < 2)
            void'(push_load(k, compose(WORK_PAGE + 4 * k + random_below(4), 6'd12, random_below(4), 0),
                            3'd4));
        @(cycle_done);
      end
      repeat (24) begin
        logic [3:0] address;
        address = random_below(16);
        if (random_percent(50)) register_write(address, random_word());
        else register_read(address, value);
      end
    join
    drain();
  endtask

  // DIRECTED CASES
  int case_errors;

  function automatic page_t case_page(int number, logic [15:0] low);
    return {20'h7_0000 + 20'(number), low};
  endfunction

  function automatic void case_begin(bit quiet = 1'b1);
    case_errors = errors;
    latency_checks = quiet;
    response_log.delete();
    log_responses = 1'b1;
  endfunction

  function automatic void case_end(string name);
    log_responses = 1'b0;
    latency_checks = 1'b0;
    wake_due.delete();
    if (errors == case_errors) $display("CASE %s PASS", name);
    else $display("CASE %s FAIL", name);
  endfunction

  task automatic wait_until_requested(line_t line, int count);
    longint start;
    start = cycle;
    while (request_count(line) < count) begin
      @(cycle_done);
      if (cycle > start + 2000) begin
        fail($sformatf("no request for line %h", line));
        return;
      end
    end
  endtask

  // Keeps one port loading one address every cycle until the stores are done, then a little longer.
  task automatic hammer(int port, logic [47:0] address, int tail);
    int after;
    after = 0;
    while (after < tail) begin
      while (issue_queue[port].size() < 2) void'(push_load(port, address, 3'd4));
      @(cycle_done);
      if (store_queue.size() == 0 && model.pending_stores.size() == 0) after++;
    end
  endtask

  function automatic int count_responses(int port, line_t line, int verdict, longint from, longint to);
    int count;
    count = 0;
    foreach (response_log[r])
      if ((port < 0 || response_log[r].port == port) && response_log[r].line == line &&
          response_log[r].verdict == verdict && response_log[r].accepted >= from &&
          response_log[r].accepted < to)
        count++;
    return count;
  endfunction

  // Fills a set with eight lines, then touches all but the first, which leaves the first
  // line as the pseudo-LRU victim.
  task automatic fill_set(int number, logic [5:0] set);
    for (int k = 0; k < 8; k++) void'(push_load(k % 2, compose(case_page(number, 16'(k)), set, 0, 0), 3'd4));
    drain();
    for (int k = 1; k < 8; k++) load_until_hit(0, compose(case_page(number, 16'(k)), set, 0, 0));
  endtask

  task automatic case_r1_alias();
    page_t       first;
    page_t       other;
    page_t       alias_page;
    logic [5:0]  set;
    logic [31:0] mispredict0;
    logic [31:0] mispredict1;
    logic [31:0] value;
    int          requests_first;
    int          requests_other;
    case_begin();
    first = case_page(1, 16'h0011);
    other = case_page(1, 16'h0022);
    alias_page = case_page(1, 16'h0123);
    set = 6'd1;
    model.page_override[alias_page] = model.translate(first);
    load_until_hit(0, compose(alias_page, 6'd2, 0, 0));
    load_until_hit(0, compose(first, set, 0, 0));
    load_until_hit(1, compose(other, set, 1, 0));
    register_read(REGISTER_MISPREDICT0, mispredict0);
    register_read(REGISTER_MISPREDICT1, mispredict1);
    requests_first = request_count(line_of(first, set));
    requests_other = request_count(line_of(other, set));

    load_until_hit(0, compose(alias_page, set, 2, 4), 3'd3);
    load_until_hit(1, compose(other, set, 3, 0));
    load_until_hit(0, compose(first, set, 0, 8), 3'd2);
    push_store(physical(first, set, 1), random_chunk(), 16'h0FF0);
    wait_stores();
    load_until_hit(0, compose(first, set, 1, 0));
    drain();

    if (request_count(line_of(first, set)) != requests_first || request_count(line_of(other, set)) != requests_other)
      fail("a line reached under a second microtag was fetched again from L2");
    register_read(REGISTER_MISPREDICT0, value);
    if (value - mispredict0 != 2) fail($sformatf("mispredict counter 0 rose by %0d, expected 2", value - mispredict0));
    register_read(REGISTER_MISPREDICT1, value);
    if (value - mispredict1 != 3) fail($sformatf("mispredict counter 1 rose by %0d, expected 3", value - mispredict1));
    case_end("r1_alias");
  endtask

  task automatic case_r1_two_lines_one_utag();
    page_t       first;
    page_t       second;
    line_t       first_line;
    line_t       second_line;
    logic [31:0] mispredict0;
    logic [31:0] mispredict1;
    logic [31:0] value;
    int          requests_first;
    int          requests_second;
    case_begin();
    first = case_page(2, 16'h0033);
    second = case_page(2, 16'h0132);
    first_line = line_of(first, 6'd3);
    second_line = line_of(second, 6'd3);
    mispredict_setup(first, second, 6'd3, 6'd40);
    register_read(REGISTER_MISPREDICT0, mispredict0);
    register_read(REGISTER_MISPREDICT1, mispredict1);
    requests_first = request_count(first_line);
    requests_second = request_count(second_line);

    load_until_hit(1, compose(second, 6'd3, 1, 0));
    load_until_hit(0, compose(first, 6'd3, 2, 0));
    drain();

    if (request_count(second_line) != requests_second + 1) fail("the second line was not fetched once");
    if (request_count(first_line) != requests_first + 1)
      fail("the fill of the second line did not replace the line holding its microtag");
    register_read(REGISTER_MISPREDICT0, value);
    if (value - mispredict0 != 2) fail($sformatf("mispredict counter 0 rose by %0d, expected 2", value - mispredict0));
    register_read(REGISTER_MISPREDICT1, value);
    if (value != mispredict1) fail("mispredict counter 1 counted without an alias");
    case_end("r1_two_lines_one_utag");
  endtask

  task automatic store_case(string name, int number, logic [5:0] set, logic [1:0] fill_state, bit present,
                            logic [1:0] expected_kind);
    page_t  page;
    line_t  line;
    int     requests;
    longint done;
    case_begin();
    page = case_page(number, 16'h0001);
    line = line_of(page, set);
    if (present) begin
      fill_state_for[line] = fill_state;
      load_until_hit(0, compose(page, set, 0, 0));
      if (model.directory_of(line) != fill_state) fail("the line was not filled in the state the case needs");
    end else begin
      load_until_hit(0, compose(page, set + 6'd1, 0, 0));
    end
    requests = request_count(line);

    push_store(physical(page, set, 0), random_chunk(), 16'h00FF);
    if (!present) wait_until_requested(line, requests + 1);
    hammer(0, compose(page, set, 0, 0), 30);
    done = model.store_done_cycle;
    if (present && fill_state == STATE_E && model.store_latency > 8)
      fail($sformatf("a store hit took %0d cycles to st_done", model.store_latency));
    if (fill_state == STATE_E) begin
      push_store(physical(page, set, 0), random_chunk(), 16'hFF00);
      hammer(0, compose(page, set, 0, 0), 30);
      if (model.store_latency > 8) fail($sformatf("a store hit took %0d cycles to st_done", model.store_latency));
    end
    drain();

    if (expected_kind == 2'd3) begin
      if (request_count(line) != requests) fail("a store hit sent a request to L2");
    end else begin
      if (request_count(line) != requests + 1) fail("the store miss did not send exactly one request");
      else if (model.last_request_kind[line] != expected_kind)
        fail($sformatf("the store miss sent request type %0d, expected %0d", model.last_request_kind[line], expected_kind));
    end
    if (count_responses(0, line, 0, done, done + 30) == 0) fail("no load hit in the cycles after st_done");
    push_probe(line, PROBE_DOWNGRADE);
    drain();
    if (model.probe_latency > 8) fail($sformatf("a probe took %0d cycles to its first response beat", model.probe_latency));
    fill_state_for.delete(line);
    case_end(name);
  endtask

  task automatic case_r3_store_fill_race();
    case_begin(1'b0);
    for (int offset = -3; offset <= 3; offset++) begin
      logic [5:0] set;
      page_t      victim;
      page_t      newcomer;
      set = 6'(8 + offset + 3);
      victim = case_page(5, 16'h0000);
      newcomer = case_page(5, 16'h0008);
      fill_set(5, set);
      if (offset % 2 != 0) begin
        push_store(physical(victim, set, 1), random_chunk(), 16'hFFFF);
        wait_stores();
      end
      if (offset < 0) begin
        void'(push_load(1, compose(newcomer, set, 0, 0), 3'd4));
        wait_cycles(-offset);
        push_store(physical(victim, set, 2), random_chunk(), 16'hF0F0);
      end else begin
        push_store(physical(victim, set, 2), random_chunk(), 16'hF0F0);
        wait_cycles(offset);
        void'(push_load(1, compose(newcomer, set, 0, 0), 3'd4));
      end
      drain();
      load_until_hit(0, compose(victim, set, 2, 0));
      load_until_hit(0, compose(victim, set, 1, 0));
    end
    case_end("r3_store_fill_race");
  endtask

  task automatic case_r3_store_probe_race();
    case_begin(1'b0);
    for (int offset = -3; offset <= 3; offset++) begin
      logic [5:0] set;
      page_t      page;
      line_t      line;
      set = 6'(16 + offset + 3);
      page = case_page(6, 16'h0001);
      line = line_of(page, set);
      load_until_hit(0, compose(page, set, 0, 0));
      if (offset % 2 != 0) begin
        push_store(physical(page, set, 1), random_chunk(), 16'hFFFF);
        wait_stores();
      end
      if (offset < 0) begin
        push_probe(line, (offset % 2 == 0) ? PROBE_INVALIDATE : PROBE_DOWNGRADE);
        wait_cycles(-offset);
        push_store(physical(page, set, 3), random_chunk(), 16'h3C3C);
      end else begin
        push_store(physical(page, set, 3), random_chunk(), 16'h3C3C);
        wait_cycles(offset);
        push_probe(line, (offset % 2 == 0) ? PROBE_INVALIDATE : PROBE_DOWNGRADE);
      end
      drain();
      load_until_hit(1, compose(page, set, 3, 0));
    end
    case_end("r3_store_probe_race");
  endtask

  task automatic case_r4_merge_at_completion();
    case_begin();
    for (int held = 1; held >= 0; held--) begin
      page_t      page;
      logic [5:0] set;
      line_t      line;
      int         other;
      int         first;
      longint     woken;
      longint     start;
      page = case_page(7, 16'(held + 1));
      set = 6'(24 + held);
      line = line_of(page, set);
      other = 1 - held;
      load_until_hit(other, compose(page, 6'(42 + held), 0, 0));
      fill_hold[line] = 1'b1;
      rsp_ready_low[held] = 1'b1;
      first = push_load(other, compose(page, set, 0, 0), 3'd4);
      wait_until_requested(line, 1);
      for (int k = 0; k < 8; k++) void'(push_load(held, compose(page, set, k % 4, 0), 3'd4));
      wait_cycles(16);
      fill_hold[line] = 1'b0;
      start = cycle;
      while (!model.line_woken.exists(line)) begin
        @(cycle_done);
        if (cycle > start + 500) begin
          fail("no wake for the held fill");
          break;
        end
      end
      woken = model.line_woken.exists(line) ? model.line_woken[line] : cycle;
      wait_cycles(10);
      rsp_ready_low[held] = 1'b0;
      drain();
      if (count_responses(held, line, 2, 0, woken - 5) == 0)
        fail($sformatf("no held miss on port %0d was turned into a replay", held));
      if (count_responses(held, line, 1, 0, woken - 5) > 0)
        fail($sformatf("a miss on port %0d left after its entry completed", held));
    end
    case_end("r4_merge_at_completion");
  endtask

  task automatic case_c1_store_to_reserved_victim();
    case_begin(1'b0);
    for (int dirty = 0; dirty < 2; dirty++) begin
      logic [5:0] set;
      page_t      victim;
      page_t      newcomer;
      line_t      victim_line;
      line_t      new_line;
      int         evictions;
      int         requests;
      set = 6'(26 + dirty);
      victim = case_page(8, 16'h0000);
      newcomer = case_page(8, 16'h0008);
      victim_line = line_of(victim, set);
      new_line = line_of(newcomer, set);
      load_until_hit(1, compose(newcomer, 6'(46 + dirty), 0, 0));
      fill_set(8, set);
      if (dirty) begin
        push_store(physical(victim, set, 0), random_chunk(), 16'hFFFF);
        wait_stores();
        for (int k = 1; k < 8; k++) load_until_hit(0, compose(case_page(8, 16'(k)), set, 0, 0));
      end
      fill_hold[new_line] = 1'b1;
      void'(push_load(0, compose(newcomer, set, 0, 0), 3'd4));
      wait_until_requested(new_line, 1);
      wait_cycles(6);
      evictions = eviction_count(victim_line);
      requests = request_count(victim_line);
      push_store(physical(victim, set, 2), random_chunk(), 16'hFFFF);
      wait_cycles(40);
      fill_hold[new_line] = 1'b0;
      drain();
      if (dirty && eviction_count(victim_line) > evictions) begin
        if (request_count(victim_line) != requests + 1 || model.last_request_kind[victim_line] != REQUEST_GETM)
          fail("a store to a reserved victim did not miss");
        $display("reserved dirty victim stored to, and refetched with GetM");
      end
      load_until_hit(1, compose(victim, set, 2, 0));
      load_until_hit(1, compose(newcomer, set, 0, 0));
    end
    case_end("c1_store_to_reserved_victim");
  endtask

  task automatic case_c2_miss_against_eviction();
    logic [5:0] set;
    line_t      victim_line;
    page_t      victim_page;
    int         requests;
    longint     start;
    case_begin(1'b0);
    set = 6'd28;
    fill_set(9, set);
    for (int k = 0; k < 8; k++) push_store(physical(case_page(9, 16'(k)), set, 0), random_chunk(), 16'hFFFF);
    wait_stores();
    evict_ready_low = 1'b1;
    void'(push_load(0, compose(case_page(9, 16'h0008), set, 0, 0), 3'd4));
    start = cycle;
    while (l2_evict_valid !== 1'b1) begin
      @(cycle_done);
      if (cycle > start + 400) begin
        fail("no eviction for a fill over a dirty set");
        evict_ready_low = 1'b0;
        case_end("c2_miss_against_eviction");
        return;
      end
    end
    victim_line = l2_evict_addr;
    victim_page = '0;
    for (int k = 0; k < 8; k++)
      if (line_of(case_page(9, 16'(k)), set) == victim_line) victim_page = case_page(9, 16'(k));
    if (victim_page == '0) fail("the evicted line is none of the set's lines");
    requests = request_count(victim_line);

    // three more fills over the dirty set fill the eviction buffer, and a probe of another
    // line still does not wait for any of the held evictions
    for (int k = 10; k < 13; k++) void'(push_load(0, compose(case_page(9, 16'(k)), set, 0, 0), 3'd4));
    wait_cycles(60);
    push_probe(line_of(case_page(9, 16'h0001), set + 6'd1), PROBE_DOWNGRADE);
    start = cycle;
    while (model.probes.size() > 0 || probe_queue.size() > 0) begin
      @(cycle_done);
      if (cycle > start + 40) break;
    end
    if (model.probes.size() > 0 || probe_queue.size() > 0 || model.probe_latency > 8)
      fail("a probe of an unrelated line waited for a held eviction");

    void'(push_load(1, compose(victim_page, set, 0, 4), 3'd3));
    push_probe(victim_line, PROBE_INVALIDATE);
    wait_cycles(120);
    if (request_count(victim_line) != requests) fail("a miss request overtook the eviction of its line");
    if (model.probes.size() == 0) fail("a probe was answered while its line waited in the eviction buffer");
    evict_ready_low = 1'b0;
    drain();
    if (model.last_probe_hit.exists(victim_line) && model.last_probe_hit[victim_line])
      fail("a probe of an evicted line answered hit");
    if (request_count(victim_line) != requests + 1) fail("the line was not fetched again after its eviction");
    load_until_hit(1, compose(victim_page, set, 0, 0));
    case_end("c2_miss_against_eviction");
  endtask

  task automatic case_c3_store_miss_on_pending_fill();
    case_begin(1'b0);
    for (int shared = 0; shared < 2; shared++) begin
      page_t      page;
      logic [5:0] set;
      line_t      line;
      page = case_page(10, 16'(shared + 1));
      set = 6'(29 + shared);
      line = line_of(page, set);
      fill_state_for[line] = shared ? STATE_S : STATE_E;
      load_until_hit(0, compose(page, 6'(44 + shared), 0, 0));
      fill_hold[line] = 1'b1;
      void'(push_load(0, compose(page, set, 0, 0), 3'd4));
      wait_until_requested(line, 1);
      push_store(physical(page, set, 1), random_chunk(), 16'hF00F);
      wait_cycles(40);
      if (request_count(line) != 1) fail("a store miss sent a request while a fill of its line was pending");
      fill_hold[line] = 1'b0;
      wait_stores();
      drain();
      if (!shared && request_count(line) != 1) fail("the store did not hit the line its fill brought");
      if (shared && (request_count(line) != 2 || model.last_request_kind[line] != REQUEST_UPGRADE))
        fail("the store did not upgrade the shared line its fill brought");
      load_until_hit(1, compose(page, set, 1, 0));
      fill_state_for.delete(line);
    end
    case_end("c3_store_miss_on_pending_fill");
  endtask

  // A store miss that checks the fill buffer in the cycle in which the load fill of its line
  // completes. The store is offered at every cycle after the fill is let go, so that one offer
  // meets the completion, and each store must complete after a lookup again.
  task automatic case_store_at_fill_completion();
    page_t page;
    case_begin(1'b0);
    page = case_page(24, 16'h0001);
    for (int offset = 0; offset < 16; offset++) begin
      logic [5:0] set;
      line_t      line;
      int         requests;
      set = 6'(8 + offset);
      line = line_of(page, set);
      fill_state_for[line] = offset[0] ? STATE_S : STATE_E;
      load_until_hit(0, compose(page, 6'(40 + offset), 0, 0));
      fill_hold[line] = 1'b1;
      void'(push_load(0, compose(page, set, 0, 0), 3'd4));
      wait_until_requested(line, 1);
      wait_cycles(4);
      fill_hold[line] = 1'b0;
      wait_cycles(offset);
      push_store(physical(page, set, 1), random_chunk(), 16'h0FF0);
      wait_stores(400);
      if (model.pending_stores.size() > 0) begin
        fail($sformatf("a store offered %0d cycles after its line's fill was let go never completed", offset));
        break;
      end
      drain();
      requests = request_count(line);
      if (offset[0] && (requests != 2 || model.last_request_kind[line] != REQUEST_UPGRADE))
        fail($sformatf("offset %0d: the store did not upgrade the shared line its fill brought", offset));
      if (!offset[0] && !(requests == 1 || (requests == 2 && model.last_request_kind[line] == REQUEST_GETM)))
        fail($sformatf("offset %0d: the store neither hit the line its fill brought in E nor asked for it with GetM", offset));
      fill_state_for.delete(line);
      fill_hold.delete(line);
    end
    case_end("store_at_fill_completion");
  endtask

  task automatic case_c4_tlb_invalidate();
    page_t  first;
    page_t  second;
    int     serial;
    longint start;
    case_begin();
    first = case_page(11, 16'h0001);
    load_until_hit(0, compose(first, 6'd31, 0, 0));
    tlb_invalidate(first, model.translate(case_page(11, 16'h0002)), 1'b1);
    serial = push_load(0, compose(first, 6'd31, 0, 0), 3'd4);
    wait_load(serial);
    if (!replay_count.exists(serial)) fail("a load after the invalidate hit an old translation");

    // a refill in flight during the invalidate is dropped on arrival
    second = case_page(11, 16'h0003);
    tlb_fill_hold = 1'b1;
    serial = push_load(1, compose(second, 6'd32, 0, 0), 3'd4);
    start = cycle;
    while (!(model.tlb_outstanding && model.tlb_outstanding_vpn == second)) begin
      @(cycle_done);
      if (cycle > start + 200) begin
        fail("no refill request");
        break;
      end
    end
    tlb_invalidate(second, model.translate(case_page(11, 16'h0004)), 1'b1);
    tlb_fill_hold = 1'b0;
    wait_load(serial);
    if (model.tlb_requests[second] < 2) fail("the translation was not requested again after the invalidate");
    case_end("c4_tlb_invalidate");
  endtask

  task automatic case_c6_forward_boundary();
    page_t  page;
    line_t  line;
    int     boundary;
    case_begin();
    page = case_page(12, 16'h0001);
    line = line_of(page, 6'd35);
    load_until_hit(0, compose(page, 6'd35, 0, 0));
    boundary = 0;
    for (int k = 0; k < 8; k++) begin
      push_store(physical(page, 6'd35, 0), random_chunk(), 16'(random_word()) | 16'h0100);
      hammer(0, compose(page, 6'd35, 0, 0), 12);
      if (model.store_latency > 8) fail($sformatf("a store hit took %0d cycles to st_done", model.store_latency));
      boundary += count_responses(0, line, 0, model.store_done_cycle, model.store_done_cycle + 1);
    end
    drain();
    if (boundary == 0) fail("no load was accepted in a st_done cycle");
    case_end("c6_forward_boundary");
  endtask

  // Writes a tag word with one parity error through the macro model, then loads the line
  // until it hits. The first load finds the bad word, the fill allocation logs it and writes
  // the way to I, and the line comes again from L2.
  task automatic parity_case(logic [5:0] set, logic [15:0] low, bit high_word, bit log_free,
                             logic [1:0] syndrome);
    page_t       page;
    line_t       line;
    page_t       ppn;
    logic [31:0] previous;
    logic [31:0] logged;
    logic [31:0] value;
    longint      start;
    page = case_page(13, low);
    line = line_of(page, set);
    ppn = model.translate(page);
    load_until_hit(0, compose(page, set + 6'd12, 0, 0));
    register_read(REGISTER_PARITY, previous);
    register_read(REGISTER_ERROR_LOG, logged);
    tag_inject_row = set;
    tag_inject_match = high_word ? tag_word({STATE_E, ppn[35:19]}) : tag_word(ppn[18:0]);
    tag_inject_flip = high_word ? 21'h2_0000 : 21'h1;
    tag_inject_applied = 1'b0;
    tag_inject_armed = 1'b1;
    void'(push_load(0, compose(page, set, 0, 0), 3'd4));
    start = cycle;
    while (!model.line_woken.exists(line)) begin
      @(cycle_done);
      if (cycle > start + 500) break;
    end
    tag_inject_armed = 1'b0;
    drain();
    if (!tag_inject_applied) begin
      fail("the tag macro model did not apply the injected error");
      return;
    end
    if (request_count(line) != 2) fail("a line with a tag parity error was not fetched again");
    register_read(REGISTER_PARITY, value);
    if (value != previous + 1) fail($sformatf("parity counter rose by %0d, expected 1", value - previous));
    register_read(REGISTER_ERROR_LOG, value);
    if (!log_free) begin
      if (value != logged) fail($sformatf("error log %h replaced %h, which was not cleared", value, logged));
    end else if ({value[31:30], value[15:10], value[6:4]} != {1'b1, high_word, set, high_word, syndrome} ||
                 value[29:16] != 0 || value[3:0] != 0) begin
      fail($sformatf("error log %h", value));
    end
  endtask

  task automatic case_c5_tag_parity();
    case_begin();
    model.register_known[2] = 1'b0;
    model.register_known[3] = 1'b0;
    register_write(REGISTER_ERROR_LOG, '0);
    model.register_known[3] = 1'b0;
    parity_case(6'd33, 16'h0001, 1'b0, 1'b1, 2'b01);
    parity_case(6'd34, 16'h0002, 1'b1, 1'b0, 2'b10);
    register_write(REGISTER_ERROR_LOG, '0);
    model.register_known[3] = 1'b0;
    parity_case(6'd36, 16'h0003, 1'b1, 1'b1, 2'b10);
    case_end("c5_tag_parity");
  endtask

  // Eight dirty lines fill one set. Each round touches all eight ways by load hits in a
  // known order, then a store miss and a load miss each evict the line in the way that the
  // tree points at. One load hit between the two misses turns the walk into the half that
  // the store's fill has just touched.
  localparam logic [5:0] PLRU_SET = 6'd56;

  page_t plru_resident[WAYS];

  task automatic plru_touch_pair(logic [47:0] first, logic [47:0] second);
    int serial[2];
    serial[0] = push_load(0, first, 3'd4);
    serial[1] = push_load(1, second, 3'd4);
    wait_load(serial[0]);
    wait_load(serial[1]);
  endtask

  task automatic plru_replace(int expected, page_t newcomer, bit by_store, string what);
    int evictions[WAYS];
    int evicted;
    for (int w = 0; w < WAYS; w++) evictions[w] = eviction_count(line_of(plru_resident[w], PLRU_SET));
    if (by_store) begin
      push_store(physical(newcomer, PLRU_SET, 0), random_chunk(), 16'hFFFF);
      wait_stores();
    end else begin
      load_until_hit(0, compose(newcomer, PLRU_SET, 0, 0));
    end
    drain();
    evicted = -1;
    for (int w = 0; w < WAYS; w++)
      if (eviction_count(line_of(plru_resident[w], PLRU_SET)) != evictions[w]) evicted = (evicted < 0) ? w : 99;
    if (evicted != expected)
      fail($sformatf("%s evicted way %0d, the pseudo-LRU victim is way %0d", what, evicted, expected));
    plru_resident[expected] = newcomer;
  endtask

  task automatic case_plru_order();
    logic [6:0]  tree;
    int          order[5][WAYS];
    int          ports[5][WAYS];
    int          between[5];
    int          victim;
    int          other;
    longint      start;
    response_record_t touches[$];
    case_begin();
    order = '{'{0, 1, 2, 3, 4, 5, 6, 7}, '{7, 6, 5, 4, 3, 2, 1, 0}, '{5, 2, 4, 0, 3, 7, 6, 1},
              '{6, 4, 1, 0, 3, 5, 2, 7}, '{6, 1, 3, 4, 0, 7, 5, 2}};
    ports = '{'{0, 1, 0, 1, 0, 1, 0, 1}, '{1, 1, 1, 1, 1, 1, 1, 1}, '{0, 1, 0, 1, 1, 0, 0, 0},
              '{1, 1, 1, 0, 0, 1, 0, 0}, '{0, 1, 0, 1, 0, 1, 0, 1}};
    between = '{1, 0, 1, 0, 1};

    // one line per way, lowest invalid way first, then every line dirty
    for (int w = 0; w < WAYS; w++) begin
      plru_resident[w] = case_page(15, 16'(w));
      load_until_hit(w % 2, compose(plru_resident[w], PLRU_SET, 0, 0));
    end
    for (int w = 0; w < WAYS; w++) push_store(physical(plru_resident[w], PLRU_SET, 0), random_chunk(), 16'hFFFF);
    wait_stores();
    drain();

    for (int round = 0; round < 5; round++) begin
      start = cycle;
      if (round < 4) begin
        for (int k = 0; k < WAYS; k++)
          load_until_hit(ports[round][k], compose(plru_resident[order[round][k]], PLRU_SET, 1, 0));
      end else begin
        // both ports hit in one cycle, and port 1 touches last
        for (int k = 0; k < WAYS; k += 2)
          plru_touch_pair(compose(plru_resident[order[round][k]], PLRU_SET, 2, 0),
                          compose(plru_resident[order[round][k + 1]], PLRU_SET, 2, 0));
      end
      drain();

      touches.delete();
      foreach (response_log[r])
        if (response_log[r].verdict == 0 && response_log[r].accepted >= start &&
            response_log[r].line[5:0] == PLRU_SET)
          touches.push_back(response_log[r]);
      touches.sort(t) with (t.accepted * 2 + t.port);
      if (touches.size() != WAYS) fail($sformatf("round %0d hit the set %0d times, not 8", round, touches.size()));
      tree = '0;
      foreach (touches[t])
        for (int w = 0; w < WAYS; w++)
          if (touches[t].line == line_of(plru_resident[w], PLRU_SET)) tree = plru_touch(tree, w);

      // the store's fill touches its way, the hit then points the root at that half
      victim = plru_victim(tree, '0);
      plru_replace(victim, case_page(15, 16'(8 + 2 * round)), 1'b1, $sformatf("round %0d store miss", round));
      tree = plru_touch(tree, victim);
      other = -1;
      foreach (order[round][k])
        if (order[round][k] / 4 != victim / 4) other = order[round][k];
      load_until_hit(between[round], compose(plru_resident[other], PLRU_SET, 3, 0));
      tree = plru_touch(tree, other);
      victim = plru_victim(tree, '0);
      plru_replace(victim, case_page(15, 16'(9 + 2 * round)), 1'b0, $sformatf("round %0d load miss", round));
      push_store(physical(plru_resident[victim], PLRU_SET, 0), random_chunk(), 16'hFFFF);
      wait_stores();
      drain();
    end
    case_end("plru_order");
  endtask

  // Nine pages share the eight ways of every set, so each set has one page absent. A round
  // points every set at a chosen victim with three hits on one port: the victim's partner,
  // a way of the other pair in its half, then a way of the other half. The absent line then
  // misses and must replace the victim and leave the other seven lines in place. Over the
  // four rounds each set is driven by each port into each half.
  localparam int PLRU_PAGES = WAYS + 1;

  int plru_page_in[SETS][WAYS];         // page held by each way
  int plru_absent[SETS];

  function automatic line_t plru_line(int page, int set);
    return line_of(case_page(24, 16'(page)), 6'(set));
  endfunction

  // the way hit in each step of a round
  function automatic int plru_step_way(int victim, int step, int set);
    if (step == 0) return victim ^ 1;
    if (step == 1) return victim ^ (2 + set % 2);
    return victim ^ (4 + (set / 2) % 4);
  endfunction

  // Loads each listed line once and waits for every load to hit. The loads go out a page at a
  // time so that nine pages do not churn the micro-DTLB.
  task automatic plru_load_lines(int ports[$], int pages[$], int sets[$], int chunk);
    int serials[$];
    for (int page = 0; page < PLRU_PAGES; page++)
      foreach (pages[k])
        if (pages[k] == page)
          serials.push_back(push_load(ports[k], compose(case_page(24, 16'(page)), 6'(sets[k]), 2'(chunk), 0),
                                      3'd4));
    foreach (serials[k]) wait_load(serials[k]);
  endtask

  task automatic case_plru_every_set();
    int victim[SETS];
    int requests[SETS][WAYS];
    int ports[$];
    int pages[$];
    int sets[$];
    int evicted;
    case_begin();
    core_reset(8);
    wait_up();

    // pages 0 to 7 fill ways 0 to 7, lowest invalid way first
    for (int w = 0; w < WAYS; w++) begin
      ports.delete();
      pages.delete();
      sets.delete();
      for (int s = 0; s < SETS; s++) begin
        ports.push_back(s % 2);
        pages.push_back(w);
        sets.push_back(s);
        plru_page_in[s][w] = w;
      end
      plru_load_lines(ports, pages, sets, 0);
    end
    for (int s = 0; s < SETS; s++) plru_absent[s] = WAYS;

    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SETS; s++) victim[s] = 4 * ((round / 2 + s) % 2) + (s + round) % 4;

      for (int step = 0; step < 3; step++) begin
        ports.delete();
        pages.delete();
        sets.delete();
        for (int s = 0; s < SETS; s++) begin
          ports.push_back(round % 2);
          pages.push_back(plru_page_in[s][plru_step_way(victim[s], step, s)]);
          sets.push_back(s);
        end
        plru_load_lines(ports, pages, sets, 1);
      end

      // Four sets at a time, with four different victims, so no victim's data macro has a fill
      // pending from another set when its lookup runs.
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) requests[s][w] = request_count(plru_line(plru_page_in[s][w], s));
      for (int first = 0; first < SETS; first += 4) begin
        ports.delete();
        pages.delete();
        sets.delete();
        for (int s = first; s < first + 4; s++) begin
          ports.push_back(s % 2);
          pages.push_back(plru_absent[s]);
          sets.push_back(s);
        end
        plru_load_lines(ports, pages, sets, 2);
      end
      for (int s = 0; s < SETS; s++) begin
        evicted = plru_page_in[s][victim[s]];
        plru_page_in[s][victim[s]] = plru_absent[s];
        plru_absent[s] = evicted;
      end

      // the other seven lines of every set still hit
      ports.delete();
      pages.delete();
      sets.delete();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (w != victim[s]) begin
            ports.push_back(w % 2);
            pages.push_back(plru_page_in[s][w]);
            sets.push_back(s);
          end
      plru_load_lines(ports, pages, sets, 3);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (w != victim[s] && request_count(plru_line(plru_page_in[s][w], s)) != requests[s][w])
            fail($sformatf("round %0d: set %0d lost way %0d after hits on port %0d, the pseudo-LRU victim is way %0d",
                           round, s, w, round % 2, victim[s]));
      if (errors != case_errors) break;
    end
    case_end("plru_every_set");
  endtask

  // A line's microtag must appear together with its tag, so a load that meets an install
  // never counts in mispredict_tag while every microtag of its set names one line. Two fills
  // finish together here: a dirty probe in the first fill's way holds its last writes back
  // while the second fill's beats arrive, and a second probe starts as they end. Both ports
  // load the first line in every cycle. The second fill is released at several delays and
  // pauses before one of its beats, so the writes of the two fills interleave in many ways.
  localparam logic [5:0] INSTALL_SET       = 6'd20;   // empty, so its fill takes way 0
  localparam logic [5:0] INSTALL_OTHER_SET = 6'd21;   // way 0 taken, so its fill takes way 1
  localparam logic [5:0] INSTALL_PROBE_SET = 6'd22;   // a dirty line in way 0
  localparam logic [5:0] INSTALL_EMPTY_SET = 6'd23;

  task automatic case_install_utag_with_tag();
    page_t       probed;
    page_t       first_page;
    page_t       second_page;
    line_t       first;
    line_t       second;
    logic [47:0] address;
    logic [31:0] count;
    case_begin(1'b0);
    core_reset(8);
    wait_up();
    probed = case_page(25, 16'h0002);
    load_until_hit(0, compose(case_page(25, 16'h0001), INSTALL_OTHER_SET, 0, 0));
    load_until_hit(0, compose(probed, INSTALL_PROBE_SET, 0, 0));
    push_store(physical(probed, INSTALL_PROBE_SET, 0), random_chunk(), 16'hFFFF);
    wait_stores();
    drain();

    for (int delay = 0; delay < 6; delay++)
      for (int beat = 1; beat < 4; beat++) begin
        first_page = case_page(25, 16'(8'h10 + 8 * delay + 2 * beat));
        second_page = first_page + 1;
        address = compose(first_page, INSTALL_SET, 1, 0);
        first = line_of(first_page, INSTALL_SET);
        second = line_of(second_page, INSTALL_OTHER_SET);

        // the second line takes entry 0 and the first line entry 1
        fill_hold[first] = 1'b1;
        fill_hold[second] = 1'b1;
        void'(push_load(0, compose(second_page, INSTALL_OTHER_SET, 0, 0), 3'd4));
        wait_cycles(2);
        void'(push_load(0, address, 3'd4));
        wait_until_requested(second, 1);
        wait_until_requested(first, 1);
        wait_cycles(4);
        pause_line = second;
        pause_beat = beat;
        pause_cycles = 1;
        fork
          begin
            fill_hold[first] = 1'b0;
            wait_cycles(4 + delay);
            fill_hold[second] = 1'b0;
          end
          begin
            push_probe(line_of(probed, INSTALL_PROBE_SET), PROBE_DOWNGRADE);
            wait_cycles(2);
            push_probe(line_of(probed, INSTALL_EMPTY_SET), PROBE_INVALIDATE);
          end
          repeat (40) begin
            for (int k = 0; k < 2; k++)
              if (issue_queue[k].size() == 0) void'(push_load(k, address, 3'd4));
            @(cycle_done);
          end
        join
        drain();
        pause_beat = -1;

        // empty both ways again, and make the probed line dirty again through an upgrade
        push_probe(first, PROBE_INVALIDATE);
        push_probe(second, PROBE_INVALIDATE);
        push_store(physical(probed, INSTALL_PROBE_SET, 0), random_chunk(), 16'hFFFF);
        wait_stores();
        drain();
      end
    register_read(REGISTER_MISPREDICT0, count);
    if (count != 0) fail($sformatf("%0d loads that met an install counted as mispredicted", count));
    case_end("install_utag_with_tag");
  endtask

  // A tag error in each way in turn. The downgrade rewrites the high word in S with one data
  // bit flipped, so the following invalidate probe is the first reader of the bad way.
  localparam logic [5:0] PROBE_PARITY_SET = 6'd58;

  task automatic case_c5_probe_parity();
    logic [31:0] previous;
    logic [31:0] value;
    case_begin();
    model.register_known[2] = 1'b0;
    register_write(REGISTER_ERROR_LOG, '0);
    model.register_known[3] = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      page_t page;
      page_t ppn;
      line_t line;
      int    requests;
      page = case_page(16, 16'(w + 1));
      ppn = model.translate(page);
      line = line_of(page, PROBE_PARITY_SET);
      load_until_hit(w % 2, compose(page, PROBE_PARITY_SET, 0, 0));
      requests = request_count(line);
      register_read(REGISTER_PARITY, previous);

      tag_inject_row = PROBE_PARITY_SET;
      tag_inject_match = tag_word({STATE_S, ppn[35:19]});
      tag_inject_flip = 21'h2_0000;
      tag_inject_applied = 1'b0;
      tag_inject_armed = 1'b1;
      push_probe(line, PROBE_DOWNGRADE);
      drain();
      tag_inject_armed = 1'b0;
      if (!tag_inject_applied) begin
        fail("the tag macro model did not apply the injected error");
        break;
      end

      push_probe(line, PROBE_INVALIDATE);
      drain();
      if (!model.last_probe_hit.exists(line) || model.last_probe_hit[line])
        fail($sformatf("a probe matched way %0d, whose tag has a parity error", w));
      register_read(REGISTER_PARITY, value);
      if (value != previous + 1)
        fail($sformatf("parity counter rose by %0d for a probe meeting way %0d, expected 1", value - previous, w));
      register_read(REGISTER_ERROR_LOG, value);
      if ({value[31:30], value[15:10], value[9:7], value[6:4]} != {2'b11, PROBE_PARITY_SET, 3'(w), 1'b1, 2'b10} ||
          value[29:16] != 0 || value[3:0] != 0)
        fail($sformatf("error log %h after a probe met way %0d", value, w));
      register_write(REGISTER_ERROR_LOG, '0);
      model.register_known[3] = 1'b0;

      // the probe left the way in I with good parity, so the line comes back without a count
      load_until_hit(1 - w % 2, compose(page, PROBE_PARITY_SET, 1, 0));
      if (request_count(line) != requests + 1) fail($sformatf("way %0d was not invalidated by the probe", w));
      register_read(REGISTER_PARITY, value);
      if (value != previous + 1) fail($sformatf("the bad way %0d was counted again after the probe", w));
    end
    case_end("c5_probe_parity");
  endtask

  // Eight lines in every set, each probed out, which clears its microtag, and loaded again
  // under that microtag. After a core reset the mispredict counters start at zero and no load
  // may predict a cleared way. The sets go through the three steps as a pipeline.
  function automatic bit probes_pending(logic [5:0] set);
    foreach (probe_queue[k])
      if (probe_queue[k].line[5:0] == set) return 1'b1;
    foreach (model.probes[k])
      if (model.probes[k].line[5:0] == set) return 1'b1;
    return 1'b0;
  endfunction

  task automatic case_utag_valid_all();
    page_t       pages[WAYS];
    logic [31:0] value;
    int          serials[SETS][WAYS];
    int          requests[line_t];
    longint      start;
    case_begin();
    core_reset(8);
    wait_up();
    for (int w = 0; w < WAYS; w++) pages[w] = case_page(17, 16'(8'h31 * w));

    start = cycle;
    for (int step = 0; step < SETS + 2; step++) begin
      if (step < SETS)
        for (int w = 0; w < WAYS; w++) serials[step][w] = push_load(w % 2, compose(pages[w], 6'(step), 0, 0), 3'd4);
      if (step >= 1 && step <= SETS) begin
        for (int w = 0; w < WAYS; w++)
          while (!completed.exists(serials[step - 1][w]) && cycle < start + 20000) @(cycle_done);
        for (int w = 0; w < WAYS; w++) begin
          line_t line;
          line = line_of(pages[w], 6'(step - 1));
          requests[line] = request_count(line);
          push_probe(line, PROBE_INVALIDATE);
        end
      end
      if (step >= 2) begin
        while (probes_pending(6'(step - 2)) && cycle < start + 20000) @(cycle_done);
        for (int w = 0; w < WAYS; w++) void'(push_load(w % 2, compose(pages[w], 6'(step - 2), 1, 0), 3'd4));
      end
    end
    drain();

    foreach (requests[line])
      if (request_count(line) != requests[line] + 1) begin
        fail($sformatf("line %h was not fetched again after its probe", line));
        break;
      end
    register_read(REGISTER_MISPREDICT0, value);
    if (value != 0) fail($sformatf("mispredict counter 0 is %0d, loads predicted ways with cleared microtags", value));
    register_read(REGISTER_MISPREDICT1, value);
    if (value != 0) fail($sformatf("mispredict counter 1 is %0d, expected 0", value));
    case_end("utag_valid_all");
  endtask

  task automatic test_directed();
    configure_fast();
    model.track_events = 1'b0;
    model.register_known[0] = 1'b0;
    model.register_known[1] = 1'b0;
    case_r1_alias();
    case_r1_two_lines_one_utag();
    store_case("r2_store_on_s", 3, 6'd4, STATE_S, 1'b1, REQUEST_UPGRADE);
    store_case("r2_store_on_m", 4, 6'd5, STATE_E, 1'b1, 2'd3);
    store_case("r2_store_on_missing", 14, 6'd6, STATE_E, 1'b0, REQUEST_GETM);
    case_r3_store_fill_race();
    case_r3_store_probe_race();
    case_r4_merge_at_completion();
    case_c1_store_to_reserved_victim();
    case_c2_miss_against_eviction();
    case_c3_store_miss_on_pending_fill();
    case_store_at_fill_completion();
    case_c4_tlb_invalidate();
    case_c6_forward_boundary();
    case_plru_order();
    if (tag_inject_supported) begin
      case_c5_tag_parity();
      case_c5_probe_parity();
    end else begin
      fail("the tag macro model takes no injected errors");
    end
    case_plru_every_set();
    case_install_utag_with_tag();
    case_utag_valid_all();
  endtask

  // MAIN
  initial begin
    model = new();
    errors = 0;
    cycle = 0;
    rp_cycle = 0;
    phase = PHASE_RESET;
    reset_seen = 0;
    release_seen = 0;
    up_cycle = 0;
    ready_up = '0;
    next_serial = 0;
    next_pair = 0;
    next_id[0] = '0;
    next_id[1] = '0;
    last_store_accepted = -10;
    inv_valid_since = 0;
    inv_done_cycle = -10;
    next_register_serial = 0;
    register_state = 0;
    register_ack_1 = 1'b0;
    rp_in_reset = 1'b0;
    rp_reset_seen = 0;
    rp_release_seen = 0;
    measuring = 1'b0;
    log_responses = 1'b0;
    latency_checks = 1'b0;
    tlb_request_due = -1;
    core_up_seen = 1'b0;
    core_up_rp = 0;
    register_dropped = 0;
    for (int k = 0; k < 4; k++) first_accept[k] = 0;
    for (int k = 0; k < 2; k++) hold_timer[k] = 0;
    evict_timer = 0;
    configure_fast();
    ld_req_valid = '0;
    ld_rsp_ready = '0;
    st_valid = 1'b0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_evict_ready = 1'b0;
    l2_probe_valid = 1'b0;
    l2_prsp_ready = 1'b0;
    tlb_req_ready = 1'b0;
    tlb_fill_valid = 1'b0;
    tlb_inv_valid = 1'b0;
    ld_req_addr = '0;
    ld_req_size = '0;
    ld_req_id = '0;
    st_addr = '0;
    st_data = '0;
    st_be = '0;
    l2_fill_id = '0;
    l2_fill_state = '0;
    l2_fill_data = '0;
    l2_probe_addr = '0;
    l2_probe_type = '0;
    tlb_fill_vpn = '0;
    tlb_fill_ppn = '0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    random_seed(seed);
    watchdog_cycles = 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "reset_core": test_reset_core();
      "reset_rp":   test_reset_rp();
      "regs":       test_regs();
      "directed":   test_directed();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
