# The chip's test controller shifts the chains at 100 MHz, and takes 3 ns of each period on either side
# of the block's ports (ps).
set tester_period 10000
set tester_budget 3000
