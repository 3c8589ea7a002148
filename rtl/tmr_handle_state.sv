// Per-index state of every tenant: free and live bitmaps, free-index search and generations.
module tmr_handle_state
  import tmr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  init,
  input  logic [5:0]                            init_address,

  // LOOKUPS
  input  logic [LOCAL_W-1:0]                    lookup_tenant,
  input  logic [INDEX_W-1:0]                    lookup_index,
  output logic [INDEX_W-1:0]                    free_index,       // lowest free index of lookup_tenant
  output logic                                  tenant_full,
  output logic                                  index_live,       // lookup_index holds a live timer
  input  logic [TENANTS_PER_PART*INDEX_W-1:0]   root_index,
  output logic [TENANTS_PER_PART-1:0]           root_index_live,

  // STATE UPDATE, one index per cycle
  input  logic                                  update_valid,
  input  logic [LOCAL_W-1:0]                    update_tenant,
  input  logic [INDEX_W-1:0]                    update_index,
  input  logic                                  update_free,
  input  logic                                  update_live,

  // GENERATION READ, data in the next cycle
  input  logic                                  gen_read,
  input  logic [LOCAL_W-1:0]                    gen_read_tenant,
  input  logic [INDEX_W-1:0]                    gen_read_index,
  output logic [GEN_W-1:0]                      gen_read_data,

  // GENERATION WRITE
  input  logic                                  gen_write,
  input  logic [LOCAL_W-1:0]                    gen_write_tenant,
  input  logic [INDEX_W-1:0]                    gen_write_index,
  input  logic [GEN_W-1:0]                      gen_write_value
);

  localparam int TENANT_SLOTS = 1 << LOCAL_W;
  localparam int INDEX_SLOTS = 1 << INDEX_W;
  localparam int GENS_PER_WORD = 64 / GEN_W;
  localparam int SUB_W = $clog2(GENS_PER_WORD);

  // BITMAPS
  // Index 127 marks refusals and is never allocated, so it has no flops and reads as taken.
  logic [TIMERS_PER_TENANT-1:0] free_bits [TENANT_SLOTS];
  logic [TIMERS_PER_TENANT-1:0] live_bits [TENANT_SLOTS];
  logic [TIMERS_PER_TENANT-1:0] update_select;

  for (genvar i = 0; i < TIMERS_PER_TENANT; i++) begin : g_select
    assign update_select[i] = update_index == INDEX_W'(i);
  end

  for (genvar t = 0; t < TENANT_SLOTS; t++) begin : g_tenant
    if (t < TENANTS_PER_PART) begin : g_used
      logic                         bitmap_clk;
      logic [TIMERS_PER_TENANT-1:0] free_q;
      logic [TIMERS_PER_TENANT-1:0] live_q;

      tmr_clock_gate u_bitmap_gate (
        .clk         (clk),
        .enable      (!rst_n || (update_valid && update_tenant == LOCAL_W'(t))),
        .test_enable (scan_en),
        .gated_clk   (bitmap_clk)
      );

      always_ff @(posedge bitmap_clk) begin
        if (!rst_n) begin
          free_q <= '1;
          live_q <= '0;
        end else begin
          for (int i = 0; i < TIMERS_PER_TENANT; i++) begin
            if (update_select[i]) begin
              free_q[i] <= update_free;
              live_q[i] <= update_live;
            end
          end
        end
      end

      assign free_bits[t] = free_q;
      assign live_bits[t] = live_q;
    end else begin : g_unused
      assign free_bits[t] = '0;
      assign live_bits[t] = '0;
    end
  end

  // FREE-INDEX SEARCH
  // Index 0 goes to the most significant bit, so the leading-zero count is the lowest free index.
  logic [TIMERS_PER_TENANT-1:0] lookup_free;
  logic [INDEX_SLOTS-1:0]       search_value;

  assign lookup_free = free_bits[lookup_tenant];

  for (genvar i = 0; i < INDEX_SLOTS; i++) begin : g_search
    if (i < TIMERS_PER_TENANT) begin : g_timer
      assign search_value[INDEX_SLOTS-1-i] = lookup_free[i];
    end else begin : g_refused
      assign search_value[INDEX_SLOTS-1-i] = 1'b0;
    end
  end

  tmr_lzc #(
    .WIDTH (INDEX_SLOTS)
  ) u_free_search (
    .value    (search_value),
    .count    (free_index),
    .all_zero (tenant_full)
  );

  // LIVE LOOKUPS
  logic [INDEX_SLOTS-1:0] lookup_live;

  assign lookup_live = {1'b0, live_bits[lookup_tenant]};
  assign index_live = lookup_live[lookup_index];

  for (genvar t = 0; t < TENANTS_PER_PART; t++) begin : g_root
    logic [INDEX_SLOTS-1:0] tenant_live;

    assign tenant_live = {1'b0, live_bits[t]};
    assign root_index_live[t] = tenant_live[root_index[t*INDEX_W +: INDEX_W]];
  end

  // GENERATIONS
  // One word holds the generations of 16 indices of one tenant, so a write uses the mask and
  // never reads the word first.
  logic [SUB_W-1:0] read_sub_q;
  logic             rf_write_enable;
  logic [5:0]       rf_write_address;
  logic [63:0]      rf_write_data;
  logic [63:0]      rf_write_mask;
  logic [63:0]      rf_read_data;

  always_ff @(posedge clk) begin
    if (gen_read) begin
      read_sub_q <= gen_read_index[SUB_W-1:0];
    end
  end

  assign rf_write_enable = init || gen_write;
  assign rf_write_address = init ? init_address : {gen_write_tenant, gen_write_index[INDEX_W-1:SUB_W]};
  assign rf_write_data = init ? '0 : {GENS_PER_WORD{gen_write_value}};
  assign rf_write_mask = init ? '1 : 64'({GEN_W{1'b1}}) << (GEN_W * gen_write_index[SUB_W-1:0]);

  tmr_rf_64x64 u_generations (
    .clk           (clk),
    .read_enable   (gen_read),
    .read_address  ({gen_read_tenant, gen_read_index[INDEX_W-1:SUB_W]}),
    .read_data     (rf_read_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask)
  );

  assign gen_read_data = rf_read_data[GEN_W*read_sub_q +: GEN_W];

endmodule
