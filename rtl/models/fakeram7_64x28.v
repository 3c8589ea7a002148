// Simulation model of the fakeram7_64x28 single-port macro, with plain writes.
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0] addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];

  // Read returns the old word on a same-address write, rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
