# Worst setup slack of each path class at the slow corner, from a stage's database
source flow/setup.tcl

set stage $::env(REPORT_STAGE)
set tree [expr {[string range $stage 0 1] >= 13 || [string match final* $stage] || [string match 1*_eco $stage]}]
# Wires: extracted for a routed stage, else the estimate; the constraints are read on them
if {!$tree} {
    load_stage $stage 0
    estimate_parasitics -placement
} elseif {[file exists $::build/16_eco.spef] && ($stage eq "15_final" || $stage eq "final")} {
    load_stage $stage 1 spef $::build/16_eco.spef
} elseif {[string range $stage 0 1] >= 14} {
    load_stage $stage 1 global_routing
} else {
    load_stage $stage 1 placement
}

# Classes: name, -from pins or {}, -to pins or {}
proc pins {pattern} { get_pins -quiet -hierarchical $pattern }
proc register_pins {pattern pin} {
    set found {}
    foreach inst [get_cells -quiet -hierarchical $pattern] {
        set p [get_pins -quiet [get_full_name $inst]/$pin]
        if {[llength $p]} { lappend found {*}$p }
    }
    return $found
}

set nco_acc [register_pins u_engine.u_nco.acc_q* QN]
set classes [list \
    "multiplier final addition" {} [register_pins *u_mult.prod_*_q* D] \
    "sum tree S3" {} [register_pins *u_sum.g_part*s3_sum_q* D] \
    "NCO into the engine" $nco_acc [register_pins u_engine.sof_distance_q* D] \
    "NCO recurrence" $nco_acc [register_pins u_engine.u_nco.acc_q* D] \
    "superframe assembly" {} [register_pins *u_sequencer.* D] \
    "register-port read cone" {} [register_pins u_regs.rdata_q* D] \
    "frame-buffer read data" {} [register_pins u_frame_buffer.read_data_q* D] \
    "window select" [register_pins u_engine.u_nco.select_window* QN] {} \
    "coefficient fan-out" [register_pins *coef_pin_q* QN] {} \
    "SRAM clock to output" [pins *u_macro/clk] {} \
    "SRAM inputs" {} [pins *u_macro/*_in*] \
]

puts [format "classes: stage %s, corner slow, period %s ps" $stage [get_property [get_clocks clk_core] period]]
foreach {name from to} $classes {
    set options {}
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    if {![llength $options]} {
        puts "classes: $name: no pins found"
        continue
    }
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -corner slow]
    if {![llength $paths]} {
        puts "classes: $name: no path"
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "class %-26s %7.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}
