# Release 1.2 ECO: the spectral-inversion patch on the routed database of release 1.1
source flow/setup.tcl

set start_db build/flow/final.odb
if {[info exists ::env(ECO_START)]} { set start_db $::env(ECO_START) }
set patch_file build/eco/patch/patch.json
if {[info exists ::env(ECO_PATCH)]} { set patch_file $::env(ECO_PATCH) }
set setup_target 15
set hold_target 10
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }
if {[info exists ::env(ECO_HOLD_TARGET)]} { set hold_target $::env(ECO_HOLD_TARGET) }
file mkdir $build/reports

# A check of the wiring for opens after each detailed route, where the layout tool's options name one
set wiring_check {}
if {[info exists ::env(ECO_PNR_OPTIONS)]} {
    source $::env(ECO_PNR_OPTIONS)
}

# Steps
# Each step saves its database, and ECO_FROM (a step's name or number) starts a run again from that step
# on the database of the step before. The load step keeps the start's cells, nets and timing in files.
set steps {load patch place clock scan route fill timing write}
set first 0
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
    set first [lsearch -exact $steps $::env(ECO_FROM)]
    if {[string is integer -strict $::env(ECO_FROM)]} { set first [expr {$::env(ECO_FROM) - 1}] }
    if {$first < 0 || $first >= [llength $steps]} { error "eco_spectrum: no step $::env(ECO_FROM) in $steps" }
}
set summary_file $build/reports/eco_spectrum_summary.txt

proc step_db {step} {
    return $::build/[expr {[lsearch -exact $::steps $step] + 1}]_$step.odb
}

proc step_begin {step} {
    set index [lsearch -exact $::steps $step]
    if {$index < $::first} { return 0 }
    set ::step_start [clock milliseconds]
    if {![info exists ::design_loaded]} {
        set ::design_loaded 1
        set db [expr {$index == 0 ? $::start_db : [step_db [lindex $::steps $index-1]]}]
        if {![file exists $db]} { error "eco_spectrum: $step starts from $db, which does not exist" }
        read_db $db
        set ::clock_tree_built 1
        read_sdc constraints/balsas_mod.sdc
        set_propagated_clock [all_clocks]
        source $::platform/setRC.tcl
        routing_settings

        # The summary keeps the lines of the steps before this one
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
    puts "eco_spectrum: $line"
    set file [open $::summary_file a]
    puts $file $line
    close $file
}

# The patch as a Tcl dict, read with Python's JSON module
proc read_patch {file} {
    if {![file exists $file]} { error "eco_spectrum: no patch at $file" }
    set converter {
import json, sys
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(tcl(key) + " " + tcl(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if any(character in text for character in "{}\\"):
        sys.exit("eco_spectrum: unexpected character in the patch's " + repr(text))
    return "{" + text + "}"
print(tcl(json.load(open(sys.argv[1]))))
}
    set patch [lindex [exec python3 -c $converter $file] 0]
    foreach key {cells new_nets reconnect remove} {
        if {![dict exists $patch $key]} { error "eco_spectrum: the patch has no $key" }
    }
    return $patch
}

# Names
# The database keeps the netlist's escaped names with escaped brackets (u_regs.rdata_q\[8\]$_SDFF_PP0_),
# and the patch gives them plain. Objects are looked up in both spellings, and new ones take the
# database's.
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
    set block [ord::get_db_block]
    foreach spelling [list $name [odb_name $name]] {
        set inst [$block findInst $spelling]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco_spectrum: no instance $name"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach spelling [list $name [odb_name $name]] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} { return $net }
    }
    error "eco_spectrum: no net $name"
}

proc patch_instances {patch} {
    lmap cell [dict get $patch cells] { find_instance [dict get $cell name] }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
    format %.1f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Start record
# Every cell of the start with its master and place, fill left out, and every net's pins with their
# cells and places, to find the nets whose wires an edit has spoiled.
proc fill_cell {inst} {
    expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}
}

proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[fill_cell $inst]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc write_dict {path values} {
    set file [open $path w]
    dict for {key value} $values { puts $file [list $key $value] }
    close $file
}

proc read_dict {path} {
    if {![file exists $path]} { error "eco_spectrum: $path is missing; run the load step again" }
    set file [open $path]
    set values {}
    foreach line [split [string trim [read $file]] \n] { dict set values {*}$line }
    close $file
    return $values
}

# Cells added, removed, resized and moved since the start, fill left out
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
    return $changes
}

proc require_nothing_moved {step} {
    set changes [compare_with_start]
    set moved [dict get $changes moved]
    if {[llength $moved]} {
        error "eco_spectrum: $step moved [llength $moved] start cells, such as [lrange $moved 0 4]"
    }
    return $changes
}

# Masters of the placed cells, by name
proc placed_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    return $masters
}

