// Per-tenant expiry credits, reloaded from the weights every credit period.
module tmr_credit_gate
  import tmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tick,

  // CONFIGURATION
  input  logic [TENANTS*8-1:0] weight_flat,
  input  logic [TENANTS-1:0]   weight_load,   // weight changed by the image taken last cycle
  input  logic [15:0]          credit_period,

  // GRANTS AND RETURNS
  input  logic                 grant_valid,
  input  logic [TENANT_W-1:0]  grant_tenant,
  input  logic                 void_valid,
  input  logic [TENANT_W-1:0]  void_tenant,

  output logic [TENANTS-1:0]   credit_ok
);

  logic [15:0]                period_count;
  logic [15:0]                period_last;
  logic                       reload;
  logic [TENANTS-1:0][7:0]    credit;
  logic [TENANTS-1:0][7:0]    weight;

  assign weight = weight_flat;

  // CREDIT PERIOD
  assign period_last = (credit_period == 16'd0) ? 16'd0 : credit_period - 16'd1;
  assign reload = tick && (period_count >= period_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= 16'd0;
    end else if (reload) begin
      period_count <= 16'd0;
    end else if (tick) begin
      period_count <= period_count + 16'd1;
    end
  end

  // CREDIT COUNTERS
  logic [TENANTS-1:0][7:0] credit_next;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      logic take;
      logic give;
      take = grant_valid && (grant_tenant == TENANT_W'(t)) && (weight[t] != 8'd0);
      give = void_valid && (void_tenant == TENANT_W'(t)) && (credit[t] < weight[t]);
      if (reload || weight_load[t]) begin
        credit_next[t] = take ? weight[t] - 8'd1 : weight[t];
      end else if (take && (credit[t] != 8'd0)) begin
        credit_next[t] = credit[t] - 8'd1;
      end else if (give) begin
        credit_next[t] = credit[t] + 8'd1;
      end else begin
        credit_next[t] = credit[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // Registered from the counters, so that the mask and the grant stage start
  // from flops and no grant path runs on into them. The flag trails its
  // counter by a cycle, which a granted tenant spends in flight anyway.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      if (!rst_n) begin
        credit_ok[t] <= 1'b1;
      end else begin
        credit_ok[t] <= (weight[t] == 8'd0) || (credit[t] != 8'd0);
      end
    end
  end

endmodule
