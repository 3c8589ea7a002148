// Tick prescaler and the 28-bit tick counter.
module tmr_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_next,     // high from the cycle in which cmd_ready first rises
  input  logic        tick_enable,
  input  logic [15:0] tick_div,
  output logic [27:0] now,
  output logic [27:0] now_next,     // tick value of the next cycle
  output logic        tick          // now advances at the end of this cycle
);

  // The tick decision is made a cycle ahead and registered, because every
  // key in the min-tree starts from now_next. The configuration is taken
  // into that decision, so a new image reaches the prescaler a cycle late.
  logic        run;
  logic        enable_q;
  logic [15:0] div_q;
  logic        div_changed_q;
  logic [15:0] prescale;
  logic [15:0] prescale_next;
  logic [15:0] limit_next;
  logic        tick_q;
  logic [27:0] now_plus;

  assign tick = tick_q;

  // PRESCALER
  always_comb begin
    if (!run || div_changed_q || tick_q) begin
      prescale_next = 16'd0;
    end else if (enable_q) begin
      prescale_next = prescale + 16'd1;
    end else begin
      prescale_next = prescale;
    end
  end

  assign limit_next = (tick_div == 16'd0) ? 16'd0 : tick_div - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      enable_q <= 1'b1;
      div_q <= 16'd1;
      div_changed_q <= 1'b0;
      prescale <= 16'd0;
      tick_q <= 1'b0;
    end else begin
      run <= run_next;
      enable_q <= tick_enable;
      div_q <= tick_div;
      div_changed_q <= tick_div != div_q;
      prescale <= prescale_next;
      tick_q <= run_next && tick_enable && (tick_div == div_q) && (prescale_next == limit_next);
    end
  end

  // TICK COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 28'd0;
      now_plus <= 28'd1;
    end else if (tick_q) begin
      now <= now_plus;
      now_plus <= now_plus + 28'd1;
    end
  end

  assign now_next = tick_q ? now_plus : now;

endmodule
