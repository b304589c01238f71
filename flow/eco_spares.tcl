# Release 1.3 ECO: spare-cell groups in the fill space of release 1.2's routed database
source flow/setup.tcl

set start_db build/eco/flow/final.odb
if {[info exists ::env(SPARES_START)]} { set start_db $::env(SPARES_START) }
set sites_file $::env(SPARES_SITES)
set hold_goal 6.0
file mkdir $build/reports

# A check of the wiring for opens, where the layout tool's options name one
set wiring_check {}
if {[info exists ::env(SPARES_PNR_OPTIONS)]} {
    source $::env(SPARES_PNR_OPTIONS)
}

# The mix of every group: kind, master, count
set mix {
    sdfh SDFHx1_ASAP7_75t_L 2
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
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_pin L
set tie_fanout 8

# Steps
# Each step after the load saves its database. SPARES_FROM (a step's name or number) starts a run again
# from that step on the database of the step before, and SPARES_TO ends it after a step.
set steps {load groups ties route fill timing write}
set first 0
if {[info exists ::env(SPARES_FROM)] && $::env(SPARES_FROM) ne ""} {
    set first [lsearch -exact $steps $::env(SPARES_FROM)]
    if {[string is integer -strict $::env(SPARES_FROM)]} { set first [expr {$::env(SPARES_FROM) - 1}] }
    if {$first < 0 || $first >= [llength $steps]} { error "eco_spares: no step $::env(SPARES_FROM) in $steps" }
}
set last [expr {[llength $steps] - 1}]
if {[info exists ::env(SPARES_TO)] && $::env(SPARES_TO) ne ""} {
    set last [lsearch -exact $steps $::env(SPARES_TO)]
    if {$last < 0} { error "eco_spares: no step $::env(SPARES_TO) in $steps" }
}
set summary_file $build/reports/eco_spares_summary.txt

proc step_db {step} {
    return $::build/[expr {[lsearch -exact $::steps $step] + 1}]_$step.odb
}

proc step_begin {step} {
    set index [lsearch -exact $::steps $step]
    if {$index < $::first || $index > $::last} { return 0 }
    set ::step_start [clock milliseconds]
    if {![info exists ::design_loaded]} {
        set ::design_loaded 1
        set db [expr {$index <= 1 ? $::start_db : [step_db [lindex $::steps $index-1]]}]
        if {![file exists $db]} { error "eco_spares: $step starts from $db, which does not exist" }
        read_db $db
        set ::clock_tree_built 1
        read_sdc constraints/balsas_mod.sdc
        set_propagated_clock [all_clocks]
        source $::platform/setRC.tcl
        routing_settings

        set kept {}
        if {$index > 0 && [file exists $::summary_file]} {
            set file [open $::summary_file]
            foreach line [split [string trim [read $file]] \n] {
                if {[lsearch -exact [lrange $::steps 0 $index-1] [lindex [split $line :] 0]] >= 0} { lappend kept $line }
            }
            close $file
        }
        set file [open $::summary_file w]
        if {[llength $kept]} { puts $file [join $kept \n] }
        close $file
    }
    return 1
}

proc step_end {step summary {save 1}} {
    if {$save} { write_db [step_db $step] }
    set line [format "%s: %s, %.1f s" $step $summary [expr {([clock milliseconds] - $::step_start) / 1000.0}]]
    puts "eco_spares: $line"
    set file [open $::summary_file a]
    puts $file $line
    close $file
}

proc microns {value} {
    format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare {inst} {
    string match spare_* [$inst getName]
}

# Spare and tie cells of each group, by group name
proc group_cells {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
    }
    return $groups
}

# Start record
# Every cell of the start with its master and place, fill left out, and the wiring of every net
proc fill_cell {inst} {
    expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[fill_cell $inst]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

proc net_wiring {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [string match spare_* [$net getName]]} continue
        dict set nets [$net getName] [wiring $net]
    }
    return $nets
}

proc write_dict {path values} {
    set file [open $path w]
    dict for {key value} $values { puts $file [list $key $value] }
    close $file
}

proc read_dict {path} {
    if {![file exists $path]} { error "eco_spares: $path is missing; run the load step again" }
    set file [open $path]
    set values {}
    foreach line [split [string trim [read $file]] \n] { dict set values {*}$line }
    close $file
    return $values
}

