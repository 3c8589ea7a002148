# second chain listed one flop longer than it is
!/^#/ && ++chain == 2 { $3 = $3 + 1 }
{ print }
