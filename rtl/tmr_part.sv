// Timer partition: the pipelined heaps, handle state and control of its tenants.
module tmr_part
  import tmr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                   scan_mode,     // used by the reset synchronizers of the top only
  input  logic [3:0]                             scan_in,       // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                             scan_out,

  input  logic                                   op_slot,
  input  logic                                   op_valid,
  input  logic [1:0]                             op_code,
  input  logic [LOCAL_W-1:0]                     op_tenant,
  input  logic [DEADLINE_W-1:0]                  op_deadline,
  input  logic [INDEX_W-1:0]                     op_index,
  input  logic [GEN_W-1:0]                       op_gen,

  input  logic                                   rel_valid,
  input  logic [LOCAL_W-1:0]                     rel_tenant,
  input  logic [INDEX_W-1:0]                     rel_index,

  output logic                                   init_done,
  output logic [TENANTS_PER_PART*DEADLINE_W-1:0] root_deadline,
  output logic [TENANTS_PER_PART-1:0]            root_live,
  output logic [TENANTS_PER_PART-1:0]            root_held,
  output logic                                   purge_req,

  output logic                                   res_valid,
  output logic [2:0]                             res_code,
  output logic [LOCAL_W-1:0]                     res_tenant,
  output logic [INDEX_W-1:0]                     res_index,
  output logic [GEN_W-1:0]                       res_gen,
  output logic [DEADLINE_W-1:0]                  res_deadline
);

  localparam int TPP = TENANTS_PER_PART;

  assign scan_out = '0;

  // SEQUENCING AND ROOT STAGE
  logic                    phase_a;
  logic                    init;
  logic [7:0]              init_address;
  logic                    root_op_valid;
  logic                    root_op_insert;
  logic [LOCAL_W-1:0]      root_op_tenant;
  heap_timer_t             root_op_carry;
  logic [TPP*ENTRY_W-1:0]  root_entries;
  logic                    root_carry_kept;

  // HANDLE STATE
  logic [LOCAL_W-1:0]      lookup_tenant;
  logic [INDEX_W-1:0]      lookup_index;
  logic [INDEX_W-1:0]      free_index;
  logic                    tenant_full;
  logic                    index_live;
  logic [TPP*INDEX_W-1:0]  root_index;
  logic [TPP-1:0]          root_index_live;
  logic                    update_valid;
  logic [LOCAL_W-1:0]      update_tenant;
  logic [INDEX_W-1:0]      update_index;
  logic                    update_free;
  logic                    update_live;
  logic                    gen_read;
  logic [LOCAL_W-1:0]      gen_read_tenant;
  logic [INDEX_W-1:0]      gen_read_index;
  logic [GEN_W-1:0]        gen_read_data;
  logic                    gen_write;
  logic [LOCAL_W-1:0]      gen_write_tenant;
  logic [INDEX_W-1:0]      gen_write_index;
  logic [GEN_W-1:0]        gen_write_value;

  tmr_part_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .op_slot          (op_slot),
    .op_valid         (op_valid),
    .op_code          (op_code),
    .op_tenant        (op_tenant),
    .op_deadline      (op_deadline),
    .op_index         (op_index),
    .op_gen           (op_gen),
    .rel_valid        (rel_valid),
    .rel_tenant       (rel_tenant),
    .rel_index        (rel_index),
    .init_done        (init_done),
    .root_deadline    (root_deadline),
    .root_live        (root_live),
    .root_held        (root_held),
    .purge_req        (purge_req),
    .res_valid        (res_valid),
    .res_code         (res_code),
    .res_tenant       (res_tenant),
    .res_index        (res_index),
    .res_gen          (res_gen),
    .res_deadline     (res_deadline),
    .phase_a          (phase_a),
    .init             (init),
    .init_address     (init_address),
    .root_op_valid    (root_op_valid),
    .root_op_insert   (root_op_insert),
    .root_op_tenant   (root_op_tenant),
    .root_op_carry    (root_op_carry),
    .root_entries     (root_entries),
    .root_carry_kept  (root_carry_kept),
    .lookup_tenant    (lookup_tenant),
    .lookup_index     (lookup_index),
    .free_index       (free_index),
    .tenant_full      (tenant_full),
    .index_live       (index_live),
    .root_index       (root_index),
    .root_index_live  (root_index_live),
    .update_valid     (update_valid),
    .update_tenant    (update_tenant),
    .update_index     (update_index),
    .update_free      (update_free),
    .update_live      (update_live),
    .gen_read         (gen_read),
    .gen_read_tenant  (gen_read_tenant),
    .gen_read_index   (gen_read_index),
    .gen_read_data    (gen_read_data),
    .gen_write        (gen_write),
    .gen_write_tenant (gen_write_tenant),
    .gen_write_index  (gen_write_index),
    .gen_write_value  (gen_write_value)
  );

  tmr_handle_state u_handle_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init             (init),
    .init_address     (init_address[5:0]),
    .lookup_tenant    (lookup_tenant),
    .lookup_index     (lookup_index),
    .free_index       (free_index),
    .tenant_full      (tenant_full),
    .index_live       (index_live),
    .root_index       (root_index),
    .root_index_live  (root_index_live),
    .update_valid     (update_valid),
    .update_tenant    (update_tenant),
    .update_index     (update_index),
    .update_free      (update_free),
    .update_live      (update_live),
    .gen_read         (gen_read),
    .gen_read_tenant  (gen_read_tenant),
    .gen_read_index   (gen_read_index),
    .gen_read_data    (gen_read_data),
    .gen_write        (gen_write),
    .gen_write_tenant (gen_write_tenant),
    .gen_write_index  (gen_write_index),
    .gen_write_value  (gen_write_value)
  );

  // HEAP STAGES
  // Stage k holds the operation at level k. Its pass-down flops feed stage k+1, and stage k+1
  // serves stage k's read of the children and the forwarding of its own write.
  logic [LEVELS-1:0]           stage_valid;
  logic [LEVELS-1:0]           stage_insert;
  logic [LEVELS-1:0][LOCAL_W-1:0] stage_tenant;
  logic [LEVELS-1:0][5:0]      stage_node;
  heap_timer_t [LEVELS-1:0]    stage_carry;
  heap_entry_t [LEVELS-1:0]    stage_entry;
  heap_entry_t [LEVELS-1:0]    read_left;
  heap_entry_t [LEVELS-1:0]    read_right;
  heap_timer_t [LEVELS-1:0]    insert_timer;
  heap_timer_t [LEVELS-1:0]    short_timer;
  heap_timer_t [LEVELS-1:0]    write_timer;
  logic [LEVELS-1:0][DEADLINE_W-1:0] left_short_deadline;
  logic [LEVELS-1:0][DEADLINE_W-1:0] right_short_deadline;
  logic [LEVELS-1:0]           take_right_short;
  logic [LEVELS-1:0]           pass_valid;
  logic [LEVELS-1:0]           pass_insert;
  logic [LEVELS-1:0][LOCAL_W-1:0] pass_tenant;
  logic [LEVELS-1:0][5:0]      pass_node;
  heap_timer_t [LEVELS-1:0]    pass_carry;
  heap_entry_t [LEVELS-1:0]    pass_entry;
  logic [LEVELS-1:0][TPP*ENTRY_W-1:0] stage_roots;
  logic [LEVELS-1:0]           carry_kept;

  assign stage_valid[0] = root_op_valid;
  assign stage_insert[0] = root_op_insert;
  assign stage_tenant[0] = root_op_tenant;
  assign stage_node[0] = '0;
  assign stage_carry[0] = root_op_carry;
  assign stage_entry[0] = '0;
  assign root_entries = stage_roots[0];
  assign root_carry_kept = carry_kept[0];

  for (genvar k = 0; k < LEVELS; k++) begin : g_stage
    localparam int ABOVE = (k == 0) ? 0 : k - 1;
    localparam int BELOW = (k == LEVELS - 1) ? k : k + 1;
    localparam bit LEAF = k == LEVELS - 1;

    if (k > 0) begin : g_link
      assign stage_valid[k] = pass_valid[k-1];
      assign stage_insert[k] = pass_insert[k-1];
      assign stage_tenant[k] = pass_tenant[k-1];
      assign stage_node[k] = pass_node[k-1];
      assign stage_carry[k] = pass_carry[k-1];
      assign stage_entry[k] = pass_entry[k-1];
    end

    tmr_heap_stage #(
      .LEVEL (k)
    ) u_stage (
      .clk                    (clk),
      .scan_en                (scan_en),
      .phase_a                (phase_a),
      .init                   (init),
      .init_address           (init_address),
      .in_valid               (stage_valid[k]),
      .in_insert              (stage_insert[k]),
      .in_tenant              (stage_tenant[k]),
      .in_node                (stage_node[k]),
      .in_carry               (stage_carry[k]),
      .in_entry               (stage_entry[k]),
      .read_enable            (stage_valid[ABOVE]),
      .read_tenant            (stage_tenant[ABOVE]),
      .read_node              (stage_node[ABOVE]),
      .read_left              (read_left[k]),
      .read_right             (read_right[k]),
      .child_left             (LEAF ? '0 : read_left[BELOW]),
      .child_right            (LEAF ? '0 : read_right[BELOW]),
      .below_insert_timer     (LEAF ? '0 : insert_timer[BELOW]),
      .below_short_timer      (LEAF ? '0 : short_timer[BELOW]),
      .below_write_timer      (LEAF ? '0 : write_timer[BELOW]),
      .below_left_deadline    (LEAF ? '0 : left_short_deadline[BELOW]),
      .below_right_deadline   (LEAF ? '0 : right_short_deadline[BELOW]),
      .below_take_right_short (LEAF ? 1'b0 : take_right_short[BELOW]),
      .insert_timer           (insert_timer[k]),
      .short_timer            (short_timer[k]),
      .write_timer            (write_timer[k]),
      .left_short_deadline    (left_short_deadline[k]),
      .right_short_deadline   (right_short_deadline[k]),
      .take_right_short       (take_right_short[k]),
      .out_valid              (pass_valid[k]),
      .out_insert             (pass_insert[k]),
      .out_tenant             (pass_tenant[k]),
      .out_node               (pass_node[k]),
      .out_carry              (pass_carry[k]),
      .out_entry              (pass_entry[k]),
      .root_entries           (stage_roots[k]),
      .carry_kept             (carry_kept[k])
    );
  end

endmodule
