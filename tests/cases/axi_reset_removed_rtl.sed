# Bad input for the four-state check on the RTL: the register port's reset copy takes a constant 0, so
# the register port is never reset
s/rst_regs_q <= axi_reset;/rst_regs_q <= 1'b0;/
