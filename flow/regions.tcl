# Lane regions
source flow/setup.tcl
load_stage 6_scan

# The lanes share the region east of the middle column. Lane 1 takes the part west of the notch above a
# south strip, and lane 0 the part under the notch and the strip, so that it bends around the notch's
# corner. The strip's height makes the two regions equal in free area, after the SRAMs, their halos
# and any hard blockage. Every lane cell is held to its region.
set core [core_geometry]
dict with core {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach inst [instances_of fakeram7_64x256] {
    regexp {u_lane([01])\.} [$inst getName] -> lane
    set sram($lane) [$inst getBBox]
}
set lane_west [expr {[$sram(1) xMin] / double($dbu)}]

# Area lost in a box to the SRAMs with their halos and to hard blockages
proc covered {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set lost 0.0
    set shapes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMin]}]
        lappend shapes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        set w [expr {min($right, $sx1 / double($dbu)) - max($left, $sx0 / double($dbu))}]
        set h [expr {min($top, $sy1 / double($dbu)) - max($bottom, $sy0 / double($dbu))}]
        if {$w > 0 && $h > 0} { set lost [expr {$lost + $w * $h}] }
    }
    return $lost
}
set strip [expr {($y0 + $y1) / 2}]
for {set round 0} {$round < 2} {incr round} {
    set lost0 [expr {[covered $lane_west $y0 $notch_x $strip] + [covered $notch_x $y0 $x1 $notch_y]}]
    set lost1 [covered $lane_west $strip $notch_x $y1]
    set strip [expr {(($notch_x - $lane_west) * ($y1 + $y0) - ($x1 - $notch_x) * ($notch_y - $y0) + $lost0 - $lost1) / (2 * ($notch_x - $lane_west))}]
}
set strip [expr {$y0 + round(($strip - $y0) / 0.27) * 0.27}]
if {$strip > [$sram(1) yMin] / double($dbu) - 1.08} {
    error "regions: lane 1's SRAM does not fit above the strip at $strip um"
}
puts [format "regions: lanes from x = %.3f um, strip top at y = %.3f um" $lane_west $strip]

proc micro {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }
set boxes(0) [list [list $lane_west $y0 $notch_x $strip] [list $notch_x $y0 $x1 $notch_y]]
set boxes(1) [list [list $lane_west $strip $notch_x $y1]]
set lane_cells [lane_cells]
foreach lane {0 1} {
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    foreach box $boxes($lane) {
        lassign $box left bottom right top
        odb::dbBox_create $region [micro $left] [micro $bottom] [micro $right] [micro $top]
    }
    set group [odb::dbGroup_create $region lane$lane]
    dict for {inst cell_lane} $lane_cells {
        if {$cell_lane == $lane} { $group addInst $inst }
    }
    set group_of($lane) $group
}

# Cells outside the lanes' modules that serve one lane alone, such as the sample port registers and
# the copies of a lane's window select, join that lane. A cell serves a lane when every cell and port
# on its nets that has a place belongs to that lane, leaving out clock, reset and other wide nets; two
# passes reach through a buffer or gate.
set lane_ports(0) {sample_i0* sample_q0* sample_valid sample_sf_start}
set lane_ports(1) {sample_i1* sample_q1*}
proc lane_of_pin_owner {object} {
    if {[string match *dbBTerm* $object]} {
        foreach lane {0 1} {
            foreach pattern $::lane_ports($lane) {
                if {[string match $pattern [$object getName]]} { return $lane }
            }
        }
        return none
    }
    set group [$object getGroup]
    if {$group eq "NULL"} { return free }
    return [string range [$group getName] 4 end]
}
for {set pass 0} {$pass < 2} {incr pass} {
    set joining {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} continue
        set lanes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getITermCount] + [$net getBTermCount] > 66} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { lappend lanes [lane_of_pin_owner [$other getInst]] }
            }
            foreach port [$net getBTerms] { lappend lanes [lane_of_pin_owner $port] }
        }
        set lanes [lsort -unique [lsearch -all -inline -not -exact $lanes free]]
        if {[llength $lanes] == 1 && [lindex $lanes 0] in {0 1}} {
            lappend joining [list $inst [lindex $lanes 0]]
        }
    }
    foreach entry $joining {
        lassign $entry inst lane
        $group_of($lane) addInst $inst
    }
}
foreach lane {0 1} {
    puts "regions: lane $lane holds [llength [$group_of($lane) getInsts]] cells"
}

save_stage 7_regions
