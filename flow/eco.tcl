# ECO on the routed and filled design: sizing and buffers for the last timing and limit violations
source flow/setup.tcl
load_stage 15_final 1
set block [ord::get_db_block]

# Targets in ps. A violation is an end under its target, or a broken slew, load or fanout limit. The
# targets come from the release's slack goals at sign-off (+15 ps setup, +6 ps hold). Sign-off extracts
# the wires with another extractor and times one corner at a time, and on the 1.1 layout its hold at FF
# read up to 3.4 ps under this stage's figure at the same end (0.35 ps at the median), so hold aims at
# 10 ps here. Setup read better at sign-off than here.
set setup_target 15
set hold_target 10
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }
if {[info exists ::env(ECO_HOLD_TARGET)]} { set hold_target $::env(ECO_HOLD_TARGET) }
set setup_margin [expr {$setup_target + 5}]
set hold_margin $hold_target

proc read_routed_parasitics {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/16_eco.spef
    read_spef $::build/16_eco.spef
}

proc violations {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
    expr {($setup < $::setup_target) + ($hold < $::hold_target) + ($limits > 0)}
}

# Each net's pins, cells and places, to find the nets whose wires an edit has spoiled
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Port register clock arrival (flow/port_clocks.tcl)
source flow/sram_clocks.tcl
source flow/port_clocks.tcl
set port_target 20

read_routed_parasitics
set late_leaves [climb_port_leaves $port_target {} 1]
if {![violations] && !$late_leaves} {
    puts "eco: nothing to fix"
} else {
    set before [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers

    # Repairs
    global_route -start_incremental
    climb_port_leaves $port_target {}
    repair_design
    repair_timing -setup -setup_margin $setup_margin

    # Hold is repaired only where it misses its target. The scan inputs' slacks crowd just above the
    # routing stage's margin, so every picosecond of margin here buffers a hundred or more of them.
    if {[sta::worst_slack -min] < $hold_target} {
        repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    }

    # Only new and resized cells are placed; every other cell keeps its place.
    set held {}
    set free 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } else {
            incr free
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "eco: $free new or resized cells placed"

    # The wires of every net whose pins changed or moved are routed again.
    set after [net_signatures]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/16_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    read_routed_parasitics
    if {[violations] || [climb_port_leaves $port_target {} 1]} {
        puts "eco: violations remain"
    }
}

report_stage 16_eco
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
