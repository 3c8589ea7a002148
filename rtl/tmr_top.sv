// Top level of the timer queue: four heap partitions and the shared command, grant and event logic.
module tmr_top
  import tmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,       // also read as a level by the AHB address capture
  /* verilator lint_on SYNCASYNCNET */

  // WEST: COMMANDS AND RESPONSES
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [95:0] cmd_data,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,

  // EAST: EVENTS
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,

  // NORTH: AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hsize,     // every access is taken as a word access
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,       // the top's own chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  localparam int TPP = TENANTS_PER_PART;
  localparam int SLOTS = 1 << LOCAL_W;

  // RESETS
  logic             core_sync_n;
  logic             core_port_n;
  logic             fabric_sync_n;
  logic             core_rst_n;
  logic [PARTS-1:0] part_rst_n;

  tmr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  tmr_reset_sync #(.ASYNC_ASSERT(1'b0)) u_port_reset (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_port_n)
  );

  tmr_reset_sync #(.ASYNC_ASSERT(1'b0)) u_fabric_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_sync_n)
  );

  // The partitions' reset register is cleared without a clock edge, so they enter reset with
  // the pin. cmd_ready and evt_valid fall with the port reset, at a clock edge, and the top
  // logic's reset register follows it a cycle later, so that no transfer completes at the edge
  // that clears the registers behind those ports.
  always_ff @(posedge clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      part_rst_n <= '0;
    end else begin
      part_rst_n <= '1;
    end
  end

  always_ff @(posedge clk) begin
    core_rst_n <= core_port_n;
  end

  // PARTITION PINS
  logic [PARTS-1:0]                       op_slot;
  logic [PARTS-1:0]                       op_valid;
  logic [PARTS-1:0][1:0]                  op_code;
  logic [PARTS-1:0][LOCAL_W-1:0]          op_tenant;
  logic [PARTS-1:0][DEADLINE_W-1:0]       op_deadline;
  logic [PARTS-1:0][INDEX_W-1:0]          op_index;
  logic [PARTS-1:0][GEN_W-1:0]            op_gen;
  logic [PARTS-1:0]                       rel_valid;
  logic [PARTS-1:0][LOCAL_W-1:0]          rel_tenant;
  logic [PARTS-1:0][INDEX_W-1:0]          rel_index;
  logic [PARTS-1:0]                       init_done;
  logic [PARTS-1:0][TPP*DEADLINE_W-1:0]   root_deadline;
  logic [PARTS-1:0][TPP-1:0]              root_live;
  logic [PARTS-1:0][TPP-1:0]              root_held;
  logic [PARTS-1:0]                       purge_req;
  logic [PARTS-1:0]                       res_valid;
  logic [PARTS-1:0][2:0]                  res_code;
  logic [PARTS-1:0][LOCAL_W-1:0]          res_tenant;
  logic [PARTS-1:0][INDEX_W-1:0]          res_index;
  logic [PARTS-1:0][GEN_W-1:0]            res_gen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTS-1:0][DEADLINE_W-1:0]       res_deadline;   // events carry bits 13:0
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .op_slot       (op_slot[0]),
    .op_valid      (op_valid[0]),
    .op_code       (op_code[0]),
    .op_tenant     (op_tenant[0]),
    .op_deadline   (op_deadline[0]),
    .op_index      (op_index[0]),
    .op_gen        (op_gen[0]),
    .rel_valid     (rel_valid[0]),
    .rel_tenant    (rel_tenant[0]),
    .rel_index     (rel_index[0]),
    .init_done     (init_done[0]),
    .root_deadline (root_deadline[0]),
    .root_live     (root_live[0]),
    .root_held     (root_held[0]),
    .purge_req     (purge_req[0]),
    .res_valid     (res_valid[0]),
    .res_code      (res_code[0]),
    .res_tenant    (res_tenant[0]),
    .res_index     (res_index[0]),
    .res_gen       (res_gen[0]),
    .res_deadline  (res_deadline[0])
  );

  tmr_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .op_slot       (op_slot[1]),
    .op_valid      (op_valid[1]),
    .op_code       (op_code[1]),
    .op_tenant     (op_tenant[1]),
    .op_deadline   (op_deadline[1]),
    .op_index      (op_index[1]),
    .op_gen        (op_gen[1]),
    .rel_valid     (rel_valid[1]),
    .rel_tenant    (rel_tenant[1]),
    .rel_index     (rel_index[1]),
    .init_done     (init_done[1]),
    .root_deadline (root_deadline[1]),
    .root_live     (root_live[1]),
    .root_held     (root_held[1]),
    .purge_req     (purge_req[1]),
    .res_valid     (res_valid[1]),
    .res_code      (res_code[1]),
    .res_tenant    (res_tenant[1]),
    .res_index     (res_index[1]),
    .res_gen       (res_gen[1]),
    .res_deadline  (res_deadline[1])
  );

  tmr_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .op_slot       (op_slot[2]),
    .op_valid      (op_valid[2]),
    .op_code       (op_code[2]),
    .op_tenant     (op_tenant[2]),
    .op_deadline   (op_deadline[2]),
    .op_index      (op_index[2]),
    .op_gen        (op_gen[2]),
    .rel_valid     (rel_valid[2]),
    .rel_tenant    (rel_tenant[2]),
    .rel_index     (rel_index[2]),
    .init_done     (init_done[2]),
    .root_deadline (root_deadline[2]),
    .root_live     (root_live[2]),
    .root_held     (root_held[2]),
    .purge_req     (purge_req[2]),
    .res_valid     (res_valid[2]),
    .res_code      (res_code[2]),
    .res_tenant    (res_tenant[2]),
    .res_index     (res_index[2]),
    .res_gen       (res_gen[2]),
    .res_deadline  (res_deadline[2])
  );

  tmr_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .op_slot       (op_slot[3]),
    .op_valid      (op_valid[3]),
    .op_code       (op_code[3]),
    .op_tenant     (op_tenant[3]),
    .op_deadline   (op_deadline[3]),
    .op_index      (op_index[3]),
    .op_gen        (op_gen[3]),
    .rel_valid     (rel_valid[3]),
    .rel_tenant    (rel_tenant[3]),
    .rel_index     (rel_index[3]),
    .init_done     (init_done[3]),
    .root_deadline (root_deadline[3]),
    .root_live     (root_live[3]),
    .root_held     (root_held[3]),
    .purge_req     (purge_req[3]),
    .res_valid     (res_valid[3]),
    .res_code      (res_code[3]),
    .res_tenant    (res_tenant[3]),
    .res_index     (res_index[3]),
    .res_gen       (res_gen[3]),
    .res_deadline  (res_deadline[3])
  );
  assign scan_out[19:16] = 4'd0;

  // INIT DONE
  logic init_all;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_all <= 1'b0;
    end else begin
      init_all <= &init_done;
    end
  end

  // ROOT BUSES IN GLOBAL TENANT ORDER
  // Tenant numbers keep three local bits whatever TENANTS_PER_PART is, and
  // the slots of tenants that do not exist read as empty.
  logic [TENANTS*DEADLINE_W-1:0] bus_deadline;
  logic [TENANTS-1:0]            bus_live;
  logic [TENANTS-1:0]            bus_held;

  for (genvar p = 0; p < PARTS; p++) begin : g_bus
    for (genvar l = 0; l < SLOTS; l++) begin : g_slot
      if (l < TPP) begin : g_tenant
        assign bus_deadline[(p*SLOTS + l)*DEADLINE_W +: DEADLINE_W] = root_deadline[p][l*DEADLINE_W +: DEADLINE_W];
        assign bus_live[p*SLOTS + l] = root_live[p][l];
        assign bus_held[p*SLOTS + l] = root_held[p][l];
      end else begin : g_none
        assign bus_deadline[(p*SLOTS + l)*DEADLINE_W +: DEADLINE_W] = '0;
        assign bus_live[p*SLOTS + l] = 1'b0;
        assign bus_held[p*SLOTS + l] = 1'b0;
      end
    end
  end

  // CONFIGURATION AND STATUS
  logic                  tick_enable;
  logic [15:0]           tick_div;
  logic [15:0]           credit_period;
  logic [TENANTS*8-1:0]  weight_flat;
  logic [TENANTS-1:0]    weight_load;
  logic [DEADLINE_W-1:0] now;
  logic [DEADLINE_W-1:0] now_next;
  logic                  tick;
  logic                  tick_run;
  logic [8:0]            fifo_level;
  logic                  count_arm;
  logic                  count_cancel;
  logic                  count_refusal;
  logic                  count_expiry;
  logic [2:0]            count_tomb;
  logic                  count_corrected;
  logic                  count_uncorrectable;
  logic [PARTS-1:0]      tomb_drop;

  assign ahb_hresp = 1'b0;
  assign count_tomb = 3'(tomb_drop[0]) + 3'(tomb_drop[1]) + 3'(tomb_drop[2]) + 3'(tomb_drop[3]);

  tmr_ahb_regs u_regs (
    .hclk                (hclk),
    .hrst_n              (fabric_sync_n),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tick_enable         (tick_enable),
    .tick_div            (tick_div),
    .credit_period       (credit_period),
    .weight_flat         (weight_flat),
    .weight_load         (weight_load),
    .now                 (now),
    .fifo_level          (fifo_level),
    .count_arm           (count_arm),
    .count_cancel        (count_cancel),
    .count_refusal       (count_refusal),
    .count_expiry        (count_expiry),
    .count_tomb          (count_tomb),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // TICK
  tmr_tick u_tick (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run_next    (tick_run),
    .tick_enable (tick_enable),
    .tick_div    (tick_div),
    .now         (now),
    .now_next    (now_next),
    .tick        (tick)
  );

  // MIN-TREE AND CREDIT
  logic [TENANTS*KEY_W-1:0]      key_flat;
  logic [TENANTS-1:0]            held;
  logic [TENANTS-1:0]            credit_ok;
  logic [TENANTS-1:0]            pop_mask;
  logic [2*PARTS-1:0]            cand_valid;
  logic [2*PARTS*LOCAL_W-1:0]    cand_tenant;
  logic [2*PARTS*KEY_W-1:0]      cand_key;
  logic [DEADLINE_W-1:0]         cand_now;

  tmr_min_tree u_min_tree (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .now           (now),
    .now_next      (now_next),
    .bus_deadline  (bus_deadline),
    .bus_live      (bus_live),
    .bus_held      (bus_held),
    .credit_ok     (credit_ok),
    .pop_mask      (pop_mask),
    .key_flat      (key_flat),
    .held          (held),
    .cand_valid    (cand_valid),
    .cand_tenant   (cand_tenant),
    .cand_key      (cand_key),
    .cand_now      (cand_now)
  );

  logic                  grant_valid;
  logic [1:0]            grant_part;
  logic [LOCAL_W-1:0]    grant_local;
  logic [DEADLINE_W-1:0] grant_deadline;
  logic                  taken_valid;
  logic [TENANT_W-1:0]   taken_tenant;
  logic                  void_valid;
  logic [TENANT_W-1:0]   void_tenant;

  tmr_credit_gate u_credit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tick          (tick),
    .weight_flat   (weight_flat),
    .weight_load   (weight_load),
    .credit_period (credit_period),
    .grant_valid   (taken_valid),
    .grant_tenant  (taken_tenant),
    .void_valid    (void_valid),
    .void_tenant   (void_tenant),
    .credit_ok     (credit_ok)
  );

  // COMMAND INTAKE
  logic                  issue;
  logic                  slot_busy;
  logic [1:0]            slot_part;
  logic                  bubble;
  logic                  cmd_op_valid;
  logic [1:0]            cmd_op_part;
  logic [1:0]            cmd_op_code;
  logic [LOCAL_W-1:0]    cmd_op_tenant;
  logic [DEADLINE_W-1:0] cmd_op_deadline;
  logic [INDEX_W-1:0]    cmd_op_index;
  logic [GEN_W-1:0]      cmd_op_gen;
  logic                  cres_valid;
  logic [2:0]            cres_code;
  logic [1:0]            cres_part;
  logic [LOCAL_W-1:0]    cres_tenant;
  logic [INDEX_W-1:0]    cres_index;
  logic [GEN_W-1:0]      cres_gen;
  logic                  cookie_valid;
  logic [TENANT_W-1:0]   cookie_tenant;
  logic [INDEX_W-1:0]    cookie_index;
  logic [COOKIE_W-1:0]   cookie_data;

  tmr_cmd_intake u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_sync_n    (core_port_n),
    .init_done     (init_all),
    .bubble        (bubble),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .now           (now),
    .key_flat      (key_flat),
    .held          (held),
    .tick_run      (tick_run),
    .issue         (issue),
    .slot_busy     (slot_busy),
    .slot_part     (slot_part),
    .op_valid      (cmd_op_valid),
    .op_part       (cmd_op_part),
    .op_code       (cmd_op_code),
    .op_tenant     (cmd_op_tenant),
    .op_deadline   (cmd_op_deadline),
    .op_index      (cmd_op_index),
    .op_gen        (cmd_op_gen),
    .res_valid     (cres_valid),
    .res_code      (cres_code),
    .res_part      (cres_part),
    .res_tenant    (cres_tenant),
    .res_index     (cres_index),
    .res_gen       (cres_gen),
    .cookie_valid  (cookie_valid),
    .cookie_tenant (cookie_tenant),
    .cookie_index  (cookie_index),
    .cookie_data   (cookie_data),
    .count_arm     (count_arm),
    .count_cancel  (count_cancel),
    .count_refusal (count_refusal)
  );

  // GRANT STAGE
  // The grant stage frees a FIFO place on the registered release strobe, not on
  // evt_ready itself, so the east port does not reach the reservation count
  // across the spine in one cycle. The place stays reserved one cycle longer.
  logic                fifo_rel_valid;
  logic [TENANT_W-1:0] fifo_rel_tenant;
  logic [INDEX_W-1:0]  fifo_rel_index;

  tmr_pop_sched u_pop_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .issue          (issue),
    .cand_valid     (cand_valid),
    .cand_tenant    (cand_tenant),
    .cand_key       (cand_key),
    .cand_now       (cand_now),
    .root_flat      (bus_deadline),
    .cmd_busy       (slot_busy),
    .cmd_part       (slot_part),
    .credit_ok      (credit_ok),
    .purge_req      (purge_req),
    .void_valid     (void_valid),
    .evt_taken      (fifo_rel_valid),
    .grant_valid    (grant_valid),
    .grant_part     (grant_part),
    .grant_local    (grant_local),
    .grant_deadline (grant_deadline),
    .taken_valid    (taken_valid),
    .taken_tenant   (taken_tenant),
    .pop_mask       (pop_mask),
    .bubble         (bubble)
  );

  // OP REGISTERS, one set per partition
  // A command and a pop of one slot never share a partition.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      logic cmd_here;
      logic pop_here;
      cmd_here = issue && cmd_op_valid && (cmd_op_part == 2'(p));
      pop_here = grant_valid && (grant_part == 2'(p));
      if (!core_rst_n) begin
        op_slot[p] <= 1'b0;
        op_valid[p] <= 1'b0;
      end else begin
        op_slot[p] <= issue;
        op_valid[p] <= cmd_here || pop_here;
      end
      op_code[p] <= pop_here ? PART_OP_POP : cmd_op_code;
      op_tenant[p] <= pop_here ? grant_local : cmd_op_tenant;
      op_deadline[p] <= pop_here ? grant_deadline : cmd_op_deadline;
      op_index[p] <= cmd_op_index;
      op_gen[p] <= cmd_op_gen;
    end
  end

  // POPS AWAITING THEIR RESULT
  // A dropped tombstone is reported the same way after a pop and after a
  // purge, so the result of a popped partition is told apart by this line.
  logic [PART_RES_LATENCY-1:0][PARTS-1:0] popped_line;
  logic [PARTS-1:0]                       popped;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      popped_line <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        popped_line[0][p] <= op_valid[p] && (op_code[p] == PART_OP_POP);
      end
      for (int k = 1; k < PART_RES_LATENCY; k++) begin
        popped_line[k] <= popped_line[k-1];
      end
    end
  end

  assign popped = popped_line[PART_RES_LATENCY-1];

  // CENTRE RESULT REGISTERS
  // Command results (codes 1 to 4) and pop results (5 to 7 after a pop) of
  // one slot come from different partitions and are split here. Purges
  // (code 7 with no pop) only count tombstones.
  logic                  pres_valid;
  logic                  pres_expire;
  logic [1:0]            pres_part;
  logic [LOCAL_W-1:0]    pres_tenant;
  logic [INDEX_W-1:0]    pres_index;
  logic [GEN_W-1:0]      pres_gen;
  logic [13:0]           pres_deadline;
  logic                  cres_hit;
  logic                  pres_hit;
  logic [2:0]            cres_code_d;
  logic [1:0]            cres_part_d;
  logic [LOCAL_W-1:0]    cres_tenant_d;
  logic [INDEX_W-1:0]    cres_index_d;
  logic [GEN_W-1:0]      cres_gen_d;
  logic                  pres_expire_d;
  logic [1:0]            pres_part_d;
  logic [LOCAL_W-1:0]    pres_tenant_d;
  logic [INDEX_W-1:0]    pres_index_d;
  logic [GEN_W-1:0]      pres_gen_d;
  logic [13:0]           pres_deadline_d;

  always_comb begin
    cres_hit = 1'b0;
    pres_hit = 1'b0;
    cres_code_d = 3'd0;
    cres_part_d = 2'd0;
    cres_tenant_d = '0;
    cres_index_d = '0;
    cres_gen_d = '0;
    pres_expire_d = 1'b0;
    pres_part_d = 2'd0;
    pres_tenant_d = '0;
    pres_index_d = '0;
    pres_gen_d = '0;
    pres_deadline_d = '0;
    tomb_drop = '0;
    for (int p = 0; p < PARTS; p++) begin
      logic                  pop_result;
      logic                  cmd_result;
      logic [13:0]           deadline;
      deadline = 14'(res_deadline[p]);
      pop_result = res_valid[p] && ((res_code[p] == RES_POP_EXPIRE) || (res_code[p] == RES_POP_VOID) || (res_code[p] == RES_TOMB_DROP && popped[p]));
      cmd_result = res_valid[p] && (res_code[p] >= RES_ARM_OK) && (res_code[p] <= RES_CANCEL_STALE);
      tomb_drop[p] = res_valid[p] && (res_code[p] == RES_TOMB_DROP);
      if (pop_result) begin
        pres_hit = 1'b1;
        pres_expire_d = res_code[p] == RES_POP_EXPIRE;
        pres_part_d = 2'(p);
        pres_tenant_d = res_tenant[p];
        pres_index_d = res_index[p];
        pres_gen_d = res_gen[p];
        pres_deadline_d = deadline;
      end
      if (cmd_result) begin
        cres_hit = 1'b1;
        cres_code_d = res_code[p];
        cres_part_d = 2'(p);
        cres_tenant_d = res_tenant[p];
        cres_index_d = res_index[p];
        cres_gen_d = res_gen[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cres_valid <= 1'b0;
      pres_valid <= 1'b0;
    end else begin
      cres_valid <= cres_hit;
      pres_valid <= pres_hit;
    end
  end

  always_ff @(posedge clk) begin
    cres_code <= cres_code_d;
    cres_part <= cres_part_d;
    cres_tenant <= cres_tenant_d;
    cres_index <= cres_index_d;
    cres_gen <= cres_gen_d;
    pres_expire <= pres_expire_d;
    pres_part <= pres_part_d;
    pres_tenant <= pres_tenant_d;
    pres_index <= pres_index_d;
    pres_gen <= pres_gen_d;
    pres_deadline <= pres_deadline_d;
  end

  assign void_valid = pres_valid && !pres_expire;
  assign void_tenant = {pres_part, pres_tenant};

  // COOKIE TABLE
  logic        ev_valid;
  logic [63:0] ev_data;

  tmr_cookie_table u_cookie (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .wr_valid          (cookie_valid),
    .wr_tenant         (cookie_tenant),
    .wr_index          (cookie_index),
    .wr_cookie         (cookie_data),
    .rd_valid          (pres_valid && pres_expire),
    .rd_tenant         ({pres_part, pres_tenant}),
    .rd_index          (pres_index),
    .rd_gen            (pres_gen),
    .rd_deadline       (pres_deadline),
    .ev_valid          (ev_valid),
    .ev_data           (ev_data),
    .ecc_corrected     (count_corrected),
    .ecc_uncorrectable (count_uncorrectable)
  );

  assign count_expiry = ev_valid;

  // EXPIRY FIFO AND RELEASES
  tmr_expiry_fifo u_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_port_n),
    .in_valid   (ev_valid),
    .in_data    (ev_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .rel_valid  (fifo_rel_valid),
    .rel_tenant (fifo_rel_tenant),
    .rel_index  (fifo_rel_index),
    .level      (fifo_level)
  );

  // RELEASE LEG
  // Two spine registers sit between the east strip and the partition pins.
  // A release then reaches its partition after the operation of any arm
  // accepted before its event, so that arm never gets the released index.
  logic [1:0]                     rel_leg_valid;
  logic [1:0][TENANT_W-1:0]       rel_leg_tenant;
  logic [1:0][INDEX_W-1:0]        rel_leg_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rel_leg_valid <= 2'b00;
    end else begin
      rel_leg_valid <= {rel_leg_valid[0], fifo_rel_valid};
    end
  end

  always_ff @(posedge clk) begin
    rel_leg_tenant <= {rel_leg_tenant[0], fifo_rel_tenant};
    rel_leg_index <= {rel_leg_index[0], fifo_rel_index};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!core_rst_n) begin
        rel_valid[p] <= 1'b0;
      end else begin
        rel_valid[p] <= rel_leg_valid[1] && (rel_leg_tenant[1][4:3] == 2'(p));
      end
      rel_tenant[p] <= rel_leg_tenant[1][LOCAL_W-1:0];
      rel_index[p] <= rel_leg_index[1];
    end
  end

endmodule
