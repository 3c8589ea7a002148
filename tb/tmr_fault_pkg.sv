package tmr_fault_pkg;

  // COOKIE TABLE UPSET
  // The next write to this word of either cookie macro stores its code with the mask's bits
  // inverted, after which the upset disarms itself.
  bit          cookie_upset_armed = 1'b0;
  logic [10:0] cookie_upset_address = '0;
  logic [38:0] cookie_upset_mask = '0;

endpackage
