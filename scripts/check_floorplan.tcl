# Floorplan, settings and scan chains of the placed design, each item PASS or FAIL
set database $::env(CHECK_DB)
set netlist $::env(NETLIST)
read_db $database
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc verdict {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}
proc um {value} { expr {$value / double($::dbu)} }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# Release 1.4's floorplan
# Release 2.0 drops into the floorplans of both chips, so its outline, core, SRAM places and pins are
# release 1.4's to the database unit (1 nm). The figures are read from release 1.4's final database
# (commit 03043e1). Each group of pins is held by its count of shapes and the CRC-32 of its lines
# "name layer xmin ymin xmax ymax", sorted, so that a pin moved along its edge fails as well.
set release_die {0 0 0 100710 211464 100710 211464 55350 302130 55350 302130 0}
set release_core {1080 1080 301050 99630}
set release_macros {
    u_engine.u_lane0.u_sram.u_macro 267786 1104 R0
    u_engine.u_lane1.u_sram.u_macro 122040 52800 MY
    u_frame_buffer.g_bank[0].u_bank.u_macro 1080 1104 MY
    u_frame_buffer.g_bank[1].u_bank.u_macro 1080 57624 R180
    u_frame_buffer.g_bank[2].u_bank.u_macro 29808 1104 R0
    u_frame_buffer.g_bank[3].u_bank.u_macro 29808 57624 MX
    u_frame_buffer.g_bank[4].u_bank.u_macro 46602 1104 MY
    u_frame_buffer.g_bank[5].u_bank.u_macro 46602 57624 R180
    u_frame_buffer.g_bank[6].u_bank.u_macro 75330 1104 R0
    u_frame_buffer.g_bank[7].u_bank.u_macro 75330 57624 MX
}
set release_pins {
    west {s_axis_*} 67 0b88175f
    south {s_axil_* clk_* rst_* scan_*} 143 be056d69
    notch_south {sample_i0* sample_q0* sample_valid sample_sf_start} 26 13a04a2a
    notch_west {sample_i1* sample_q1*} 24 dcea84b6
    supply {VDD VSS} 111 d587986b
}

# Outline
# A 3:1 rectangle with its northeast corner notched, 30% of the width by 45% of the height
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set points [[$block getDieAreaPolygon] getPoints]
set corners [concat {*}[lmap point $points { lrange $point 0 1 }]]
set notch_die_x {}
foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax]} {
        set notch_die_x [um $x]
        set notch_die_y [um $y]
    }
}
if {$notch_die_x eq ""} {
    verdict 0 outline "[llength $points] corners and no notch"
    puts "check_floorplan: $failures failed"
    exit 1
}
set notch_width [expr {$die_width - $notch_die_x}]
set notch_height [expr {$die_height - $notch_die_y}]
verdict [expr {$corners eq $release_die}] outline [format "%.3f x %.3f um, notch %.3f x %.3f um (%.1f%% by %.1f%%), %s release 1.4's" \
    $die_width $die_height $notch_width $notch_height [expr {100 * $notch_width / $die_width}] \
    [expr {100 * $notch_height / $die_height}] [expr {$corners eq $release_die ? "as" : "not"}]]

