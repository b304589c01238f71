# Routing
source flow/setup.tcl
load_stage 13_cts 1
set_wire_rc -clock -layer M5

# Global routes
global_route -congestion_report_file $build/reports/14_congestion.rpt
estimate_parasitics -global_routing
report_stage 14_global_route

# SRAM clock arrival, again on global-route wires
# The clock-tree stage chose each SRAM's tap from placement estimates, which can be off by over 20 ps
# on a long data wire. An SRAM whose input hold has fallen under the target climbs further before hold
# repair sees it.
source flow/sram_clocks.tcl
global_route -start_incremental
climb_sram_taps route 10 60 {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -end_incremental
estimate_parasitics -global_routing

# Repair on global-route wires
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 7 {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Detailed routes
detailed_route -output_drc $build/reports/14_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

save_stage 14_route
