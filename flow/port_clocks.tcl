# Port registers' clock arrival and clk_axi's root, balanced on extracted wires
#
# Port budgets count from each clock's mean arrival, so the registers on port paths stand within the
# target of their clock's mean at SS and FF, and clk_axi's mean within the target of clk_core's. The
# clock-tree stage balances the tree (flow/cts.tcl); what remains is closed here by size alone, in
# either direction: the driver of each leaf that reaches port registers, and the buffers at clk_axi's
# root. Sizing moves a leaf by about +16 to -28 ps at SS against BUFx4, finer than a buffer, whose
# smallest usable cell adds about 30 ps. Each size is chosen on the session's extracted wires with the
# clock check's measurement (flow/clock_arrival.tcl); the ECO stage then routes the changed nets again,
# extracts and measures once more, up to three passes. Times in ps.

set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# Arrivals of every flop at SS and FF: a dict of corner and arrivals
proc clock_arrivals {} {
    set found {}
    foreach corner {slow fast} { dict set found $corner [clock_measure::arrivals $corner] }
    return $found
}

# Each port register's offset from its clock's mean: a dict of corner, register and offset
proc port_offsets {arrivals_by_corner} {
    set ports [clock_measure::port_registers]
    set found {}
    dict for {corner arrivals} $arrivals_by_corner {
        set means [clock_measure::means $arrivals]
        dict for {name inst} $ports {
            if {![dict exists $arrivals $name]} { error "port_clocks: port register $name has no clock arrival at $corner" }
            lassign [dict get $arrivals $name] clock time
            dict set found $corner $name [expr {$time - [lindex [dict get $means $clock] 0]}]
        }
    }
    return $found
}

# clk_axi's mean against clk_core's at each corner: {slow fast}
proc axi_offsets {arrivals_by_corner} {
    lmap corner {slow fast} {
        set arrivals [dict get $arrivals_by_corner $corner]
        expr {[clock_measure::mean $arrivals clk_axi] - [clock_measure::mean $arrivals clk_core]}
    }
}

# The worst port-register offset at either corner, with its register and corner
proc worst_port_offset {offsets} {
    set worst {0.0 none none}
    dict for {corner registers} $offsets {
        dict for {name gap} $registers {
            if {abs($gap) > abs([lindex $worst 0])} { set worst [list $gap $name $corner] }
        }
    }
    return $worst
}