# Core
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set margin [expr {[um [$core xMin]] - [um [$die xMin]]}]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set notch_x [expr {$notch_die_x - $margin}]
set notch_y [expr {$notch_die_y - $margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
verdict [expr {$core_box eq $release_core}] core [format "%.1f um2 notched, %.2f um margin, %s release 1.4's" \
    $core_area $margin [expr {$core_box eq $release_core ? "as" : "not"}]]

# Free area
# The notched core less the SRAMs with their halos and the hard blockages, counted once where they
# overlap, over the whole core and within a list of boxes
proc free_area {boxes} {
    set block [ord::get_db_block]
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
    set xs {}
    set ys {}
    foreach shape [concat $shapes $boxes] {
        lassign $shape x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set free 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set x [expr {($left + $right) / 2.0}]
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            set y [expr {($bottom + $top) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1; break }
            }
            if {!$inside} continue
            foreach shape $shapes {
                lassign $shape x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 0; break }
            }
            if {$inside} { set free [expr {$free + [um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}] }
        }
    }
    return $free
}
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set core_boxes [list [list [$core xMin] [$core yMin] [$core xMax] $notch_y_dbu] [list [$core xMin] $notch_y_dbu $notch_x_dbu [$core yMax]]]
set core_free [free_area $core_boxes]

# Utilization
# The synthesized netlist's cells and SRAMs over the notched core, without and with the spare groups
# (spare_*), which synthesis does not see. Release 1.4's function filled 61.75% at its freeze, and
# release 2.0 only adds to it (faster adders, upsizing), so less than 61% means logic was lost. The
# plan estimates 65 to 67% with the adders and spares, and the power and IR estimates rest on that, so
# a netlist with spares above 67% must be budgeted anew before it is placed.
set utilization_low 61.0
set utilization_high 67.0
set netlist_area 0.0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\S+\s+\($} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL"} {
            set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $file

# Placed cells, fill and decaps (CORE_SPACER) left out so that the figures read the same before and
# after the fill step
set placed_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    }
}
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
set utilization [expr {100 * $netlist_area / $core_area}]
set utilization_spares [expr {100 * ($netlist_area + $spare_area) / $core_area}]
verdict [expr {$utilization >= $utilization_low && $utilization_spares <= $utilization_high}] utilization \
    [format "netlist %.1f um2, %.2f%% of the notched core, with %d spare cells %.2f%% (%.0f%% to %.0f%%)" \
    $netlist_area $utilization $spare_cells $utilization_spares $utilization_low $utilization_high]

# Placed density
# Global placement spreads the cells to a target density of 70% (flow/global_place.tcl), and a design
# that fills more of its free area than that cannot be spread to it. The placed cells, with taps,
# buffers, the clock tree and spares, are therefore held to 70% of the free area. The line also gives
# that cap as a share of the notched core, for comparison with the utilization above.
set density_cap 0.70
set fill [expr {($placed_area - $spare_area) / $core_free}]
set fill_spares [expr {$placed_area / $core_free}]
set core_cap [expr {100 * ($density_cap * $core_free + $sram_area) / $core_area}]
verdict [expr {$fill_spares <= $density_cap}] placed_density \
    [format "%.1f%%, with spares %.1f%% of the %.1f um2 free (at most %.0f%%); %.2f%% and %.2f%% of the notched core (at most %.2f%%)" \
    [expr {100 * $fill}] [expr {100 * $fill_spares}] $core_free [expr {100 * $density_cap}] \
    [expr {100 * ($placed_area - $spare_area + $sram_area) / $core_area}] [expr {100 * ($placed_area + $sram_area) / $core_area}] $core_cap]

# Notch keep-out
# No row, cell, pin or supply wire reaches into the notch, and every routing layer is blocked there.
set notch_box [list [expr {round($notch_die_x * $dbu)}] [expr {round($notch_die_y * $dbu)}] [$die xMax] [$die yMax]]
proc overlaps {box left bottom right top} {
    lassign $box x0 y0 x1 y1
    expr {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0}
}
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps $notch_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr intruders }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $notch_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr intruders }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $notch_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr intruders }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $notch_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr intruders }
        }
    }
}
verdict [expr {$intruders == 0}] notch_keep_out "$intruders rows, cells, pins or supply wires in the notch"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $notch_box 0] + 250 && [$box yMin] <= [lindex $notch_box 1] + 250 &&
        [$box xMax] >= [lindex $notch_box 2] && [$box yMax] >= [lindex $notch_box 3]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set open_layers [lmap layer $routing_layers { if {$layer in $blocked} continue; set layer }]