# Only new and resized cells are placed. Every cell that keeps its master is locked around
# legalization and set free again after it.
proc place_new_cells {kept} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net whose pins changed or moved, or that is new, are destroyed for the router.
proc destroy_changed_wires {before} {
    set changed 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    return $changed
}

# Detailed route of the nets without wires
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that was
# not touched. That net's wires are then destroyed too and the route is run again.
proc route_in_detail {report} {
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7} message]} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
        if {$attempt > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
        foreach {match pin} $pins {
            set slash [string last / $pin]
            set iterm [[find_instance [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "eco_spectrum: DRT-1231 at $pin, the wires of [[$iterm getNet] getName] routed again"
        }
    }

    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} { error "eco_spectrum: [llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]" }
    if {$::wiring_check ne ""} {
        set faults [{*}$::wiring_check]
        if {$faults} { error "eco_spectrum: $faults opens, dead ends or rings in the wiring" }
    }
    detailed_route_num_drvs
}

# Timing
proc read_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc worst_slacks {} {
    format "setup %.1f ps (slow) %.1f ps (fast), hold %.1f ps (slow) %.1f ps (fast), %d limit violations" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [limit_violations]
}

# The worst paths of each corner through the patch's outputs and into its registers
proc report_patch_paths {report patch} {
    set outputs {}
    set register_inputs {}
    foreach inst [patch_instances $patch] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend register_inputs $pin
            }
        }
    }
    set file [open $report w]
    puts $file "[worst_slacks]\n"
    close $file
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -through $outputs -path_delay $delay -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
            report_checks -to $register_inputs -path_delay $delay -corner $corner -group_path_count 3 -digits 1 >> $report
        }
    }
    set worst {}
    foreach delay {max min} {
        set slack 1e9
        foreach path [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1] {
            set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
        }
        foreach path [find_timing_paths -to $register_inputs -path_delay $delay -group_path_count 1] {
            set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
        }
        lappend worst [format %.1f $slack]
    }
    return $worst
}

# Clock and scan
# The clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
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

proc register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# The nets of a clock gate's tree that clock registers: its own output and every buffer's below it
proc gate_leaf_nets {gate} {
    set queue [list [[$gate findITerm GCLK] getNet]]
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[register_pin $iterm]} {
                set clocks_registers 1
            } elseif {[regexp {^BUF} $master]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$clocks_registers} { lappend leaves $net }
    }
    return $leaves
}

# The next scan flop or lockup latch from a net, through the buffers and inverters of repair
proc next_in_chain {net} {
    set queue [list $net]
    set seen [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} { return $inst }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && [lsearch -exact $seen $out] < 0} {
                    lappend seen $out
                    lappend queue $out
                }
            }
        }
    }
    return ""
}

proc scan_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {[set next [next_in_chain $net]] ne ""} {
        if {[lsearch -exact $members $next] >= 0} { error "eco_spectrum: scan chain $chain loops at [$next getName]" }
        lappend members $next
        set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
    }
    return $members
}

proc chain_flops {members} {
    llength [lsearch -all -glob [lmap inst $members { [$inst getMaster] getName }] SDFH*]
}

