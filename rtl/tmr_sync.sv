// Two-flop synchronizer for a level that crosses into the clk domain.
module tmr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset, so the flops always track the source level.
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta <= data_in;
    stable <= meta;
  end

  assign data_out = stable;

endmodule
