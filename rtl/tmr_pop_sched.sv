// Grant stage: one pop per slot from the eight partition candidates.
module tmr_pop_sched
  import tmr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          issue,         // op registers load at the end of this cycle

  // CANDIDATES FROM THE MIN-TREE
  input  logic [2*PARTS-1:0]            cand_valid,
  input  logic [2*PARTS*LOCAL_W-1:0]    cand_tenant,
  input  logic [2*PARTS*KEY_W-1:0]      cand_key,
  input  logic [DEADLINE_W-1:0]         cand_now,
  input  logic [TENANTS*DEADLINE_W-1:0] root_flat,

  // SLOT STATE
  input  logic                          cmd_busy,      // a command uses cmd_part in this slot
  input  logic [1:0]                    cmd_part,
  input  logic [TENANTS-1:0]            credit_ok,
  input  logic [PARTS-1:0]              purge_req,

  // RETURNS
  input  logic                          void_valid,
  input  logic                          evt_taken,

  // GRANT
  output logic                          grant_valid,
  output logic [1:0]                    grant_part,
  output logic [LOCAL_W-1:0]            grant_local,
  output logic [DEADLINE_W-1:0]         grant_deadline,

  output logic                          taken_valid,   // the grant of the previous cycle
  output logic [TENANT_W-1:0]           taken_tenant,

  output logic [TENANTS-1:0]            pop_mask,
  output logic                          bubble         // leave the next command slot empty
);

  // The tree sees the new root PART_ROOT_LATENCY + 2 cycles after the grant
  // and hands it to this stage two cycles later, so a granted tenant is
  // masked in the tree for the first window and excluded here for the second.
  localparam int HOLD = PART_ROOT_LATENCY + 3;
  localparam int HOLD_W = $clog2(HOLD + 1);
  localparam int FIFO_DEPTH = 256;
  localparam int DEFER_WAIT = 16;               // slots a first candidate may be passed over for other pops
  localparam int AGE_W = $clog2(PURGE_WAIT + 1);
  localparam int DEFER_W = $clog2(DEFER_WAIT + 1);
  localparam logic [KEY_W-1:0] KEY_FLOOR = {1'b1, {(KEY_W-1){1'b0}}};

  logic [TENANTS-1:0][HOLD_W-1:0] in_flight;
  logic [TENANTS-1:0]             excluded;
  logic [8:0]                     reserved;
  logic                           fifo_space;

  logic [PARTS-1:0]               pick_ok;
  logic [PARTS-1:0][LOCAL_W-1:0]  pick_tenant;
  logic [PARTS-1:0][KEY_W-1:0]    pick_key;
  logic [PARTS-1:0][DEADLINE_W-1:0] pick_deadline;
  logic [PARTS-1:0]               has_candidate;
  logic [PARTS-1:0]               eligible;
  logic [PARTS-1:0]               first;
  logic [PARTS-1:0]               offered;
  logic [PARTS-1:0]               winner;
  logic [PARTS-1:0]               purge_q;
  logic [PARTS-1:0][AGE_W-1:0]    purge_age;
  logic [PARTS-1:0][AGE_W-1:0]    starve_age;
  logic [PARTS-1:0][DEFER_W-1:0]  defer_age;
  logic [PARTS-1:0]               purge_block;
  logic [PARTS-1:0]               pop_turn;
  logic [PARTS-1:0]               cmd_here;
  logic [1:0]                     guard;
  logic [TENANT_W-1:0]            grant_tenant;

  // EXCLUSIONS
  // Grants come only in issue cycles, so the in-flight state that a grant
  // meets was settled a cycle earlier and is taken from a register.
  logic [TENANTS-1:0] busy_q;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      excluded[t] = busy_q[t] || !credit_ok[t];
    end
  end

  assign fifo_space = reserved < 9'(FIFO_DEPTH);

  // GRANTED DEADLINES, formed for every candidate ahead of the pick
  logic [2*PARTS-1:0][DEADLINE_W-1:0] cand_root;

  always_comb begin
    for (int c = 0; c < 2*PARTS; c++) begin
      cand_root[c] = cand_now + cand_key[c*KEY_W +: DEADLINE_W];
    end
  end

  // PER-PARTITION PICK: the best candidate, else the runner-up
  // The granted deadline is the root the key was formed from, now + key. A
  // key held at the floor no longer tells the root, so the root bus is read
  // instead; that root has not moved since, because such a tenant takes no
  // arm, or it is a later root that is due as well.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic [LOCAL_W-1:0] t0;
      logic [LOCAL_W-1:0] t1;
      logic               ok0;
      logic               ok1;
      t0 = cand_tenant[(2*p)*LOCAL_W +: LOCAL_W];
      t1 = cand_tenant[(2*p + 1)*LOCAL_W +: LOCAL_W];
      ok0 = cand_valid[2*p] && !excluded[{2'(p), t0}];
      ok1 = cand_valid[2*p + 1] && !excluded[{2'(p), t1}];
      has_candidate[p] = ok0 || ok1;
      pick_tenant[p] = ok0 ? t0 : t1;
      pick_key[p] = ok0 ? cand_key[(2*p)*KEY_W +: KEY_W] : cand_key[(2*p + 1)*KEY_W +: KEY_W];
      pick_deadline[p] = (pick_key[p] == KEY_FLOOR) ? root_flat[{2'(p), pick_tenant[p]}*DEADLINE_W +: DEADLINE_W] : (ok0 ? cand_root[2*p] : cand_root[2*p + 1]);
      cmd_here[p] = cmd_busy && (cmd_part == 2'(p));
      eligible[p] = has_candidate[p] && (!purge_block[p] || pop_turn[p]);
      pick_ok[p] = eligible[p] && !cmd_here[p];
    end
  end

  // EARLIEST OF THE FOUR, lower partition on equal keys
  // A partition's candidate is first when no other pick comes before it. It wins the slot
  // unless a command holds its partition, and then it counts towards that partition's age.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      first[p] = eligible[p];
      for (int q = 0; q < PARTS; q++) begin
        if (q < p) begin
          first[p] = first[p] && !(pick_ok[q] && ($signed(pick_key[q]) <= $signed(pick_key[p])));
        end else if (q > p) begin
          first[p] = first[p] && !(pick_ok[q] && ($signed(pick_key[q]) < $signed(pick_key[p])));
        end
      end
      winner[p] = first[p] && !cmd_here[p];
    end
  end

  always_comb begin
    grant_part = 2'd0;
    grant_local = '0;
    grant_deadline = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (winner[p]) begin
        grant_part = 2'(p);
        grant_local = pick_tenant[p];
        grant_deadline = pick_deadline[p];
      end
    end
  end

  assign offered = winner & {PARTS{issue && fifo_space}};
  assign grant_valid = |offered;
  assign grant_tenant = {grant_part, grant_local};

  // IN-FLIGHT WINDOWS
  // The grant is registered before it loads the windows, the credit and the
  // reservation count. The window is loaded one short to make up the cycle,
  // and the next issue cycle sees the registered grant directly.
  logic [TENANTS-1:0][HOLD_W-1:0] in_flight_next;
  logic [TENANTS-1:0]             taken_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_tenant <= grant_tenant;
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      taken_here[t] = taken_valid && (taken_tenant == TENANT_W'(t));
      if (taken_here[t]) begin
        in_flight_next[t] = HOLD_W'(HOLD - 1);
      end else if (in_flight[t] != '0) begin
        in_flight_next[t] = in_flight[t] - HOLD_W'(1);
      end else begin
        in_flight_next[t] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      if (!rst_n) begin
        in_flight[t] <= '0;
        busy_q[t] <= 1'b0;
        pop_mask[t] <= 1'b0;
      end else begin
        in_flight[t] <= in_flight_next[t];
        busy_q[t] <= (in_flight[t] > HOLD_W'(1)) || taken_here[t];
        pop_mask[t] <= in_flight_next[t] >= HOLD_W'(3);
      end
    end
  end

  // FIFO RESERVATIONS, held from the grant until the event leaves or the pop is void
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 9'd0;
    end else begin
      reserved <= reserved + 9'(taken_valid) - 9'(void_valid) - 9'(evt_taken);
    end
  end

  // AGING
  // A partition whose purge waits through PURGE_WAIT slots with operations gets no pops until
  // it has had an idle slot, except that an idle slot taken by the purge while a candidate was
  // kept out gives the partition's next slot to a pop. A partition whose purge, or whose first
  // candidate, is held back by commands for PURGE_WAIT - 1 slots in a row requests a slot with
  // no command. A first candidate passed over for another partition's pop counts only towards
  // DEFER_WAIT - 1, so that a stream of commands spread over the partitions keeps its rate. The
  // empty slot reaches this stage two slots after its request, and the guard keeps a second
  // request back until it has passed.
  logic [PARTS-1:0][AGE_W-1:0] purge_age_next;
  logic [PARTS-1:0][AGE_W-1:0] held_age;
  logic [PARTS-1:0][AGE_W-1:0] held_age_next;
  logic [PARTS-1:0][AGE_W-1:0] starve_age_next;
  logic [PARTS-1:0][DEFER_W-1:0] defer_age_next;
  logic [PARTS-1:0]            pop_turn_next;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      purge_block[p] = purge_age[p] >= AGE_W'(PURGE_WAIT);
      if (!purge_q[p] || !(cmd_here[p] || offered[p])) begin
        purge_age_next[p] = '0;
      end else if (!purge_block[p]) begin
        purge_age_next[p] = purge_age[p] + AGE_W'(1);
      end else begin
        purge_age_next[p] = purge_age[p];
      end
      if (offered[p]) begin
        pop_turn_next[p] = 1'b0;
      end else if (purge_block[p] && has_candidate[p] && !cmd_here[p]) begin
        pop_turn_next[p] = 1'b1;
      end else begin
        pop_turn_next[p] = pop_turn[p];
      end
      if (!(purge_q[p] && cmd_here[p])) begin
        held_age_next[p] = '0;
      end else if (held_age[p] < AGE_W'(PURGE_WAIT)) begin
        held_age_next[p] = held_age[p] + AGE_W'(1);
      end else begin
        held_age_next[p] = held_age[p];
      end
      if (!(cmd_here[p] && first[p] && fifo_space)) begin
        starve_age_next[p] = '0;
      end else if (!(|offered) && (starve_age[p] < AGE_W'(PURGE_WAIT))) begin
        starve_age_next[p] = starve_age[p] + AGE_W'(1);
      end else begin
        starve_age_next[p] = starve_age[p];
      end
      if (!(cmd_here[p] && first[p] && fifo_space)) begin
        defer_age_next[p] = '0;
      end else if (defer_age[p] < DEFER_W'(DEFER_WAIT)) begin
        defer_age_next[p] = defer_age[p] + DEFER_W'(1);
      end else begin
        defer_age_next[p] = defer_age[p];
      end
    end
  end

  always_comb begin
    bubble = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      if (issue && (guard == 2'd0) && ((held_age_next[p] >= AGE_W'(PURGE_WAIT - 1)) || (starve_age_next[p] >= AGE_W'(PURGE_WAIT - 1)) ||
                                       (defer_age_next[p] >= DEFER_W'(DEFER_WAIT - 1)))) begin
        bubble = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_q <= '0;
      purge_age <= '0;
      held_age <= '0;
      starve_age <= '0;
      defer_age <= '0;
      pop_turn <= '0;
      guard <= 2'd0;
    end else begin
      purge_q <= purge_req;
      if (issue) begin
        purge_age <= purge_age_next;
        held_age <= held_age_next;
        starve_age <= starve_age_next;
        defer_age <= defer_age_next;
        pop_turn <= pop_turn_next;
        if (bubble) begin
          guard <= 2'd2;
        end else if (guard != 2'd0) begin
          guard <= guard - 2'd1;
        end
      end
    end
  end

endmodule
