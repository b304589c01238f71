# Clock trees
source flow/setup.tcl
load_stage 12_detail_place

set block [ord::get_db_block]

# Lane fences
# The lanes' cells are placed by now. Their groups are dropped, so that clock and hold buffers can stand
# beside their loads, which legalization would else move out of the lanes. The regions stay as the
# record of the lanes' areas.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}

# SRAM clock gates
# A clock gate that drives SRAMs alone stands beside its SRAM's clock pin, in a stronger size, so that
# its gated clock reaches the pin over a short wire and the SRAM is clocked no later than the registers
# around it.
set dbu [$block getDefUnits]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate {}
    set only_macros 1
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set only_macros 0 }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || !$only_macros} continue
    set pin_box [$pin getBBox]
    set halo [[$inst getHalo] xMin]
    set box [$inst getBBox]
    if {[$pin_box xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth] - $dbu}]
    } else {
        set x [expr {[$box xMax] + $halo + $dbu}]
    }
    $gate setLocation $x [expr {min([$pin_box yMin], [$box yMax] - 2 * $dbu)}]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    incr moved
}
detailed_placement
puts "cts: $moved SRAM clock gates moved beside their SRAMs"

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the registers
# around them. Their clock pins leave the tree while it is built, and each is driven afterwards by a
# cell beside the pin. Where a clock gate drives SRAMs alone, that cell is the gate.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate {}
    set only_macros 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set only_macros 0 }
    }
    set gated [expr {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && $only_macros}]
    lappend sram_clocks [list $inst $net $gated]
    $pin disconnect
}

# Trees
# Clock wires are estimated as flow/setup.tcl's clock_wire_settings says. Sink clusters stay small,
# because the slice registers of a bus stand in a column the height of the lane.
clock_wire_settings
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_max_diameter 25 -sink_clustering_size 24 {*}$cts_options

# A gated SRAM's pin joins its gate's output again, and the gate's clock input becomes the SRAM's tap
# on the tree. An SRAM without a gate of its own gets a buffer beside its pin, fed from the net that
# drives the leaf buffer of the nearest register on its clock.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} { incr registers; continue }
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}
set sram_buffers 0
foreach entry $sram_clocks {
    lassign $entry inst net gated
    set pin [$inst findITerm clk]
    if {$gated} {
        $pin connect $net
        continue
    }
    set pin_box [$pin getBBox]
    set best {}
    foreach leaf [clock_leaves $net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
        }
    }
    if {![llength $best]} { error "cts: no register leaf on the clock of [$inst getName]" }
    set leaf [lindex $best 1]
    set parent $leaf
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
    }
    incr sram_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_buffer_$sram_buffers]
    set wire [odb::dbNet_create $block sram_clock_$sram_buffers]
    $wire setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $wire
    $pin connect $wire
    set halo [[$inst getHalo] xMin]
    set box [$inst getBBox]
    if {[$pin_box xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth] - $dbu}]
    } else {
        set x [expr {[$box xMax] + $halo + $dbu}]
    }
    $buffer setLocation $x [expr {min([$pin_box yMin], [$box yMax] - 2 * $dbu)}]
    $buffer setPlacementStatus PLACED
}
puts "cts: [llength $sram_clocks] SRAM clock pins hung again, $sram_buffers new buffers"
global_connect

clock_wire_settings

# Timing behind the tree
# Port budgets now count from each clock's mean arrival at its registers, so the constraints are read
# again with the tree in place and its wires estimated.
set ::clock_tree_built 1
read_sdc constraints/balsas_mod.sdc
set_propagated_clock [all_clocks]
clock_measure::estimate placement
read_port_constraints constraints/balsas_mod.sdc
source flow/port_clocks.tcl
clock_balance_figures "cts: tree" [clock_arrivals] 15

# clk_axi balance
# clk_axi's tree is shallower than clk_core's, and the two meet at the register port's crossings, so
# buffers at the clk_axi port bring its mean arrival to clk_core's: BUFx4s while clk_axi is more than
# half a BUFx4 early at SS, then the last of them sized, in either direction, to the nearest at both
# corners by the clock check's measurement. The ECO stage sizes them again on extracted wires.
set added 0
set update {clock_measure::estimate placement}
while 1 {
    set arrivals [clock_arrivals]
    lassign [axi_offsets $arrivals] gap
    if {$gap > -18 || $added >= 12} break
    set root [[[ord::get_db_block] findBTerm clk_axi] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$root getName]] -buffer_name axi_balance -net_name axi_balance
    incr added
    uplevel #0 $update
}
size_axi_root "cts" $arrivals 3
uplevel #0 $update
lassign [axi_offsets [clock_arrivals]] axi_slow axi_fast
puts [format "cts: %d buffers at clk_axi, its mean %+.1f/%+.1f ps from clk_core's at SS/FF" $added $axi_slow $axi_fast]

# SRAM clock arrival (flow/sram_clocks.tcl)
# The taps climb, and then the trunk nets that took new taps get their drivers sized, so that the
# registers below arrive as they did before the climb.
source flow/sram_clocks.tcl
set before_climb [clock_arrivals]
set taps_before [tap_nets]
climb_sram_taps cts 15 60 $update
restore_tapped_nets cts $before_climb $taps_before $update
read_port_constraints constraints/balsas_mod.sdc
clock_balance_figures "cts: after the SRAM taps" [clock_arrivals] 15

# Repair
# The 20 ps margin and what the repair adds for wires still to come cover the goal's 15 ps and the
# placement estimate's worst optimistic error, +12.5 ps on release 2.1 (run 032). Every cell may be
# sized here, because the clock gates' enables come out of the tree short by up to 45 ps, and the
# failing paths' cells alone did not close them (run 033).
repair_setup 20
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement -verbose

clock_measure::estimate placement
read_port_constraints constraints/balsas_mod.sdc
clock_balance_figures "cts: repaired" [clock_arrivals] 15
report_stage 13_cts
report_clock_skew >> $build/reports/13_cts.rpt
save_stage 13_cts
