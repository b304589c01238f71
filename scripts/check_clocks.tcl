# Clock arrivals at the registers of the routed design, with extracted parasitics at SS and FF
source flow/setup.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]

# Limits
# Port registers stand within 30 ps of their clock's mean arrival, and the clk_axi tree within 30 ps of
# clk_core's, because every transfer between the clocks is timed on aligned edges. Sign-off's own skew
# rule is 5% of the period, so each limit is the smaller of the two at the periods of the SDC read.
# At 1,500 MHz 5% is 33.3 ps of clk_core and 66.7 ps of clk_axi, and at 1,350 MHz more, so 30 ps binds
# at both grades.
set limits {}
foreach clock {clk_core clk_axi} {
    set period [get_property [get_clocks $clock] period]
    dict set limits $clock [expr {min(30.0, 0.05 * $period)}]
    puts [format "clock_limit %s: period %.1f ps, port registers within %.1f ps" $clock $period [dict get $limits $clock]]
}
set failures 0

proc is_flop {inst} {
    regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

# A spare in the list of used spares (USED_SPARES) is held as a functional cell
proc is_spare {inst} {
    expr {[string match spare_* [$inst getName]] && ![dict exists $::used_spares [$inst getName]]}
}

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

# Arrival of the rising clock edge at a flop, midway between early and late, with its clock, or an
# empty list where no clock arrives
proc arrival {inst corner} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return {}
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# Used spares
# Each listed spare must be a spare cell of the database with the listed master, and its output must
# drive a load. A listed flop must be clocked from the tree, so it enters every figure below.
set used_spares {}
set used_faults {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    if {[catch {open $::env(USED_SPARES)} file]} {
        puts "check_clocks: FAIL, cannot read the list of used spares $::env(USED_SPARES)"
        exit 1
    }
    set rows [split [string trim [read $file]] "\n"]
    close $file
    if {[string trim [lindex $rows 0]] ne "instance,master,group,kind,use"} {
        puts "check_clocks: FAIL, $::env(USED_SPARES) does not begin with the header instance,master,group,kind,use"
        exit 1
    }
    foreach row [lrange $rows 1 end] {
        if {[string trim $row] eq ""} continue
        set fields [split [string trim $row] ,]
        if {[llength $fields] < 5 || [dict exists $used_spares [lindex $fields 0]]} {
            puts "check_clocks: FAIL, $::env(USED_SPARES): unreadable or repeated row $row"
            exit 1
        }
        dict set used_spares {*}[lrange $fields 0 1]
    }
    if {![dict size $used_spares]} {
        puts "check_clocks: FAIL, $::env(USED_SPARES) names no spare"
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

# Spare flops
# Their clock pins are tied low, so they are left out of every figure below. A spare flop whose clock
# pin is on any other net fails.
set spares 0
set untied {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![is_spare $inst]} continue
    incr spares
    set net [[$inst findITerm CLK] getNet]
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {!$tied} { lappend untied [$inst getName] }
}
if {[llength $untied]} {
    puts "clock_spare_flops $spares, [llength $untied] with the clock pin not tied low [lrange $untied 0 4]"
    incr failures
} else {
    puts "clock_spare_flops $spares, clock pins tied low, left out of the figures"
}

# Port registers: the flops behind each timed input, found through logic forward, and those ahead of
# each timed output, found through logic backward. Clocks, scan ports and the resets are left out,
# because the resets are bounded to their synchronizers by a delay that ignores clock latency.
proc port_registers {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
        if {[regexp {^(clk_core|clk_axi|rst_core_n|rst_axi_n|scan_en|scan_in|scan_out)} [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        array unset seen
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [info exists seen($net)]} continue
            set seen($net) 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set output [$iterm isOutputSignal]
                if {[$bterm getIoType] eq "INPUT" && $output || [$bterm getIoType] eq "OUTPUT" && !$output} continue
                if {[is_flop $inst]} {
                    if {$output || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] != $output && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    dict values $found
}
set ports [port_registers]
if {![llength $ports]} {
    puts "check_clocks: FAIL, no port register found"
    exit 1
}

foreach corner {slow fast} {
    # Insertion delay and skew of each clock over its flops
    array unset arrivals
    array unset clock_of
    set unclocked {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [is_spare $inst]} continue
        set found [arrival $inst $corner]
        if {![llength $found]} {
            lappend unclocked [$inst getName]
            continue
        }
        lassign $found clock time
        lappend arrivals($clock) $time
        set clock_of($inst) [list $clock $time]
    }
    if {[llength $unclocked]} {
        puts "clock $corner: [llength $unclocked] flops without a rising clock arrival [lrange $unclocked 0 4]"
        incr failures
    }
    foreach name $unclocked {
        if {[dict exists $used_spares $name]} { lappend used_faults "$name without a clock arrival at $corner" }
    }
    foreach clock {clk_core clk_axi} {
        if {![info exists arrivals($clock)]} {
            puts "clock $clock $corner: no flop found"
            incr failures
            continue
        }
        set times [lsort -real $arrivals($clock)]
        set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "clock %s %s: %d flops, insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" $clock $corner \
            [llength $times] $mean($clock) [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    if {![info exists mean(clk_core)] || ![info exists mean(clk_axi)]} continue

    # clk_axi against clk_core
    set offset [expr {$mean(clk_axi) - $mean(clk_core)}]
    set limit [dict get $limits clk_core]
    puts [format "clk_axi_offset %s %+.1f ps (within %.1f)" $corner $offset $limit]
    if {abs($offset) > $limit} {
        puts "clk_axi_offset $corner: over $limit ps"
        incr failures
    }

    # Port registers against their clock's mean
    set worst {0.0 none}
    set outside 0
    foreach inst $ports {
        if {![info exists clock_of($inst)]} continue
        lassign $clock_of($inst) clock time
        set gap [expr {$time - $mean($clock)}]
        if {abs($gap) > abs([lindex $worst 0])} { set worst [list $gap [$inst getName]] }
        if {abs($gap) > [dict get $limits $clock]} {
            if {$outside < 10} { puts [format "port register %s %s: %+.1f ps from the %s mean" [$inst getName] $corner $gap $clock] }
            incr outside
        }
    }
    lassign $worst gap name
    puts [format "port_register_offset %s %+.1f ps, the worst of %d (%s)" $corner $gap [llength $ports] $name]
    if {$outside} {
        puts "port registers $corner: $outside outside their limit"
        incr failures
    }
}

if {[dict size $used_spares]} {
    set used_flops 0
    dict for {name master} $used_spares {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [is_flop $inst]} { incr used_flops }
    }
    if {[llength $used_faults]} {
        puts "clock_used_spares [dict size $used_spares] listed, $used_flops flops, [llength $used_faults] faults: [join [lrange $used_faults 0 5] {, }]"
        incr failures
    } else {
        puts "clock_used_spares [dict size $used_spares] listed, each drives a load, $used_flops flops clocked from the tree"
    }
}

puts "check_clocks: [expr {$failures ? "FAIL" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
