// Command intake: west port register, checks, slot issue and fixed-latency responses.
module tmr_cmd_intake
  import tmr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_sync_n,    // port reset, asserts at a clk edge
  input  logic                     init_done,
  input  logic                     bubble,

  // WEST PORT
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]              cmd_data,      // bits 95:83 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     rsp_valid,
  output logic [15:0]              rsp_data,

  // TICK AND KEYS
  input  logic [DEADLINE_W-1:0]    now,
  input  logic [TENANTS*KEY_W-1:0] key_flat,
  input  logic [TENANTS-1:0]       held,
  output logic                     tick_run,      // next value of the tick run flag

  // SLOT
  output logic                     issue,
  output logic                     slot_busy,
  output logic [1:0]               slot_part,

  // COMMAND OP, loaded into the partition op registers in the issue cycle
  output logic                     op_valid,
  output logic [1:0]               op_part,
  output logic [1:0]               op_code,
  output logic [LOCAL_W-1:0]       op_tenant,
  output logic [DEADLINE_W-1:0]    op_deadline,
  output logic [INDEX_W-1:0]       op_index,
  output logic [GEN_W-1:0]         op_gen,

  // COMMAND RESULT FROM THE CENTRE REGISTER
  input  logic                     res_valid,
  input  logic [2:0]               res_code,
  input  logic [1:0]               res_part,
  input  logic [LOCAL_W-1:0]       res_tenant,
  input  logic [INDEX_W-1:0]       res_index,
  input  logic [GEN_W-1:0]         res_gen,

  // COOKIE WRITE, in step with the result
  output logic                     cookie_valid,
  output logic [TENANT_W-1:0]      cookie_tenant,
  output logic [INDEX_W-1:0]       cookie_index,
  output logic [COOKIE_W-1:0]      cookie_data,

  // STATISTICS
  output logic                     count_arm,
  output logic                     count_cancel,
  output logic                     count_refusal
);

  typedef struct packed {
    logic [HANDLE_W-1:0]   handle;
    logic [COOKIE_W-1:0]   cookie;
    logic [DEADLINE_W-1:0] deadline;
    logic [TENANT_W-1:0]   tenant;
    logic [1:0]            op;
  } command_t;

  // Acceptance, west, centre and check registers come ahead of the delay
  // line, and the rsp register after it
  localparam int DELAY = RSP_LATENCY - 4;
  localparam logic [DEADLINE_W-1:0] WINDOW_AHEAD = DEADLINE_W'(1) << 26;

  // SLOT PHASE AND READY
  logic issue_q;
  logic ready_q;
  logic run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      ready_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      issue_q <= !issue_q;
      ready_q <= issue_q && init_done && !bubble;
      run_q <= run_q || ready_q;
    end
  end

  // An accepted command reaches the check register in an issue cycle
  assign issue = issue_q;
  assign cmd_ready = ready_q && rst_sync_n;
  assign tick_run = run_q || ready_q;

  // WEST INPUT REGISTER
  command_t in_cmd;
  logic     in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      in_cmd <= cmd_data[82:0];
    end
  end

  // CENTRE REGISTER
  command_t c_cmd;
  logic     c_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_cmd <= in_cmd;
  end

  // FIRST CHECKS
  logic [TENANT_W-1:0]   c_tenant;
  logic                  c_arm;
  logic                  c_cancel;
  logic [DEADLINE_W-1:0] c_rel;
  logic                  c_past;
  logic                  c_ahead;
  logic [3:0]            c_reason;
  logic [KEY_W-1:0]      c_key;

  assign c_arm = c_cmd.op == OP_ARM;
  assign c_cancel = c_cmd.op == OP_CANCEL;
  assign c_tenant = c_cancel ? c_cmd.handle[11:7] : c_cmd.tenant;
  assign c_rel = c_cmd.deadline - now;
  assign c_past = c_rel[DEADLINE_W-1] || (c_rel == '0);
  assign c_ahead = !c_rel[DEADLINE_W-1] && (c_rel > WINDOW_AHEAD);
  assign c_key = key_flat[c_tenant*KEY_W +: KEY_W];

  always_comb begin
    if (!c_arm && !c_cancel) begin
      c_reason = REFUSE_OPCODE;
    end else if (32'(c_tenant[LOCAL_W-1:0]) >= 32'(TENANTS_PER_PART)) begin
      c_reason = REFUSE_NO_TENANT;
    end else if (c_arm && c_ahead) begin
      c_reason = REFUSE_WINDOW;
    end else if (c_cancel && (c_cmd.handle[6:0] == REFUSED_INDEX)) begin
      c_reason = REFUSE_STALE;
    end else begin
      c_reason = 4'd0;
    end
  end

  // CHECK REGISTER
  logic                  k_valid;
  logic                  k_arm;
  logic [3:0]            k_reason;
  logic [TENANT_W-1:0]   k_tenant;
  logic [DEADLINE_W-1:0] k_deadline;
  logic [26:0]           k_rel;
  logic [KEY_W-1:0]      k_key;
  logic                  k_held;
  logic [INDEX_W-1:0]    k_index;
  logic [GEN_W-1:0]      k_gen;
  logic [COOKIE_W-1:0]   k_cookie;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= c_valid;
    end
  end

  // Past deadlines are stored as now and count as zero ticks ahead
  always_ff @(posedge clk) begin
    k_arm <= c_arm;
    k_reason <= c_reason;
    k_tenant <= c_tenant;
    k_deadline <= c_past ? now : c_cmd.deadline;
    k_rel <= c_past ? 27'd0 : c_rel[26:0];
    k_key <= c_key;
    k_held <= held[c_tenant];
    k_index <= c_cmd.handle[6:0];
    k_gen <= c_cmd.handle[15:12];
    k_cookie <= c_cmd.cookie;
  end

  // ROOT WINDOW CHECK AND ISSUE
  logic [KEY_W:0] k_gap;
  logic           k_far;
  logic [3:0]     k_final;

  assign k_gap = {3'b000, k_rel} - {k_key[KEY_W-1], k_key};
  assign k_far = k_arm && k_held && !k_gap[KEY_W] && (k_gap[KEY_W-1:27] != '0);
  assign k_final = (k_reason == 4'd0 && k_far) ? REFUSE_WINDOW : k_reason;

  assign slot_busy = k_valid && (k_reason == 4'd0);
  assign slot_part = k_tenant[4:3];

  assign op_valid = k_valid && (k_final == 4'd0);
  assign op_part = k_tenant[4:3];
  assign op_code = k_arm ? PART_OP_ARM : PART_OP_CANCEL;
  assign op_tenant = k_tenant[LOCAL_W-1:0];
  assign op_deadline = k_deadline;
  assign op_index = k_index;
  assign op_gen = k_gen;

  // REFUSAL AND COOKIE DELAY
  // Refusals made here wait as long as a partition result, so responses keep
  // command order. The cookie waits for the index that the partition allocates.
  logic [DELAY-1:0]                refuse_line;
  logic [DELAY-1:0][HANDLE_W-1:0]  word_line;
  logic [DELAY-1:0][COOKIE_W-1:0]  cookie_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_line <= '0;
    end else begin
      refuse_line <= {refuse_line[DELAY-2:0], k_valid && (k_final != 4'd0)};
    end
  end

  always_ff @(posedge clk) begin
    word_line <= {word_line[DELAY-2:0], {k_final, k_tenant, REFUSED_INDEX}};
    cookie_line <= {cookie_line[DELAY-2:0], k_cookie};
  end

  // RESPONSE
  logic                res_arm_ok;
  logic                res_cancel_hit;
  logic                res_refused;
  logic [HANDLE_W-1:0] res_word;
  logic                rsp_valid_q;
  logic [15:0]         rsp_data_q;

  assign res_arm_ok = res_valid && (res_code == RES_ARM_OK);
  assign res_cancel_hit = res_valid && (res_code == RES_CANCEL_HIT);
  assign res_refused = res_valid && ((res_code == RES_ARM_FULL) || (res_code == RES_CANCEL_STALE));

  always_comb begin
    if (res_code == RES_ARM_FULL) begin
      res_word = {REFUSE_FULL, res_part, res_tenant, REFUSED_INDEX};
    end else if (res_code == RES_CANCEL_STALE) begin
      res_word = {REFUSE_STALE, res_part, res_tenant, REFUSED_INDEX};
    end else begin
      res_word = {res_gen, res_part, res_tenant, res_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q <= 16'd0;
    end else begin
      rsp_valid_q <= refuse_line[DELAY-1] || res_valid;
      rsp_data_q <= refuse_line[DELAY-1] ? word_line[DELAY-1] : res_word;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;

  assign cookie_valid = res_arm_ok;
  assign cookie_tenant = {res_part, res_tenant};
  assign cookie_index = res_index;
  assign cookie_data = cookie_line[DELAY-1];

  assign count_arm = res_arm_ok;
  assign count_cancel = res_cancel_hit;
  assign count_refusal = refuse_line[DELAY-1] || res_refused;

endmodule
