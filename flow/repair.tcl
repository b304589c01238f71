# Repair after global placement
source flow/setup.tcl
load_stage 10_stitch
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every port that switches and the logic behind it.
buffer_ports -inputs -outputs

# Slew, load and fanout first, then setup on the placed wires
repair_design
repair_timing -setup -setup_margin 10

report_stage 11_repair
save_stage 11_repair
