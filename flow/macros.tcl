# SRAM placement
source flow/setup.tcl
load_stage 1_floorplan

set core [core_geometry]
dict with core {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# place_macro puts the pins on their tracks. Where that takes a macro past the core edge, it is stepped
# back by one M4 pitch.
proc place_sram {inst x y orientation} {
    set core [core_geometry]
    set dbu [[ord::get_db_block] getDefUnits]
    set x [expr {[dict get $core x0] + floor(($x - [dict get $core x0]) / 0.054 + 1e-6) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    if {[$box yMax] > round([dict get $core y1] * $dbu)} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation
    } elseif {[$box yMin] < round([dict get $core y0] * $dbu)} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y + 0.048}]] -orientation $orientation
    }
    $inst setPlacementStatus FIRM
}

# Frame buffer
# Four columns of two banks fill the west end, one bank on the south edge and one on the north edge of
# each column. Columns are mirrored in pairs so that each pair's pins face one channel, where that
# pair's bank logic and the hold buffers of its inputs are placed. Back to back, the second and third
# columns keep the M4 spacing of wide metal (72 nm) between their obstructions. The bank's address and control pins
# sit at the top of the macro, so the north banks are flipped to bring them to mid-height too.
set bank_width 16.72
set bank_height 42.0
set channel 12.0
set banks [instances_of fakeram_256x64]
set back_to_back 0.072
set column_x [list $x0]
foreach gap [list $channel $back_to_back $channel] {
    set next [expr {[lindex $column_x end] + $bank_width + $gap - $x0}]
    lappend column_x [expr {$x0 + ceil($next / 0.054 - 1e-6) * 0.054}]
}
set facing {east west east west}
set index 0
foreach inst $banks {
    set column [expr {$index / 2}]
    set north [expr {$index % 2}]
    set x [lindex $column_x $column]
    if {[lindex $facing $column] eq "east"} {
        set orientation [expr {$north ? "R180" : "MY"}]
    } else {
        set orientation [expr {$north ? "MX" : "R0"}]
    }
    set y [expr {$north ? $y1 - $bank_height : $y0}]
    place_sram $inst $x $y $orientation
    incr index
}
set frame_buffer_east [expr {[lindex $column_x 3] + $bank_width}]

# Coefficient SRAMs
# The lanes take the region east of the middle column, split by equal free area. Lane 1's SRAM stands
# against the north edge at its region's west end, pins facing east into the lane; lane 0's stands in
# the southeast corner against the east edge, pins facing west. The lanes' west edge is set so that the
# lanes are as dense as the rest of the block.
set coef_width 33.25
set coef_height 46.8
set cell_area 0.0
set lane_area 0.0
set macro_area 0.0
set lane_cells [lane_cells]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $lane_cells $inst]} {
        set lane_area [expr {$lane_area + $area}]
    }
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
set free_area [expr {$core_area - $macro_area}]
set lanes_free [expr {$free_area * $lane_area / $cell_area}]
set east_region [expr {$lanes_free + 2 * $coef_width * $coef_height + ($x1 - $notch_x) * ($y1 - $notch_y)}]
set lane_west [expr {$x1 - $east_region / ($y1 - $y0)}]

# The middle column keeps at least 30 um for the assembler, scrambler, NCO and register port.
set lane_west [expr {max($lane_west, $frame_buffer_east + 30.0)}]
puts [format "macros: lane logic %.1f of %.1f um2, lanes from x = %.2f um" $lane_area $cell_area $lane_west]

foreach inst [instances_of fakeram7_64x256] {
    if {[string match {*u_lane1.*} [$inst getName]]} {
        place_sram $inst $lane_west [expr {$y1 - $coef_height}] MY
    } else {
        place_sram $inst [expr {$x1 - $coef_width}] $y0 R0
    }
}

# Halos
set halo 1.08
foreach inst [concat $banks [instances_of fakeram7_64x256]] {
    set h [expr {round($halo * $dbu)}]
    $inst setHalo $h $h $h $h
}

# Narrow gaps
# Where an SRAM stands less than 14 um from a core edge, as lane 0's does below the notch, the rows
# between would be too short for the taps and the router. A hard blockage fills such a gap.
set narrow 14.0
foreach inst [concat $banks [instances_of fakeram7_64x256]] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    set ceiling [expr {$right > $notch_x ? $notch_y : $y1}]
    set gaps [list [list $x0 $bottom $left $top] [list $right $bottom $x1 $top] \
                   [list $left $y0 $right $bottom] [list $left $top $right $ceiling]]
    foreach gap $gaps {
        lassign $gap gap_left gap_bottom gap_right gap_top
        set size [expr {min($gap_right - $gap_left, $gap_top - $gap_bottom)}]
        if {$size > 0.3 && $size < $narrow} {
            create_blockage -region $gap
            puts [format "macros: %.2f um gap at %s filled" $size [$inst getName]]
        }
    }
}

# Channel mouths
# The channels open into the gap between the south and north banks. Soft blockages there keep global
# placement from packing logic where the channels' wires leave them.
set mouth 4.05
foreach column {0 2} {
    set left [expr {[lindex $column_x $column] + $bank_width + $halo}]
    set right [expr {[lindex $column_x [expr {$column + 1}]] - $halo}]
    foreach {bottom top} [list [expr {$y0 + $bank_height}] [expr {$y0 + $bank_height + $mouth}] \
                               [expr {$y1 - $bank_height - $mouth}] [expr {$y1 - $bank_height}]] {
        create_blockage -region [list $left $bottom $right $top] -soft
    }
}

save_stage 2_macros