# The scan enable behind a net, through buffers and inverters, or "" if it is another signal
proc scan_enable_behind {net} {
    set inverted 0
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en" && !$inverted} { return $net }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
        if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# 1. Load
if {[step_begin load]} {
    set block [ord::get_db_block]
    write_dict $build/start_cells.txt [cell_places]
    write_dict $build/start_nets.txt [net_signatures]
    read_routed_parasitics $build/start.spef
    set start_timing [worst_slacks]
    step_end load "[llength [$block getInsts]] cells, [llength [$block getNets]] nets, $start_timing" 0
}

# 2. Patch
if {[step_begin patch]} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set patch [read_patch $patch_file]
    set checked_nets {}

    # New nets
    foreach name [dict get $patch new_nets] {
        if {![catch {find_net $name}]} { error "eco_spectrum: the new net $name is in the design already" }
        odb::dbNet_create $block [odb_name $name]
        lappend checked_nets $name
    }

    # New cells
    # Registers become the scan flop of the same size and flavour, whose clock, enable and scan input
    # are joined in the clock and scan steps.
    set registers 0
    foreach cell [dict get $patch cells] {
        set name [dict get $cell name]
        set master_name [dict get $cell master]
        if {[dict get $cell register]} {
            if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
                error "eco_spectrum: the register $name is a $master_name, which has no scan flop"
            }
            set master_name SDFHx${size}_ASAP7_75t_$flavour
            foreach key {clock_gate clock} {
                if {![dict exists $cell $key]} { error "eco_spectrum: the register $name has no $key" }
            }
            incr registers
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "eco_spectrum: no master $master_name for $name" }
        if {![catch {find_instance $name}]} { error "eco_spectrum: the new cell $name is in the design already" }
        set inst [odb::dbInst_create $block $master [odb_name $name]]
        dict for {pin net} [dict get $cell connections] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco_spectrum: $master_name has no pin $pin ($name)" }
            $iterm connect [find_net $net]
            lappend checked_nets $net
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && !([dict get $cell register] && $pin in {CLK SE SI})} {
                error "eco_spectrum: $name/$pin is left open by the patch"
            }
        }
    }

    # Reconnected pins
    foreach change [dict get $patch reconnect] {
        set pin_name [dict get $change instance]/[dict get $change pin]
        set iterm [[find_instance [dict get $change instance]] findITerm [dict get $change pin]]
        if {$iterm eq "NULL"} { error "eco_spectrum: no pin $pin_name" }
        set from [find_net [dict get $change from]]
        if {[$iterm getNet] ne $from} { error "eco_spectrum: $pin_name is not on [dict get $change from]" }
        $iterm disconnect
        $iterm connect [find_net [dict get $change to]]
        lappend checked_nets [dict get $change from] [dict get $change to]
    }

    # Dead cells and the nets that they leave empty
    # A register is never removed, since its scan chain would break.
    set emptied 0
    foreach name [dict get $patch remove] {
        set inst [find_instance $name]
        if {[[$inst getMaster] isSequential]} { error "eco_spectrum: $name is a register, which its scan chain needs" }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
        odb::dbInst_destroy $inst
        foreach net [lsort -unique $nets] {
            if {[$net getITermCount] + [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
                incr emptied
            } else {
                lappend checked_nets [$net getName]
            }
        }
    }

    # Every net that the patch touched has one driver, or none and no loads
    set unloaded {}
    foreach name [lsort -unique $checked_nets] {
        if {[catch {find_net $name} net]} continue
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
        if {$drivers > 1 || ($loads && !$drivers)} { error "eco_spectrum: $name has $drivers drivers and $loads loads after the patch" }
        if {!$loads} { lappend unloaded $name }
    }
    if {[llength $unloaded]} { puts "eco_spectrum: nets without loads after the patch: $unloaded" }
    global_connect
    step_end patch "[llength [dict get $patch cells]] cells added ($registers registers), [llength [dict get $patch remove]] removed, [llength [dict get $patch new_nets]] new nets, $emptied nets emptied, [llength [dict get $patch reconnect]] pins reconnected"
}