# Start cells moved, resized or removed, and cells added, fill left out
proc compare_with_start {} {
    set start [read_dict $::build/start_cells.txt]
    set now [cell_places]
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name place} $now {
        if {![dict exists $start $name]} {
            dict lappend changes added $name
            continue
        }
        set before [dict get $start $name]
        if {[lindex $before 0] ne [lindex $place 0]} { dict lappend changes resized $name }
        if {[lrange $before 1 end] ne [lrange $place 1 end]} { dict lappend changes moved $name }
    }
    dict for {name place} $start {
        if {![dict exists $now $name]} { dict lappend changes removed $name }
    }
    foreach kind {removed resized moved} {
        set names [dict get $changes $kind]
        if {[llength $names]} { error "eco_spares: [llength $names] start cells $kind, such as [lrange $names 0 4]" }
    }
    foreach name [dict get $changes added] {
        if {![string match spare_* $name]} { error "eco_spares: $name was added, and is no spare" }
    }
    return $changes
}

# Functional nets whose wiring differs from the start
proc changed_nets {} {
    set start [read_dict $::build/start_wiring.txt]
    set changed {}
    dict for {name data} [net_wiring] {
        if {![dict exists $start $name] || [dict get $start $name] ne $data} { lappend changed $name }
    }
    return $changed
}

# Groups are placed with every other cell locked, then those are set free again.
proc place_spares {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![spare $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# A group's cells stand in a block of rows around its site, widest first, before legalization.
proc stack_group {cells site} {
    set dbu [[ord::get_db_block] getDefUnits]
    set row [expr {round(0.27 * $dbu)}]
    set rows 4
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set row_width [expr {$width / $rows + [[[lindex $cells 0] getMaster] getWidth]}]
    set x0 [expr {[lindex $site 0] - $row_width / 2}]
    set x $x0
    set y [expr {[lindex $site 1] - $rows * $row / 2}]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        if {$x - $x0 + [[$inst getMaster] getWidth] > $row_width} {
            set x $x0
            incr y $row
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

# Largest distance from a group's site to the centre of one of its cells
proc group_extent {cells site} {
    set extent 0
    foreach inst $cells { set extent [expr {max($extent, [distance [center $inst] $site])}] }
    return $extent
}

# Flop spares carry M2 inside them, which would short with a wire of release 1.2 over their place or
# break end-of-line spacing on the next track. Each takes the free place nearest to its site where the
# cell's own M2, with 60 nm of clearance along its track and none of its ends within 100 nm of a wire on
# the next tracks, meets no wire or via on M2, and where its outline, with 30 nm more at each side,
# meets none on M1. It is then locked, before the rest of its group is legalized around it.
proc m2_boxes {master} {
    set boxes {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M2"} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# Wires and vias on M1 and M2 within the windows, by layer and row
proc m2_wiring {windows row_height} {
    set found {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        set near 0
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
        }
        if {!$near} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
                if {$via eq "NULL"} continue
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer ni {M1 M2}} continue
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                for {set row [expr {([$shape yMin] - 40) / $row_height}]} {$row <= ([$shape yMax] + 40) / $row_height} {incr row} {
                    dict lappend found $layer,$row $box
                }
            }
        }
    }
    return $found
}

# Cells standing in the rows within the windows, by row
proc row_occupancy {windows row_height} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
                    dict lappend taken $row [list [$box xMin] [$box xMax]]
                }
                break
            }
        }
    }
    return $taken
}