# Each clock leaf that reaches port registers: a dict of leaf net name and the registers' names
proc port_leaves {} {
    set leaves {}
    dict for {name inst} [clock_measure::port_registers] {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} { dict lappend leaves [$net getName] $name }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc sized {inst size} {
    set flavour [regsub {^BUFx[0-9]+f?} [[$inst getMaster] getName] {}]
    [ord::get_db] findMaster $size$flavour
}

# Sizes the driver of each port leaf whose registers stand more than aim from their clock's mean at
# either corner, to the size that brings its worst register nearest the mean. The means are held at
# the pass's start, as a few leaves move them by a fraction of a ps. Returns the resized instances.
proc size_port_leaves {stage offsets aim} {
    set block [ord::get_db_block]
    set resized {}
    dict for {leaf names} [port_leaves] {
        set worst 0.0
        foreach corner {slow fast} {
            foreach name $names { set worst [expr {max($worst, abs([dict get $offsets $corner $name]))}] }
        }
        if {$worst <= $aim} continue
        set driver [net_driver [$block findNet $leaf]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "$stage: $leaf is driven by no buffer, left as it is"
            continue
        }
        # The registers' arrivals now, on the session's wires, and the offsets they stand for
        set insts [lmap name $names {$block findInst $name}]
        set base {}
        foreach corner {slow fast} {
            set now [clock_measure::arrivals $corner $insts]
            foreach name $names {
                dict set base $corner $name [expr {[lindex [dict get $now $name] 1] - [dict get $offsets $corner $name]}]
            }
        }
        set first [[$driver getMaster] getName]
        set best [list $worst $first]
        foreach size $::clock_sizes {
            set master [sized $driver $size]
            if {$master eq "NULL" || [$master getName] eq $first} continue
            $driver swapMaster $master
            set trial 0.0
            foreach corner {slow fast} {
                set now [clock_measure::arrivals $corner $insts]
                foreach name $names {
                    set trial [expr {max($trial, abs([lindex [dict get $now $name] 1] - [dict get $base $corner $name]))}]
                }
            }
            if {$trial < [lindex $best 0]} { set best [list $trial [$master getName]] }
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        if {[lindex $best 1] ne $first} { lappend resized $driver }
        puts [format "%s: %s (%d port registers) %s -> %s, worst %.1f -> %.1f ps from the mean on these wires" \
            $stage $leaf [llength $names] $first [lindex $best 1] $worst [lindex $best 0]]
    }
    return $resized
}

# The buffers at clk_axi's root, from the port down
proc axi_root_buffers {} {
    set block [ord::get_db_block]
    set found {}
    set net [[$block findBTerm clk_axi] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match axi_balance* [$inst getName]]} {
                lappend found $inst
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    return $found
}

# Sizes clk_axi's root buffers, one at a time from the tree's end, to the size that brings clk_axi's
# mean nearest clk_core's at both corners, while it is more than aim away. clk_core's means are held.
# Returns the resized instances.
proc size_axi_root {stage arrivals_by_corner aim} {
    set core {}
    foreach corner {slow fast} {
        dict set core $corner [clock_measure::mean [dict get $arrivals_by_corner $corner] clk_core]
    }
    set axi_flops {}
    foreach inst [clock_measure::flops] {
        set name [$inst getName]
        if {[dict exists $arrivals_by_corner slow $name] && [lindex [dict get $arrivals_by_corner slow $name] 0] eq "clk_axi"} {
            lappend axi_flops $inst
        }
    }
    set gap_of {{flops core} {
        set worst 0.0
        set gaps {}
        foreach corner {slow fast} {
            set gap [expr {[clock_measure::mean [clock_measure::arrivals $corner $flops] clk_axi] - [dict get $core $corner]}]
            lappend gaps $gap
            set worst [expr {max($worst, abs($gap))}]
        }
        list $worst {*}$gaps
    }}
    set resized {}
    set start [apply $gap_of $axi_flops $core]
    foreach buffer [lreverse [axi_root_buffers]] {
        set now [apply $gap_of $axi_flops $core]
        if {[lindex $now 0] <= $aim} break
        set first [[$buffer getMaster] getName]
        set best [list {*}$now $first]
        foreach size $::clock_sizes {
            set master [sized $buffer $size]
            if {$master eq "NULL" || [$master getName] eq $first} continue
            $buffer swapMaster $master
            set trial [apply $gap_of $axi_flops $core]
            if {[lindex $trial 0] < [lindex $best 0]} { set best [list {*}$trial [$master getName]] }
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 3]]
        if {[lindex $best 3] ne $first} { lappend resized $buffer }
        puts [format "%s: clk_axi root buffer %s %s -> %s, clk_axi's mean %+.1f/%+.1f -> %+.1f/%+.1f ps from clk_core's at SS/FF on these wires" \
            $stage [$buffer getName] $first [lindex $best 3] {*}[lrange $now 1 2] {*}[lrange $best 1 2]]
    }
    return $resized
}

# The figures of a pass, printed, and whether every port register and clk_axi's mean stand within the
# target: {within worst axi_slow axi_fast}
proc clock_balance_figures {stage arrivals_by_corner target} {
    set offsets [port_offsets $arrivals_by_corner]
    lassign [worst_port_offset $offsets] worst name corner
    lassign [axi_offsets $arrivals_by_corner] axi_slow axi_fast
    set skews {}
    foreach c {slow fast} {
        set figures [clock_measure::means [dict get $arrivals_by_corner $c]]
        lassign [dict get $figures clk_core] mean first last
        puts [format "%s: clk_core %s insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" $stage $c $mean $first $last [expr {$last - $first}]]
        dict set skews $c [expr {$last - $first}]
    }
    puts [format "%s: worst port register %+.1f ps (%s, %s), clk_axi's mean %+.1f/%+.1f ps from clk_core's at SS/FF" \
        $stage $worst $name $corner $axi_slow $axi_fast]
    set within [expr {abs($worst) <= $target && abs($axi_slow) <= $target && abs($axi_fast) <= $target}]
    list $within $worst $axi_slow $axi_fast $skews
}
