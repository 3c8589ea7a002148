# reset of the slot phase flop lost
s/^\( *\)issue_q <= 1'b0;/\1issue_q <= issue_q;/
