// Partition control: input registers, slot decisions, purge, result and root registers.
module tmr_part_ctrl
  import tmr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // OPERATION AND RELEASE PINS
  input  logic                                  op_slot,
  input  logic                                  op_valid,
  input  logic [1:0]                            op_code,
  input  logic [LOCAL_W-1:0]                    op_tenant,
  input  logic [DEADLINE_W-1:0]                 op_deadline,
  input  logic [INDEX_W-1:0]                    op_index,
  input  logic [GEN_W-1:0]                      op_gen,
  input  logic                                  rel_valid,
  input  logic [LOCAL_W-1:0]                    rel_tenant,
  input  logic [INDEX_W-1:0]                    rel_index,

  // STATUS, ROOT AND RESULT PINS
  output logic                                  init_done,
  output logic [TENANTS_PER_PART*DEADLINE_W-1:0] root_deadline,
  output logic [TENANTS_PER_PART-1:0]           root_live,
  output logic [TENANTS_PER_PART-1:0]           root_held,
  output logic                                  purge_req,
  output logic                                  res_valid,
  output logic [2:0]                            res_code,
  output logic [LOCAL_W-1:0]                    res_tenant,
  output logic [INDEX_W-1:0]                    res_index,
  output logic [GEN_W-1:0]                      res_gen,
  output logic [DEADLINE_W-1:0]                 res_deadline,

  // SEQUENCING
  output logic                                  phase_a,
  output logic                                  init,
  output logic [7:0]                            init_address,

  // ROOT STAGE
  output logic                                  root_op_valid,
  output logic                                  root_op_insert,
  output logic [LOCAL_W-1:0]                    root_op_tenant,
  output heap_timer_t                           root_op_carry,
  input  logic [TENANTS_PER_PART*ENTRY_W-1:0]   root_entries,
  input  logic                                  root_carry_kept,

  // HANDLE STATE
  output logic [LOCAL_W-1:0]                    lookup_tenant,
  output logic [INDEX_W-1:0]                    lookup_index,
  input  logic [INDEX_W-1:0]                    free_index,
  input  logic                                  tenant_full,
  input  logic                                  index_live,
  output logic [TENANTS_PER_PART*INDEX_W-1:0]   root_index,
  input  logic [TENANTS_PER_PART-1:0]           root_index_live,
  output logic                                  update_valid,
  output logic [LOCAL_W-1:0]                    update_tenant,
  output logic [INDEX_W-1:0]                    update_index,
  output logic                                  update_free,
  output logic                                  update_live,
  output logic                                  gen_read,
  output logic [LOCAL_W-1:0]                    gen_read_tenant,
  output logic [INDEX_W-1:0]                    gen_read_index,
  input  logic [GEN_W-1:0]                      gen_read_data,
  output logic                                  gen_write,
  output logic [LOCAL_W-1:0]                    gen_write_tenant,
  output logic [INDEX_W-1:0]                    gen_write_index,
  output logic [GEN_W-1:0]                      gen_write_value
);

  localparam int TPP = TENANTS_PER_PART;
  localparam int TENANT_SLOTS = 1 << LOCAL_W;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_ARM_OK,
    KIND_ARM_FULL,
    KIND_CANCEL,
    KIND_POP_EXPIRE,
    KIND_POP_DROP,
    KIND_POP_VOID,
    KIND_PURGE
  } kind_t;

  // INPUT REGISTERS
  logic                  op_slot_q;
  logic                  op_clk;
  logic                  op_valid_q;
  logic [1:0]            op_code_q;
  logic [LOCAL_W-1:0]    op_tenant_q;
  logic [DEADLINE_W-1:0] op_deadline_q;
  logic [INDEX_W-1:0]    op_index_q;
  logic [GEN_W-1:0]      op_gen_q;
  logic                  rel_valid_q;
  logic [LOCAL_W-1:0]    rel_tenant_q;
  logic [INDEX_W-1:0]    rel_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_slot_q <= 1'b0;
      rel_valid_q <= 1'b0;
    end else begin
      op_slot_q <= op_slot;
      rel_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_tenant_q <= rel_tenant;
    rel_index_q <= rel_index;
  end

  // The operation is held for both cycles of its slot
  tmr_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_slot || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge op_clk) begin
    op_code_q <= op_code;
    op_tenant_q <= op_tenant;
    op_deadline_q <= op_deadline;
    op_index_q <= op_index;
    op_gen_q <= op_gen;
  end

  assign phase_a = op_slot_q;

  // INITIALIZATION
  logic       init_active_q;
  logic [7:0] init_count_q;
  logic       init_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_count_q <= '0;
      init_done_q <= 1'b0;
    end else if (init_active_q) begin
      init_count_q <= init_count_q + 8'd1;
      if (init_count_q == 8'hFF) begin
        init_active_q <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init = init_active_q;
  assign init_address = init_count_q;
  assign init_done = init_done_q;

  // ROOT VIEW
  heap_entry_t           root_word [TENANT_SLOTS];
  logic [TPP-1:0]        root_occupied;
  logic [TPP-1:0]        root_stale;
  logic [TENANT_SLOTS-1:0] live_slots;

  for (genvar t = 0; t < TENANT_SLOTS; t++) begin : g_root
    if (t < TPP) begin : g_used
      heap_entry_t word;

      assign word = root_entries[t*ENTRY_W +: ENTRY_W];
      assign root_word[t] = word;
      assign root_index[t*INDEX_W +: INDEX_W] = word.timer.index;
      assign root_occupied[t] = word.occupancy != '0;
      assign root_stale[t] = root_occupied[t] && !root_index_live[t];
      assign live_slots[t] = root_index_live[t];
    end else begin : g_unused
      assign root_word[t] = '0;
      assign live_slots[t] = 1'b0;
    end
  end

  // FIRST-CYCLE DECISIONS
  logic                  is_arm;
  logic                  is_cancel;
  logic                  is_pop;
  logic                  last_pop_q;
  logic                  last_purge_q;
  logic [LOCAL_W-1:0]    last_tenant_q;
  logic [TENANT_SLOTS-1:0] purge_blocked;
  logic [TPP-1:0]        stale_next;
  logic [TPP-1:0]        purge_candidates;
  logic                  purge_now;
  logic [LOCAL_W-1:0]    purge_tenant;
  logic [LOCAL_W-1:0]    purge_next_tenant;
  logic [LOCAL_W-1:0]    first_tenant;
  heap_entry_t           selected_root;
  logic [DEADLINE_W-1:0] selected_deadline;
  logic [INDEX_W-1:0]    selected_index;
  logic [GEN_W-1:0]      selected_gen;
  logic [DEADLINE_W-1:0] due_difference;
  logic                  root_due;
  kind_t                 kind;

  assign is_arm = op_valid_q && op_code_q == PART_OP_ARM;
  assign is_cancel = op_valid_q && op_code_q == PART_OP_CANCEL;
  assign is_pop = op_valid_q && op_code_q == PART_OP_POP;

  // The purge of an idle slot was chosen in the second cycle of the slot before
  logic               purge_pick_valid_q;
  logic [LOCAL_W-1:0] purge_pick_q;

  for (genvar t = 0; t < TENANT_SLOTS; t++) begin : g_blocked
    assign purge_blocked[t] = (last_pop_q || last_purge_q) && last_tenant_q == LOCAL_W'(t);
  end

  assign purge_now = !op_valid_q && purge_pick_valid_q;
  assign purge_tenant = purge_pick_q;
  assign first_tenant = op_valid_q ? op_tenant_q : purge_tenant;

  // The root stage takes the first-cycle choice, then its flop. The pop decision and the
  // second-cycle outcome read the root through their own selects.
  logic [LOCAL_W-1:0] decided_tenant_q;
  heap_entry_t        op_root;
  logic               op_root_occupied;
  logic               op_root_live;

  assign root_op_tenant = phase_a ? first_tenant : decided_tenant_q;

  assign op_root = root_word[op_tenant_q];
  assign op_root_occupied = op_root.occupancy != '0;
  assign op_root_live = live_slots[op_tenant_q];
  assign due_difference = op_root.timer.deadline - op_deadline_q;
  assign root_due = due_difference[DEADLINE_W-1] || due_difference == '0;

  assign selected_root = root_word[decided_tenant_q];
  assign selected_deadline = selected_root.timer.deadline;
  assign selected_index = selected_root.timer.index;
  assign selected_gen = selected_root.timer.gen;

  always_comb begin
    kind = KIND_NONE;
    if (is_arm && tenant_full) begin
      kind = KIND_ARM_FULL;
    end else if (is_arm) begin
      kind = KIND_ARM_OK;
    end else if (is_cancel) begin
      kind = KIND_CANCEL;
    end else if (is_pop) begin
      if (op_root_occupied && !op_root_live) begin
        kind = KIND_POP_DROP;
      end else if (op_root_occupied && root_due) begin
        kind = KIND_POP_EXPIRE;
      end else begin
        kind = KIND_POP_VOID;
      end
    end else if (purge_now) begin
      kind = KIND_PURGE;
    end
  end

  // DECISION REGISTERS, loaded in the first cycle
  logic               decision_clk;
  kind_t              kind_q;
  logic               root_op_valid_q;
  logic [INDEX_W-1:0] alloc_index_q;
  logic               cancel_live_q;

  tmr_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (phase_a || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!rst_n) begin
      kind_q <= KIND_NONE;
      root_op_valid_q <= 1'b0;
    end else begin
      kind_q <= kind;
      root_op_valid_q <= kind == KIND_ARM_OK || kind == KIND_POP_EXPIRE || kind == KIND_POP_DROP || kind == KIND_PURGE;
    end
  end

  always_ff @(posedge decision_clk) begin
    decided_tenant_q <= first_tenant;
    alloc_index_q <= free_index;
    cancel_live_q <= index_live;
  end

  assign root_op_valid = root_op_valid_q;
  assign root_op_insert = kind_q == KIND_ARM_OK;
  assign root_op_carry = {op_deadline_q, alloc_index_q, gen_read_data};

  // HANDLE STATE ACCESS
  assign lookup_tenant = op_tenant_q;
  assign lookup_index = op_index_q;

  assign gen_read = phase_a && (is_arm || is_cancel);
  assign gen_read_tenant = op_tenant_q;
  assign gen_read_index = is_arm ? free_index : op_index_q;

  // SECOND-CYCLE OUTCOME
  logic cancel_hit;
  logic expire;

  assign cancel_hit = kind_q == KIND_CANCEL && cancel_live_q && gen_read_data == op_gen_q;
  assign expire = kind_q == KIND_POP_EXPIRE;

  // Only the enable waits for the generation compare; the address and data follow the kind
  assign gen_write = !phase_a && (cancel_hit || expire);
  assign gen_write_tenant = decided_tenant_q;
  assign gen_write_index = (kind_q == KIND_CANCEL) ? op_index_q : selected_index;
  assign gen_write_value = (kind_q == KIND_CANCEL) ? op_gen_q + GEN_W'(1) : selected_gen + GEN_W'(1);

  // A release that arrives in a second cycle waits for the next first cycle, which leaves the
  // second cycles to the operation's own update.
  logic               hold_valid_q;
  logic [LOCAL_W-1:0] hold_tenant_q;
  logic [INDEX_W-1:0] hold_index_q;
  logic               release_valid;
  logic [LOCAL_W-1:0] release_tenant;
  logic [INDEX_W-1:0] release_index;
  logic               op_update_valid;
  logic [INDEX_W-1:0] op_update_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= rel_valid_q && !phase_a;
    end
  end

  always_ff @(posedge clk) begin
    hold_tenant_q <= rel_tenant_q;
    hold_index_q <= rel_index_q;
  end

  assign release_valid = hold_valid_q || rel_valid_q;
  assign release_tenant = hold_valid_q ? hold_tenant_q : rel_tenant_q;
  assign release_index = hold_valid_q ? hold_index_q : rel_index_q;

  assign op_update_valid = kind_q == KIND_ARM_OK || cancel_hit || expire || kind_q == KIND_POP_DROP || kind_q == KIND_PURGE;
  assign op_update_index = (kind_q == KIND_ARM_OK) ? alloc_index_q : (kind_q == KIND_CANCEL) ? op_index_q : selected_index;

  assign update_valid = phase_a ? release_valid : op_update_valid;
  assign update_tenant = phase_a ? release_tenant : decided_tenant_q;
  assign update_index = phase_a ? release_index : op_update_index;
  assign update_free = phase_a || kind_q == KIND_POP_DROP || kind_q == KIND_PURGE;
  assign update_live = !phase_a && kind_q == KIND_ARM_OK;

  // PURGE CHOICE FOR THE NEXT SLOT
  // The choice sees the state before this slot's writes, and only this slot's tenant can change
  // its root's staleness with them: an arm that takes the root replaces a stale root with a
  // live one, and a cancel that hits the root makes it stale. A purge may not follow a pop or
  // a purge of its tenant in the next slot, because two removes of one tenant in consecutive
  // slots are only allowed as purge then pop, which keeps the forward decisions of the heap
  // stages one level deep.
  logic root_replaced;
  logic root_cancelled;
  logic next_blocked;

  assign root_replaced = kind_q == KIND_ARM_OK && root_carry_kept;
  assign root_cancelled = cancel_hit && selected_root.occupancy != '0 && selected_index == op_index_q;
  assign next_blocked = kind_q == KIND_POP_EXPIRE || kind_q == KIND_POP_DROP || kind_q == KIND_POP_VOID || kind_q == KIND_PURGE;

  for (genvar t = 0; t < TPP; t++) begin : g_stale_next
    logic own;

    assign own = decided_tenant_q == LOCAL_W'(t);
    assign stale_next[t] = own ? ((root_stale[t] && !root_replaced) || root_cancelled) : root_stale[t];
    assign purge_candidates[t] = stale_next[t] && !(own && next_blocked);
  end

  // Round robin: the lowest candidate above the last purged tenant, else the lowest of all, so
  // that renewed stale roots of one tenant cannot keep another's purge waiting.
  logic [TPP-1:0] purge_above_q;
  logic [TPP-1:0] purge_upper;

  assign purge_upper = purge_candidates & purge_above_q;

  always_comb begin
    purge_next_tenant = '0;
    for (int t = TPP - 1; t >= 0; t--) begin
      if (purge_candidates[t]) begin
        purge_next_tenant = LOCAL_W'(t);
      end
    end
    if (purge_upper != '0) begin
      for (int t = TPP - 1; t >= 0; t--) begin
        if (purge_upper[t]) begin
          purge_next_tenant = LOCAL_W'(t);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TPP; t++) begin
      if (!rst_n) begin
        purge_above_q[t] <= 1'b0;
      end else if (!phase_a && kind_q == KIND_PURGE) begin
        purge_above_q[t] <= LOCAL_W'(t) > decided_tenant_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_pick_valid_q <= 1'b0;
    end else if (!phase_a) begin
      purge_pick_valid_q <= purge_candidates != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_a) begin
      purge_pick_q <= purge_next_tenant;
    end
  end

  // LAST REMOVE, loaded at the end of the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pop_q <= 1'b0;
      last_purge_q <= 1'b0;
    end else if (!phase_a) begin
      last_pop_q <= kind_q == KIND_POP_EXPIRE || kind_q == KIND_POP_DROP || kind_q == KIND_POP_VOID;
      last_purge_q <= kind_q == KIND_PURGE;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_a) begin
      last_tenant_q <= decided_tenant_q;
    end
  end

  // RESULT REGISTERS
  logic                  result_clk;
  logic                  res_valid_q;
  logic [2:0]            res_code_q;
  logic [LOCAL_W-1:0]    res_tenant_q;
  logic [INDEX_W-1:0]    res_index_q;
  logic [GEN_W-1:0]      res_gen_q;
  logic [DEADLINE_W-1:0] res_deadline_q;
  logic [2:0]            result_code;
  logic                  result_from_root;

  always_comb begin
    case (kind_q)
      KIND_ARM_OK:     result_code = RES_ARM_OK;
      KIND_ARM_FULL:   result_code = RES_ARM_FULL;
      KIND_CANCEL:     result_code = cancel_hit ? RES_CANCEL_HIT : RES_CANCEL_STALE;
      KIND_POP_EXPIRE: result_code = RES_POP_EXPIRE;
      KIND_POP_DROP:   result_code = RES_TOMB_DROP;
      KIND_POP_VOID:   result_code = RES_POP_VOID;
      KIND_PURGE:      result_code = RES_TOMB_DROP;
      default:         result_code = 3'd0;
    endcase
  end

  assign result_from_root = kind_q == KIND_POP_EXPIRE || kind_q == KIND_POP_DROP || kind_q == KIND_POP_VOID || kind_q == KIND_PURGE;

  // A purge reports its dropped tombstone in its idle slot's result cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= !phase_a && (op_valid_q || kind_q == KIND_PURGE);
    end
  end

  tmr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (!phase_a || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_code_q <= '0;
      res_tenant_q <= '0;
      res_index_q <= '0;
      res_gen_q <= '0;
      res_deadline_q <= '0;
    end else begin
      res_code_q <= result_code;
      res_tenant_q <= decided_tenant_q;
      res_index_q <= result_from_root ? selected_index : (kind_q == KIND_ARM_OK) ? alloc_index_q
                   : (kind_q == KIND_CANCEL) ? op_index_q : REFUSED_INDEX;
      res_gen_q <= result_from_root ? selected_gen : (kind_q == KIND_ARM_OK) ? gen_read_data : op_gen_q;
      res_deadline_q <= result_from_root ? selected_deadline : op_deadline_q;
    end
  end

  assign res_valid = res_valid_q;
  assign res_code = res_code_q;
  assign res_tenant = res_tenant_q;
  assign res_index = res_index_q;
  assign res_gen = res_gen_q;
  assign res_deadline = res_deadline_q;

  // ROOT BUS
  logic [TPP*DEADLINE_W-1:0] root_deadline_q;
  logic [TPP-1:0]            root_live_q;
  logic [TPP-1:0]            root_held_q;
  logic                      purge_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_deadline_q <= '0;
      root_live_q <= '0;
      root_held_q <= '0;
      purge_req_q <= 1'b0;
    end else begin
      for (int t = 0; t < TPP; t++) begin
        root_deadline_q[t*DEADLINE_W +: DEADLINE_W] <= root_entries[t*ENTRY_W + ENTRY_W - DEADLINE_W +: DEADLINE_W];
      end
      root_live_q <= root_occupied & root_index_live;
      root_held_q <= root_occupied;
      purge_req_q <= root_stale != '0;
    end
  end

  assign root_deadline = root_deadline_q;
  assign root_live = root_live_q;
  assign root_held = root_held_q;
  assign purge_req = purge_req_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && phase_a && kind == KIND_PURGE) begin
      assert (!purge_blocked[purge_tenant]);
    end
    if (rst_n && phase_a && is_pop) begin
      assert (!(last_pop_q && last_tenant_q == op_tenant_q));
    end
    if (rst_n && phase_a) begin
      assert (!(hold_valid_q && rel_valid_q));
    end
  end

endmodule
