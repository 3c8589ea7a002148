// Hsiao (39,32) SEC-DED decoder with single-error correction.
module tmr_secded_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic [1:0]  status
);

  // Same check matrix as the encoder
  localparam logic [223:0] ROW_MASK = {
    32'hFA691A40,
    32'hD5549524,
    32'hACB24C92,
    32'h638E2389,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;
  logic        single_error;

  // SYNDROME
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      syndrome[i] = ^(code[31:0] & ROW_MASK[i*32 +: 32]) ^ code[32 + i];
    end
  end

  // DATA BIT LOCATION
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      flip[j] = 1'b1;
      for (int i = 0; i < 7; i++) begin
        flip[j] = flip[j] & (syndrome[i] == ROW_MASK[i*32 + j]);
      end
    end
  end

  // A one-hot syndrome is an error in a check bit, which leaves the data intact
  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign single_error = check_bit_error || (flip != 32'd0);

  // Status bit 0 is corrected and bit 1 uncorrectable (ECC_CORRECTED, ECC_UNCORRECTABLE)
  assign data = code[31:0] ^ flip;
  assign status = {(syndrome != 7'd0) && !single_error, single_error};

endmodule
