/^  \/\/ One register stage carries the reset/,/^  end$/c\
  // One register stage carries the reset to the top logic and to each partition\
  always_ff @(posedge clk) begin\
    core_rst_n <= core_sync_n;\
    part_rst_n <= {PARTS{core_sync_n}};\
  end
