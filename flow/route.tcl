# Routing
source flow/setup.tcl
load_stage 13_cts 1 placement

# Global routes
global_route -congestion_report_file $build/reports/14_congestion.rpt
clock_measure::estimate global_routing
read_port_constraints constraints/balsas_mod.sdc
report_stage 14_global_route
source flow/port_clocks.tcl
clock_balance_figures "route: global routes" [clock_arrivals] 15

# SRAM clock arrival, again on global-route wires
# The clock-tree stage chose each SRAM's tap from placement estimates, which can be off by over 20 ps
# on a long data wire. An SRAM whose input hold has fallen under the target climbs further before hold
# repair sees it, and the trunk nets that take new taps get their drivers sized as at the clock-tree
# stage (flow/sram_clocks.tcl).
source flow/sram_clocks.tcl
set update {
    global_route -end_incremental
    clock_measure::estimate global_routing
    global_route -start_incremental
}
set before_climb [clock_arrivals]
set taps_before [tap_nets]
global_route -start_incremental
climb_sram_taps route 10 60 $update
restore_tapped_nets route $before_climb $taps_before $update
global_route -end_incremental
clock_measure::estimate global_routing
read_port_constraints constraints/balsas_mod.sdc

# Repair on global-route wires
# Only the cells of failing paths change here. The 20 ps margin and what the repair adds for wires
# still to come cover the goal's 15 ps and the global-route estimate's worst optimistic error against
# extraction, +11.7 ps at the endpoints under 100 ps on release 2.1 (run 032). Sizing every cell here
# swapped 4,404 cells to SLVT on paths that met.
repair_setup 20 $setup_repair_options
repair_timing -hold -hold_margin 7 {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
clock_measure::estimate global_routing
clock_balance_figures "route: repaired" [clock_arrivals] 15

# Detailed routes
detailed_route -output_drc $build/reports/14_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

save_stage 14_route