proc place_clear_of_m2 {inst site reach} {
    global m2_found row_taken
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set boxes [m2_boxes $master]
    set clearance [expr {round(0.06 * [$block getDefUnits])}]
    set track [expr {round(0.036 * [$block getDefUnits])}]
    set end_reach [expr {round(0.1 * [$block getDefUnits])}]
    set best ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs($row_y + $height / 2 - [lindex $site 1]) > $reach} continue
        set site_width [[$row getSite] getWidth]
        set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}]
        set row_index [expr {$row_y / $height}]
        set orient [$row getOrient]
        set first [expr {$row_x + max(0, ([lindex $site 0] - $reach - $row_x) / $site_width) * $site_width}]
        for {set x $first} {$x + $width <= $row_end && $x <= [lindex $site 0] + $reach} {incr x $site_width} {
            set cost [expr {abs($x + $width / 2 - [lindex $site 0]) + abs($row_y + $height / 2 - [lindex $site 1])}]
            if {$cost > $reach || ($best ne "" && $cost >= [lindex $best 0])} continue
            set free 1
            if {[dict exists $row_taken $row_index]} {
                foreach span [dict get $row_taken $row_index] {
                    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set free 0; break }
                }
            }
            if {!$free} continue

            # Both the row's orientation and its mirror about the y axis are tried.
            foreach mirror {0 1} {
                set free 1
                if {[dict exists $m2_found M2,$row_index]} {
                    foreach box $boxes {
                        lassign $box bx0 by0 bx1 by1
                        if {$orient eq "MX"} { lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1 }
                        if {$mirror} { lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1 }
                        set ax0 [expr {$x + $bx0}]
                        set ax1 [expr {$x + $bx1}]
                        set ay0 [expr {$row_y + $by0}]
                        set ay1 [expr {$row_y + $by1}]
                        foreach wire [dict get $m2_found M2,$row_index] {
                            lassign $wire wx0 wy0 wx1 wy1
                            if {$wy0 < $ay1 && $wy1 > $ay0 && $wx0 < $ax1 + $clearance && $wx1 > $ax0 - $clearance} { set free 0; break }
                            if {$wy0 < $ay1 + $track && $wy1 > $ay0 - $track} {
                                foreach end [list $ax0 $ax1] {
                                    if {$wx0 < $end + $end_reach && $wx1 > $end - $end_reach} { set free 0; break }
                                }
                                if {!$free} break
                            }
                        }
                        if {!$free} break
                    }
                }
                if {$free} break
            }
            set placed_orient [expr {$mirror ? ($orient eq "MX" ? "R180" : "MY") : $orient}]
            if {$free && [dict exists $m2_found M1,$row_index]} {
                foreach wire [dict get $m2_found M1,$row_index] {
                    lassign $wire wx0 wy0 wx1 wy1
                    if {$wy0 < $row_y + $height && $wy1 > $row_y && $wx0 < $x + $width + $clearance / 2 && $wx1 > $x - $clearance / 2} { set free 0; break }
                }
            }
            if {$free} { set best [list $cost $x $row_y $placed_orient $row_index] }
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best cost x y orient row_index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend row_taken $row_index [list $x [expr {$x + $width}]]
    return 1
}

proc read_sites {} {
    if {![file exists $::sites_file]} { error "eco_spares: no sites file $::sites_file" }
    set dbu [[ord::get_db_block] getDefUnits]
    set sites {}
    set file [open $::sites_file]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line group x y
        dict set sites $group [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    close $file
    if {![dict size $sites]} { error "eco_spares: $::sites_file names no site" }
    return $sites
}

# Timing
proc read_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc worst_slacks {} {
    format "setup %.1f ps (slow) %.1f ps (fast), hold %.1f ps (slow) %.1f ps (fast)" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]
}

# 1. Load
if {[step_begin load]} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[spare $inst]} { error "eco_spares: the start holds spare cells already, such as [$inst getName]" }
    }
    write_dict $build/start_cells.txt [cell_places]
    write_dict $build/start_wiring.txt [net_wiring]
    read_routed_parasitics $build/start.spef
    set file [open $build/start_timing.txt w]
    puts $file [worst_slacks]
    close $file
    step_end load "[llength [$block getInsts]] cells, [llength [$block getNets]] nets recorded, [worst_slacks]" 0
}

