// Hsiao (39,32) SEC-DED encoder for cookie words.
module tmr_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Row i lists the data bits covered by check bit i. The 32 columns are
  // the weight-3 codes of 7 bits less {0,1,2}, {3,4,5} and {0,1,6}, which
  // keeps every row at 13 or 14 bits.
  localparam logic [223:0] ROW_MASK = {
    32'hFA691A40,
    32'hD5549524,
    32'hACB24C92,
    32'h638E2389,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  logic [6:0] check;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & ROW_MASK[i*32 +: 32]);
    end
  end

  assign code = {check, data};

endmodule
