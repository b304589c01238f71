# SRAM clock arrival, shared by the clock-tree and routing stages
#
# The SRAM models ask for 50 ps of hold on every input at every corner, which cost over a thousand hold
# buffers with the SRAMs clocked at their registers' depth. So each SRAM is clocked early against the
# registers that drive its inputs, by its own worst input's need. The cell that drives its clock pin
# (its own clock gate, or a buffer beside the pin) is its tap on the tree, and the tap climbs the tree
# one buffer at a time until the worst hold slack over the SRAM's inputs, before hold repair, reaches
# the target. That slack holds the model's hold, the OCV, the hold uncertainty, the gate's delay and the
# wire from the new net. The climb passes only buffers, never a clock gate, so every SRAM keeps its
# gating. The shift is paid from the setup slack of the SRAM's inputs and of its gate's enable, and a
# level that would take that under the floor is not taken. Slacks are in ps.

# Each SRAM with the input pin of the cell that drives its clock pin
proc sram_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set driver {}
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "sram_clocks: the clock pin of [$inst getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend taps [list $inst [$driver findITerm CLK]]
        } elseif {[string match BUF* $master]} {
            lappend taps [list $inst [$driver findITerm A]]
        } else {
            error "sram_clocks: [$inst getName] is clocked by $master, neither a clock gate nor a buffer"
        }
    }
    return $taps
}

proc sram_input_slacks {inst tap} {
    set hold 1e6
    set setup 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set pin [sta::db_to_sta_pin $iterm]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    foreach iterm [[$tap getInst] getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $tap || [$iterm getNet] eq "NULL"} continue
        set setup [expr {min($setup, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
    }
    list $hold $setup
}

# The input net of the buffer that drives a clock net, or "" at a gate or a port
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
        return [[$driver findITerm A] getNet]
    }
    return ""
}

proc sram_clock_arrival {inst} {
    set pin [sta::db_to_sta_pin [$inst findITerm clk]]
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Climbs every SRAM's tap to its hold target. The update script brings the parasitics up to date after
# each move.
proc climb_sram_taps {stage hold_target setup_floor update} {
    foreach entry [sram_taps] {
        lassign $entry inst tap
        lassign [sram_input_slacks $inst $tap] hold setup
        lassign [sram_clock_arrival $inst] early_before late_before
        set hold_before $hold
        set setup_before $setup
        set levels 0
        while {$hold < $hold_target} {
            set net [$tap getNet]
            set above [net_above $net]
            if {$above eq ""} break
            $tap disconnect
            $tap connect $above
            uplevel #0 $update
            lassign [sram_input_slacks $inst $tap] new_hold new_setup
            if {$new_setup < $setup_floor} {
                $tap disconnect
                $tap connect $net
                uplevel #0 $update
                break
            }
            set hold $new_hold
            set setup $new_setup
            incr levels
        }
        lassign [sram_clock_arrival $inst] early late
        puts [format "%s: %s %d levels up, clock %.1f/%.1f -> %.1f/%.1f ps, input hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
            $stage [$inst getName] $levels $early_before $late_before $early $late $hold_before $hold $setup_before $setup]
    }
}

# Trunk nets that the taps climbed onto
# A tap that climbs hangs its gate, and the wire to it, on a trunk net of the balanced tree. That slows
# the net's driver and every register below it. In release 2.0 three frame-buffer gates landed on one
# BUFx4 trunk net and a fourth on the BUFx4 below it, and the 64 stream-input registers under both came
# out 27 ps after clk_core's mean at SS on the clock-tree stage's estimate, where right after the tree
# they had stood within 1 ps of it. So once the taps have climbed, the driver of each net that took a
# tap is sized again, in either direction, so that the registers below it arrive as they did before
# the climb, by the clock check's measurement (flow/clock_arrival.tcl) at SS and FF. Nets are taken
# from the root down, since a driver's size moves everything below it.
set trunk_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# The clock nets that SRAM taps hang on, as a dict of net name and tap count
proc tap_nets {} {
    set nets {}
    foreach entry [sram_taps] {
        dict incr nets [[[lindex $entry 1] getNet] getName]
    }
    return $nets
}

# Buffers between a net and its clock's root
proc net_depth {net} {
    set depth 0
    while {[set net [net_above $net]] ne ""} { incr depth }
    return $depth
}

# One flop on each leaf below a net, through buffers and clock gates: a sample of the registers that
# the net's driver moves
proc flops_below {net} {
    set found {}
    set pending [list $net]
    array set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        set leaf_flop ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_measure::is_flop $inst]} {
                if {$leaf_flop eq "" && ![clock_measure::is_spare $inst]} { set leaf_flop $inst }
                continue
            }
            if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
                set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
                set next [[$inst findITerm $out] getNet]
                if {$next ne "NULL"} { lappend pending $next }
            }
        }
        if {$leaf_flop ne ""} { lappend found $leaf_flop }
    }
    return $found
}

# Mean shift of the flops' arrivals against the reference arrivals, at each corner: {slow fast}
proc arrival_shift {flops reference} {
    set shifts {}
    foreach corner {slow fast} {
        set now [clock_measure::arrivals $corner $flops]
        set sum 0.0
        set count 0
        dict for {name entry} $now {
            if {![dict exists $reference $corner $name]} continue
            set sum [expr {$sum + [lindex $entry 1] - [lindex [dict get $reference $corner $name] 1]}]
            incr count
        }
        lappend shifts [expr {$count ? $sum / $count : 0.0}]
    }
    return $shifts
}

# Sizes the driver of each net that the climb hung new taps on. reference holds the flops' arrivals at
# each corner from before the climb, and taps_before the tap nets then. The update script brings the
# parasitics up to date after each change.
proc restore_tapped_nets {stage reference taps_before update} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name count} [tap_nets] {
        set before [expr {[dict exists $taps_before $name] ? [dict get $taps_before $name] : 0}]
        if {$count <= $before} continue
        set net [$block findNet $name]
        lappend nets [list [net_depth $net] $name $net]
    }
    foreach entry [lsort -integer -index 0 $nets] {
        lassign $entry depth name net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "$stage: $name is driven by no buffer, left as it is"
            continue
        }
        set flops [flops_below $net]
        set first [[$driver getMaster] getName]
        set flavour [regsub {^BUFx[0-9]+f?} $first {}]
        lassign [arrival_shift $flops $reference] slow fast
        set best [list [expr {max(abs($slow), abs($fast))}] $first $slow $fast]
        set before_shift [list $slow $fast]
        foreach size $::trunk_sizes {
            set master [[ord::get_db] findMaster $size$flavour]
            if {$master eq "NULL" || [$master getName] eq $first} continue
            $driver swapMaster $master
            uplevel #0 $update
            lassign [arrival_shift $flops $reference] slow fast
            set worst [expr {max(abs($slow), abs($fast))}]
            if {$worst < [lindex $best 0]} { set best [list $worst [$master getName] $slow $fast] }
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        uplevel #0 $update
        puts [format "%s: %s (depth %d, %d leaves below) %s -> %s, shift against the tree before the climb %+.1f/%+.1f -> %+.1f/%+.1f ps at SS/FF" \
            $stage $name $depth [llength $flops] $first [lindex $best 1] {*}$before_shift {*}[lrange $best 2 3]]
    }
}