# 2. Groups
# Each group's spares and tie cells are stacked around its site and legalized into the fill space,
# with every start cell locked. SPARES_FORCE ("group x y", in um) puts a group elsewhere.
if {[step_begin groups]} {
    remove_fillers
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sites [read_sites]
    if {[info exists ::env(SPARES_FORCE)] && $::env(SPARES_FORCE) ne ""} {
        lassign $::env(SPARES_FORCE) group x y
        if {![dict exists $sites $group]} { error "eco_spares: SPARES_FORCE names no group $group" }
        dict set sites $group [list [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]]
    }
    set inputs 0
    set spares 0
    foreach {kind master_name count} $mix {
        incr spares $count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "eco_spares: no master $master_name" }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs $count }
        }
    }
    set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]

    set dbu [$block getDefUnits]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set windows [lmap site [dict values $sites] { list [expr {[lindex $site 0] - 20 * $dbu}] [expr {[lindex $site 1] - 20 * $dbu}] [expr {[lindex $site 0] + 20 * $dbu}] [expr {[lindex $site 1] + 20 * $dbu}] }]
    set m2_found [m2_wiring $windows $row_height]
    set row_taken [row_occupancy $windows $row_height]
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
        # Flops first, each searched for in wider rings until one place is clear; the rest of the group
        # then stands round the site.
        set rest {}
        set flops {}
        foreach inst $cells {
            if {![llength [m2_boxes [$inst getMaster]]]} {
                lappend rest $inst
                continue
            }
            set placed 0
            foreach reach {3 6 9 12 15 18} {
                if {[place_clear_of_m2 $inst $site [expr {round($reach * $dbu)}]]} { set placed 1; break }
            }
            if {!$placed} { error "eco_spares: no place within 18 um of [lmap value $site { microns $value }] leaves the M2 of [$inst getName] clear" }
            lappend flops $inst
        }
        stack_group $rest $site
    }
    place_spares
    foreach inst [$block getInsts] {
        if {[spare $inst]} { $inst setPlacementStatus PLACED }
    }
    compare_with_start

    set file [open $build/reports/spare_groups.txt w]
    set widest 0
    dict for {group cells} [group_cells] {
        set extent [group_extent $cells [dict get $sites $group]]
        set widest [expr {max($widest, $extent)}]
        puts $file "$group site [lmap value [dict get $sites $group] { microns $value }] um, [llength $cells] cells within [microns $extent] um"
    }
    close $file
    step_end groups "[dict size $sites] groups of $spares spares and $ties tie cells, $inputs inputs a group, each cell within [microns $widest] um of its site"
}

# 3. Ties
# The inputs of a group, taken in order along x, go in runs of at most eight to the free tie cell
# nearest to them.
if {[step_begin ties]} {
    set block [ord::get_db_block]
    set tied 0
    set nets 0
    dict for {group cells} [group_cells] {
        set ties {}
        set inputs {}
        foreach inst $cells {
            if {[[$inst getMaster] getName] eq $tie_master} {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs [list [lindex [center $inst] 0] $iterm] }
            }
        }
        set inputs [lsort -integer -index 0 $inputs]
        if {[llength $inputs] > [llength $ties] * $tie_fanout} { error "eco_spares: $group has [llength $inputs] inputs for [llength $ties] tie cells" }
        for {set start 0} {$start < [llength $inputs]} {incr start $tie_fanout} {
            set run [lrange $inputs $start [expr {$start + $tie_fanout - 1}]]
            set best ""
            foreach tie $ties {
                set reach 0
                foreach input $run { set reach [expr {$reach + [distance [center $tie] [center [[lindex $input 1] getInst]]]}] }
                if {$best eq "" || $reach < $best_reach} {
                    set best $tie
                    set best_reach $reach
                }
            }
            set ties [lsearch -all -inline -not -exact $ties $best]
            set index [lindex [split [$best getName] _] end]
            set net [odb::dbNet_create $block spare_${group}_tienet_$index]
            [$best findITerm $tie_pin] connect $net
            foreach input $run { [lindex $input 1] connect $net }
            incr tied [llength $run]
            incr nets
        }
        if {[llength $ties]} { error "eco_spares: $group has [llength $ties] tie cells left without inputs" }
    }
    global_connect
    write_def [file rootname [step_db ties]].def
    step_end ties "$tied inputs tied on $nets tie nets"
}

