# Bad input for the equivalence check: the netlist's first AND2x2 of RVT becomes an OR2x2
0,/^ *AND2x2_ASAP7_75t_R /s/AND2x2_ASAP7_75t_R /OR2x2_ASAP7_75t_R /
