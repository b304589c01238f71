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
