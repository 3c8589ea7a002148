// Cookie upset of the bench, bound into every fakeram7_2048x39 model.
module fakeram7_2048x39_upset (
  input wire        clk,
  input wire        ce_in,
  input wire        we_in,
  input wire [10:0] addr_in,
  input wire [38:0] wd_in
);

  // The model stores the clean word with a nonblocking write on the same edge, so the upset
  // word is put in its place on the falling edge that follows, before the next read.
  always @(posedge clk) begin
    if (ce_in && we_in && tmr_fault_pkg::cookie_upset_armed &&
        addr_in == tmr_fault_pkg::cookie_upset_address) begin
      automatic logic [10:0] address = addr_in;
      automatic logic [38:0] word = wd_in ^ tmr_fault_pkg::cookie_upset_mask;
      tmr_fault_pkg::cookie_upset_armed = 1'b0;
      @(negedge clk);
      fakeram7_2048x39.mem[address] = word;
    end
  end

endmodule

bind fakeram7_2048x39 fakeram7_2048x39_upset u_upset (.*);