verdict [expr {![llength $open_layers]}] notch_blockage "open layers over the notch: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# Pin sides
# Stream on the west edge; register port, clocks, resets and scan on the south edge; lane 0's samples and
# the control outputs on the notch's south edge, lane 1's on its west edge, each within 0.1 um of the
# edge; supplies on M9.
proc side_of {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 <= [um [[[ord::get_db_block] getDieArea] xMin]] + 1e-3} { return west }
    if {$y0 <= [um [[[ord::get_db_block] getDieArea] yMin]] + 1e-3} { return south }
    if {[near $y1 $::notch_die_y 0.1] && $x0 >= $::notch_die_x} { return notch_south }
    if {[near $x1 $::notch_die_x 0.1] && $y0 >= $::notch_die_y} { return notch_west }
    return elsewhere
}
set expected {
    s_axis_* west
    s_axil_* south clk_* south rst_* south scan_* south
    sample_i0* notch_south sample_q0* notch_south sample_valid notch_south sample_sf_start notch_south
    sample_i1* notch_west sample_q1* notch_west
}
set misplaced {}
set signal_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$term getName]
    set want elsewhere
    foreach {pattern side} $expected {
        if {[string match $pattern $name]} { set want $side; break }
    }
    if {![llength [$term getBPins]]} {
        lappend misplaced "$name unplaced"
    } elseif {[set side [side_of $term]] ne $want} {
        lappend misplaced "$name on $side"
    }
}
verdict [expr {![llength $misplaced]}] pin_sides "$signal_pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
set supply_layers {}
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} { lappend supply_layers "$net:none"; continue }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq "M9"}] supply_pins "supply pins on $supply_layers"

# Pin places against release 1.4's
set moved {}
foreach {group patterns count crc} $release_pins {
    set rows {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend rows "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    set found [format %08x [zlib crc32 "[join [lsort $rows] \n]\n"]]
    if {[llength $rows] != $count || $found ne $crc} { lappend moved "$group ([llength $rows] shapes, CRC $found)" }
}
verdict [expr {![llength $moved]}] pin_places "groups not as in release 1.4: [expr {[llength $moved] ? [join $moved {, }] : {none}}]"

# Routing layers
set low [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins }
        }
    }
}
verdict [expr {$low eq "M2" && $high eq "M7" && $high_pins == 0}] routing_layers "signals on $low to $high, $high_pins signal pins above M7"

