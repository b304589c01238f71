# Slice placement of the shaper's registers
source flow/setup.tcl
source flow/slice_plan.tcl
load_stage 7_regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [core_geometry]
dict with core {}

# Paths of the lanes
# Each lane's slices follow one path from its west end to its east end. Lane 1's runs east of its SRAM
# across the full height of its region and ends at the notch's west edge. Lane 0's runs along the south
# strip, then turns under the notch and ends west of its SRAM, below the notch's south edge. Each SRAM
# keeps a gap at its pin edge for the pin registers and hold buffers of its inputs.
set pin_gap 6.0
foreach inst [instances_of fakeram7_64x256] {
    regexp {u_lane([01])\.} [$inst getName] -> lane
    set sram($lane) [$inst getBBox]
}
foreach lane {0 1} {
    set region [$block findRegion lane$lane]
    set boxes($lane) [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}
lassign [lindex $boxes(1) 0] left bottom right top
set halo [expr {round(1.08 * $dbu)}]
set gap [expr {round($pin_gap * $dbu)}]
set path(1) [list [list [expr {[$sram(1) xMax] + $halo + $gap}] $bottom $right $top]]
set path(0) {}
foreach box $boxes(0) {
    lassign $box left bottom right top
    if {$right > [$sram(0) xMin]} { set right [expr {[$sram(0) xMin] - $halo - $gap}] }
    lappend path(0) [list $left $bottom $right $top]
}

# A leg without room stops the stage, since the search below would find no leg for a slice and never end.
# That happens when the lanes come out too narrow for their SRAMs.
foreach lane {0 1} {
    foreach leg $path($lane) {
        lassign $leg left bottom right top
        if {$right <= $left || $top <= $bottom} {
            set microns [lmap value $leg { expr {$value / double($dbu)} }]
            error [format "slices: no room in lane %d's path at %.3f %.3f %.3f %.3f um" $lane {*}$microns]
        }
    }
}

# Slices along a path
# A slice's share of its path follows its register count. Each slice lies wholly in one leg of the
# path: the leg in which its middle falls.
set registers [slice_registers]
foreach entry $registers {
    lassign $entry inst lane slice bus bit
    lappend members($lane,$slice) $entry
}
foreach lane {0 1} {
    set slices [lsort -dictionary [lmap key [array names members $lane,*] { lindex [split $key ,] 1 }]]
    set slices [concat [lsearch -all -inline -not $slices sum] sum]
    set total 0
    foreach slice $slices { incr total [llength $members($lane,$slice)] }
    set legs {}
    set area 0.0
    foreach leg $path($lane) {
        lassign $leg left bottom right top
        set area [expr {$area + double($right - $left) * ($top - $bottom)}]
        lappend legs $area
    }
    set done 0
    set chosen {}
    foreach slice $slices {
        set count [llength $members($lane,$slice)]
        set middle [expr {($done + $count / 2.0) / $total * $area}]
        set leg 0
        while {$middle > [lindex $legs $leg]} { incr leg }
        dict lappend chosen $leg $slice
        incr done $count
    }
    dict for {leg names} $chosen {
        lassign [lindex $path($lane) $leg] left bottom right top
        set leg_total 0
        foreach slice $names { incr leg_total [llength $members($lane,$slice)] }
        set x $left
        foreach slice $names {
            set width [expr {double($right - $left) * [llength $members($lane,$slice)] / $leg_total}]
            set box [list [expr {round($x)}] $bottom [expr {round($x + $width)}] $top]
            odb::dbStringProperty_create $block "slice lane$lane $slice" $box
            dict set slice_boxes $lane $slice $box
            set x [expr {$x + $width}]
        }
    }
}

# Free sites
# Rows are kept as lists of free stretches, in sites, so that registers land on legal sites between
# the taps and each other.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set y [lindex $origin 1]
    set first [expr {[lindex $origin 0] / $site_width}]
    dict lappend free $y [list $first [expr {$first + [$row getSiteCount]}]]
    dict set orient $y [$row getOrient]
}
proc take {y from to} {
    set kept {}
    foreach stretch [dict get $::free $y] {
        lassign $stretch start end
        if {$to <= $start || $from >= $end} {
            lappend kept $stretch
            continue
        }
        if {$start < $from} { lappend kept [list $start $from] }
        if {$to < $end} { lappend kept [list $to $end] }
    }
    dict set ::free $y $kept
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[dict exists $free [$box yMin]]} {
        take [$box yMin] [expr {[$box xMin] / $site_width}] [expr {([$box xMax] + $site_width - 1) / $site_width}]
    }
}
set row_ys [lsort -integer [dict keys $free]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The free spot nearest a target, within a box, searching rows outward from the target's row
proc place_near {inst tx ty box} {
    lassign $box left bottom right top
    set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
    set low [expr {($left + $::site_width - 1) / $::site_width}]
    set high [expr {$right / $::site_width}]
    set target [expr {round(double($tx) / $::site_width - $width / 2.0)}]
    set best {}
    foreach y $::row_ys {
        if {$y < $bottom || $y + $::row_height > $top} continue
        set distance [expr {abs($y + $::row_height / 2 - $ty)}]
        if {[llength $best] && $distance > [lindex $best 0]} continue
        foreach stretch [dict get $::free $y] {
            lassign $stretch start end
            set start [expr {max($start, $low)}]
            set end [expr {min($end, $high)}]
            if {$end - $start < $width} continue
            set x [expr {min(max($target, $start), $end - $width)}]
            set cost [expr {$distance + abs($x - $target) * $::site_width}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
        }
    }
    if {![llength $best]} { error "slices: no room for [$inst getName] in its slice" }
    lassign $best cost x y
    take $y $x [expr {$x + $width}]
    $inst setOrient [dict get $::orient $y]
    $inst setLocation [expr {$x * $::site_width}] $y
    $inst setPlacementStatus FIRM
}

# Bit-ordered placement
# Within a slice, I registers take the lower half and Q registers the upper half; registers that serve
# both, such as the coefficient copy, span the whole height. Each bus stands in its own column, in the
# order of the data flow from west to east, and its bits rise with their weight from south to north.
proc rank {bus} {
    foreach {pattern order} {sym 0 coef 1 pp_sum 2 pp_carry 3 prod 4 s1 5 s2 6 s3 7} {
        if {[string match *$pattern* $bus]} { return $order }
    }
    return 8
}
proc column_key {bus} {
    regsub -all {_[iq]_} $bus {_} key
    regsub -all {g_part\[[01]\]} $key {g_part} key
    return $key
}
proc half_of {bus} {
    if {[regexp {_i_|g_part\[0\]} $bus]} { return 0 }
    if {[regexp {_q_|g_part\[1\]} $bus]} { return 1 }
    return {}
}
set placed 0
foreach lane {0 1} {
    foreach key [array names members $lane,*] {
        set slice [lindex [split $key ,] 1]
        set entries $members($key)
        lassign [dict get $slice_boxes $lane $slice] left bottom right top
        set keys {}
        set scale(0) 1
        set scale(1) 1
        set scale() 1
        foreach entry $entries {
            lassign $entry inst - - bus bit
            set key [column_key $bus]
            if {$key ni $keys} { lappend keys $key }
            set half [half_of $bus]
            set scale($half) [expr {max($scale($half), $bit + 1)}]
        }
        set keys [lsort -command {apply {{a b} {
            set order [expr {[rank $a] - [rank $b]}]
            expr {$order ? $order : [string compare $a $b]}
        }}} $keys]
        set middle [expr {($bottom + $top) / 2}]
        foreach entry [lsort -integer -index 4 $entries] {
            lassign $entry inst - - bus bit
            set column [lsearch -exact $keys [column_key $bus]]
            set tx [expr {$left + ($column + 0.5) / [llength $keys] * ($right - $left)}]
            set half [half_of $bus]
            switch $half {
                0 { set low $bottom; set high $middle }
                1 { set low $middle; set high $top }
                default { set low $bottom; set high $top }
            }
            set ty [expr {$low + ($bit + 0.5) / $scale($half) * ($high - $low)}]
            place_near $inst $tx $ty [list $left $bottom $right $top]
            incr placed
        }
    }
}
puts "slices: $placed registers placed in [dict size [dict get $slice_boxes 0]] + [dict size [dict get $slice_boxes 1]] slices"

save_stage 8_slices