# 3. Place
if {[step_begin place]} {
    set patch [read_patch $patch_file]
    set new_cells [patch_instances $patch]
    set start_masters [dict map {name place} [read_dict $build/start_cells.txt] { lindex $place 0 }]
    remove_fillers

    # Targets
    # A cell's target is the mean of its pins' partners: the driver of each input's net and the loads
    # of each output's. Cells whose partners are all new wait for those to be placed.
    set waiting $new_cells
    set targets {}
    while {[llength $waiting]} {
        set still_waiting {}
        foreach inst $waiting {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set output [$iterm isOutputSignal]
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other isOutputSignal] == $output} continue
                    if {[$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
                    lappend points [center $other_inst]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            if {![llength $points]} {
                lappend still_waiting $inst
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set targets $inst [list $x $y]
        }
        if {[llength $still_waiting] == [llength $waiting]} {
            error "eco_spectrum: [lmap inst $waiting { $inst getName }] connect to nothing that is placed"
        }
        set waiting $still_waiting
    }

    # Legalization with the start cells locked
    place_new_cells $start_masters
    set changes [require_nothing_moved place]
    set farthest 0
    set file [open $build/reports/eco_placement.txt w]
    foreach inst $new_cells {
        set shift [distance [center $inst] [dict get $targets $inst]]
        set farthest [expr {max($farthest, $shift)}]
        puts $file "[$inst getName] [[$inst getMaster] getName] at [lmap value [center $inst] { microns $value }] um, [microns $shift] um from its target"
    }
    close $file
    step_end place "[llength $new_cells] cells placed, at most [microns $farthest] um from their targets, [llength [dict get $changes moved]] start cells moved"
}

# 4. Clock
# Each new register joins its clock gate's tree on the leaf net nearest to it, which is the net of a
# leaf buffer or the gate's own output.
if {[step_begin clock]} {
    set patch [read_patch $patch_file]
    set joined {}
    foreach cell [dict get $patch cells] {
        if {![dict get $cell register]} continue
        set flop [find_instance [dict get $cell name]]
        set gate [find_instance [dict get $cell clock_gate]]
        if {![string match ICG* [[$gate getMaster] getName]]} { error "eco_spectrum: [dict get $cell clock_gate] is no clock gate" }
        set best ""
        set best_distance 0
        foreach net [gate_leaf_nets $gate] {
            foreach iterm [$net getITerms] {
                set reach [distance [center $flop] [center [$iterm getInst]]]
                if {$best eq "" || $reach < $best_distance} {
                    set best $net
                    set best_distance $reach
                }
            }
        }
        if {$best eq ""} { error "eco_spectrum: the tree of [dict get $cell clock_gate] clocks no register" }
        if {[clock_root $best] ne [dict get $cell clock]} {
            error "eco_spectrum: [dict get $cell clock_gate] is clocked by [clock_root $best], not by [dict get $cell clock]"
        }
        [$flop findITerm CLK] connect $best
        lappend joined "[$flop getName] on [$best getName] ([$best getITermCount] pins, [microns $best_distance] um)"
    }
    foreach line $joined { puts "eco_spectrum: clock $line" }
    step_end clock "[llength $joined] registers joined their gates' trees"
}

# 5. Scan
# Each new flop goes into its own chain of the shortest length, between two flops of its clock that
# follow each other, at the link where it adds the least wire. The clk_axi flops stand ahead of a
# chain's lockup latch. The enable comes from the scan-enable net of the nearest scan flop.
if {[step_begin scan]} {
    set block [ord::get_db_block]
    set patch [read_patch $patch_file]
    set chains 16
    set new_flops {}
    foreach cell [dict get $patch cells] {
        if {[dict get $cell register]} { lappend new_flops [find_instance [dict get $cell name]] [dict get $cell clock] }
    }

    # Chains as stitched
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members($chain) [scan_chain $chain]
        lappend lengths [chain_flops $members($chain)]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "eco_spectrum: chain lengths before: $lengths"

    # Cheapest link of each new flop in each chain of the shortest length
    set costs {}
    foreach {flop clock} $new_flops {
        set here [center $flop]
        for {set chain 0} {$chain < $chains} {incr chain} {
            if {[lindex $lengths $chain] != $shortest} continue
            set previous ""
            foreach member $members($chain) {
                if {![string match SDFH* [[$member getMaster] getName]]} {
                    set previous ""
                    continue
                }
                set member_clock [clock_root [[$member findITerm CLK] getNet]]
                if {$previous ne "" && $member_clock eq $clock && $previous_clock eq $clock} {
                    set added [expr {[distance [center $previous] $here] + [distance $here [center $member]] - [distance [center $previous] [center $member]]}]
                    if {![dict exists $costs $flop $chain] || $added < [lindex [dict get $costs $flop $chain] 0]} {
                        dict set costs $flop $chain [list $added $previous $member]
                    }
                }
                set previous $member
                set previous_clock $member_clock
            }
        }
    }

    # Cheapest first, one new flop a chain
    set taken {}
    set inserted {}
    while {[llength $inserted] < [llength $new_flops] / 2} {
        set best ""
        foreach {flop clock} $new_flops {
            if {[lsearch -exact $inserted $flop] >= 0 || ![dict exists $costs $flop]} continue
            dict for {chain link} [dict get $costs $flop] {
                if {[lsearch -exact $taken $chain] >= 0} continue
                if {$best eq "" || [lindex $link 0] < [lindex $best 0]} { set best [list [lindex $link 0] $flop $chain {*}[lrange $link 1 2]] }
            }
        }
        if {$best eq ""} {
            set left [lmap {flop clock} $new_flops { if {[lsearch -exact $inserted $flop] >= 0} continue; list [$flop getName] $clock }]
            error "eco_spectrum: no free chain of $shortest flops has a link of the clock of $left"
        }
        lassign $best added flop chain previous next
        set scan_input [$next findITerm SI]
        set link_net [$scan_input getNet]
        $scan_input disconnect
        [$flop findITerm SI] connect $link_net
        $scan_input connect [[$flop findITerm QN] getNet]
        lappend taken $chain
        lappend inserted $flop
        puts "eco_spectrum: scan [$flop getName] into chain $chain between [$previous getName] and [$next getName], [microns $added] um more wire"
    }

    # Scan enable
    foreach {flop clock} $new_flops {
        set here [center $flop]
        set best ""
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $inserted $inst] >= 0} continue
            set reach [distance $here [center $inst]]
            if {$best eq "" || $reach < $best_distance} {
                set best $inst
                set best_distance $reach
            }
        }
        set enable [[$best findITerm SE] getNet]
        if {[scan_enable_behind $enable] eq ""} { error "eco_spectrum: [$enable getName] at [$best getName] is not driven by scan_en" }
        [$flop findITerm SE] connect $enable
    }

    # Chains as stitched now
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stitched [scan_chain $chain]
        lappend lengths [chain_flops $stitched]
        set end [[lindex $stitched end] findITerm QN]
        if {[next_in_chain [$end getNet]] ne ""} { error "eco_spectrum: chain $chain goes on after its last flop" }
        foreach flop $inserted {
            if {[lsearch -exact $stitched $flop] >= 0} { set member_of([$flop getName]) $chain }
        }
    }
    foreach flop $inserted {
        if {![info exists member_of([$flop getName])]} { error "eco_spectrum: [$flop getName] is in no chain after stitching" }
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    puts "eco_spectrum: chain lengths after: $lengths"
    if {$spread > 1} { error "eco_spectrum: the chains differ by $spread flops" }
    step_end scan "[llength $inserted] flops stitched into chains [lsort -integer $taken], chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# 6. Route
if {[step_begin route]} {
    set patch [read_patch $patch_file]
    global_route -start_incremental
    set rerouted [destroy_changed_wires [read_dict $build/start_nets.txt]]
    global_route -end_incremental

    # Patch paths on global-route wires
    estimate_parasitics -global_routing
    lassign [report_patch_paths $build/reports/eco_global_route.rpt $patch] global_setup global_hold

    set violations [route_in_detail $build/reports/eco_route_drc.rpt]
    step_end route "$rerouted nets routed again, patch paths at global route setup $global_setup ps hold $global_hold ps, $violations router DRC violations"
}

# 7. Fill
if {[step_begin fill]} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    step_end fill "filled, placement checked"
}

