# Port registers' clock arrivals on a stage's database (REPORT_STAGE, in the flow's build folder), by
# the clock check's measurement (flow/clock_arrival.tcl), with the parasitics that REPORT_PARASITICS
# names: placement or global_routing (the estimates of the clock-tree and routing stages) or extracted.
# It writes every port register's arrival and offset to REPORT_CSV and prints each clock leaf that
# reaches a port register. With REPORT_PARASITICS=global_routing the design is routed globally in the
# session first, as the routing stage does.
#
# Beside the check's figure it prints the late arrival against the helper's mean (mean_clock_arrival),
# the figure that release 2.0's ECO stage judged the port leaves by.
source flow/setup.tcl
set stage $::env(REPORT_STAGE)
set kind $::env(REPORT_PARASITICS)
switch $kind {
    placement { load_stage $stage 1 placement }
    global_routing {
        load_stage $stage 1 placement
        global_route
        clock_measure::estimate global_routing
        read_port_constraints constraints/balsas_mod.sdc
    }
    extracted { load_stage $stage 1 extracted $::env(REPORT_CSV).spef }
    default { error "report_port_clocks: REPORT_PARASITICS is placement, global_routing or extracted, not $kind" }
}


set by_corner {}
foreach corner {slow fast} {
    dict set by_corner $corner [clock_measure::arrivals $corner]
    dict for {clock figures} [clock_measure::means [dict get $by_corner $corner]] {
        lassign $figures mean first last count
        puts [format "clock %s %s: %d flops, insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" \
            $clock $corner $count $mean $first $last [expr {$last - $first}]]
    }
}
clock_measure::write_port_offsets $::env(REPORT_CSV) $by_corner
foreach clock {clk_core clk_axi} {
    lassign [clock_measure::reference $clock $by_corner] name offsets
    puts [format "reference %s: %s, %s" $clock $name [join [lmap {corner off} $offsets {format "%s %+.2f ps" $corner $off}] ", "]]
}

# Each leaf that reaches a port register
set leaves {}
dict for {name inst} [clock_measure::port_registers] {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $name
}
set slow [dict get $by_corner slow]
set fast [dict get $by_corner fast]
set means_slow [clock_measure::means $slow]
set means_fast [clock_measure::means $fast]
dict for {leaf names} $leaves {
    set net [[ord::get_db_block] findNet $leaf]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] } else { incr sinks }
    }
    set clock [lindex [dict get $slow [lindex $names 0]] 0]
    set mean_slow [lindex [dict get $means_slow $clock] 0]
    set mean_fast [lindex [dict get $means_fast $clock] 0]
    set helper_mean [mean_clock_arrival $clock slow]
    set offs_slow [lmap name $names {expr {[lindex [dict get $slow $name] 1] - $mean_slow}}]
    set offs_fast [lmap name $names {expr {[lindex [dict get $fast $name] 1] - $mean_fast}}]
    set late [lmap name $names {expr {[lindex [dict get $slow $name] 3] - $helper_mean}}]
    set buses [lsort -unique [lmap name $names {clock_measure::bus $name}]]
    puts [format "leaf %s %s, %d sinks, %d port registers (%s): slow %+.1f to %+.1f, fast %+.1f to %+.1f ps; late against the helper's mean, slow, %+.1f to %+.1f" \
        $leaf $driver $sinks [llength $names] [join $buses " "] \
        [tcl::mathfunc::min {*}$offs_slow] [tcl::mathfunc::max {*}$offs_slow] \
        [tcl::mathfunc::min {*}$offs_fast] [tcl::mathfunc::max {*}$offs_fast] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
puts [format "helper mean clk_core slow %.2f ps, check mean %.2f ps" [mean_clock_arrival clk_core slow] \
    [lindex [dict get $means_slow clk_core] 0]]
