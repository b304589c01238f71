# Clock arrivals at the registers of the routed design, with extracted parasitics at SS and FF, by the
# measurement that the flow's stages share (flow/clock_arrival.tcl)
source flow/setup.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# The constraints are read once the wires are extracted, as sign-off reads them, so that the port
# budgets count from the register that the helper picks on these wires.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set spef build/checks/clocks.spef
if {[info exists ::env(CHECK_SPEF)]} { set spef $::env(CHECK_SPEF) }
file mkdir [file dirname $spef]
# A bad input's edits leave new nets unrouted, which the extraction would else refuse.
clock_measure::extract $spef {*}[expr {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne "" ? "-allow_connection_faults" : ""}]
read_port_constraints $::env(CHECK_SDC)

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
    set clock_measure::used_spares $used_spares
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
    if {![clock_measure::is_flop $inst] || ![clock_measure::is_spare $inst]} continue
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

# Port registers: the flops behind each timed input and ahead of each timed output
set ports [clock_measure::port_registers]
if {![dict size $ports]} {
    puts "check_clocks: FAIL, no port register found"
    exit 1
}

# Targets of release 2.1, beside the limits: every port register within CHECK_TARGET ps of its clock's
# mean, clk_axi's mean within as much of clk_core's, and clk_core's skew within the bounds at SS and FF
# (CHECK_SKEW_BOUNDS: "slow PS fast PS"). Without CHECK_TARGET only the limits hold.
set target ""
if {[info exists ::env(CHECK_TARGET)] && $::env(CHECK_TARGET) ne ""} {
    set target $::env(CHECK_TARGET)
    set skew_bounds $::env(CHECK_SKEW_BOUNDS)
    if {[llength $skew_bounds] != 4 || ![dict exists $skew_bounds slow] || ![dict exists $skew_bounds fast]} {
        puts "check_clocks: FAIL, CHECK_SKEW_BOUNDS is '$skew_bounds', not 'slow PS fast PS'"
        exit 1
    }
    puts [format "clock_target: port registers and clk_axi's mean within %.1f ps, clk_core skew within %.1f ps at slow and %.1f at fast" \
        $target [dict get $skew_bounds slow] [dict get $skew_bounds fast]]
}
set target_misses 0

# The register that each clock's port budgets count from, as the constraints read give it: the clock
# path of an input port's delay ends at that register's clock pin.
proc reference_register {port corner} {
    with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay max -corner $corner \
        -format full_clock_expanded -digits 6]
    set name ""
    foreach line [split $text "\n"] {
        if {[string match "*input external delay*" $line]} break
        if {[regexp {\^ (\S+)/CLK \(} $line -> pin]} { set name $pin }
    }
    return $name
}
set reference_ports {clk_core s_axis_tvalid clk_axi s_axil_awvalid}
set timer_names {}
foreach inst [clock_measure::flops] {
    dict set timer_names [get_full_name [sta::db_to_sta_inst $inst]] $inst
}

set arrivals_by_corner {}
foreach corner {slow fast} {
    # Insertion delay and skew of each clock over its flops
    set arrivals [clock_measure::arrivals $corner]
    dict set arrivals_by_corner $corner $arrivals
    set unclocked $clock_measure::unclocked
    if {[llength $unclocked]} {
        puts "clock $corner: [llength $unclocked] flops without a rising clock arrival [lrange $unclocked 0 4]"
        incr failures
    }
    foreach name $unclocked {
        if {[dict exists $used_spares $name]} { lappend used_faults "$name without a clock arrival at $corner" }
    }
    set figures [clock_measure::means $arrivals]
    foreach clock {clk_core clk_axi} {
        if {![dict exists $figures $clock]} {
            puts "clock $clock $corner: no flop found"
            incr failures
            continue
        }
        lassign [dict get $figures $clock] mean($clock) first last count
        set skew [expr {$last - $first}]
        puts [format "clock %s %s: %d flops, insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" $clock $corner \
            $count $mean($clock) $first $last $skew]
        # The bounds are figures of one decimal, so the skew is compared as printed.
        if {$target ne "" && $clock eq "clk_core" && [format %.1f $skew] > [dict get $skew_bounds $corner]} {
            puts [format "clock_target %s: clk_core skew %.1f ps over %.1f" $corner $skew [dict get $skew_bounds $corner]]
            incr target_misses
        }
    }
    if {![dict exists $figures clk_core] || ![dict exists $figures clk_axi]} continue

    # clk_axi against clk_core
    set offset [expr {$mean(clk_axi) - $mean(clk_core)}]
    set limit [dict get $limits clk_core]
    puts [format "clk_axi_offset %s %+.1f ps (within %.1f)" $corner $offset $limit]
    if {abs($offset) > $limit} {
        puts "clk_axi_offset $corner: over $limit ps"
        incr failures
    }
    if {$target ne "" && abs($offset) > $target} {
        puts [format "clock_target %s: clk_axi offset %+.1f ps over %.1f" $corner $offset $target]
        incr target_misses
    }

    # The reference registers, within 1 ps of their clock's mean
    foreach {clock port} $reference_ports {
        set name [reference_register $port $corner]
        set found [expr {[dict exists $timer_names $name] ? [dict get $timer_names $name] : "NULL"}]
        if {$found eq "NULL" || ![dict exists $arrivals [$found getName]]} {
            puts "reference $clock $corner: no register found on the clock path of $port's input delay ('$name')"
            incr failures
            continue
        }
        set gap [expr {[lindex [dict get $arrivals [$found getName]] 1] - $mean($clock)}]
        puts [format "reference %s %s: %s, %+.2f ps from the mean (within 1)" $clock $corner [$found getName] $gap]
        if {abs($gap) > 1.0} {
            puts "reference $clock $corner: over 1 ps from the mean"
            incr failures
        }
    }

    # Port registers against their clock's mean
    set worst {0.0 none}
    set outside 0
    set off_target 0
    dict for {name inst} $ports {
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] clock time
        set gap [expr {$time - $mean($clock)}]
        if {abs($gap) > abs([lindex $worst 0])} { set worst [list $gap $name] }
        if {abs($gap) > [dict get $limits $clock]} {
            if {$outside < 10} { puts [format "port register %s %s: %+.1f ps from the %s mean" $name $corner $gap $clock] }
            incr outside
        }
        if {$target ne "" && abs($gap) > $target} { incr off_target }
    }
    lassign $worst gap name
    puts [format "port_register_offset %s %+.1f ps, the worst of %d (%s)" $corner $gap [dict size $ports] $name]
    if {$outside} {
        puts "port registers $corner: $outside outside their limit"
        incr failures
    }
    if {$off_target} {
        puts "clock_target $corner: $off_target port registers over $target ps from their clock's mean"
        incr target_misses
    }
}