# SRAMs
# Each lies in the core, on the site grid, against a core edge or at least 14 um from it, and overlaps
# no other. Frame-buffer banks face another bank's pins across a channel; lane 1's SRAM stands against
# the north edge with its pins to the east, lane 0's in the southeast corner with its pins to the west.
# A macro's pins are on its west side in R0 and MX, on its east side in MY and R180.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# A narrow gap between a macro and a core edge passes when a hard blockage fills it
proc gap_filled {box side distance} {
    switch $side {
        west  { set gap [list [expr {[$box xMin] - $distance}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set gap [list [$box xMax] [$box yMin] [expr {[$box xMax] + $distance}] [$box yMax]] }
        south { set gap [list [$box xMin] [expr {[$box yMin] - $distance}] [$box xMax] [$box yMin]] }
        north { set gap [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $distance}]] }
    }
    lassign $gap left bottom right top
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set cover [$blockage getBBox]
        if {[$cover xMin] <= $left + 1 && [$cover yMin] <= $bottom + 1 && [$cover xMax] >= $right - 1 && [$cover yMax] >= $top - 1} {
            return 1
        }
    }
    return 0
}
proc pin_side {inst} { expr {[$inst getOrient] in {R0 MX} ? "west" : "east"} }
set illegal {}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} { lappend illegal "$name off the site grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
    foreach {side distance} [list west [expr {[$box xMin] - [$core xMin]}] south [expr {[$box yMin] - [$core yMin]}] \
                                 east [expr {[$core xMax] - [$box xMax]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$side eq "north" && [$box xMax] > round($notch_x * $dbu)} {
            set distance [expr {round($notch_y * $dbu) - [$box yMax]}]
        }
        if {[um $distance] > 0.3 && [um $distance] < 14.0 && ![gap_filled $box $side $distance]} {
            lappend illegal [format "%s %.2f um from the %s edge" $name [um $distance] $side]
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict [expr {![llength $illegal]}] macro_legality "[llength $macros] SRAMs, [llength $illegal] faults [lrange $illegal 0 3]"
set placed_macros {}
foreach inst $macros { dict set placed_macros [string map {\\ {}} [$inst getName]] $inst }
set misplaced_macros {}
foreach {name x y orient} $release_macros {
    if {![dict exists $placed_macros $name]} {
        lappend misplaced_macros "$name missing"
        continue
    }
    set inst [dict get $placed_macros $name]
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend misplaced_macros "$name at [$inst getLocation] [$inst getOrient]"
    }
    dict unset placed_macros $name
}
foreach name [dict keys $placed_macros] { lappend misplaced_macros "$name not in release 1.4" }
verdict [expr {![llength $misplaced_macros]}] macro_places "[llength $misplaced_macros] SRAMs not where release 1.4 has them [lrange $misplaced_macros 0 3]"
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set facing 0
        foreach other $macros {
            if {[[$other getMaster] getName] ne "fakeram_256x64" || $other eq $inst} continue
            set obox [$other getBBox]
            if {[pin_side $inst] eq "east" && [pin_side $other] eq "west" && [$obox xMin] > [$box xMax]} {
                set gap [um [expr {[$obox xMin] - [$box xMax]}]]
                if {$gap >= 10.0 && $gap <= 20.0} { set facing 1 }
            }
            if {[pin_side $inst] eq "west" && [pin_side $other] eq "east" && [$obox xMax] < [$box xMin]} {
                set gap [um [expr {[$box xMin] - [$obox xMax]}]]
                if {$gap >= 10.0 && $gap <= 20.0} { set facing 1 }
            }
        }
        if {!$facing} { lappend wrong "$name faces no channel" }
    } elseif {[string match *u_lane1.* $name]} {
        if {[pin_side $inst] ne "east" || [um [expr {[$core yMax] - [$box yMax]}]] > 0.3} { lappend wrong "$name not north with pins east" }
    } elseif {[string match *u_lane0.* $name]} {
        if {[pin_side $inst] ne "west" || [um [expr {[$core xMax] - [$box xMax]}]] > 0.3 || [um [expr {[$box yMin] - [$core yMin]}]] > 0.3} {
            lappend wrong "$name not southeast with pins west"
        }
    }
}
verdict [expr {![llength $wrong]}] macro_orientation "[llength $wrong] faults [lrange $wrong 0 3]"

# Halos and channel mouths
set no_halo 0
foreach inst $macros {
    if {[$inst getHalo] eq "NULL"} { incr no_halo }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
verdict [expr {$no_halo == 0 && $soft >= 4}] macro_keep_outs "$no_halo SRAMs without a halo, $soft soft blockages at channel mouths"

# Lanes
# Both regions have the same free area after their SRAMs and halos, within 5%, and their placed cells
# fill them to the same density, within 5%, so that neither lane's timing pays for the other's
# crowding. Each lane holds its cells within its region, so each is also held to the placer's 70%
# target density, spares counted. No SRAM crosses a lane boundary.
proc box_area {left bottom right top} { expr {max(0.0, [um [expr {$right - $left}]]) * max(0.0, [um [expr {$top - $bottom}]])} }
proc overlap_area {a left bottom right top} {
    lassign $a x0 y0 x1 y1
    box_area [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]
}
set crossing {}
foreach lane {0 1} {
    set region [$block findRegion lane$lane]
    if {$region eq "NULL"} {
        verdict 0 lane_regions "no region lane$lane"
        continue
    }
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set area 0.0
    foreach box $boxes { set area [expr {$area + [box_area {*}$box]}] }
    foreach inst $macros {
        set mbox [$inst getBBox]
        set inside 0.0
        foreach box $boxes {
            set inside [expr {$inside + [overlap_area $box [$mbox xMin] [$mbox yMin] [$mbox xMax] [$mbox yMax]]}]
        }
        set whole [box_area [$mbox xMin] [$mbox yMin] [$mbox xMax] [$mbox yMax]]
        if {$inside > 0.01 && $inside < $whole - 0.01} { lappend crossing [$inst getName] }
    }
    set free($lane) [free_area $boxes]
    set used 0.0
    set spares_used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set ibox [$inst getBBox]
        set inside 0.0
        foreach box $boxes {
            set inside [expr {$inside + [overlap_area $box [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]}]
        }
        set used [expr {$used + $inside}]
        if {[string match spare_* [$inst getName]]} { set spares_used [expr {$spares_used + $inside}] }
    }
    set density($lane) [expr {$used / $free($lane)}]
    set density_without($lane) [expr {($used - $spares_used) / $free($lane)}]
    puts [format "lane %d: region %.1f um2, free %.1f um2, placed %.1f um2 with %.1f um2 of spares, density %.1f%%, %.1f%% without spares" \
        $lane $area $free($lane) $used $spares_used [expr {100 * $density($lane)}] [expr {100 * $density_without($lane)}]]
}
if {[info exists free(0)] && [info exists free(1)]} {
    set free_gap [expr {abs($free(0) - $free(1)) / (($free(0) + $free(1)) / 2)}]
    set density_gap [expr {abs($density(0) - $density(1)) / (($density(0) + $density(1)) / 2)}]
    set densest [expr {max($density(0), $density(1))}]
    verdict [expr {$free_gap <= 0.05}] lane_free_area [format "%.1f and %.1f um2, %.1f%% apart" $free(0) $free(1) [expr {100 * $free_gap}]]
    verdict [expr {$density_gap <= 0.05 && $densest <= $density_cap}] lane_density \
        [format "%.1f%% and %.1f%% with spares, %.1f%% apart (within 5%%), each at most %.0f%%" \
        [expr {100 * $density(0)}] [expr {100 * $density(1)}] [expr {100 * $density_gap}] [expr {100 * $density_cap}]]
    verdict [expr {![llength $crossing]}] lane_macros "SRAMs across a lane boundary: [expr {[llength $crossing] ? $crossing : {none}}]"
}

# Scan
# Every rising-edge flop is a scan flop with its enable on scan_en. Before the chains are stitched each
# scan input reads the flop's own output; once stitched, 16 chains run from scan_in to scan_out,
# balanced within one flop, and none ends on a synchronizer's first stage. Spare flops (spare_*) are
# set apart from these: each has D, SE, SI and CLK tied low and stands in no chain. A spare in the list
# of used spares (USED_SPARES) is held as a functional cell instead.
# The first driver of a net that is neither buffer nor inverter, as {kind object inverted}: kind is
# port, cell or none
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port $term $inverted] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list cell $driver $inverted] }
        if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    return [list none {} $inverted]
}
proc enable_source {net} {
    if {![info exists ::enable_cache($net)]} {
        lassign [source_of $net] kind object inverted
        set ::enable_cache($net) [expr {$kind eq "port" && [$object getName] eq "scan_en" && !$inverted}]
    }
    return $::enable_cache($net)
}

