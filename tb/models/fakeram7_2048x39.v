// Model of the fakeram7_2048x39 macro with plain writes and a one-shot upset of a stored word.
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg [38:0] mem [0:2047];

  // A read during a write to the same word returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in && tmr_fault_pkg::cookie_upset_armed && addr_in == tmr_fault_pkg::cookie_upset_address) begin
        mem[addr_in] <= wd_in ^ tmr_fault_pkg::cookie_upset_mask;
        tmr_fault_pkg::cookie_upset_armed = 1'b0;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
