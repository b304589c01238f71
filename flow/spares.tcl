# Spare groups in the base
source flow/setup.tcl
load_stage 11_repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Mix of every group: kind, master, count
# The flops are RVT. They stay free of dont_touch (below), and repair swaps an LVT flop that has no
# timing to RVT by itself. On one netlist that swap made the repair after legalization take all its
# work back.
set mix {
    sdfh SDFHx1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_L 1
    inv INVx2_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
    buf BUFx4_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 1
    nor2 NOR2x1_ASAP7_75t_L 1
    nor3 NOR3x1_ASAP7_75t_L 1
    xnor2 XNOR2x2_ASAP7_75t_L 1
    and2 AND2x2_ASAP7_75t_L 1
    and3 AND3x1_ASAP7_75t_L 1
    and4 AND4x1_ASAP7_75t_L 1
    or2 OR2x2_ASAP7_75t_L 1
    or3 OR3x1_ASAP7_75t_L 1
    or4 OR4x1_ASAP7_75t_L 1
    or5 OR5x1_ASAP7_75t_L 1
    ao21 AO21x2_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    oa211 OA211x2_ASAP7_75t_L 1
    aoi221 AOI221x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    ao332 AO332x1_ASAP7_75t_L 1
    oa332 OA332x1_ASAP7_75t_L 1
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_pin L
set tie_fanout 8

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Placed area over the notched core, fill left out
proc placed_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}
set core [core_geometry]
set core_area [expr {([dict get $core x1] - [dict get $core x0]) * ([dict get $core y1] - [dict get $core y0]) -
    ([dict get $core x1] - [dict get $core notch_x]) * ([dict get $core y1] - [dict get $core notch_y])}]
set area_before [placed_area]

# Sites
set sites {}
set file [open $::env(SPARES_SITES)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line group x y
    dict set sites $group [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file
if {![dict size $sites]} { error "spares: $::env(SPARES_SITES) names no site" }

# Tie cells of a group
set inputs 0
set spares 0
foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    incr spares $count
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs $count }
    }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]

# Groups
# Each group's cells stand in four rows around its site, widest first. Detailed placement then
# legalizes them with the rest of the design.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows 4
set group_cells {}
dict for {group site} $sites {
    set cells {}
    set indices {}
    foreach {kind master_name count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [expr {[dict exists $indices $kind] ? [dict get $indices $kind] : 0}]
            dict set indices $kind [expr {$index + 1}]
            lappend cells [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$index]
        }
    }
    for {set index 0} {$index < $ties} {incr index} {
        lappend cells [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie_$index]
    }

    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set cells [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells]
    set row_width [expr {$width / $rows + [[[lindex $cells 0] getMaster] getWidth]}]
    set x0 [expr {[lindex $site 0] - $row_width / 2}]
    set x $x0
    set y [expr {[lindex $site 1] - $rows * $row_height / 2}]
    foreach inst $cells {
        if {$x - $x0 + [[$inst getMaster] getWidth] > $row_width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    dict set group_cells $group $cells
}

# Ties
# A group's inputs, taken in order along x, go in runs of eight to the free tie cell nearest to them.
set tied 0
set tie_nets 0
dict for {group cells} $group_cells {
    set free {}
    set pins {}
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq $tie_master} {
            lappend free $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins [list [lindex [center $inst] 0] $iterm] }
        }
    }
    set pins [lsort -integer -index 0 $pins]
    for {set start 0} {$start < [llength $pins]} {incr start $tie_fanout} {
        set run [lrange $pins $start [expr {$start + $tie_fanout - 1}]]
        set best ""
        foreach tie $free {
            set reach 0
            foreach pin $run { set reach [expr {$reach + [distance [center $tie] [center [[lindex $pin 1] getInst]]]}] }
            if {$best eq "" || $reach < $best_reach} {
                set best $tie
                set best_reach $reach
            }
        }
        set free [lsearch -all -inline -not -exact $free $best]
        set net [odb::dbNet_create $block spare_${group}_tienet_[lindex [split [$best getName] _] end]]
        [$best findITerm $tie_pin] connect $net
        foreach pin $run { [lindex $pin 1] connect $net }
        incr tied [llength $run]
        incr tie_nets
    }
    if {[llength $free]} { error "spares: $group has [llength $free] tie cells left without inputs" }
}
global_connect

# Repair must leave the spares and their tie nets as they are, or it gives every tied input a tie cell
# of its own. The spare flops stay free, because the clock tree builder can stop on a flop marked
# dont_touch.
set held {}
dict for {group cells} $group_cells {
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} { lappend held [$inst getName] }
    }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets spare_*_tienet_*]

# Counts, area and utilization
set added [expr {[dict size $sites] * ($spares + $ties)}]
set area_after [placed_area]
puts [format "spares: %d groups of %d spares and %d tie cells, %d cells added, %d inputs tied on %d tie nets, %d held from repair" \
    [dict size $sites] $spares $ties $added $tied $tie_nets [llength $held]]
puts [format "spares: %.1f um2 added, placed area %.1f to %.1f um2, %.2f%% to %.2f%% of the notched core" \
    [expr {$area_after - $area_before}] $area_before $area_after \
    [expr {100 * $area_before / $core_area}] [expr {100 * $area_after / $core_area}]]

estimate_parasitics -placement
report_stage 11_spares
save_stage 11_spares
