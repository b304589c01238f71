# Clock arrival at the registers: the one measurement that the clock check and every flow stage that
# acts on arrivals share
#
# A register's arrival is the rising clock edge at its clock pin, midway between the early and the late
# arrival, at one corner, as the session's parasitics give it. A clock's mean arrival is the mean over
# the flops that it clocks. Spare flops have their clock pins tied low and count only when a
# metal-only change has put them to use (used_spares). Port registers are the flops behind each timed
# input and ahead of each timed output, found through logic. Times are in the session's unit, ps.
#
# The port budgets count from the register that sign-off's SDC helper picks nearest its clock's mean
# when the constraints are read, so every session that times the ports reads them after its parasitics
# (read_port_constraints).

namespace eval clock_measure {
    # instance name -> master, for spares that a metal-only change put to use
    variable used_spares {}
    # the kind of parasitics that the session has loaded: "", placement, global_routing or extracted
    variable parasitics ""
}

proc clock_measure::is_flop {inst} {
    regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

proc clock_measure::is_spare {inst} {
    variable used_spares
    expr {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]}
}

# The flops that the figures count: every flop but the unused spares
proc clock_measure::flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst] && ![is_spare $inst]} { lappend found $inst }
    }
    return $found
}

# {clock arrival} of the rising edge at a flop's clock pin, midway between early and late, or an empty
# list where no clock arrives
proc clock_measure::arrival {inst corner} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return {}
    }
    list $clock [expr {($early + $late) / 2.0}] $early $late
}

# The arrivals of a set of flops at a corner: a dict of instance name and {clock arrival early late}.
# Flops without a clock arrival are left out; clock_measure::unclocked names them.
proc clock_measure::arrivals {corner {insts ""}} {
    variable unclocked
    set unclocked {}
    if {$insts eq ""} { set insts [flops] }
    set found {}
    foreach inst $insts {
        set times [arrival $inst $corner]
        if {![llength $times]} {
            lappend unclocked [$inst getName]
            continue
        }
        dict set found [$inst getName] $times
    }
    return $found
}

# Each clock's figures over a dict of arrivals: clock -> {mean first last count}
proc clock_measure::means {arrivals} {
    set times {}
    dict for {name entry} $arrivals {
        dict lappend times [lindex $entry 0] [lindex $entry 1]
    }
    set found {}
    dict for {clock values} $times {
        set sorted [lsort -real $values]
        dict set found $clock [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [lindex $sorted 0] [lindex $sorted end] [llength $values]]
    }
    return $found
}

proc clock_measure::mean {arrivals clock} {
    set figures [means $arrivals]
    if {![dict exists $figures $clock]} { error "clock_measure: no flop on $clock" }
    lindex [dict get $figures $clock] 0
}

# Flops behind each timed input and ahead of each timed output, through logic. Clocks, scan ports and
# the resets are left out, because the resets are bounded to their synchronizers by a delay that
# ignores clock latency. A dict of instance name and instance.
proc clock_measure::port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
        if {[regexp {^(clk_core|clk_axi|rst_core_n|rst_axi_n|scan_en|scan_in|scan_out)} [$bterm getName]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        array unset seen
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [info exists seen($net)]} continue
            set seen($net) 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set output [$iterm isOutputSignal]
                if {$input && $output || !$input && !$output} continue
                set master [$inst getMaster]
                if {[is_flop $inst]} {
                    if {$output || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
                    continue
                }
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] != $output && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The bus of a port register, from its name: the register's own name without its bit index
proc clock_measure::bus {name} {
    regsub {(\\?\[[0-9]+\\?\])?(\$_[A-Z_]+)?$} $name {} bus
    return $bus
}

# Parasitics
# Extracted wires are written to a SPEF and read back, as the ECO stage and the clock check both do, so
# that their figures come from the same annotation.
proc clock_measure::extract {spef args} {
    variable parasitics
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$args
    write_spef $spef
    read_spef $spef
    set parasitics extracted
}

proc clock_measure::estimate {kind} {
    variable parasitics
    estimate_parasitics -$kind
    set parasitics $kind
}

# Reads a constraints file. Behind the tree, the port budgets count from the register that the helper
# picks when they are read, so the session's parasitics must be loaded first.
proc read_port_constraints {sdc} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built && $::clock_measure::parasitics eq ""} {
        error "read_port_constraints: $sdc read behind the tree before any parasitics"
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# The reference register that the helper picks for a clock now, and its offset from the clock's mean
# at each corner of the arrivals given: {name {corner offset ...}}
proc clock_measure::reference {clock arrivals_by_corner} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "clock_measure: the helper picks no reference register for $clock" }
    set pin [lindex $words $at+1]
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    set offsets {}
    dict for {corner arrivals} $arrivals_by_corner {
        if {![dict exists $arrivals $name]} { error "clock_measure: reference $name of $clock has no arrival at $corner" }
        dict set offsets $corner [expr {[lindex [dict get $arrivals $name] 1] - [mean $arrivals $clock]}]
    }
    list $name $offsets
}

# One line a port register: name, bus, clock, corner, arrival, offset from the clock's mean
proc clock_measure::write_port_offsets {file arrivals_by_corner} {
    set out [open $file w]
    puts $out "register,bus,clock,corner,arrival_ps,offset_ps"
    set ports [port_registers]
    dict for {corner arrivals} $arrivals_by_corner {
        set figures [means $arrivals]
        foreach name [lsort [dict keys $ports]] {
            if {![dict exists $arrivals $name]} continue
            lassign [dict get $arrivals $name] clock time
            puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $name [bus $name] $clock $corner $time \
                [expr {$time - [lindex [dict get $figures $clock] 0]}]]
        }
    }
    close $out
}
