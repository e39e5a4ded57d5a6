# The first two-input AND of the slice's netlist becomes an OR of the same
# threshold and pins (A, B, Y). Which logic it hits follows the netlist's order.
0,/^\( *\)AND2x2_ASAP7_75t_\(R\|L\|SL\) /s//\1OR2x2_ASAP7_75t_\2 /
