// Leading-zero count of a vector whose width is a power of two.
module tmr_lzc #(
  parameter int WIDTH = 128,
  localparam int COUNT_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   value,
  output logic [COUNT_W-1:0] count,
  output logic               all_zero
);

  // Layered 2:1 selection after the forum thread "RTL Hardware design issue: Count Leading
  // Zeros CLZ": each layer tests whether the upper half is all zero, that test is one bit of
  // the count, and the half that holds the first one passes on. Only the kept half is carried,
  // because the normalized value is not needed.
  logic [WIDTH-1:0] layer [COUNT_W+1];

  assign layer[0] = value;

  for (genvar j = 0; j < COUNT_W; j++) begin : g_layer
    localparam int HALF = WIDTH >> (j + 1);

    assign count[COUNT_W-1-j] = ~|layer[j][2*HALF-1:HALF];
    assign layer[j+1][HALF-1:0] = count[COUNT_W-1-j] ? layer[j][HALF-1:0] : layer[j][2*HALF-1:HALF];
    assign layer[j+1][WIDTH-1:HALF] = '0;
  end

  assign all_zero = ~layer[COUNT_W][0];

endmodule
