# Fill and checks of the routed design
source flow/setup.tcl
load_stage 14_route 1 global_routing

filler_placement $fill_cells
global_connect
check_placement -verbose

# An instance and a net of one name cannot both stand in a Verilog netlist.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { lappend clashes [$inst getName] }
}
if {[llength $clashes]} {
    error "final: [llength $clashes] instances share their name with a net, such as [lrange $clashes 0 4]"
}

report_stage 15_final
save_stage 15_final
