// Reset synchronizer with asynchronous assertion and synchronous release.
module tmr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // These are the only asynchronous flops of the design and stay out of scan.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test mode hands reset straight to the pin so ATPG controls it
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
