# Release 1.3 trial: one spare group with a tied clock on a copy of release 1.2's routed database
#
# The group stands beside the register port. Its two spare scan flops have every input tied low, the
# clock pin too, and the other spares have their inputs tied low. Only the tie net is routed, by a plain
# incremental route. The database, DEF and netlist go to $build for sign-off's constraint, clock,
# structure, equivalence and frozen checks (make spares-trial).
source flow/setup.tcl

set start_db build/eco/flow/final.odb
file mkdir $build/reports
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The group: spares and one tie cell, at a point beside the register port
set target [list [expr {round(95.0 * $dbu)}] [expr {round(30.0 * $dbu)}]]
set kinds {
    sdfh SDFHx1_ASAP7_75t_L sdfh SDFHx1_ASAP7_75t_L
    inv INVx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_R
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_t0_tie_0]
set tie_net [odb::dbNet_create $block spare_t0_tie_0_L]
[$tie findITerm L] connect $tie_net
set spares [list $tie]
set index 0
foreach {kind master} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_t0_${kind}_$index]
    incr index
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend spares $inst
}
foreach inst $spares {
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
}

# Placement with every start cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spares $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $spares {
    puts "spares_trial: [$inst getName] [[$inst getMaster] getName] at [expr {[$inst getLocation]}]"
}
filler_placement $fill_cells
global_connect

# The tie net alone is routed
read_sdc constraints/balsas_mod.sdc
routing_settings
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/reports/trial_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts "spares_trial: tie net [$tie_net getName] has [$tie_net getITermCount] pins, wire [$tie_net getWire]"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