# Every port register's arrival and offset
if {[info exists ::env(CHECK_PORT_CSV)]} {
    clock_measure::write_port_offsets $::env(CHECK_PORT_CSV) $arrivals_by_corner
}

# The ECO stage's figures (CHECK_STAGE_CSV, written by the stage with this measurement) against the
# check's: every port register within 1 ps at each corner
if {[info exists ::env(CHECK_STAGE_CSV)] && $::env(CHECK_STAGE_CSV) ne ""} {
    if {[catch {open $::env(CHECK_STAGE_CSV)} file]} {
        puts "stage_agreement: FAIL, cannot read $::env(CHECK_STAGE_CSV)"
        exit 1
    }
    set rows [split [string trim [read $file]] "\n"]
    close $file
    if {[lindex $rows 0] ne "register,bus,clock,corner,arrival_ps,offset_ps"} {
        puts "stage_agreement: FAIL, $::env(CHECK_STAGE_CSV) does not begin with the header register,bus,clock,corner,arrival_ps,offset_ps"
        exit 1
    }
    set stage {}
    foreach row [lrange $rows 1 end] {
        set fields [split $row ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]]} {
            puts "stage_agreement: FAIL, unreadable row $row"
            exit 1
        }
        dict set stage [lindex $fields 3] [lindex $fields 0] [lindex $fields 4]
    }
    set worst {0.0 none none}
    set apart 0
    foreach corner {slow fast} {
        set arrivals [dict get $arrivals_by_corner $corner]
        dict for {name inst} $ports {
            if {![dict exists $arrivals $name]} continue
            if {![dict exists $stage $corner $name]} {
                puts "stage_agreement $corner: $name has no figure from the stage"
                incr apart
                continue
            }
            set gap [expr {[lindex [dict get $arrivals $name] 1] - [dict get $stage $corner $name]}]
            if {abs($gap) > abs([lindex $worst 0])} { set worst [list $gap $name $corner] }
            if {abs($gap) > 1.0} { incr apart }
        }
    }
    lassign $worst gap name corner
    puts [format "stage_agreement: the stage's and the check's arrivals %+.2f ps apart at worst (%s, %s), %d over 1 ps" \
        $gap $name $corner $apart]
    if {$apart} { incr failures }
}

if {[dict size $used_spares]} {
    set used_flops 0
    dict for {name master} $used_spares {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [clock_measure::is_flop $inst]} { incr used_flops }
    }
    if {[llength $used_faults]} {
        puts "clock_used_spares [dict size $used_spares] listed, $used_flops flops, [llength $used_faults] faults: [join [lrange $used_faults 0 5] {, }]"
        incr failures
    } else {
        puts "clock_used_spares [dict size $used_spares] listed, each drives a load, $used_flops flops clocked from the tree"
    }
}

if {$target ne ""} {
    puts "clock_target: [expr {$target_misses ? "missed, $target_misses items" : "met"}]"
}
set failures [expr {$failures + $target_misses}]
puts "check_clocks: [expr {$failures ? "FAIL" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
