# Libraries, corners and wire values shared by every stage
set platform $::env(PLATFORM_DIR)
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set flavours {L R SL}
set macros {fakeram_256x64 fakeram7_64x256}
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }
set netlist build/synth/balsas_mod.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# Timing views at the slow and fast corners
# The SRAMs have a typical view only, which serves both corners under its own derate. A session that
# writes a corner's timing view loads that corner alone (FLOW_CORNER). The typical corner is loaded
# only that way, by the power report, because the power check works at TT.
suppress_message STA 1212
set corner_kits {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
    set corner_kits [list $::env(FLOW_CORNER) [dict get {slow SS fast FF typical TT} $::env(FLOW_CORNER)]]
}
define_corners {*}[dict keys $corner_kits]
foreach {corner kit} $corner_kits {
    foreach flavour $flavours {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${kit}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Cells kept out of the layout
# The smallest drive strengths crowd the pins, and DFFHQx4 and the negative-edge DFFLQx4 have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_dont_use $dont_use_cells

# Wire values
source $platform/setRC.tcl

# Fill of each flavour, so that every gap takes the implant of its neighbours
set fill_cells {}
foreach flavour $flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Options that the layout tool adds to OpenROAD's commands, from the make include
set cts_options {}
set hold_repair_options {}
set global_place_options {}
set setup_repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

# A stage behind the clock tree reads the constraints again once its parasitics are in: the port budgets
# count from the register that sign-off's SDC helper picks nearest its clock's mean when they are read,
# and sign-off reads them after extraction. PARASITICS names them: placement or global_routing for an
# estimate, extracted for the routed metal (written to the SPEF file named), or spef for the routed
# metal as an earlier session wrote it to that file.
source flow/clock_arrival.tcl
proc load_stage {name {tree 0} {parasitics ""} {spef ""}} {
    read_db $::build/$name.odb
    read_sdc constraints/balsas_mod.sdc
    source $::platform/setRC.tcl
    routing_settings
    if {!$tree} return
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    clock_wire_settings
    switch $parasitics {
        placement - global_routing { clock_measure::estimate $parasitics }
        extracted { clock_measure::extract $spef }
        spef {
            read_spef $spef
            set clock_measure::parasitics extracted
        }
        default { error "load_stage: $name behind the tree needs parasitics, not '$parasitics'" }
    }
    read_port_constraints constraints/balsas_mod.sdc
}

# Signals stay on M2 to M7, because M8 and M9 carry the supply from the chip's grid.
proc routing_settings {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# Clock wires behind the tree. The tree builder and the estimates price the trunks by the layers that
# they are routed on (M4 to M7), and the leaves, the nets that reach the registers, by set_wire_rc
# -clock, here M5's values.
proc clock_wire_settings {} {
    set_wire_rc -clock -layer M5
}

# Setup repair, LVT first
# SLVT leaks several times more than LVT and draws more internal power, so each repair first runs with
# SLVT kept out, and only the paths that still miss the margin may then take SLVT cells. Existing cells
# keep their flavour either way.
proc repair_setup {margin {options {}}} {
    set_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin $margin {*}$options
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $::dont_use_cells
    set worst [sta::worst_slack -max]
    if {$worst < $margin} {
        puts [format "repair: %.1f ps under the %.1f ps margin with LVT, SLVT allowed" $worst $margin]
        repair_timing -setup -setup_margin $margin {*}$options
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Core corners and the core's notch corner, in microns
proc core_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]
    set die [$block getDieArea]
    set margin [expr {$x0 - [$die xMin] / double($dbu)}]
    set notch_x $x1
    set notch_y $y1
    foreach point [[$block getDieAreaPolygon] getPoints] {
        set x [expr {[lindex $point 0] / double($dbu)}]
        set y [expr {[lindex $point 1] / double($dbu)}]
        if {$x > [$die xMin] / double($dbu) && $x < [$die xMax] / double($dbu)} {
            set notch_x [expr {$x - $margin}]
            set notch_y [expr {$y - $margin}]
        }
    }
    dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 notch_x $notch_x notch_y $notch_y
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

# Timing and area of a stage, into build/flow/reports
proc report_stage {name} {
    file mkdir $::build/reports
    set report $::build/reports/$name.rpt
    report_worst_slack -max > $report
    report_worst_slack -min >> $report
    report_tns >> $report
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

    # Cells, without taps, row ends and fill, and their SLVT share
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE} || [string match DECAP* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set share [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
    set file [open $report a]
    puts $file $share
    close $file
    puts "$name: [exec head -4 $report | tr \n { }] $share"
}

# Cells of the lanes, as a dict of instance and lane
# Registers and SRAMs keep the RTL's names, so each carries its lane's path (u_engine.u_lane0.). The
# gates carry it only where synthesis kept the lane modules. Where it flattened them, the gates have
# made-up names, and a gate then belongs to a lane when every register, SRAM and port that its output
# reaches through other gates belongs to that lane.
proc lane_of_name {name} {
    if {[regexp {^u_engine\.u_lane([01])\.} $name -> lane]} { return $lane }
    return none
}

proc lanes_reached {inst} {
    upvar #0 lanes_reached_by memo
    if {[info exists memo($inst)]} { return $memo($inst) }
    set memo($inst) {0 1}
    set lanes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        if {[$net getBTermCount]} { lappend lanes none }
        foreach sink [$net getITerms] {
            set other [$sink getInst]
            if {$other eq $inst || [$sink getIoType] eq "OUTPUT"} continue
            set master [$other getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend lanes [lane_of_name [$other getName]]
            } else {
                lappend lanes {*}[lanes_reached $other]
            }
            set lanes [lsort -unique $lanes]
            if {[llength $lanes] > 1} break
        }
        if {[llength $lanes] > 1} break
    }
    set memo($inst) $lanes
}

proc lane_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set named_gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set lane [lane_of_name [$inst getName]]
        if {$lane eq "none"} continue
        dict set cells $inst $lane
        if {![$master isSequential]} { incr named_gates }
    }
    if {$named_gates} { return $cells }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cells $inst]} continue
        set lanes [lanes_reached $inst]
        if {[llength $lanes] == 1 && [lindex $lanes 0] in {0 1}} { dict set cells $inst [lindex $lanes 0] }
    }
    puts "lanes: gates found by what they drive, [dict size $cells] lane cells in all"
    return $cells
}

# Buffers that repair and the clock tree add join no group. Those that stand in a lane's region, or
# within a micron of it, join its group before legalization, which else moves them out of the region.
proc adopt_lane_cells {} {
    set block [ord::get_db_block]
    set reach [$block getDefUnits]
    set regions {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] { lappend regions [list $box $group] }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $regions {
            lassign $entry area group
            if {$x >= [$area xMin] - $reach && $x < [$area xMax] + $reach &&
                $y >= [$area yMin] - $reach && $y < [$area yMax] + $reach} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "lanes: $adopted new cells joined their lane's group"
}
