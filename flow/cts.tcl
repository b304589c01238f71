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
# Clock wires are estimated on M5, where the trunks run. Sink clusters stay small, because the slice
# registers of a bus stand in a column the height of the lane.
set_wire_rc -clock -layer M5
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

# Timing behind the tree
# Port budgets now count from each clock's mean arrival at its registers, so the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_sdc constraints/balsas_mod.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_axi balance
# clk_axi's tree is shallower than clk_core's, and the two meet at the register port's crossings, so
# buffers at the clk_axi port bring its mean arrival to within 15 ps of clk_core's.
set added 0
while 1 {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_axi slow]}]
    if {$gap < 15 || $added >= 12} break
    set root [[[ord::get_db_block] findBTerm clk_axi] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$root getName]] -buffer_name axi_balance -net_name axi_balance
    incr added
    estimate_parasitics -placement
}
puts [format "cts: %d buffers at clk_axi, mean arrivals %.1f and %.1f ps" $added \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_axi slow]]
read_sdc constraints/balsas_mod.sdc
estimate_parasitics -placement

# SRAM clock arrival (flow/sram_clocks.tcl)
source flow/sram_clocks.tcl
climb_sram_taps cts 15 60 {estimate_parasitics -placement}

# Repair
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 13_cts
report_clock_skew >> $build/reports/13_cts.rpt
save_stage 13_cts