# Used spares
# Each listed spare must be a spare cell of the database with the listed master, and its output must
# drive a load.
proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { return 1 }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { return 1 }
        }
    }
    return 0
}
set used_spares {}
set used_faults {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    if {[catch {open $::env(USED_SPARES)} file]} {
        puts "check_floorplan: FAIL, cannot read the list of used spares $::env(USED_SPARES)"
        exit 1
    }
    set rows [split [string trim [read $file]] "\n"]
    close $file
    if {[string trim [lindex $rows 0]] ne "instance,master,group,kind,use"} {
        puts "check_floorplan: FAIL, $::env(USED_SPARES) does not begin with the header instance,master,group,kind,use"
        exit 1
    }
    foreach row [lrange $rows 1 end] {
        if {[string trim $row] eq ""} continue
        set fields [split [string trim $row] ,]
        if {[llength $fields] < 5 || [dict exists $used_spares [lindex $fields 0]]} {
            puts "check_floorplan: FAIL, $::env(USED_SPARES): unreadable or repeated row $row"
            exit 1
        }
        dict set used_spares {*}[lrange $fields 0 1]
    }
    if {![dict size $used_spares]} {
        puts "check_floorplan: FAIL, $::env(USED_SPARES) names no spare"
        exit 1
    }
    dict for {name master} $used_spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name]} {
            lappend used_faults "$name is not a spare cell of the database"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} { lappend used_faults "$name is [[$inst getMaster] getName], listed as $master" }
        if {![drives_load $inst]} { lappend used_faults "$name drives nothing" }
    }
}

