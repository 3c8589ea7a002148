// Root registers, saturating due keys and the per-partition best and runner-up search.
module tmr_min_tree
  import tmr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [DEADLINE_W-1:0]         now,
  input  logic [DEADLINE_W-1:0]         now_next,

  // ROOT BUSES, global tenant order
  input  logic [TENANTS*DEADLINE_W-1:0] bus_deadline,
  input  logic [TENANTS-1:0]            bus_live,
  input  logic [TENANTS-1:0]            bus_held,

  // MASK
  input  logic [TENANTS-1:0]            credit_ok,
  input  logic [TENANTS-1:0]            pop_mask,

  // KEYS FOR THE ARM WINDOW CHECK
  output logic [TENANTS*KEY_W-1:0]      key_flat,
  output logic [TENANTS-1:0]            held,

  // CANDIDATES, 2p is the best of partition p and 2p+1 its runner-up
  output logic [2*PARTS-1:0]            cand_valid,
  output logic [2*PARTS*LOCAL_W-1:0]    cand_tenant,
  output logic [2*PARTS*KEY_W-1:0]      cand_key,
  output logic [DEADLINE_W-1:0]         cand_now       // tick value the keys were formed against
);

  typedef struct packed {
    logic                  valid;
    logic [LOCAL_W-1:0]    tenant;
    logic [KEY_W-1:0]      key;
  } cand_t;

  localparam int SLOTS = 1 << LOCAL_W;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic earlier(cand_t a, cand_t b);
    earlier = a.valid && (!b.valid || ($signed(a.key) < $signed(b.key)));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Best two of two sorted pairs
  function automatic cand_t [1:0] merge(cand_t [1:0] a, cand_t [1:0] b);
    if (earlier(b[0], a[0])) begin
      merge[0] = b[0];
      merge[1] = earlier(b[1], a[0]) ? b[1] : a[0];
    end else begin
      merge[0] = a[0];
      merge[1] = earlier(b[0], a[1]) ? b[0] : a[1];
    end
  endfunction

  logic [TENANTS-1:0][KEY_W-1:0]      key_q;
  logic [TENANTS-1:0][KEY_W-1:0]      key_next;
  logic [TENANTS-1:0]    live_q;
  logic [TENANTS-1:0]    held_q;
  logic [TENANTS-1:0]    eligible;

  // KEY UPDATE
  // The key root - now is rebuilt each cycle from the 28-bit difference of
  // the root and the next tick value, with one subtractor per tenant. A key
  // that passes -2^27 keeps its top bit set, so that an old root never
  // reads as a future one, and a key that reaches -2^28 stays there. A root
  // that changes under that floor keeps the floor, which is still due.
  // A due key turns into a difference of 2^27 - 1 only by that wrap, since
  // no root lies more than 2^26 ticks ahead, so no root register is kept.
  localparam logic [KEY_W-1:0] KEY_FLOOR = {1'b1, {(KEY_W-1){1'b0}}};

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      logic [DEADLINE_W-1:0] bus_root;
      logic [DEADLINE_W-1:0] ahead;
      logic                  deep;
      bus_root = bus_deadline[t*DEADLINE_W +: DEADLINE_W];
      ahead = bus_root - now_next;
      deep = key_q[t][KEY_W-1:KEY_W-2] == 2'b10;
      if (!bus_held[t]) begin
        key_next[t] = '0;
      end else if (!held_q[t]) begin
        key_next[t] = {ahead[DEADLINE_W-1], ahead};
      end else if (key_q[t] == KEY_FLOOR) begin
        key_next[t] = KEY_FLOOR;
      end else if (deep || (key_q[t][KEY_W-1] && (ahead[DEADLINE_W-1:DEADLINE_W-3] == 3'b011))) begin
        key_next[t] = {1'b1, ahead};
      end else begin
        key_next[t] = {ahead[DEADLINE_W-1], ahead};
      end
    end
  end

  // ROOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      held_q <= '0;
      for (int t = 0; t < TENANTS; t++) begin
        key_q[t] <= '0;
      end
    end else begin
      live_q <= bus_live;
      held_q <= bus_held;
      for (int t = 0; t < TENANTS; t++) begin
        key_q[t] <= key_next[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      key_flat[t*KEY_W +: KEY_W] = key_q[t];
    end
  end

  assign held = held_q;

  // ELIGIBILITY
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      eligible[t] = live_q[t] && held_q[t] && (key_q[t][KEY_W-1] || (key_q[t] == '0)) && credit_ok[t] && !pop_mask[t];
    end
  end

  // FIRST STAGE: sorted pairs merged into the best two of each quad
  cand_t [2*PARTS-1:0][1:0] quad_d;
  cand_t [2*PARTS-1:0][1:0] quad_q;

  always_comb begin
    for (int q = 0; q < 2*PARTS; q++) begin
      cand_t [1:0][1:0] pair;
      for (int h = 0; h < 2; h++) begin
        cand_t a;
        cand_t b;
        int    ta;
        int    tb;
        ta = q*4 + h*2;
        tb = ta + 1;
        a.valid = eligible[ta];
        a.tenant = LOCAL_W'(ta % SLOTS);
        a.key = key_q[ta];
        b.valid = eligible[tb];
        b.tenant = LOCAL_W'(tb % SLOTS);
        b.key = key_q[tb];
        pair[h][0] = earlier(b, a) ? b : a;
        pair[h][1] = earlier(b, a) ? a : b;
      end
      quad_d[q] = merge(pair[0], pair[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2*PARTS; q++) begin
      if (!rst_n) begin
        quad_q[q] <= '0;
      end else begin
        quad_q[q] <= quad_d[q];
      end
    end
  end

  // SECOND STAGE: best two of each partition
  cand_t [PARTS-1:0][1:0] best_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!rst_n) begin
        best_q[p] <= '0;
      end else begin
        best_q[p] <= merge(quad_q[2*p], quad_q[2*p + 1]);
      end
    end
  end

  // The grant stage rebuilds a candidate's root deadline as cand_now + key
  logic [DEADLINE_W-1:0] quad_now;

  always_ff @(posedge clk) begin
    quad_now <= now;
    cand_now <= quad_now;
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int r = 0; r < 2; r++) begin
        cand_valid[2*p + r] = best_q[p][r].valid;
        cand_tenant[(2*p + r)*LOCAL_W +: LOCAL_W] = best_q[p][r].tenant;
        cand_key[(2*p + r)*KEY_W +: KEY_W] = best_q[p][r].key;
      end
    end
  end

endmodule
