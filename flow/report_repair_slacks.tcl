# Setup slacks of a stage's database at SS, for the study of the routing stage's repair
source flow/setup.tcl

set stage $::env(REPORT_STAGE)
set kind $::env(REPORT_PARASITICS)
set prefix $::env(REPORT_PREFIX)

# Wires
# The global-route estimate routes the design in the session first, as the routing stage does before
# its repair. A routed database is routed again from its placement, and its own wires are not read.
switch $kind {
    placement { load_stage $stage 1 placement }
    global_routing {
        load_stage $stage 1 placement
        global_route
        clock_measure::estimate global_routing
        read_port_constraints constraints/balsas_mod.sdc
    }
    spef {
        set spef $::env(REPORT_SPEF)
        if {![file exists $spef]} { error "report_repair_slacks: no parasitics file $spef" }
        load_stage $stage 1 spef $spef
    }
    default { error "report_repair_slacks: REPORT_PARASITICS is placement, global_routing or spef, not $kind" }
}
# One corner only, so that every slack below is the slow corner's
if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ne "slow"} {
    error "report_repair_slacks: load the slow corner alone (FLOW_CORNER=slow)"
}
set corner slow
puts [format "slacks: %s, %s, clk_core period %s ps" $stage $kind [get_property [get_clocks clk_core] period]]
report_worst_slack -max

# Endpoints
set out [open ${prefix}_endpoints.csv w]
puts $out "endpoint,slack_ps"
set written 0
set unconstrained 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr unconstrained
        continue
    }
    puts $out [format "%s,%.3f" [get_full_name $pin] $slack]
    incr written
}
close $out
puts "slacks: $written endpoints written, $unconstrained without a setup check"

# Cells named in REPORT_CELLS: worst slack through the outputs and the ends of that path
if {[info exists ::env(REPORT_CELLS)] && $::env(REPORT_CELLS) ne ""} {
    set block [ord::get_db_block]
    set names [split [string trim [read [set file [open $::env(REPORT_CELLS)]]]] \n]
    close $file
    set out [open ${prefix}_cells.csv w]
    puts $out "cell,master,slack_ps,startpoint,endpoint"
    set missing 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts $out "$name,,,,"
            incr missing
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [sta::db_to_sta_pin $iterm] }
        }
        set paths {}
        if {[llength $outputs]} {
            set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -unique_paths_to_endpoint]
        }
        if {![llength $paths]} {
            puts $out "$name,[[$inst getMaster] getName],,,"
            continue
        }
        set path [lindex $paths 0]
        puts $out [format "%s,%s,%.3f,%s,%s" $name [[$inst getMaster] getName] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $out
    puts "slacks: [llength $names] cells written, $missing not in the database"
}

# Clock arrivals of every register and SRAM, midway between early and late
if {[info exists ::env(REPORT_ARRIVALS)] && $::env(REPORT_ARRIVALS)} {
    set out [open ${prefix}_arrivals.csv w]
    puts $out "instance,clock_pin,clock,arrival_ps"
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set iterm [$inst findITerm clk]
        } elseif {[clock_measure::is_flop $inst]} {
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} continue
        puts $out [format "%s,%s,%s,%.3f" [$inst getName] [get_full_name $pin] $clock [expr {($early + $late) / 2.0}]]
        incr count
    }
    close $out
    puts "slacks: $count clock arrivals written"
}
