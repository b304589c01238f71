# Routing
source flow/setup.tcl
load_stage 13_cts 1
set_wire_rc -clock -layer M5

# Global routes, and repair on their wires
global_route -congestion_report_file $build/reports/14_congestion.rpt
estimate_parasitics -global_routing
report_stage 14_global_route
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Detailed routes
detailed_route -output_drc $build/reports/14_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

save_stage 14_route
