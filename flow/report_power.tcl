# Power at TT on a stage's database, with that stage's wires and the workload's activity
source flow/setup.tcl
if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ne "typical"} {
    error "report_power: load the typical corner alone (FLOW_CORNER=typical)"
}
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
file mkdir $out

# Wires as the stage itself sees them: the placement estimate at the clock-tree stage, the global-route
# estimate at the routing stage, and extracted wires from the filled design on. The final database takes
# the ECO stage's own extraction. Before the tree, one net takes each clock from its port to every
# register and clock gate, so the register pins' slews and the gated clocks' rates would mean nothing.
switch -regexp -- $stage {
    {^13_} {
        load_stage $stage 1 placement
        set wires "placement estimate"
    }
    {^14_} {
        load_stage $stage 1 global_routing
        set wires "global-route estimate"
    }
    {^15_} {
        load_stage $stage 1 extracted $out/$stage.spef
        set wires "extracted ($out/$stage.spef)"
    }
    {^final$} {
        load_stage $stage 1 spef $build/16_eco.spef
        set wires "extracted ($build/16_eco.spef)"
    }
    default { error "report_power: stage $stage has no clock tree or no wires known here, so its power is not reported" }
}

# Clocks go once the wires are in: each clock pin then takes the simulated toggles like any other
# pin, gated clocks included, where a defined clock would give every pin of its network the full rate.
delete_generated_clock -all
delete_clock -all

# Activity
# The simulator writes one line a net of the design (the testbench's dut), in SAIF, and every pin on a
# net switches with it. Nets are found by name in the database, so any stage's netlist can be given the
# activity of another's run. A net that the file does not name keeps what the timer propagates.
if {![file exists $activity] || [file size $activity] == 0} {
    error "report_power: activity file $activity is missing or empty"
}
set file [open $activity]
set sections {}
set nets_found 0
set nets_missing 0
set block [ord::get_db_block]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
        if {$sections ne {SAIFILE {INSTANCE balsas_mod_tb} {INSTANCE dut} NET} || ![info exists duration] || ![info exists unit_ps]} {
            error "report_power: net $name of $activity stands in [join $sections /], not in the dut's nets after the file's time figures"
        }
        regsub -all {\\(.)} $name {\1} name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            incr nets_missing
            continue
        }
        incr nets_found
        set density [expr {$toggles / ($duration * $unit_ps)}]
        set duty [expr {double($high) / $duration}]
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [sta::db_to_sta_pin $iterm] }
        if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set_power_activity -input_ports [get_ports [$bterm getName]] -density $density -duty $duty
            }
        }
    } elseif {[regexp {^\((SAIFILE|NET|INSTANCE \S+)$} $line -> section]} {
        lappend sections $section
    } elseif {$line eq ")"} {
        set sections [lrange $sections 0 end-1]
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns)\)$} $line -> number unit]} {
        set unit_ps [expr {$number * [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {![regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER) .*\)$} $line] && $line ne ""} {
        error "report_power: unparsed line in $activity: $line"
    }
}
close $file
if {[llength $sections]} { error "report_power: $activity is cut short, inside [join $sections /]" }
if {!$nets_found} { error "report_power: $activity names no net of $stage" }
puts "activity: $nets_found nets of $stage found in $activity, $nets_missing not found"

# The clock's density must match the grade, so that one grade's activity is never read for the other.
set period_ns $::env(POWER_PERIOD_NS)
lassign [get_property [get_ports clk_core] activity] density duty origin
set expected [expr {2.0 / ($period_ns * 1e-9)}]
if {$origin ne "user" || abs($density / $expected - 1.0) > 0.005} {
    error [format "report_power: clk_core toggles %.4g times per second in %s (%s), not the %.4g of a %.4f ns period" \
        $density $activity $origin $expected $period_ns]
}

# Pins of the cells that have a timing view, and how many took their activity from the file. The
# others get what the timer propagates from their inputs.
set pins 0
set annotated 0
set origins {}
set unannotated [open $out/unannotated.txt w]
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "user"} {
        incr annotated
    } else {
        puts $unannotated "[get_full_name $pin] $origin"
    }
}
close $unannotated
if {!$pins} { error "report_power: no cell pins in $stage" }
set share [expr {100.0 * $annotated / $pins}]
set bound $::env(POWER_MIN_ANNOTATED)
puts [format "annotated: %d of %d pins (%.2f%%) from the simulation, by origin %s" $annotated $pins $share $origins]
if {$share < $bound} {
    error [format "report_power: only %.2f%% of the pins took their activity from %s, under the bound of %s%%" \
        $share $activity $bound]
}

# Each instance's power, in the columns of the power check's instance table. Fill, decaps and taps
# have no timing view and take no power.
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set scene [sta::cmd_scene]
set total 0.0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        set figures {0 0 0 0}
    } else {
        set figures [sta::instance_power $inst $scene]
    }
    set total [expr {$total + [lindex $figures 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
}
close $table

# Summary lines, which the make target puts ahead of the parts
set summary [open $out/summary.txt w]
puts $summary "stage: $stage, $wires, TT Liberty alone"
puts $summary "activity: $activity, $nets_found nets found and $nets_missing not, clk_core period $period_ns ns"
puts $summary [format "annotated: %.2f%% of the pins from the simulation (%d of %d), bound %s%%" $share $annotated $pins $bound]
puts $summary [format "timer total without the macro figures: %.2f mW" [expr {$total * 1e3}]]
close $summary
puts "report_power: done"
