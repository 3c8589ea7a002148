# floor no longer held
s/end else if (key_q == KEY_FLOOR) begin/end else if (1'b0) begin/
