# the first AND2x2 of a netlist of the top turned into an OR2x2, which the equivalence check must fail
0,/^ *AND2x2_ASAP7_75t_L /s/AND2x2_ASAP7_75t_L /OR2x2_ASAP7_75t_L /
