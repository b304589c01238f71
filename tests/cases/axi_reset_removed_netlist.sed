# Bad input for the four-state check on the netlist: the register port's reset copy takes a constant 0
# at its data pin, so the register port is never reset
/ \\rst_regs_q\$_DFF_P_ /,/;/s/\.D([^)]*)/.D(1'b0)/
