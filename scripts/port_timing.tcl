# Flat timing at the ports of the routed block, one corner per session, in the terms of a timing model
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
# The port budgets count from the register that the helper picks on these wires, as in sign-off.
set clock_measure::parasitics extracted
read_port_constraints $::env(TIMING_SDC)
set corner $::env(FLOW_CORNER)
write_sdc $::env(TIMING_OUT).sdc

proc ps {seconds} { expr {$seconds * 1e12} }

# Inputs
# Each check is counted as the timing model counts it: the delay from the port to the register with
# the check's own margin, less the capture clock's latency. A reset's bound ignores clock latency, so
# its figure is the delay to the synchronizer with the setup time.
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    foreach {delay edge} {max rise max fall min rise min fall} {
        array unset worst
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000] {
            if {[$end is_path_delay]} {
                set kind bound
            } elseif {[$end is_check]} {
                set kind [$end check_role]
            } else {
                set kind through
            }
            set start [lindex [get_property $end points] 0]
            set path [expr {[get_property $end arrival] - [get_property $start arrival]}]
            set latency [ps [$end target_clk_delay]]
            set margin [ps [$end margin]]
            set arc [expr {$delay eq "max" ? $path + $margin - $latency : $latency + $margin - $path}]
            set key "$kind [get_name [$end target_clk]]"
            if {![info exists worst($key)] || $arc > $worst($key)} { set worst($key) $arc }
        }
        foreach key [lsort [array names worst]] {
            puts [format "input %s %s %s %s %.3f" $corner $name $key $edge $worst($key)]
        }
    }
}

# Outputs
# Clock to output is the port's own arrival, early and late, from the clock's edge at its pin, for
# each transition of the port.
foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable text [list report_arrival -digits 3 $port]
    foreach line [split $text \n] {
        set found [regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge \
            rise_early rise_late fall_early fall_late]
        if {!$found} continue
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            if {$early eq "---" || $late eq "---"} continue
            puts [format "output %s %s %s %s %s %.3f %.3f" $corner $name $clock $edge $transition $early $late]
        }
    }

    # Clock arrival at the reference register of the port's budget, early for setup and late for hold
    foreach delay {max min} {
        foreach end [find_timing_paths -to $port -path_delay $delay] {
            if {![$end is_output_delay]} continue
            set reference [get_full_name [get_property [$end target_clk_path] pin]]
            set arrival [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
            puts [format "reference %s %s %s %s %.3f %s" $corner $name [get_name [$end target_clk]] $delay $arrival $reference]
        }
    }
}

puts "port_timing: $corner done"
