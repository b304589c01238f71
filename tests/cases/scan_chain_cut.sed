# Bad input for the scan shift check: the chain through the sample_valid port register is cut at that
# flop's scan input, which takes a constant 0
/u_engine\.sample_valid_q\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