set plain 0
set scan_flops {}
set spares {}
set chained_spares {}
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} { incr plain }
    if {[string match SDFH* $master] && [string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
        lappend spares $inst
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
        if {![enable_source [[$inst findITerm SE] getNet]]} { incr loose }
    }
}
verdict [expr {$plain == 0 && $loose == 0 && [llength $scan_flops] > 0}] scan_flops \
    "[llength $scan_flops] scan flops, $plain plain flops, $loose scan enables off scan_en"
# A chain is walked from its scan_out back through scan inputs, lockup latches and the buffers between.
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set term [$block findBTerm "scan_out\[$chain\]"]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lassign [source_of [$term getNet]] kind object
        if {$kind eq "cell" && [string match SDFH* [[$object getMaster] getName]]} { incr stitched }
    }
}
if {$stitched == 0} {
    set open 0
    foreach inst $scan_flops {
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open }
    }
    verdict [expr {$open == 0}] scan_chains "not stitched yet; $open of [llength $scan_flops] scan inputs open"
} else {
    set lengths {}
    set chained_used {}
    set ends_on_sync 0
    set wrong_start 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set seen {}
        while 1 {
            lassign [source_of $net] kind driver
            if {$kind eq "port"} {
                if {[$driver getName] ne "scan_in\[$chain\]"} { incr wrong_start }
                break
            }
            if {$kind ne "cell" || $driver in $seen} { incr wrong_start; break }
            lappend seen $driver
            set master [[$driver getMaster] getName]
            if {[string match DLL* $master]} {
                set net [[$driver findITerm D] getNet]
                continue
            }
            if {![string match SDFH* $master]} { incr wrong_start; break }
            if {$length == 0 && [string match *stage1_q* [$driver getName]]} { incr ends_on_sync }
            if {$driver in $spares} { lappend chained_spares [$driver getName] }
            if {[dict exists $used_spares [$driver getName]]} { lappend chained_used [$driver getName] }
            incr length
            set net [[$driver findITerm SI] getNet]
        }
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    set covered [expr {[tcl::mathop::+ {*}$lengths] - [llength $chained_spares]}]
    verdict [expr {$stitched == 16 && $spread <= 1 && $covered == [llength $scan_flops] && $ends_on_sync == 0 && $wrong_start == 0}] scan_chains \
        "$stitched chains of [lsort -unique -integer $lengths] flops, $covered of [llength $scan_flops] flops, $ends_on_sync ending on a synchronizer, $wrong_start not starting at their scan_in"
}

# Spare flops, each input on a net that a tie-low cell drives
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set untied {}
foreach inst $spares {
    foreach pin {D SE SI CLK} {
        if {![tied_low [$inst findITerm $pin]]} { lappend untied "[$inst getName] $pin" }
    }
}
if {![llength $untied] && ![llength $chained_spares]} {
    verdict 1 scan_spares "[llength $spares] spare flops, tied low, in no chain"
} else {
    verdict 0 scan_spares "[llength $spares] spare flops, [llength $untied] inputs not tied low [lrange $untied 0 3],\
        [llength $chained_spares] in a chain [lrange $chained_spares 0 3]"
}

if {[dict size $used_spares]} {
    set used_flops 0
    dict for {name master} $used_spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        incr used_flops
        if {![info exists chained_used] || $name ni $chained_used} { lappend used_faults "$name in no chain" }
    }
    if {[llength $used_faults]} {
        verdict 0 scan_used_spares "[dict size $used_spares] listed, $used_flops flops, [llength $used_faults] faults: [join [lrange $used_faults 0 5] {, }]"
    } else {
        verdict 1 scan_used_spares "[dict size $used_spares] listed, each drives a load, $used_flops flops in a chain"
    }
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
