# Release 1.4 ECO: the superframe toggle wired onto release 1.3's spare cells, in metal alone
source flow/setup.tcl

set start_db build/spares/flow/final.odb
set step $::env(TOGGLE_STEP)
file mkdir $build/reports

# Hold ends that read under this on our own extractor at the start may lose at most the allowance
set hold_watch 10.0
set hold_allowance 0.5
if {[info exists ::env(TOGGLE_HOLD_ALLOWANCE)]} { set hold_allowance $::env(TOGGLE_HOLD_ALLOWANCE) }

set wiring_check {}
if {[info exists ::env(TOGGLE_PNR_OPTIONS)]} {
    source $::env(TOGGLE_PNR_OPTIONS)
}

proc load_db {path} {
    read_db $path
    set ::clock_tree_built 1
    read_sdc constraints/balsas_mod.sdc
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
    routing_settings
}

proc extracted {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Endpoint, corner and slack of every hold check under the limit, at both corners
proc hold_ends {limit} {
    set ends {}
    foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $limit -group_path_count 100000 \
                -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            dict set ends "$pin $corner" [get_property $end slack]
        }
    }
    return $ends
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# Connect
# The start's hold ends under the watch limit are recorded first. Then every pin of the mapping file
# is connected to its net, a used spare must be unused at the start (inputs on its group's tie nets,
# output open), and the nets whose pins changed are listed for the router.
if {$step eq "connect"} {
    load_db $start_db
    extracted $build/start.spef
    set start_ends [hold_ends [expr {2 * $hold_watch}]]
    write_lines $build/reports/start_hold_ends.txt [lmap {key slack} $start_ends { format "%s %.2f" $key $slack }]

    set block [ord::get_db_block]
    set changed {}
    set used {}
    set pins 0
    foreach line [read_lines $::env(TOGGLE_CONNECTIONS)] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3} { error "eco_toggle: not an instance, pin and net: $line" }
        lassign $line inst_name pin_name net_name
        if {$net_name eq "clk_core_leaf"} { set net_name $::env(TOGGLE_LEAF) }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco_toggle: no instance $inst_name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "eco_toggle: $inst_name has no pin $pin_name" }

        if {[string match spare_* $inst_name] && ![dict exists $used $inst_name]} {
            if {[regexp {_tie_\d+$} $inst_name]} { error "eco_toggle: $inst_name is a tie cell" }
            foreach spare_pin [$inst getITerms] {
                if {[[$spare_pin getMTerm] getSigType] in {POWER GROUND}} continue
                set spare_net [$spare_pin getNet]
                if {[$spare_pin isOutputSignal] && $spare_net ne "NULL"} {
                    error "eco_toggle: the spare $inst_name drives [$spare_net getName] already"
                }
                if {[$spare_pin isInputSignal] && ($spare_net eq "NULL" || ![string match spare_*_tienet_* [$spare_net getName]])} {
                    error "eco_toggle: the spare $inst_name is not tied at [[$spare_pin getMTerm] getName]"
                }
            }
            dict set used $inst_name [[$inst getMaster] getName]
        }

        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_toggle_* $net_name]} { error "eco_toggle: no net $net_name" }
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {$old eq $net} { error "eco_toggle: $inst_name/$pin_name is on $net_name already" }
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed $net_name 1
        incr pins
    }

    # The leaf must hang from clk_core through buffers alone, so that no gate can close it in a cycle in
    # which a marked pair leaves the port.
    set net [$block findNet $::env(TOGGLE_LEAF)]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { error "eco_toggle: $::env(TOGGLE_LEAF) is not a clock net" }
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "eco_toggle: the leaf $::env(TOGGLE_LEAF) is cut off from clk_core at [$net getName]" }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            error "eco_toggle: the leaf $::env(TOGGLE_LEAF) passes [[$driver getInst] getName] ([$master getName]) on its way from clk_core"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} { error "eco_toggle: the leaf $::env(TOGGLE_LEAF) does not hang from clk_core" }

    # Every input of a used spare has left its tie net, so that no spare input is tied and driven
    dict for {inst_name master} $used {
        foreach spare_pin [[$block findInst $inst_name] getITerms] {
            set spare_net [$spare_pin getNet]
            if {[$spare_pin isInputSignal] && $spare_net ne "NULL" && [string match spare_*_tienet_* [$spare_net getName]]} {
                error "eco_toggle: $inst_name/[[$spare_pin getMTerm] getName] is still tied"
            }
        }
    }
    write_lines $build/reports/changed_nets.txt [lsort [dict keys $changed]]

    # Slews and the paths through the used spares, estimated from their placement before any wire is
    # drawn
    estimate_parasitics -placement
    set outputs [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"]
    set report $build/reports/toggle_estimate.rpt
    report_checks -through $outputs -path_delay max -corner slow -group_path_count 6 -fields {slew cap fanout} -digits 1 > $report
    report_check_types -max_slew -max_capacitance -violators >> $report
    set file [open $report a]
    foreach pin $outputs {
        puts $file [format "%-24s slew %.1f ps (slow)" [get_full_name $pin] [get_property $pin slew_max_fall]]
    }
    close $file
    set rows [list "instance,master,group,kind,use"]
    dict for {inst_name master} $used {
        regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} $inst_name -> group kind
        lappend rows "$inst_name,$master,$group,$kind,release 1.4 superframe toggle"
    }
    write_lines $build/reports/spares_used.csv $rows
    write_db $build/1_connect.odb
    write_def $build/1_connect.def
    write_verilog $build/mapped.v
    puts "eco_toggle: connect: leaf $::env(TOGGLE_LEAF), $pins pins connected, [dict size $used] spares used, [dict size $changed] nets changed,\
        [dict size $start_ends] hold ends under [expr {2 * $hold_watch}] ps at the start"
}