# 4. Route
# The tie nets are routed in a session of their own around the held wiring of every other net
# (flow/eco_spares_route.tcl), which may move a group whose pins it cannot reach. Their places and
# wiring are read in here, and every functional net must keep its wiring exactly.
if {[step_begin route]} {
    set block [ord::get_db_block]
    set routes $::env(SPARES_TIE_ROUTES)
    if {![file exists $routes]} { error "eco_spares: no tie routes in $routes" }
    read_def -incremental $routes

    # The incremental read takes the spares' places; the tie nets' wiring is encoded from the file.
    set file [open $routes]
    set text [read $file]
    close $file
    set tech [[ord::get_db] getTech]
    set encoder [odb::new_dbWireEncoder]
    foreach {match name routing} [regexp -all -inline {\n    - (spare_\S+) [^;+]*\+ USE SIGNAL\s+\+ ROUTED ([^;]*);} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "eco_spares: the tie net $name is missing or has wires already" }
        $encoder begin [odb::dbWire_create $net]
        foreach path [split [regsub -all {\s+NEW\s+} [string trim $routing] \n] \n] {
            set words [regsub -all {[()]} $path { }]
            set layer [$tech findLayer [lindex $words 0]]
            if {$layer eq "NULL"} { error "eco_spares: no layer in the path $path of $name" }
            $encoder newPath $layer ROUTED
            set words [lrange $words 1 end]
            set x {}
            set y {}
            while {[llength $words]} {
                set words [lassign $words word]
                if {$word eq "RECT"} {
                    set words [lassign $words x0 y0 x1 y1]
                    $encoder addRect $x0 $y0 $x1 $y1
                } elseif {[string is integer -strict $word] || $word eq "*"} {
                    set words [lassign $words next]
                    if {$word ne "*"} { set x $word }
                    if {$next ne "*"} { set y $next }
                    $encoder addPoint $x $y
                } else {
                    set via [$tech findVia $word]
                    if {$via eq "NULL"} { error "eco_spares: no via $word in the path $path of $name" }
                    $encoder addTechVia $via
                }
            }
        }
        $encoder end
    }
    odb::delete_dbWireEncoder $encoder

    set unrouted {}
    set tie_nets 0
    foreach net [$block getNets] {
        if {![string match spare_* [$net getName]]} continue
        incr tie_nets
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} { error "eco_spares: [llength $unrouted] tie nets have no wires, such as [lrange $unrouted 0 4]" }
    set changed [changed_nets]
    if {[llength $changed]} { error "eco_spares: [llength $changed] functional nets changed their wiring, such as [lrange $changed 0 4]" }
    if {$wiring_check ne ""} {
        set faults [{*}$wiring_check]
        if {$faults} { error "eco_spares: $faults opens, dead ends or rings in the wiring" }
    }
    compare_with_start
    set file [open $build/reports/spare_groups_routed.txt w]
    set sites [read_sites]
    set widest 0
    dict for {group cells} [group_cells] {
        set extent [group_extent $cells [dict get $sites $group]]
        set widest [expr {max($widest, $extent)}]
        puts $file "$group site [lmap value [dict get $sites $group] { microns $value }] um, [llength $cells] cells within [microns $extent] um"
    }
    close $file
    step_end route "$tie_nets tie nets read with their wires, each spare within [microns $widest] um of its site, every functional net's wiring as at the start"
}

# 5. Fill
if {[step_begin fill]} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    compare_with_start
    step_end fill "filled, placement checked"
}

# 6. Timing
# No cell or net of the function changed, so the timing moves only by the coupling of the tie wires.
# A hold end under the goal stops the stage, since it is mended by moving the group or tie wire beside
# it, never by a buffer.
if {[step_begin timing]} {
    read_routed_parasitics $build/final.spef
    set slacks [worst_slacks]
    set file [open $build/start_timing.txt]
    set before [string trim [read $file]]
    close $file
    report_stage eco_spares
    set hold [sta::worst_slack -min -corner fast]
    if {$hold < $hold_goal} {
        report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/reports/spares_hold.rpt
        error "eco_spares: hold at the fast corner is [format %.1f $hold] ps, under the goal of $hold_goal ps; see spares_hold.rpt"
    }

    # Worst paths through cells beside the groups
    set report $build/reports/spares_nearest_paths.rpt
    set file [open $report w]
    puts $file "$slacks\n"
    close $file
    set beside {}
    set groups [group_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare $inst] || [fill_cell $inst] || [[$inst getMaster] isBlock]} continue
        set here [center $inst]
        dict for {group cells} $groups {
            if {[distance $here [center [lindex $cells 0]]] < 3 * [[ord::get_db_block] getDefUnits]} {
                lappend beside [$inst getName]
                break
            }
        }
    }
    set pins {}
    foreach name $beside {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] { lappend pins $pin }
    }
    foreach corner {slow fast} {
        report_checks -through $pins -path_delay max -corner $corner -group_path_count 5 -digits 1 >> $report
        report_checks -through $pins -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $report
    }
    step_end timing "before: $before; after: $slacks; paths through [llength $beside] cells beside the groups in [file tail $report]"
}

# 7. Write
if {[step_begin write]} {
    set changes [compare_with_start]
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v
    set file [open $build/reports/spares_cells_added.txt w]
    puts $file [join [lsort [dict get $changes added]] "\n"]
    close $file
    step_end write "[llength [dict get $changes added]] cells added, none removed, resized or moved" 0

    set file [open $summary_file]
    puts [string trim [read $file]]
    close $file
}
