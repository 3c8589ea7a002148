package tmr_model_pkg;

  import tmr_pkg::*;

  // RULES OF THE SPECIFICATION
  localparam longint ARM_AHEAD_MAX = 64'sd1 <<< 26;
  localparam longint ROOT_SPAN = 64'sd1 <<< 27;
  localparam longint KEY_FLOOR = -(64'sd1 <<< 28);
  localparam int INDEX_COUNT = TIMERS_PER_TENANT;

  // An event accepted this many cycles before an arm has freed its index for that arm.
  // The check cycle of a command and the last cycle in which a pop can still beat a cancel.
  localparam int RELEASE_WINDOW = 10;
  localparam int CHECK_DELAY_MAX = 4;
  localparam int CANCEL_WIN_LEAD = 4;

  // A tombstone with nothing ahead of it must have left the heap after this many cycles,
  // plus a purge slot for each tombstone of its partition. Under a command stream the empty
  // slots come every PURGE_WAIT + 1 slots, and purges take every other one when a pop waits.
  localparam int PURGE_BOUND = 100;
  localparam int PURGE_CYCLES = 4 * (PURGE_WAIT + 1);

  typedef enum int {
    TIMER_LIVE,
    TIMER_CANCELLED,
    TIMER_EXPIRED
  } timer_state_e;

  typedef enum int {
    INDEX_FREE,
    INDEX_BUSY,
    INDEX_TOMB,
    INDEX_RELEASE
  } index_state_e;

  function automatic longint signed28(longint value);
    logic [27:0] bits;
    bits = value[27:0];
    return longint'($signed(bits));
  endfunction

  function automatic logic [15:0] make_handle(int gen, int tenant, int index);
    logic [3:0] g;
    logic [4:0] t;
    logic [6:0] i;
    g = gen[3:0];
    t = tenant[4:0];
    i = index[6:0];
    return {g, t, i};
  endfunction

  function automatic void split_handle(logic [15:0] handle, output int tenant, output int index, output int gen);
    tenant = handle[11:7];
    index = handle[6:0];
    gen = handle[15:12];
  endfunction

  function automatic logic [15:0] make_refusal(logic [3:0] reason, int tenant);
    logic [4:0] t;
    t = tenant[4:0];
    return {reason, t, REFUSED_INDEX};
  endfunction

  function automatic bit tenant_exists(int tenant);
    return (tenant % 8) < TENANTS_PER_PART;
  endfunction

  class tmr_timer;
    int serial;
    int tenant;
    int index;
    int gen;
    logic [31:0] cookie;
    longint deadline_lo;        // absolute ticks; a past arm is stored as the tick of its check
    longint deadline_hi;
    longint accept_cycle;
    longint response_cycle;
    timer_state_e state;
    bit in_heap;                // cancelled: the tombstone may still sit in the heap
    bit stale_seen;             // a cancel was refused while a pop may have been in flight
    longint clear_since;        // cancelled: first cycle with nothing ahead of the tombstone
    longint end_cycle;
    logic [1:0] ecc_expected;   // ECC status of its event, after an upset of its stored cookie
  endclass

  class tmr_model;

    // TIMERS AND HANDLE STATE
    tmr_timer timers[$];
    tmr_timer live[TENANTS][$];
    tmr_timer tombs[TENANTS][$];
    int tomb_count[PARTS];
    tmr_timer occupant[TENANTS][INDEX_COUNT];
    index_state_e index_state[TENANTS][INDEX_COUNT];
    longint release_cycle[TENANTS][INDEX_COUNT];   // acceptance cycle of the event
    int gen_state[TENANTS][INDEX_COUNT];
    int serial_next;

    // TICK BOUNDS PER CYCLE
    longint tick_lo_at[$];
    longint tick_hi_at[$];
    longint epoch_cycle;
    longint current_cycle;

    // COUNTS FOR THE STATUS REGISTERS
    longint arms_accepted;
    longint cancel_hits;
    longint refusals;
    longint expiries;
    longint tombstones_freed;
    longint ecc_corrected;
    longint ecc_uncorrectable;

    // LATEST EVENT
    tmr_timer last_timer;
    longint last_latency;

    function new();
      serial_next = 0;
      current_cycle = 0;
      reset_core(0);
    endfunction

    // CORE RESET
    function void reset_core(longint cycle);
      foreach (timers[k]) begin
        if (timers[k].state == TIMER_LIVE) begin
          timers[k].state = TIMER_CANCELLED;
          timers[k].end_cycle = cycle;
        end
        timers[k].in_heap = 0;
      end
      timers.delete();
      foreach (tomb_count[p])
        tomb_count[p] = 0;
      for (int t = 0; t < TENANTS; t++) begin
        tombs[t].delete();
        live[t].delete();
        for (int i = 0; i < INDEX_COUNT; i++) begin
          occupant[t][i] = null;
          index_state[t][i] = INDEX_FREE;
          release_cycle[t][i] = 0;
          gen_state[t][i] = 0;
        end
      end
      epoch_cycle = cycle;
      arms_accepted = 0;
      cancel_hits = 0;
      refusals = 0;
      expiries = 0;
      tombstones_freed = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      last_timer = null;
    endfunction

    // TICK HISTORY
    function void record_tick(longint cycle, longint lo, longint hi);
      while (tick_lo_at.size() <= cycle) begin
        tick_lo_at.push_back(0);
        tick_hi_at.push_back(0);
      end
      tick_lo_at[cycle] = lo;
      tick_hi_at[cycle] = hi;
      current_cycle = cycle;
    endfunction

    function longint tick_lo(longint cycle);
      if (cycle >= tick_lo_at.size())
        cycle = tick_lo_at.size() - 1;
      return tick_lo_at[cycle];
    endfunction

    function longint tick_hi(longint cycle);
      if (cycle >= tick_hi_at.size())
        cycle = tick_hi_at.size() - 1;
      return tick_hi_at[cycle];
    endfunction

    // First cycle of this core epoch whose tick bound reaches the value.
    function longint first_cycle_reaching(const ref longint bound_at[$], longint value);
      longint low;
      longint high;
      low = epoch_cycle;
      high = current_cycle;
      if (bound_at[high] < value)
        return high + 1;
      while (low < high) begin
        longint middle;
        middle = (low + high) / 2;
        if (bound_at[middle] >= value)
          high = middle;
        else
          low = middle + 1;
      end
      return low;
    endfunction

    function longint first_cycle_hi(longint value);
      return first_cycle_reaching(tick_hi_at, value);
    endfunction

    function longint first_cycle_lo(longint value);
      return first_cycle_reaching(tick_lo_at, value);
    endfunction

    // QUERIES
    function int live_count();
      int count;
      count = 0;
      for (int t = 0; t < TENANTS; t++)
        count += live[t].size();
      return count;
    endfunction

    function int live_in_tenant(int tenant);
      return live[tenant].size();
    endfunction

    function longint latest_deadline();
      longint latest;
      latest = tick_lo(current_cycle);
      for (int t = 0; t < TENANTS; t++)
        foreach (live[t][k])
          if (live[t][k].deadline_hi > latest)
            latest = live[t][k].deadline_hi;
      return latest;
    endfunction

    // Purges in one partition take a slot each, so a long list of tombstones there waits.
    function int tombs_in_partition(int partition);
      return tomb_count[partition];
    endfunction

    function int tombs_in_heap();
      int count;
      count = 0;
      foreach (tomb_count[p])
        count += tomb_count[p];
      return count;
    endfunction

    function string describe(tmr_timer timer);
      return $sformatf("timer %0d (tenant %0d index %0d gen %0d deadline %0d..%0d armed at cycle %0d)",
                       timer.serial, timer.tenant, timer.index, timer.gen,
                       timer.deadline_lo, timer.deadline_hi, timer.accept_cycle);
    endfunction

    function string list_live();
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int t = 0; t < TENANTS; t++)
        foreach (live[t][k]) begin
          if (shown < 8)
            text = {text, "\n  ", describe(live[t][k])};
          shown++;
        end
      return text;
    endfunction

    // A live timer that may already have left the heap through a pop.
    function bit may_be_popped(tmr_timer timer, longint cycle);
      return timer.deadline_lo <= tick_hi(cycle);
    endfunction

    // A live timer that sat ahead of the tombstone from before its cancel until now, so the
    // tombstone can't have reached the root.
    function bit holds_back(tmr_timer other, tmr_timer tomb, longint cycle);
      return other.deadline_hi < tomb.deadline_lo && !may_be_popped(other, cycle) &&
             other.response_cycle < tomb.end_cycle - RSP_LATENCY;
    endfunction

    // A tombstone with such a timer ahead of it can't have left the heap yet.
    function tmr_timer blocker(tmr_timer tomb, longint cycle);
      foreach (live[tomb.tenant][k])
        if (holds_back(live[tomb.tenant][k], tomb, cycle))
          return live[tomb.tenant][k];
      return null;
    endfunction

    function void free_tomb(tmr_timer tomb);
      tomb.in_heap = 0;
      if (index_state[tomb.tenant][tomb.index] == INDEX_TOMB &&
          occupant[tomb.tenant][tomb.index] == tomb) begin
        index_state[tomb.tenant][tomb.index] = INDEX_FREE;
        occupant[tomb.tenant][tomb.index] = null;
      end
      foreach (tombs[tomb.tenant][k])
        if (tombs[tomb.tenant][k] == tomb) begin
          tombs[tomb.tenant].delete(k);
          tomb_count[tomb.tenant / 8]--;
          break;
        end
      tombstones_freed++;
    endfunction

    // A cancel or an event ends a live timer and moves its index to the next generation.
    function void end_timer(tmr_timer timer, timer_state_e state, longint cycle);
      timer.state = state;
      timer.end_cycle = cycle;
      foreach (live[timer.tenant][k])
        if (live[timer.tenant][k] == timer) begin
          live[timer.tenant].delete(k);
          break;
        end
      gen_state[timer.tenant][timer.index] = (gen_state[timer.tenant][timer.index] + 1) % 16;
    endfunction

    // Settle indices whose release or purge is overdue.
    function void step(longint cycle);
      current_cycle = cycle;
      if (cycle % 16 != 0)
        return;
      for (int t = 0; t < TENANTS; t++) begin
        longint earliest_live;
        if (tombs[t].size() == 0)
          continue;
        earliest_live = 64'h7FFF_FFFF_FFFF_FFFF;
        foreach (live[t][k])
          if (live[t][k].deadline_lo < earliest_live)
            earliest_live = live[t][k].deadline_lo;
        for (int k = tombs[t].size() - 1; k >= 0; k--) begin
          tmr_timer tomb;
          tomb = tombs[t][k];
          if (earliest_live <= tomb.deadline_hi)
            tomb.clear_since = -1;
        else if (tomb.clear_since < 0)
          tomb.clear_since = cycle;
          else if (cycle - tomb.clear_since >= PURGE_BOUND + PURGE_CYCLES * tomb_count[t / 8])
            free_tomb(tomb);
        end
      end
    endfunction

    // Every release and purge is over, as the bench has seen from the design's counts.
    function void settle_all(longint cycle);
      for (int t = 0; t < TENANTS; t++)
        for (int i = 0; i < INDEX_COUNT; i++)
          if (index_state[t][i] == INDEX_RELEASE)
            index_state[t][i] = INDEX_FREE;
      for (int t = 0; t < TENANTS; t++)
        while (tombs[t].size() > 0)
          free_tomb(tombs[t][0]);
    endfunction

    // Index as an arm accepted in the given cycle sees it: 0 free, 1 held, 2 either.
    function int index_view(int tenant, int index, longint accept_cycle);
      case (index_state[tenant][index])
        INDEX_FREE: return 0;
        INDEX_BUSY: return 1;
        INDEX_TOMB: return 2;
        default: begin
          if (release_cycle[tenant][index] < accept_cycle - RELEASE_WINDOW)
            return 0;
          if (release_cycle[tenant][index] > accept_cycle)
            return 1;
          return 2;
        end
      endcase
    endfunction

    // ARM WINDOW, for one value of the tick at the check
    function bit arm_refused(longint now, logic [27:0] deadline, int tenant, bit root_sure_only,
                             output longint stored);
      longint rel;
      longint root;
      bit held;
      rel = signed28(longint'(deadline) - now);
      stored = (rel <= 0) ? now : now + rel;
      if (rel > ARM_AHEAD_MAX)
        return 1;
      held = 0;
      root = 0;
      foreach (live[tenant][k]) begin
        tmr_timer other;
        other = live[tenant][k];
        if (root_sure_only && may_be_popped(other, current_cycle))
          continue;
        if (!held || other.deadline_lo < root)
          root = other.deadline_lo;
        held = 1;
      end
      if (!root_sure_only)
        foreach (tombs[tenant][k])
          if (!held || tombs[tenant][k].deadline_lo < root) begin
            root = tombs[tenant][k].deadline_lo;
            held = 1;
          end
      if (held) begin
        longint key;
        key = root - now;
        if (key < KEY_FLOOR)
          key = KEY_FLOOR;
        if ((stored - now) - key >= ROOT_SPAN)
          return 1;
      end
      return 0;
    endfunction

    // ARM RESPONSE
    function string check_arm(longint accept_cycle, longint response_cycle, int tenant,
                              logic [27:0] deadline, logic [31:0] cookie, logic [15:0] response,
                              output tmr_timer made);
      bit may_refuse_window;
      bit may_accept_window;
      bit have_free;
      bit have_maybe;
      int lowest_free;
      int index;
      logic [3:0] reason;
      longint now_lo;
      longint now_hi;
      longint stored_lo;
      longint stored_hi;
      made = null;
      now_lo = tick_lo(accept_cycle);
      now_hi = tick_hi(accept_cycle + CHECK_DELAY_MAX);

      if (!tenant_exists(tenant))
        return check_refusal(REFUSE_NO_TENANT, tenant, response, "arm to missing tenant");

      may_refuse_window = 0;
      may_accept_window = 0;
      for (int pass = 0; pass < 4; pass++) begin
        longint now;
        longint stored;
        now = (pass % 2 == 0) ? now_lo : now_hi;
        if (arm_refused(now, deadline, tenant, pass >= 2, stored))
          may_refuse_window = 1;
        else
          may_accept_window = 1;
      end
      begin
        longint rel_lo;
        rel_lo = signed28(longint'(deadline) - now_lo);
        stored_lo = (rel_lo <= 0) ? now_lo : now_lo + rel_lo;
        stored_hi = (stored_lo < now_hi) ? now_hi : stored_lo;
        if (rel_lo > 0 && stored_lo > now_hi)
          stored_hi = stored_lo;
      end

      have_free = 0;
      have_maybe = 0;
      lowest_free = INDEX_COUNT;
      for (int i = INDEX_COUNT - 1; i >= 0; i--) begin
        int view;
        view = index_view(tenant, i, accept_cycle);
        if (view == 0) begin
          have_free = 1;
          lowest_free = i;
        end
        if (view == 2)
          have_maybe = 1;
      end

      index = response[6:0];
      reason = response[15:12];
      if (index == REFUSED_INDEX) begin
        if (response[11:7] != tenant[4:0])
          return $sformatf("arm refusal %h names tenant %0d, not %0d", response, response[11:7], tenant);
        if (reason == REFUSE_WINDOW && may_refuse_window) begin
          refusals++;
          return "";
        end
        if (reason == REFUSE_FULL && may_accept_window && !have_free) begin
          refusals++;
          return "";
        end
        return $sformatf("arm of tenant %0d deadline %h (tick %0d..%0d) refused with reason %0d: window refusal %s, free index %s",
                         tenant, deadline, now_lo, now_hi, reason,
                         may_refuse_window ? "allowed" : "not allowed",
                         have_free ? "present" : (have_maybe ? "maybe" : "none"));
      end

      if (!may_accept_window)
        return $sformatf("arm of tenant %0d deadline %h at tick %0d..%0d must be refused (3), answered %h",
                         tenant, deadline, now_lo, now_hi, response);
      if (response[11:7] != tenant[4:0])
        return $sformatf("arm handle %h names tenant %0d, not %0d", response, response[11:7], tenant);
      if (index >= INDEX_COUNT)
        return $sformatf("arm handle %h has index %0d", response, index);
      if (index > lowest_free)
        return $sformatf("arm of tenant %0d took index %0d while index %0d was free", tenant, index, lowest_free);
      if (index_view(tenant, index, accept_cycle) == 1)
        return $sformatf("arm of tenant %0d took index %0d, which is still held by %s",
                         tenant, index, describe(occupant[tenant][index]));
      if (index_state[tenant][index] == INDEX_TOMB) begin
        tmr_timer tomb;
        tomb = occupant[tenant][index];
        if (tomb != null && blocker(tomb, response_cycle) != null)
          return $sformatf("arm of tenant %0d took index %0d of the tombstone of %s (cancelled at cycle %0d), which %s still holds back in the heap",
                           tenant, index, describe(tomb), tomb.end_cycle, describe(blocker(tomb, response_cycle)));
        if (tomb != null)
          free_tomb(tomb);
      end
      if (response[15:12] != gen_state[tenant][index][3:0])
        return $sformatf("arm of tenant %0d index %0d has generation %0d, expected %0d",
                         tenant, index, response[15:12], gen_state[tenant][index]);

      made = new();
      made.serial = serial_next++;
      made.tenant = tenant;
      made.index = index;
      made.gen = gen_state[tenant][index];
      made.cookie = cookie;
      made.deadline_lo = stored_lo;
      made.deadline_hi = stored_hi;
      made.accept_cycle = accept_cycle;
      made.response_cycle = response_cycle;
      made.state = TIMER_LIVE;
      made.in_heap = 1;
      made.stale_seen = 0;
      made.clear_since = -1;
      made.end_cycle = -1;
      made.ecc_expected = ECC_CLEAN;
      timers.push_back(made);
      live[tenant].push_back(made);
      occupant[tenant][index] = made;
      index_state[tenant][index] = INDEX_BUSY;
      arms_accepted++;
      return "";
    endfunction

    // CANCEL RESPONSE
    function string check_cancel(longint accept_cycle, longint response_cycle, logic [15:0] handle,
                                 logic [15:0] response, output bit hit);
      int tenant;
      int index;
      int gen;
      tmr_timer target;
      bit may_hit;
      bit may_refuse;
      split_handle(handle, tenant, index, gen);
      hit = 0;

      if (!tenant_exists(tenant)) begin
        refusals++;
        if (response === make_refusal(REFUSE_NO_TENANT, tenant))
          return "";
        return $sformatf("cancel %h of a missing tenant answered %h", handle, response);
      end

      target = null;
      if (index < INDEX_COUNT && index_state[tenant][index] == INDEX_BUSY &&
          occupant[tenant][index] != null && occupant[tenant][index].gen[3:0] == gen[3:0] &&
          occupant[tenant][index].state == TIMER_LIVE)
        target = occupant[tenant][index];
      may_hit = (target != null);
      may_refuse = (target == null) || may_be_popped(target, accept_cycle + CANCEL_WIN_LEAD - 1);

      if (response === handle && may_hit) begin
        hit = 1;
        end_timer(target, TIMER_CANCELLED, response_cycle);
        target.in_heap = 1;
        target.clear_since = -1;
        tombs[tenant].push_back(target);
        tomb_count[tenant / 8]++;
        index_state[tenant][index] = INDEX_TOMB;
        cancel_hits++;
        return "";
      end
      if (response === make_refusal(REFUSE_STALE, tenant) && may_refuse) begin
        refusals++;
        if (target != null)
          target.stale_seen = 1;
        return "";
      end
      if (may_hit)
        return $sformatf("cancel %h of live %s answered %h%s", handle, describe(target), response,
                         may_refuse ? "" : " (it is not due, so it must be echoed)");
      return $sformatf("cancel %h matches no live timer and must be refused as stale, answered %h",
                       handle, response);
    endfunction

    // BAD OPCODE RESPONSE
    function string check_bad_opcode(int tenant, logic [15:0] response);
      return check_refusal(REFUSE_OPCODE, tenant, response, "bad opcode for tenant");
    endfunction

    // A refusal counts whether or not its reason is the expected one.
    function string check_refusal(logic [3:0] reason, int tenant, logic [15:0] response, string what);
      refusals++;
      if (response !== make_refusal(reason, tenant))
        return $sformatf("%s %0d answered %h, expected %h", what, tenant, response, make_refusal(reason, tenant));
      return "";
    endfunction

    // EVENT AT THE EAST EDGE
    function string check_event(longint cycle, logic [63:0] data);
      logic [1:0] ecc;
      logic [13:0] deadline_bits;
      logic [15:0] handle;
      logic [31:0] cookie;
      int tenant;
      int index;
      int gen;
      tmr_timer timer;
      longint deadline;
      bit found;
      ecc = data[63:62];
      deadline_bits = data[61:48];
      handle = data[47:32];
      cookie = data[31:0];
      split_handle(handle, tenant, index, gen);

      if (index >= INDEX_COUNT)
        return $sformatf("event %h carries index %0d", data, index);
      timer = occupant[tenant][index];
      if (timer == null || index_state[tenant][index] != INDEX_BUSY)
        return $sformatf("event %h names tenant %0d index %0d, which holds no live timer", data, tenant, index);
      if (timer.gen[3:0] != gen[3:0])
        return $sformatf("event %h has generation %0d, but %s", data, gen, describe(timer));
      if (timer.state != TIMER_LIVE)
        return $sformatf("event %h for %s, which has already ended", data, describe(timer));
      if (ecc != timer.ecc_expected)
        return $sformatf("event %h has ECC status %0d, expected %0d", data, ecc, timer.ecc_expected);
      if (ecc != ECC_UNCORRECTABLE && cookie !== timer.cookie)
        return $sformatf("event %h has cookie %h, expected %h for %s", data, cookie, timer.cookie, describe(timer));

      found = 0;
      deadline = 0;
      for (longint d = timer.deadline_lo; d <= timer.deadline_hi; d++)
        if (d[13:0] == deadline_bits) begin
          deadline = d;
          found = 1;
          break;
        end
      if (!found)
        return $sformatf("event %h has deadline bits %h, none of %0d..%0d", data, deadline_bits,
                         timer.deadline_lo, timer.deadline_hi);
      timer.deadline_lo = deadline;
      timer.deadline_hi = deadline;

      if (deadline > tick_hi(cycle))
        return $sformatf("event %h at cycle %0d, tick at most %0d, is before the deadline %0d of %s",
                         data, cycle, tick_hi(cycle), deadline, describe(timer));

      // Events of one tenant leave in deadline order: nothing earlier may still wait that
      // was in the heap before this one could be popped.
      begin
        longint pop_earliest;
        pop_earliest = first_cycle_hi(deadline);
        foreach (live[tenant][k]) begin
          tmr_timer other;
          other = live[tenant][k];
          if (other != timer && other.deadline_hi < deadline && other.response_cycle < pop_earliest)
            return $sformatf("event of %s overtakes the earlier %s", describe(timer), describe(other));
        end
      end

      end_timer(timer, TIMER_EXPIRED, cycle);
      index_state[tenant][index] = INDEX_RELEASE;
      release_cycle[tenant][index] = cycle;
      expiries++;
      if (ecc == ECC_CORRECTED)
        ecc_corrected++;
      if (ecc == ECC_UNCORRECTABLE)
        ecc_uncorrectable++;
      last_timer = timer;
      last_latency = cycle - first_cycle_lo(deadline);
      return "";
    endfunction

  endclass

endpackage
