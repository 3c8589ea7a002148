// Reset synchronizer with release after two flops and assertion at once or at a clock edge.
module tmr_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  // The asynchronous variant's flops are the only asynchronous flops of the design and stay
  // out of scan.
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        meta <= 1'b0;
        stable <= 1'b0;
      end else begin
        meta <= 1'b1;
        stable <= meta;
      end
    end
  end else begin : g_clocked
    always_ff @(posedge clk) begin
      meta <= rst_in_n;
      stable <= meta;
    end
  end

  // Test mode hands reset straight to the pin so ATPG controls it
  assign rst_out_n = scan_mode ? rst_in_n : stable;

endmodule
