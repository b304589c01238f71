# Scan chains, stitched by location
source flow/setup.tcl
load_stage 9_global_place

# The flops are cut into 16 chains balanced within one flop. The clk_axi flops come first, in one
# segment, and a lockup latch on clk_axi stands where a chain passes from them to clk_core flops. Each
# domain's flops are taken in columns from west to east, up one column and down the next, so that every
# chain covers one compact stretch of the block. No chain ends on a synchronizer's first stage.
set chains 16
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

set flops(clk_axi) {}
set flops(clk_core) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_axi clk_core}} { error "stitch: [$inst getName] has no clock from a port" }
    lassign [$inst getLocation] x y
    lappend flops($port) [list $inst $x $y]
}

# Columns of about one chain's share of flops each, taken alternately up and down
proc serpentine {entries columns} {
    set entries [lsort -integer -index 1 $entries]
    set count [llength $entries]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $entries [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        set part [lsort -integer -index 2 $part]
        if {$column % 2} { set part [lreverse $part] }
        lappend ordered {*}$part
    }
    return $ordered
}
set total [expr {[llength $flops(clk_axi)] + [llength $flops(clk_core)]}]
set axi_columns [expr {max(1, round(2.0 * $chains * [llength $flops(clk_axi)] / $total))}]
set order [concat [serpentine $flops(clk_axi) $axi_columns] [serpentine $flops(clk_core) [expr {2 * $chains}]]]
set order [lmap entry $order { lindex $entry 0 }]

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    if {[string match *.stage1_q* [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    # scan_in to the first flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set previous_net $net
    set previous_clock none
    foreach flop $members {
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$previous_clock eq "clk_axi" && $clock eq "clk_core"} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous_net
            lassign [$flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr latches
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        set previous_clock $clock
        set previous_flop $flop
    }

    # The last flop to scan_out, in place of the RTL's tie-off
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[$old getITermCount] == 1 && [$old getBTermCount] == 0} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous_net
}
puts "stitch: $total flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}], [llength $flops(clk_axi)] on clk_axi, $latches lockup latches"
global_connect

save_stage 10_stitch
