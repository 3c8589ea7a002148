// Unit testbench of tmr_part against a reference model of its heaps and handle state.

module tmr_part_unit_tb;
  import tmr_pkg::*;

  localparam int TPP = TENANTS_PER_PART;
  localparam int MAX_ENTRIES = TIMERS_PER_TENANT;

  typedef enum int {
    INDEX_FREE,
    INDEX_LIVE,
    INDEX_TOMBSTONE,
    INDEX_EXPIRED
  } index_state_t;

  // DUT
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     op_slot = 1'b0;
  logic                     op_valid = 1'b0;
  logic [1:0]               op_code = '0;
  logic [LOCAL_W-1:0]       op_tenant = '0;
  logic [DEADLINE_W-1:0]    op_deadline = '0;
  logic [INDEX_W-1:0]       op_index = '0;
  logic [GEN_W-1:0]         op_gen = '0;
  logic                     rel_valid = 1'b0;
  logic [LOCAL_W-1:0]       rel_tenant = '0;
  logic [INDEX_W-1:0]       rel_index = '0;
  logic                     init_done;
  logic [TPP*DEADLINE_W-1:0] root_deadline;
  logic [TPP-1:0]           root_live;
  logic [TPP-1:0]           root_held;
  logic                     purge_req;
  logic                     res_valid;
  logic [2:0]               res_code;
  logic [LOCAL_W-1:0]       res_tenant;
  logic [INDEX_W-1:0]       res_index;
  logic [GEN_W-1:0]         res_gen;
  logic [DEADLINE_W-1:0]    res_deadline;
  logic [3:0]               scan_out;

  tmr_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .op_slot      (op_slot),
    .op_valid     (op_valid),
    .op_code      (op_code),
    .op_tenant    (op_tenant),
    .op_deadline  (op_deadline),
    .op_index     (op_index),
    .op_gen       (op_gen),
    .rel_valid    (rel_valid),
    .rel_tenant   (rel_tenant),
    .rel_index    (rel_index),
    .init_done    (init_done),
    .root_deadline(root_deadline),
    .root_live    (root_live),
    .root_held    (root_held),
    .purge_req    (purge_req),
    .res_valid    (res_valid),
    .res_code     (res_code),
    .res_tenant   (res_tenant),
    .res_index    (res_index),
    .res_gen      (res_gen),
    .res_deadline (res_deadline)
  );

  always #0.588 clk = ~clk;

  // MODEL STATE
  index_state_t          state [TPP][MAX_ENTRIES];
  logic [GEN_W-1:0]      generation [TPP][MAX_ENTRIES];
  logic [DEADLINE_W-1:0] heap_deadline [TPP][MAX_ENTRIES];
  logic [INDEX_W-1:0]    heap_index [TPP][MAX_ENTRIES];
  logic [GEN_W-1:0]      heap_gen [TPP][MAX_ENTRIES];
  int                    heap_count [TPP];

  // Expected results, keyed by the cycle in which they must appear
  typedef struct {
    int                    cycle;
    logic [2:0]            code;
    logic [LOCAL_W-1:0]    tenant;
    logic [INDEX_W-1:0]    index;
    logic [GEN_W-1:0]      gen;
    logic [DEADLINE_W-1:0] deadline;
    bit                    tie_pop;
  } expected_t;

  expected_t expected_queue [$];

  // Root snapshots, taken after each slot and due at the pins PART_ROOT_LATENCY cycles later
  typedef struct {
    int                    cycle;
    logic [TPP-1:0]        held;
    logic [TPP-1:0]        live;
    logic [DEADLINE_W-1:0] deadline [TPP];
    logic                  purge;
  } snapshot_t;

  snapshot_t snapshot_queue [$];
  snapshot_t shown;

  // Releases waiting to be driven, and driven ones waiting to take effect
  typedef struct {
    int                 cycle;
    logic [LOCAL_W-1:0] tenant;
    logic [INDEX_W-1:0] index;
  } release_t;

  release_t release_wait [$];
  release_t release_sent [$];

  // RUN SETTINGS
  int    seed = 1;
  int    slots = 40000;
  bit    ties = 1'b0;
  string test = "random";

  // STATISTICS
  int cycle = 0;
  int errors = 0;
  int count_code [8];
  int count_purge = 0;
  int count_back_to_back = 0;
  int count_purge_then_pop = 0;
  int count_full_heap = 0;
  int count_release = 0;
  int count_wrap = 0;
  int max_depth_entries = 0;

  // HELPERS
  function automatic bit earlier(logic [DEADLINE_W-1:0] a, logic [DEADLINE_W-1:0] b);
    logic [DEADLINE_W-1:0] difference;
    difference = a - b;
    return difference[DEADLINE_W-1];
  endfunction

  function automatic int root_slot(int t);
    int best;
    best = -1;
    for (int k = 0; k < heap_count[t]; k++) begin
      if (best < 0 || earlier(heap_deadline[t][k], heap_deadline[t][best])) begin
        best = k;
      end
    end
    return best;
  endfunction

  function automatic bit entry_live(int t, int k);
    return state[t][heap_index[t][k]] == INDEX_LIVE && generation[t][heap_index[t][k]] == heap_gen[t][k];
  endfunction

  function automatic bit root_is_live(int t);
    int k;
    k = root_slot(t);
    return k >= 0 && entry_live(t, k);
  endfunction

  function automatic bit root_is_stale(int t);
    int k;
    k = root_slot(t);
    return k >= 0 && !entry_live(t, k);
  endfunction

  task automatic remove_slot(int t, int k);
    heap_count[t]--;
    heap_deadline[t][k] = heap_deadline[t][heap_count[t]];
    heap_index[t][k] = heap_index[t][heap_count[t]];
    heap_gen[t][k] = heap_gen[t][heap_count[t]];
  endtask

  function automatic bit deadline_taken(int t, logic [DEADLINE_W-1:0] d);
    for (int k = 0; k < heap_count[t]; k++) begin
      if (heap_deadline[t][k] == d) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic take_snapshot(int at_cycle);
    snapshot_t s;
    s.cycle = at_cycle;
    s.purge = 1'b0;
    for (int t = 0; t < TPP; t++) begin
      int k;
      k = root_slot(t);
      s.held[t] = k >= 0;
      s.live[t] = k >= 0 && entry_live(t, k);
      s.deadline[t] = (k >= 0) ? heap_deadline[t][k] : '0;
      if (k >= 0 && !entry_live(t, k)) begin
        s.purge = 1'b1;
      end
    end
    snapshot_queue.push_back(s);
  endtask

  // Releases take effect for arms at the pins two or more cycles after rel_valid
  task automatic apply_releases(int at_cycle);
    while (release_sent.size() > 0 && release_sent[0].cycle <= at_cycle - 2) begin
      release_t r;
      r = release_sent.pop_front();
      if (state[r.tenant][r.index] != INDEX_EXPIRED) begin
        fail($sformatf("bench released index %0d of tenant %0d in state %0d", r.index, r.tenant, state[r.tenant][r.index]));
      end
      state[r.tenant][r.index] = INDEX_FREE;
    end
  endtask

  // MODEL OPERATIONS
  logic [DEADLINE_W-1:0] now = 28'hFFF_0000;
  int                    last_tenant = -1;
  bit                    last_was_pop = 1'b0;
  bit                    last_was_purge = 1'b0;

  task automatic model_arm(int t, logic [DEADLINE_W-1:0] d, int at_cycle);
    expected_t e;
    int free_slot;
    e.cycle = at_cycle + PART_RES_LATENCY;
    e.tenant = LOCAL_W'(t);
    e.deadline = d;
    e.tie_pop = 1'b0;
    free_slot = -1;
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      if (free_slot < 0 && state[t][i] == INDEX_FREE) begin
        free_slot = i;
      end
    end
    if (free_slot < 0) begin
      e.code = RES_ARM_FULL;
      e.index = REFUSED_INDEX;
      e.gen = '0;
    end else begin
      e.code = RES_ARM_OK;
      e.index = INDEX_W'(free_slot);
      e.gen = generation[t][free_slot];
      state[t][free_slot] = INDEX_LIVE;
      heap_deadline[t][heap_count[t]] = d;
      heap_index[t][heap_count[t]] = INDEX_W'(free_slot);
      heap_gen[t][heap_count[t]] = generation[t][free_slot];
      heap_count[t]++;
      if (heap_count[t] > max_depth_entries) begin
        max_depth_entries = heap_count[t];
      end
      if (heap_count[t] == MAX_ENTRIES) begin
        count_full_heap++;
      end
    end
    expected_queue.push_back(e);
  endtask

  task automatic model_cancel(int t, logic [INDEX_W-1:0] index, logic [GEN_W-1:0] gen, int at_cycle);
    expected_t e;
    e.cycle = at_cycle + PART_RES_LATENCY;
    e.tenant = LOCAL_W'(t);
    e.index = index;
    e.gen = gen;
    e.deadline = '0;
    e.tie_pop = 1'b0;
    if (index != REFUSED_INDEX && state[t][index] == INDEX_LIVE && generation[t][index] == gen) begin
      e.code = RES_CANCEL_HIT;
      generation[t][index] = generation[t][index] + GEN_W'(1);
      state[t][index] = INDEX_TOMBSTONE;
    end else begin
      e.code = RES_CANCEL_STALE;
    end
    expected_queue.push_back(e);
  endtask

  task automatic model_pop(int t, logic [DEADLINE_W-1:0] granted, int at_cycle);
    expected_t e;
    int k;
    logic [DEADLINE_W-1:0] difference;
    e.cycle = at_cycle + PART_RES_LATENCY;
    e.tenant = LOCAL_W'(t);
    e.code = RES_POP_VOID;
    e.index = '0;
    e.gen = '0;
    e.deadline = '0;
    e.tie_pop = 1'b0;
    k = root_slot(t);
    if (k >= 0) begin
      difference = heap_deadline[t][k] - granted;
      if (!entry_live(t, k)) begin
        e.code = RES_TOMB_DROP;
        e.index = heap_index[t][k];
        e.gen = heap_gen[t][k];
        e.deadline = heap_deadline[t][k];
        state[t][heap_index[t][k]] = INDEX_FREE;
        remove_slot(t, k);
      end else if (difference[DEADLINE_W-1] || difference == '0) begin
        e.code = RES_POP_EXPIRE;
        e.index = heap_index[t][k];
        e.gen = heap_gen[t][k];
        e.deadline = heap_deadline[t][k];
        e.tie_pop = ties;
        generation[t][heap_index[t][k]] = generation[t][heap_index[t][k]] + GEN_W'(1);
        state[t][heap_index[t][k]] = INDEX_EXPIRED;
        remove_slot(t, k);
      end
    end
    expected_queue.push_back(e);
  endtask

  // The purge of an idle slot is chosen in the slot before it and counts from the last purge
  // that ended before that slot, so a purge in the slot before does not move the round robin
  // for this one. A tenant popped or purged in the slot before is passed over.
  int last_purged = -1;
  int purge_above = -1;

  function automatic int model_purge_choice();
    int lowest;
    lowest = -1;
    for (int t = TPP - 1; t >= 0; t--) begin
      if (root_is_stale(t) && !((last_was_pop || last_was_purge) && last_tenant == t)) begin
        if (t > purge_above) begin
          lowest = t;
        end else if (lowest < 0 || lowest <= purge_above) begin
          lowest = t;
        end
      end
    end
    return lowest;
  endfunction

  // STIMULUS CHOICES
  int phase_kind = 0;  // 0 mixed, 1 fill, 2 drain
  int focus_tenant = 0;

  function automatic int pick_tenant();
    if ($urandom_range(99) < 45 && last_tenant >= 0) begin
      return last_tenant;
    end
    if ($urandom_range(99) < 40) begin
      return focus_tenant;
    end
    return $urandom_range(TPP - 1);
  endfunction

  function automatic logic [DEADLINE_W-1:0] pick_deadline(int t);
    logic [DEADLINE_W-1:0] d;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      // wide spreads deadlines over 2^26 so the high bits differ, near packs them into 256
      // ticks so every low-bit pattern meets in the comparators
      if (ties) begin
        d = now + DEADLINE_W'($urandom_range(3) * 16);
      end else if (test == "wide") begin
        d = now + DEADLINE_W'($urandom_range((1 << 26) - 1));
      end else if (test == "near") begin
        d = now + DEADLINE_W'($urandom_range(255));
      end else begin
        d = now + DEADLINE_W'($urandom_range(6000));
      end
      if (ties || !deadline_taken(t, d)) begin
        return d;
      end
    end
    return now + DEADLINE_W'(7000 + $urandom_range(100000));
  endfunction

  task automatic drive_slot(int at_cycle, bit allow_ops);
    int roll;
    int t;
    int purge_tenant;
    int purged_before;
    bit popped;
    bit purged;

    apply_releases(at_cycle);
    purged_before = last_purged;
    op_valid = 1'b0;
    popped = 1'b0;
    purged = 1'b0;
    roll = $urandom_range(99);

    // Stimulus mix by phase
    if (roll < 12 || !allow_ops) begin
      // Idle slot, where the partition may purge
      purge_tenant = model_purge_choice();
      if (purge_tenant >= 0) begin
        expected_t e;
        int k;
        k = root_slot(purge_tenant);
        e.cycle = at_cycle + PART_RES_LATENCY;
        e.code = RES_TOMB_DROP;
        e.tenant = LOCAL_W'(purge_tenant);
        e.index = heap_index[purge_tenant][k];
        e.gen = heap_gen[purge_tenant][k];
        e.deadline = heap_deadline[purge_tenant][k];
        e.tie_pop = 1'b0;
        expected_queue.push_back(e);
        state[purge_tenant][heap_index[purge_tenant][k]] = INDEX_FREE;
        remove_slot(purge_tenant, k);
        count_purge++;
        purged = 1'b1;
        t = purge_tenant;
        last_purged = purge_tenant;
      end
    end else begin
      int arm_share;
      int cancel_share;
      arm_share = (phase_kind == 1) ? 75 : (phase_kind == 2) ? 15 : 40;
      cancel_share = ties ? 0 : 20;
      t = pick_tenant();
      roll = $urandom_range(99);
      if (last_was_purge && last_tenant >= 0 && $urandom_range(99) < 60) begin
        t = last_tenant;
        roll = 99;
      end
      if (roll < arm_share) begin
        logic [DEADLINE_W-1:0] d;
        d = pick_deadline(t);
        op_code = PART_OP_ARM;
        op_deadline = d;
        model_arm(t, d, at_cycle);
      end else if (roll < arm_share + cancel_share) begin
        logic [INDEX_W-1:0] index;
        logic [GEN_W-1:0] gen;
        int pick;
        pick = $urandom_range(99);
        if (pick < 55 && heap_count[t] > 0) begin
          int k;
          k = $urandom_range(heap_count[t] - 1);
          if ($urandom_range(99) < 30) begin
            k = root_slot(t);
          end
          index = heap_index[t][k];
          gen = heap_gen[t][k];
        end else if (pick < 90) begin
          index = INDEX_W'($urandom_range(MAX_ENTRIES - 1));
          gen = generation[t][index] - GEN_W'($urandom_range(1));
        end else begin
          index = INDEX_W'($urandom_range(MAX_ENTRIES));
          gen = GEN_W'($urandom);
        end
        op_code = PART_OP_CANCEL;
        op_index = index;
        op_gen = gen;
        model_cancel(t, index, gen, at_cycle);
      end else begin
        int k;
        logic [DEADLINE_W-1:0] granted;
        // The top masks a popped tenant for a slot; test=no_mask breaks that rule on purpose
        if (last_was_pop && last_tenant == t && test != "no_mask") begin
          t = (t + 1 + $urandom_range(TPP - 2)) % TPP;
        end
        if (!root_is_live(t) && $urandom_range(99) < 70) begin
          int start;
          start = $urandom_range(TPP - 1);
          for (int step = TPP - 1; step >= 0; step--) begin
            int u;
            u = (start + step) % TPP;
            if (root_is_live(u) && !(last_was_pop && last_tenant == u)) begin
              t = u;
            end
          end
        end
        k = root_slot(t);
        granted = (k >= 0) ? heap_deadline[t][k] : now;
        roll = $urandom_range(99);
        if (roll < 15) begin
          granted = granted - DEADLINE_W'(1 + $urandom_range(50));
        end else if (roll < 35) begin
          granted = granted + DEADLINE_W'($urandom_range(3000));
        end
        if (last_was_purge && last_tenant == t) begin
          count_purge_then_pop++;
        end
        op_code = PART_OP_POP;
        op_deadline = granted;
        model_pop(t, granted, at_cycle);
        popped = 1'b1;
      end
      op_valid = 1'b1;
      op_tenant = LOCAL_W'(t);
      if (t == last_tenant) begin
        count_back_to_back++;
      end
    end

    if (op_valid || purged) begin
      last_tenant = t;
    end else begin
      last_tenant = -1;
    end
    last_was_pop = popped;
    last_was_purge = purged;
    purge_above = purged_before;
    take_snapshot(at_cycle);
  endtask

  // RESULT AND ROOT CHECKS
  task automatic check_result(int at_cycle);
    expected_t e;
    bit want;
    want = expected_queue.size() > 0 && expected_queue[0].cycle == at_cycle;
    if (res_valid !== want) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, want));
    end
    if (!want) begin
      return;
    end
    e = expected_queue.pop_front();
    count_code[e.code]++;
    if (res_code !== e.code || res_tenant !== e.tenant) begin
      fail($sformatf("result code %0d tenant %0d, expected code %0d tenant %0d", res_code, res_tenant, e.code, e.tenant));
      return;
    end
    if (e.code == RES_ARM_OK || e.code == RES_CANCEL_HIT || e.code == RES_CANCEL_STALE) begin
      if (res_index !== e.index || res_gen !== e.gen) begin
        fail($sformatf("code %0d index %0d gen %0d, expected index %0d gen %0d", e.code, res_index, res_gen, e.index, e.gen));
      end
    end
    if (e.code == RES_TOMB_DROP) begin
      if (res_index !== e.index || res_gen !== e.gen || res_deadline !== e.deadline) begin
        fail($sformatf("dropped index %0d gen %0d deadline %h, expected %0d %0d %h", res_index, res_gen, res_deadline, e.index, e.gen, e.deadline));
      end
    end
    if (e.code == RES_POP_EXPIRE) begin
      if (e.tie_pop) begin
        check_tie_pop(e);
      end else if (res_index !== e.index || res_gen !== e.gen || res_deadline !== e.deadline) begin
        fail($sformatf("expire index %0d gen %0d deadline %h, expected %0d %0d %h", res_index, res_gen, res_deadline, e.index, e.gen, e.deadline));
      end
      schedule_release(e.tenant, res_index, at_cycle);
    end
  endtask

  // With equal deadlines the heap may expire any timer of the earliest deadline. The model
  // expired the first one it found, so it trades identities with the one the heap chose.
  task automatic check_tie_pop(expected_t e);
    int t;
    int found;
    t = int'(e.tenant);
    found = -1;
    if (res_index == e.index && res_gen == e.gen && res_deadline == e.deadline) begin
      return;
    end
    for (int k = 0; k < heap_count[t]; k++) begin
      if (heap_index[t][k] == res_index && heap_deadline[t][k] == e.deadline && heap_gen[t][k] == res_gen) begin
        found = k;
      end
    end
    if (found < 0 || res_deadline !== e.deadline) begin
      fail($sformatf("tie expire index %0d gen %0d deadline %h is not an earliest timer (%h)", res_index, res_gen, res_deadline, e.deadline));
      return;
    end
    heap_index[t][found] = e.index;
    heap_gen[t][found] = e.gen;
    generation[t][e.index] = e.gen;
    generation[t][res_index] = res_gen + GEN_W'(1);
    state[t][e.index] = INDEX_LIVE;
    state[t][res_index] = INDEX_EXPIRED;
  endtask

  task automatic schedule_release(logic [LOCAL_W-1:0] t, logic [INDEX_W-1:0] index, int at_cycle);
    release_t r;
    r.cycle = at_cycle + 1 + $urandom_range(40);
    r.tenant = t;
    r.index = index;
    release_wait.push_back(r);
  endtask

  task automatic check_roots(int at_cycle);
    while (snapshot_queue.size() > 0 && snapshot_queue[0].cycle <= at_cycle - PART_ROOT_LATENCY) begin
      shown = snapshot_queue.pop_front();
    end
    for (int t = 0; t < TPP; t++) begin
      if (root_held[t] !== shown.held[t] || root_live[t] !== shown.live[t]) begin
        fail($sformatf("tenant %0d root held %b live %b, expected %b %b", t, root_held[t], root_live[t], shown.held[t], shown.live[t]));
      end else if (shown.held[t] && root_deadline[t*DEADLINE_W +: DEADLINE_W] !== shown.deadline[t]) begin
        fail($sformatf("tenant %0d root deadline %h, expected %h", t, root_deadline[t*DEADLINE_W +: DEADLINE_W], shown.deadline[t]));
      end
    end
    if (purge_req !== shown.purge) begin
      fail($sformatf("purge_req %b, expected %b", purge_req, shown.purge));
    end
  endtask

  // Releases go out at most one per two cycles, in any cycle
  int last_release_cycle = -10;

  task automatic drive_release(int at_cycle);
    rel_valid = 1'b0;
    if (release_wait.size() > 0 && release_wait[0].cycle <= at_cycle && at_cycle - last_release_cycle >= 2
        && $urandom_range(99) < 70) begin
      release_t r;
      r = release_wait.pop_front();
      rel_valid = 1'b1;
      rel_tenant = r.tenant;
      rel_index = r.index;
      r.cycle = at_cycle;
      release_sent.push_back(r);
      last_release_cycle = at_cycle;
      count_release++;
    end
  endtask

  // MAIN
  int slot_count = 0;
  bit running = 1'b0;

  // RESETS IN MID-TRAFFIC, test=reset
  int reset_left = 0;
  bit waiting_init = 1'b0;
  int init_cycles = 0;
  int next_reset_slot = 2000;
  int count_reset = 0;

  task automatic reset_model();
    for (int t = 0; t < TPP; t++) begin
      heap_count[t] = 0;
      for (int i = 0; i < MAX_ENTRIES; i++) begin
        state[t][i] = INDEX_FREE;
        generation[t][i] = '0;
      end
    end
    expected_queue.delete();
    snapshot_queue.delete();
    release_wait.delete();
    release_sent.delete();
    shown.held = '0;
    shown.live = '0;
    shown.purge = 1'b0;
    last_tenant = -1;
    last_was_pop = 1'b0;
    last_was_purge = 1'b0;
    last_purged = -1;
    purge_above = -1;
  endtask

  task automatic check_quiet();
    if (res_valid !== 1'b0 || root_held !== '0 || root_live !== '0 || purge_req !== 1'b0) begin
      fail($sformatf("outputs not quiet in reset or clearing: res_valid %b held %b live %b purge %b",
                     res_valid, root_held, root_live, purge_req));
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      op_slot = cycle[0] == 1'b0;
      op_valid = 1'b0;
      if (reset_left > 0) begin
        rel_valid = 1'b0;
        if (reset_left < 16) begin
          check_quiet();
        end
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
          waiting_init = 1'b1;
          init_cycles = 0;
        end
      end else if (waiting_init) begin
        check_quiet();
        init_cycles++;
        if (init_done === 1'b1) begin
          waiting_init = 1'b0;
          if (init_cycles < 256 || init_cycles > 260) begin
            fail($sformatf("clearing took %0d cycles", init_cycles));
          end
        end else if (init_cycles > 300) begin
          fail("init_done did not rise after reset");
          waiting_init = 1'b0;
        end
      end else begin
        check_result(cycle);
        check_roots(cycle);
        if (test == "reset" && slot_count >= next_reset_slot && slot_count < slots) begin
          // Reset lengths from the 16-cycle minimum up, starting in either cycle of a slot
          rst_n = 1'b0;
          reset_left = 16 + $urandom_range(24);
          next_reset_slot = slot_count + 500 + $urandom_range(3000);
          count_reset++;
          reset_model();
        end else begin
          if (op_slot) begin
            if (slot_count % 3000 == 0) begin
              phase_kind = $urandom_range(2);
              focus_tenant = $urandom_range(TPP - 1);
            end
            drive_slot(cycle, slot_count < slots);
            slot_count++;
            begin
              logic [DEADLINE_W-1:0] before_now;
              before_now = now;
              now = now + DEADLINE_W'(2);
              if (now < before_now) begin
                count_wrap++;
              end
            end
          end
          drive_release(cycle);
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("slots=%d", slots)) begin
    end
    if ($value$plusargs("test=%s", test)) begin
    end
    ties = test == "ties";
    void'($urandom(seed));
    reset_model();

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (init_done === 1'b1);
      end
      begin
        repeat (400) @(posedge clk);
        $display("BENCH FAIL: init_done did not rise");
        $finish;
      end
    join_any
    disable fork;
    @(posedge clk);
    while (cycle[0] != 1'b1) begin
      @(posedge clk);
    end
    running = 1'b1;
    wait (slot_count == slots + 12);

    // Idle slots go on purging stale roots after the last command, so wait for every result
    while (expected_queue.size() != 0) begin
      @(posedge clk);
    end
    @(posedge clk);
    running = 1'b0;

    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d results never appeared", expected_queue.size()));
    end
    $display("slots %0d cycles %0d seed %0d test %s", slots, cycle, seed, test);
    $display("arm ok %0d, arm full %0d, cancel hit %0d, cancel stale %0d, pop expire %0d, pop void %0d, tombstone dropped %0d",
             count_code[RES_ARM_OK], count_code[RES_ARM_FULL], count_code[RES_CANCEL_HIT], count_code[RES_CANCEL_STALE],
             count_code[RES_POP_EXPIRE], count_code[RES_POP_VOID], count_code[RES_TOMB_DROP]);
    $display("purges %0d, purge then pop %0d, same tenant in consecutive slots %0d, full heaps %0d, largest heap %0d, releases %0d, tick wraps %0d, resets %0d",
             count_purge, count_purge_then_pop, count_back_to_back, count_full_heap, max_depth_entries, count_release, count_wrap, count_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