# 8. Timing
# The new wires move the arrival at every sink of a touched net, the whole leaf groups of the touched
# clock nets among them, so the whole design is timed and hold is repaired at every end under its
# target. The start cells are dont_touch during repair, so that it adds cells but never sizes or
# removes one of them.
if {[step_begin timing]} {
    set block [ord::get_db_block]
    set patch [read_patch $patch_file]
    read_routed_parasitics $build/final.spef
    set before [worst_slacks]
    report_patch_paths $build/reports/eco_timing_before.rpt $patch
    puts "eco_spectrum: timing before repair: $before"

    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [limit_violations]
    set repaired 0
    set violations 0
    if {$setup < $setup_target || $hold < $hold_target || $limits} {
        set start [read_dict $build/start_cells.txt]
        set masters [placed_masters]
        set signatures [net_signatures]
        remove_fillers
        global_route -start_incremental
        foreach inst [$block getInsts] {
            if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 }
        }

        # Repairs
        if {$limits} { repair_design }
        if {$setup < $setup_target} {
            repair_timing -setup -setup_margin [expr {$setup_target + 5}] -skip_cell_moves
        }
        if {[sta::worst_slack -min] < $hold_target} {
            repair_timing -hold -hold_margin $hold_target {*}$hold_repair_options
        }
        foreach inst [$block getInsts] {
            if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 0 }
        }

        # New cells placed, all others kept
        place_new_cells $masters
        require_nothing_moved timing
        set repaired [destroy_changed_wires $signatures]
        global_route -end_incremental
        set violations [route_in_detail $build/reports/eco_timing_drc.rpt]
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        read_routed_parasitics $build/final.spef
    }
    set after [worst_slacks]
    if {[sta::worst_slack -max] < $setup_target || [sta::worst_slack -min] < $hold_target} {
        puts "eco_spectrum: after repair the design still misses the targets of $setup_target ps setup and $hold_target ps hold"
    }
    lassign [report_patch_paths $build/reports/eco_timing_after.rpt $patch] patch_setup patch_hold
    report_stage eco_spectrum
    set changes [compare_with_start]
    set repair_cells [expr {[llength [dict get $changes added]] - [llength [dict get $patch cells]]}]
    step_end timing "before: $before; after: $after; patch paths setup $patch_setup ps hold $patch_hold ps; $repair_cells repair cells, $repaired nets routed again, $violations router DRC violations"
}

# 9. Write
if {[step_begin write]} {
    set block [ord::get_db_block]
    set patch [read_patch $patch_file]

    # An instance and a net of one name cannot both stand in a Verilog netlist.
    foreach inst [patch_instances $patch] {
        if {[$block findNet [$inst getName]] ne "NULL"} { error "eco_spectrum: [$inst getName] is also a net's name" }
    }
    set changes [require_nothing_moved write]
    set patch_cells [llength [dict get $patch cells]]
    set repair_cells [expr {[llength [dict get $changes added]] - $patch_cells}]
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v
    set file [open $build/reports/eco_cells_added.txt w]
    puts $file [join [lsort [dict get $changes added]] "\n"]
    close $file
    step_end write "[llength [dict get $changes added]] cells added ($patch_cells patch, $repair_cells repair), [llength [dict get $changes removed]] removed, [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved" 0

    set file [open $summary_file]
    puts [string trim [read $file]]
    close $file
}