# Route
# The changed nets are routed in a session of their own around the held wiring of every other net
# (flow/eco_toggle_route.tcl). Their wiring is encoded here from its DEF, and every other net's must be
# as at the start.
if {$step eq "route"} {
    load_db $build/1_connect.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set changed [read_lines $build/reports/changed_nets.txt]
    foreach name $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }

    set file [open $::env(TOGGLE_ROUTES)]
    set text [read $file]
    close $file
    set encoder [odb::new_dbWireEncoder]
    set routed 0
    foreach {match name routing} [regexp -all -inline {\n    - (\S+) [^;+]*\+ USE \w+\s+(?:\+ NONDEFAULTRULE \S+\s+)?\+ ROUTED ([^;]*);} $text] {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [lsearch -exact $changed $name] < 0} { error "eco_toggle: the routes hold $name, which is not a changed net" }
        $encoder begin [odb::dbWire_create $net]
        foreach path [split [regsub -all {\s+NEW\s+} [string trim $routing] \n] \n] {
            set words [regsub -all {[()]} $path { }]
            set layer [$tech findLayer [lindex $words 0]]
            if {$layer eq "NULL"} { error "eco_toggle: no layer in the path $path of $name" }
            set words [lrange $words 1 end]
            if {[lindex $words 0] eq "TAPER"} { set words [lrange $words 1 end] }
            $encoder newPath $layer ROUTED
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
                    if {$via eq "NULL"} { set via [$block findVia $word] }
                    if {$via eq "NULL"} { error "eco_toggle: no via $word in the path $path of $name" }
                    if {[string match *dbTechVia* $via]} { $encoder addTechVia $via } else { $encoder addVia $via }
                }
            }
        }
        $encoder end
        incr routed
    }
    odb::delete_dbWireEncoder $encoder

    set unrouted {}
    foreach name $changed {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
    }
    if {[llength $unrouted]} { error "eco_toggle: changed nets without wires: $unrouted" }
    if {$wiring_check ne ""} {
        set faults [{*}$wiring_check]
        if {$faults} { error "eco_toggle: $faults opens, dead ends or rings in the wiring" }
    }
    write_db $build/2_route.odb
    write_def $build/2_route.def
    puts "eco_toggle: route: $routed of [llength $changed] changed nets read with their wires"
}

# Timing
# A rerouted clock leaf moves the arrival at every sink on it, so the whole design is timed again. Each
# hold end that read under the watch limit at the start may lose at most the allowance, and a new or
# rewired end must stay above the watch limit. Hold is mended without cells, never by a buffer.
if {$step eq "timing"} {
    load_db $build/2_route.odb
    extracted $build/final.spef
    report_stage eco_toggle

    # Ends that were under twice the watch limit at the start are recorded, so that an end now under the
    # limit and missing from the record lost more than the allowance.
    set start_ends {}
    foreach line [read_lines $build/reports/start_hold_ends.txt] {
        regexp {^(\S+) (\S+) (\S+)$} $line -> pin corner slack
        dict set start_ends "$pin $corner" $slack
    }
    set now_ends [hold_ends $hold_watch]
    set lost {}
    set rows {}
    dict for {key after} $now_ends {
        lassign [split $key] pin corner
        if {[dict exists $start_ends $key]} {
            set before [dict get $start_ends $key]
            lappend rows [format "%-70s %-4s %7.2f %7.2f %+6.2f" $pin $corner $before $after [expr {$after - $before}]]
            if {$after < $before - $hold_allowance} { lappend lost $key }
        } else {
            lappend rows [format "%-70s %-4s %7s %7.2f lost more than %.0f ps, or a new end" $pin $corner - $after $hold_watch]
            lappend lost $key
        }
    }
    write_lines $build/reports/hold_compare.txt $rows

    # Paths through the used spares
    set report $build/reports/toggle_paths.rpt
    set spares {}
    foreach line [lrange [read_lines $build/reports/spares_used.csv] 1 end] {
        lappend spares [lindex [split $line ,] 0]
    }
    set outputs [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
    report_checks -through $outputs -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
    report_checks -through $outputs -path_delay min -corner fast -group_path_count 20 -fields {slew cap} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set setup [sta::worst_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts "eco_toggle: timing: setup [format %.1f $setup] ps (slow), hold [format %.1f $hold] ps (fast),\
        [dict size $now_ends] hold ends under $hold_watch ps compared with the start, [llength $lost] lost more than $hold_allowance ps"
    if {[llength $lost]} {
        error "eco_toggle: hold ends that lost more than $hold_allowance ps or are new under $hold_watch ps: [lrange $lost 0 9]; see hold_compare.txt"
    }
    write_db $build/3_timing.odb
}

# Write
if {$step eq "write"} {
    load_db $build/3_timing.odb
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v
    puts "eco_toggle: write: final.odb, final.def and final.v"
}
