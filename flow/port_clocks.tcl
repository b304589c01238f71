# Port register clock arrival, for the ECO stage on extracted wires
#
# Port budgets count from each clock's mean arrival, and the registers on port paths must stay within
# 30 ps of it. The tree builder balances gated against free branches only coarsely, and the stream
# input registers at the west edge came out up to 31 ps late at SS. So each clock leaf that reaches a
# port register late climbs the tree one buffer at a time, as the SRAM taps do, until its latest port
# register is within the target. The climb passes only buffers, never a clock gate. It is judged on
# extracted wires, because the placement and global-route estimates put those leaves 10 to 30 ps off
# their extracted arrival, both ways. Times in ps.

# Flops behind each timed input and ahead of each timed output, through logic
proc port_registers {} {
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
                if {[$master isSequential]} {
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
    dict values $found
}

proc clock_pin_late {inst} {
    get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise
}

# Climbs each late leaf, or with count 1 only counts the late leaves. The update script brings the
# parasitics up to date after each move.
proc climb_port_leaves {target update {count 0}} {
    set leaves {}
    foreach inst [port_registers] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict lappend leaves [[$clock_pin getNet] getName] $inst
    }
    set climbed 0
    foreach clock {clk_core clk_axi} {
        set mean [mean_clock_arrival $clock slow]
        dict for {leaf registers} $leaves {
            set pin [sta::db_to_sta_pin [[lindex $registers 0] findITerm CLK]]
            if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
            set net [[ord::get_db_block] findNet $leaf]
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            set tap [$driver findITerm A]
            set late_before [tcl::mathfunc::max {*}[lmap inst $registers {clock_pin_late $inst}]]
            set late $late_before
            set levels 0
            if {$count} {
                if {$late - $mean > $target} { incr climbed }
                continue
            }
            while {$late - $mean > $target && $levels < 3} {
                set above [net_above [$tap getNet]]
                if {$above eq ""} break
                $tap disconnect
                $tap connect $above
                uplevel #0 $update
                set late [tcl::mathfunc::max {*}[lmap inst $registers {clock_pin_late $inst}]]
                incr levels
            }
            if {$levels} {
                incr climbed
                puts [format "port_clocks: %s (%d port registers) %d levels up, %+.1f -> %+.1f ps from the %s mean" \
                    $leaf [llength $registers] $levels [expr {$late_before - $mean}] [expr {$late - $mean}] $clock]
            }
        }
    }
    if {!$count} { puts "port_clocks: $climbed leaves climbed" }
    return $climbed
}
