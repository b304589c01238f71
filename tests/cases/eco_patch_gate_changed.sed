# Bad input for the ECO patch: the new netlist's first MAJx2 of LVT becomes an AND3x1, in a cone that the change does not reach
0,/^ *MAJx2_ASAP7_75t_L /s/MAJx2_ASAP7_75t_L /AND3x1_ASAP7_75t_L /
