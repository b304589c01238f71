# A stage's netlist, for the simulation that gives the power report its activity
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
