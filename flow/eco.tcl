# ECO on the routed and filled design: sizing and buffers for the last timing and limit violations
source flow/setup.tcl
load_stage 15_final 1 extracted $build/16_eco.spef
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
# The setup repair aims 5 ps past the target, since sign-off's extractor and this stage's read the worst
# path within 4 ps of each other (+43.8 and +40.0 ps on release 2.1).
set setup_margin [expr {$setup_target + 5}]
set hold_margin $hold_target

# The routed wires are extracted, and the constraints read again on them, so that the port budgets
# count from the register that the helper picks on these wires, as in sign-off.
proc read_routed_parasitics {} {
    clock_measure::extract $::build/16_eco.spef
    read_port_constraints constraints/balsas_mod.sdc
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

# Edits on the routed design: eco_begin before them, eco_end after, which places new and resized cells
# (every other cell keeps its place), routes again the wires of every net whose pins changed or moved,
# fills, and extracts.
proc eco_begin {} {
    set ::eco_signatures [net_signatures]
    set ::eco_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
}

proc eco_end {tag} {
    set block [ord::get_db_block]
    set held {}
    set free 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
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
    set after [net_signatures]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::eco_signatures $name] && [dict get $::eco_signatures $name] eq [dict get $after $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $tag: $free new or resized cells placed, $rerouted nets routed again"
    global_route -end_incremental
    file mkdir $::build/reports
    detailed_route -output_drc $::build/reports/16_eco_drc_$tag.rpt -bottom_routing_layer M2 -top_routing_layer M7
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    read_routed_parasitics
}

# Clock balance (flow/port_clocks.tcl)
# Every port register within the target of its clock's mean at SS and FF, and clk_axi's mean within
# the target of clk_core's. The target is the clock check's target less the 1 ps within which the
# stage's and the check's figures agree; a leaf or the root is sized while it stands more than the aim
# from the mean. Up to three passes, each routed, extracted and measured again; the stage fails only
# outside the target.
source flow/sram_clocks.tcl
source flow/port_clocks.tcl
set clock_target 14
set clock_aim 6
if {[info exists ::env(ECO_CLOCK_TARGET)]} { set clock_target $::env(ECO_CLOCK_TARGET) }
if {[info exists ::env(ECO_CLOCK_AIM)]} { set clock_aim $::env(ECO_CLOCK_AIM) }

set arrivals [clock_arrivals]
set balance [clock_balance_figures "eco: pass 0" $arrivals $clock_target]
# A pass runs while a port register or clk_axi's mean stands more than the aim from its clock's mean,
# so that what the tree leaves is balanced on extracted wires, not only what misses the target.
proc beyond_aim {balance} {
    expr {max(abs([lindex $balance 1]), abs([lindex $balance 2]), abs([lindex $balance 3])) > $::clock_aim}
}
for {set pass 1} {$pass <= 3 && [beyond_aim $balance]} {incr pass} {
    eco_begin
    set resized [size_axi_root "eco: pass $pass" $arrivals $clock_aim]
    lappend resized {*}[size_port_leaves "eco: pass $pass" [port_offsets $arrivals] $clock_aim]
    if {![llength $resized]} {
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        puts "eco: pass $pass: no size brings the clocks nearer"
        break
    }
    eco_end clocks_$pass
    set arrivals [clock_arrivals]
    set balance [clock_balance_figures "eco: pass $pass" $arrivals $clock_target]
}

# Power recovery by flavour (flow/recover.tcl)
# Every path through a changed cell keeps the recovery floor at SS: the 15 ps goal and 15 ps more for a
# later metal-only change, which can add a pin but resize nothing. Each changed driver keeps its slew
# within 200 ps at SS, so that one more pin stays under Liberty's 320 ps. Pins and wires are unchanged,
# so the fill is placed again for the new implants and the design is extracted and timed again. A
# changed cell loads its driver less, which can take hold from the driver's other paths: the timing
# repair below mends those.
set recovery_floor 30
if {[info exists ::env(ECO_RECOVERY_FLOOR)]} { set recovery_floor $::env(ECO_RECOVERY_FLOOR) }
source flow/recover.tcl
set recovered [recover_flavours $recovery_floor $hold_target 200]
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
read_routed_parasitics

# Timing
if {![violations]} {
    puts "eco: nothing to fix"
} else {
    eco_begin
    repair_design
    repair_setup $setup_margin $setup_repair_options

    # Hold is repaired only where it misses its target. The scan inputs' slacks crowd just above the
    # routing stage's margin, so every picosecond of margin here buffers a hundred or more of them.
    if {[sta::worst_slack -min] < $hold_target} {
        repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    }
    eco_end timing
    if {[violations]} {
        puts "eco: violations remain"
    }
}

# The recovered cells once more, after the timing repair: a cell that has fallen under the floor or
# over the slew limit takes its old flavour back
set undone {}
foreach entry $recovered {
    lassign [recovery_figures [$block findInst [lindex $entry 0]]] setup hold slew
    if {$setup < $recovery_floor || $slew > 200} { lappend undone $entry }
}
if {[llength $undone]} {
    recovery_undo $undone
    remove_fillers
    filler_placement $fill_cells
    global_connect
    read_routed_parasitics
    set recovered [lmap entry $recovered { if {$entry in $undone} continue; set entry }]
    puts "eco: [llength $undone] recovered cells under the floor after the timing repair, undone"
}
set out [open $build/reports/16_eco_recovered.csv w]
puts $out "instance,old_master,master,setup_ps,slew_ps"
set worst_setup 1e9
set worst_slew 0
foreach entry $recovered {
    set inst [$block findInst [lindex $entry 0]]
    lassign [recovery_figures $inst] setup hold slew
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $out [format "%s,%s,%s,%.2f,%.2f" [lindex $entry 0] [lindex $entry 1] [[$inst getMaster] getName] $setup $slew]
}
close $out
puts [format "eco: %d recovered cells, worst setup through them %.1f ps, worst slew %.1f ps at SS" \
    [llength $recovered] $worst_setup $worst_slew]

# The final figures, by the clock check's measurement, for the check to compare with its own
set arrivals [clock_arrivals]
set balance [clock_balance_figures "eco: final" $arrivals $clock_target]
clock_measure::write_port_offsets $build/reports/16_eco_port_clocks.csv $arrivals
if {![lindex $balance 0]} {
    error [format "eco: a port register or clk_axi's mean stands outside %.1f ps of its clock's mean (worst port register %+.1f ps, clk_axi %+.1f/%+.1f ps)" \
        $clock_target {*}[lrange $balance 1 3]]
}

# clk_core's skew within the clock check's bounds, less the same 1 ps
set skew_bounds {slow 24 fast 19}
if {[info exists ::env(ECO_SKEW_BOUNDS)]} { set skew_bounds $::env(ECO_SKEW_BOUNDS) }
dict for {corner skew} [lindex $balance 4] {
    if {$skew > [dict get $skew_bounds $corner]} {
        error [format "eco: clk_core skew %.1f ps at %s, over %.1f ps" $skew $corner [dict get $skew_bounds $corner]]
    }
}

report_stage 16_eco
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
