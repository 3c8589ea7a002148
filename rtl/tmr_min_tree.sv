// Saturating due keys of the tenant roots and the per-partition best and runner-up search.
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
  localparam logic [KEY_W-1:0] KEY_FLOOR = {1'b1, {(KEY_W-1){1'b0}}};

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic earlier(cand_t a, cand_t b);
    earlier = a.valid && (!b.valid || ($signed(a.key) < $signed(b.key)));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [TENANTS-1:0] live_q;
  logic [TENANTS-1:0] held_q;
  logic [TENANTS-1:0] eligible;
  cand_t [TENANTS-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      held_q <= '0;
    end else begin
      live_q <= bus_live;
      held_q <= bus_held;
    end
  end

  assign held = held_q;

  // KEYS
  // The key root - now is rebuilt each cycle from the 28-bit difference of
  // the root and the next tick value, with one subtractor per tenant. A key
  // that passes -2^27 keeps its top bit set, so that an old root never
  // reads as a future one, and a key that reaches -2^28 stays there. A root
  // that changes under that floor keeps the floor, which is still due.
  // A due key turns into a difference of 2^27 - 1 only by that wrap, since
  // no root lies more than 2^26 ticks ahead, so no root register is kept.
  for (genvar t = 0; t < TENANTS; t++) begin : g_key
    logic [DEADLINE_W-1:0] ahead;
    logic                  deep;
    logic                  wrap;
    logic [KEY_W-1:0]      key_next;
    logic [KEY_W-1:0]      key_q;

    assign ahead = bus_deadline[t*DEADLINE_W +: DEADLINE_W] - now_next;
    assign deep = key_q[KEY_W-1:KEY_W-2] == 2'b10;
    assign wrap = key_q[KEY_W-1] && (ahead[DEADLINE_W-1:DEADLINE_W-3] == 3'b011);

    always_comb begin
      if (!bus_held[t]) begin
        key_next = '0;
      end else if (!held_q[t]) begin
        key_next = {ahead[DEADLINE_W-1], ahead};
      end else if (key_q == KEY_FLOOR) begin
        key_next = KEY_FLOOR;
      end else if (deep || wrap) begin
        key_next = {1'b1, ahead};
      end else begin
        key_next = {ahead[DEADLINE_W-1], ahead};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_q <= '0;
      end else begin
        key_q <= key_next;
      end
    end

    assign key_flat[t*KEY_W +: KEY_W] = key_q;

    // ELIGIBILITY
    assign eligible[t] = live_q[t] && held_q[t] && (key_q[KEY_W-1] || (key_q == '0)) && credit_ok[t] && !pop_mask[t];
    assign entry[t] = {eligible[t], LOCAL_W'(t % SLOTS), key_q};
  end

  // FIRST STAGE: sorted pairs merged into the best two of each quad
  cand_t [2*PARTS-1:0] quad_first;
  cand_t [2*PARTS-1:0] quad_second;

  for (genvar q = 0; q < 2*PARTS; q++) begin : g_quad
    cand_t low_a;
    cand_t high_a;
    cand_t low_b;
    cand_t high_b;
    logic  swap_a;
    logic  swap_b;
    logic  b_first;
    cand_t first;
    cand_t second;

    assign swap_a = earlier(entry[4*q + 1], entry[4*q]);
    assign swap_b = earlier(entry[4*q + 3], entry[4*q + 2]);
    assign low_a = swap_a ? entry[4*q + 1] : entry[4*q];
    assign high_a = swap_a ? entry[4*q] : entry[4*q + 1];
    assign low_b = swap_b ? entry[4*q + 3] : entry[4*q + 2];
    assign high_b = swap_b ? entry[4*q + 2] : entry[4*q + 3];

    assign b_first = earlier(low_b, low_a);
    assign first = b_first ? low_b : low_a;
    assign second = b_first ? (earlier(high_b, low_a) ? high_b : low_a) : (earlier(low_b, high_a) ? low_b : high_a);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quad_first[q] <= '0;
        quad_second[q] <= '0;
      end else begin
        quad_first[q] <= first;
        quad_second[q] <= second;
      end
    end
  end

  // SECOND STAGE: best two of each partition
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic  b_first;
    cand_t first;
    cand_t second;
    cand_t best_q;
    cand_t next_q;

    assign b_first = earlier(quad_first[2*p + 1], quad_first[2*p]);
    assign first = b_first ? quad_first[2*p + 1] : quad_first[2*p];
    assign second = b_first ? (earlier(quad_second[2*p + 1], quad_first[2*p]) ? quad_second[2*p + 1] : quad_first[2*p])
                            : (earlier(quad_first[2*p + 1], quad_second[2*p]) ? quad_first[2*p + 1] : quad_second[2*p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        best_q <= '0;
        next_q <= '0;
      end else begin
        best_q <= first;
        next_q <= second;
      end
    end

    assign cand_valid[2*p] = best_q.valid;
    assign cand_valid[2*p + 1] = next_q.valid;
    assign cand_tenant[2*p*LOCAL_W +: LOCAL_W] = best_q.tenant;
    assign cand_tenant[(2*p + 1)*LOCAL_W +: LOCAL_W] = next_q.tenant;
    assign cand_key[2*p*KEY_W +: KEY_W] = best_q.key;
    assign cand_key[(2*p + 1)*KEY_W +: KEY_W] = next_q.key;
  end

  // The grant stage rebuilds a candidate's root deadline as cand_now + key
  logic [DEADLINE_W-1:0] quad_now;

  always_ff @(posedge clk) begin
    quad_now <= now;
    cand_now <= quad_now;
  end

endmodule
