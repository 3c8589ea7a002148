// Single-port SRAM of 64 words by 56 bits on two fakeram7_64x28 macros side by side.
module tmr_sram_64x56 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [55:0] write_data,
  output logic [55:0] read_data
);

  fakeram7_64x28 u_macro_low (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[27:0]),
    .rd_out  (read_data[27:0])
  );

  fakeram7_64x28 u_macro_high (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[55:28]),
    .rd_out  (read_data[55:28])
  );

endmodule
