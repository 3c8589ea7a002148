// Proof harness of the saturating due key of one tenant in the min-tree.
module tmr_key_unit_check
  import tmr_pkg::*;
(
  input logic                  clk,
  input logic                  tick,          // the tick counter advances at the end of this cycle
  input logic                  root_held,
  input logic [DEADLINE_W-1:0] root_deadline,
  input logic                  root_is_arm    // a changed root is a new arm ahead of the old root
);

  localparam int TRUE_W = 32;
  localparam logic signed [TRUE_W-1:0] AHEAD_MAX = 32'sd1 <<< 26;
  localparam logic signed [TRUE_W-1:0] SUCCESSOR_SPAN = 32'sd1 <<< 27;
  localparam logic signed [TRUE_W-1:0] FLOOR = -(32'sd1 <<< 28);
  localparam logic [KEY_W-1:0] KEY_FLOOR = {1'b1, {(KEY_W-1){1'b0}}};

  // An arm is clamped to the tick value at its window check and reaches the
  // root bus a few cycles later, so it may trail now by those few ticks. The
  // bound below is far wider than that pipeline and still proves.
  localparam logic signed [TRUE_W-1:0] ARM_LAG = 32'sd1 <<< 26;

  // RESET
  // The first cycle resets the unit; properties are checked once its two
  // candidate stages hold values formed after the reset.
  logic [1:0] steps = 2'd0;
  logic       rst_n;

  assign rst_n = steps != 2'd0;

  always_ff @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  // TICK COUNTER
  // The counter starts anywhere, so every wrap point of the 28-bit value is covered.
  logic [DEADLINE_W-1:0] now;
  logic [DEADLINE_W-1:0] now_next;

  assign now_next = now + DEADLINE_W'(tick);

  always_ff @(posedge clk) begin
    now <= now_next;
  end

  // UNIT UNDER PROOF
  // Tenant 0 is driven; every other tenant is held empty, so partition 0's
  // best candidate is valid exactly when tenant 0 is eligible.
  logic [TENANTS*DEADLINE_W-1:0] bus_deadline;
  logic [TENANTS-1:0]            bus_held;
  logic [TENANTS*KEY_W-1:0]      key_flat;
  logic [TENANTS-1:0]            held;
  logic [2*PARTS-1:0]            cand_valid;
  logic [2*PARTS*LOCAL_W-1:0]    cand_tenant;
  logic [2*PARTS*KEY_W-1:0]      cand_key;
  logic [DEADLINE_W-1:0]         cand_now;

  assign bus_deadline = {{((TENANTS-1)*DEADLINE_W){1'b0}}, root_deadline};
  assign bus_held = {{(TENANTS-1){1'b0}}, root_held};

  tmr_min_tree u_min_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .now          (now),
    .now_next     (now_next),
    .bus_deadline (bus_deadline),
    .bus_live     (bus_held),
    .bus_held     (bus_held),
    .credit_ok    ({TENANTS{1'b1}}),
    .pop_mask     ({TENANTS{1'b0}}),
    .key_flat     (key_flat),
    .held         (held),
    .cand_valid   (cand_valid),
    .cand_tenant  (cand_tenant),
    .cand_key     (cand_key),
    .cand_now     (cand_now)
  );

  // TRUE KEY
  // true_key is the unbounded root - now of the root seen in the previous
  // cycle, against this cycle's tick value, as key_q holds it. It is tracked
  // until it reaches -2^28, after which the tenant counts as saturated until
  // its heap empties.
  logic                    held_q;
  logic [DEADLINE_W-1:0]   deadline_q;
  logic signed [TRUE_W-1:0] true_key;
  logic                    saturated;
  logic [DEADLINE_W-1:0]   ahead;
  logic [DEADLINE_W-1:0]   root_step;
  logic signed [TRUE_W-1:0] ahead_key;
  logic signed [TRUE_W-1:0] aged_key;
  logic signed [TRUE_W-1:0] true_key_next;
  logic                    saturated_next;

  assign ahead = root_deadline - now_next;
  assign root_step = root_deadline - deadline_q;
  assign ahead_key = TRUE_W'($signed(ahead));
  assign aged_key = true_key - TRUE_W'(tick);

  always_comb begin
    true_key_next = '0;
    saturated_next = 1'b0;
    if (root_held && !held_q) begin
      true_key_next = ahead_key;
    end else if (root_held && saturated) begin
      true_key_next = true_key;
      saturated_next = 1'b1;
    end else if (root_held && root_is_arm) begin
      true_key_next = ahead_key;
    end else if (root_held) begin
      true_key_next = aged_key + TRUE_W'(root_step);
    end
    if (root_held && true_key_next <= FLOOR) begin
      saturated_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      true_key <= '0;
      saturated <= 1'b0;
    end else begin
      held_q <= root_held;
      true_key <= true_key_next;
      saturated <= saturated_next;
    end
    deadline_q <= root_deadline;
  end

  // PARTITION GUARANTEES
  // Every entry was armed at most 2^26 ticks ahead of the tick counter, which
  // only moves forward. A root that follows a held root is a later entry
  // within 2^27 ticks of it, or an arm that lands ahead of it.
  always_comb begin
    if (rst_n && root_held && !saturated) begin
      assume (true_key_next <= AHEAD_MAX);
      if (held_q && root_is_arm) begin
        assume (true_key_next < aged_key);
        assume (true_key_next >= -ARM_LAG);
      end
      if (held_q && !root_is_arm) begin
        assume (root_step < DEADLINE_W'(SUCCESSOR_SPAN));
      end
    end
  end

  // CANDIDATE PIPELINE
  // The best candidate of partition 0 leaves two cycles after the key.
  logic [1:0]               expect_held;
  logic [1:0]               expect_saturated;
  logic signed [TRUE_W-1:0] expect_key [2];

  always_ff @(posedge clk) begin
    expect_held <= {expect_held[0], held_q};
    expect_saturated <= {expect_saturated[0], saturated};
    expect_key[0] <= true_key;
    expect_key[1] <= expect_key[0];
  end

  logic signed [TRUE_W-1:0] due_key;
  logic                     due_held;
  logic                     due_saturated;

  assign due_key = expect_key[1];
  assign due_held = expect_held[1];
  assign due_saturated = expect_saturated[1];

  // PROPERTIES
  always_comb begin
    if (steps == 2'd3) begin
      // key register against the true key
      assert (held[0] == held_q);
      assert (held[TENANTS-1:1] == '0);
      if (!held_q) begin
        assert (key_flat[KEY_W-1:0] == '0);
      end else if (saturated) begin
        assert (key_flat[KEY_W-1:0] == KEY_FLOOR);
      end else begin
        assert (true_key > FLOOR && true_key <= AHEAD_MAX);
        assert (key_flat[KEY_W-1:0] == KEY_W'(true_key));
      end

      // due decision at the candidate output
      if (due_held && !due_saturated && due_key <= 0) begin
        assert (cand_valid[0]);
      end
      if (due_held && !due_saturated && due_key > 0) begin
        assert (!cand_valid[0]);
      end
      if (due_held && due_saturated) begin
        assert (cand_valid[0]);
      end
      if (!due_held) begin
        assert (!cand_valid[0]);
      end
      if (cand_valid[0]) begin
        assert (cand_tenant[LOCAL_W-1:0] == '0);
      end
      assert (cand_valid[2*PARTS-1:1] == '0);
    end
  end

  // REACHABILITY
  // The proof is only as good as its guarantees: each case below must be
  // reachable under them.
  always_comb begin
    if (steps == 2'd3) begin
      cover (cand_valid[0] && due_key < -(32'sd1 <<< 27));
      cover (cand_valid[0] && due_key == 0);
      cover (!cand_valid[0] && due_held && due_key == 1);
      cover (held_q && root_held && root_is_arm && root_deadline != deadline_q);
      cover (held_q && root_held && !root_is_arm && root_step == DEADLINE_W'(SUCCESSOR_SPAN - 1));
      cover (held_q && !saturated && true_key < -(32'sd1 <<< 27) && root_held && !root_is_arm && root_step != 0);
    end
  end

endmodule
