// Tick prescaler and the 28-bit tick counter.
module tmr_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,          // high from the cycle after cmd_ready first rises
  input  logic        tick_enable,
  input  logic [15:0] tick_div,
  output logic [27:0] now,
  output logic        tick          // now advances at the end of this cycle
);

  logic [15:0] prescale;
  logic [15:0] div_last;
  logic [15:0] div_limit;
  logic        div_changed;

  assign div_limit = (tick_div == 16'd0) ? 16'd0 : tick_div - 16'd1;
  assign div_changed = tick_div != div_last;
  assign tick = run && tick_enable && !div_changed && (prescale == div_limit);

  // PRESCALER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= 16'd0;
      div_last <= 16'd1;
    end else begin
      div_last <= tick_div;
      if (!run || div_changed || tick) begin
        prescale <= 16'd0;
      end else if (tick_enable) begin
        prescale <= prescale + 16'd1;
      end
    end
  end

  // TICK COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 28'd0;
    end else if (tick) begin
      now <= now + 28'd1;
    end
  end

endmodule
