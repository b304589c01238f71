# Hand-off views of the final layout, one corner in each session
source flow/setup.tcl
set views $::env(VIEWS)
set corner $::env(FLOW_CORNER)
set kit [string tolower [dict get $corner_kits $corner]]

read_db $build/final.odb
set ::clock_tree_built 1

# Constraints
# The timing model is written from the functional constraints of the grade that the views are written
# at (1,500 MHz, the Makefile's VIEWS_SDC), copied without their driving cells, because the model would
# else count the clock port's driver into every arc.
read_sdc $views/work/balsas_mod.func.sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed metal, and the constraints read again on them, so that the port budgets
# count from the register that the helper picks on these wires, as in sign-off
clock_measure::extract $views/balsas_mod_$kit.spef
read_port_constraints $views/work/balsas_mod.func.sdc

write_timing_model -library_name balsas_mod_$kit -corner $corner $views/balsas_mod_$kit.lib

# Closing brace of the model's group that opens at or after start
proc group_end {text start} {
    set depth 0
    for {set end $start} {$end < [string length $text]} {incr end} {
        set char [string index $text $end]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}" && [incr depth -1] == 0} { return $end }
    }
    error "views: group at $start of the model has no end"
}

# Reset arcs
# Each reset is bounded to its synchronizer by a delay that ignores clock latency, an exception that the
# model leaves out. The model then times the reset as a single-cycle input, with the synchronizer's
# clock latency taken off its arcs. That latency, at an ideal clock slew, is added back in every row,
# so that each arc is the delay from the pin to the synchronizer with its setup time, the figure that a
# max-delay bound in the chip's timing run needs.
set file [open $views/balsas_mod_$kit.lib]
set model [read $file]
close $file
foreach reset {rst_core_n rst_axi_n} {
    set stage [get_fanout -from [get_ports $reset] -endpoints_only]
    if {[llength $stage] != 1} { error "views: $reset reaches [llength $stage] endpoints, not its synchronizer alone" }
    set clock_pin [get_pins [regsub {/[^/]+$} [get_full_name $stage] /CLK]]
    with_output_to_variable text [list report_arrival -digits 6 $clock_pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):} $text -> latency]} { error "views: no clock arrival at $reset's synchronizer" }

    set start [string first "pin(\"$reset\") \{" $model]
    if {$start < 0} { error "views: no pin $reset in the model" }
    set end [group_end $model $start]
    set group [string range $model $start $end]
    if {[regexp -all {timing_type :} $group] != [regexp -all {timing_type : setup_rising;} $group]} {
        error "views: $reset has arcs other than setup in the model"
    }
    set edited ""
    set at 0
    while {[regexp -start $at -indices {values\(([^)]*)\)} $group whole rows]} {
        set rows [regexp -all -inline {"[^"]*"} [string range $group {*}$rows]]
        set first [lmap value [split [string trim [lindex $rows 0] \"] ,] { format %.2f [expr {$value + $latency}] }]
        append edited [string range $group $at [expr {[lindex $whole 0] - 1}]]
        append edited "values([join [lrepeat [llength $rows] "\"[join $first ,]\""] ",\\\n "])"
        set at [expr {[lindex $whole 1] + 1}]
    }
    append edited [string range $group $at end]
    set model [string replace $model $start $end $edited]
    puts [format "views: %s arcs to the synchronizer, %.2f ps of clock latency added" $reset $latency]
}

# Clock pin limits
# The model gives clk_core a minimum_period group that holds its least register-to-register period at
# this corner, below the period that sign-off timed, and gives both clocks pulse width groups without
# the clock reconvergence credit. OpenSTA takes such a period group ahead of a min_period attribute,
# so the groups are replaced by pin attributes. The period is the one that the block's timing was
# closed at, not a measured limit. Each pulse width is what the most demanding clock sink needs at the
# port: its own minimum pulse width and the pulse's shrink from the port to it, which is the ideal
# pulse less the sink's slack.
if {![regexp {\n  time_unit : "1ps";} $model]} { error "views: the model's time unit is not 1ps" }
with_output_to_variable report {report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 3}
set widest {}
foreach line [split $report \n] {
    if {[regexp {^Pin: (\S+)} $line -> sink]} { set edges {} }
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time clock]} { lappend edges $time }
    regexp {required pulse width \((high|low)\)} $line -> sense
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        if {[llength $edges] != 2} { error "views: pulse width check at $sink not understood" }
        set width [expr {[lindex $edges 1] - [lindex $edges 0] - $slack}]
        if {![dict exists $widest $clock $sense] || $width > [lindex [dict get $widest $clock $sense] 0]} {
            dict set widest $clock $sense [list $width $sink]
        }
    }
}
foreach clock {clk_core clk_axi} {
    set start [string first "pin(\"$clock\") \{" $model]
    if {$start < 0} { error "views: no pin $clock in the model" }
    set end [group_end $model $start]
    set group [string range $model $start $end]

    set at 0
    set dropped {}
    while {[regexp -start $at -indices {\n\s*timing\(\) \{} $group found]} {
        set close [group_end $group [lindex $found 0]]
        if {[regexp {timing_type : (min_pulse_width|minimum_period);} [string range $group [lindex $found 0] $close] -> type]} {
            lappend dropped $type
            set group [string replace $group [lindex $found 0] $close]
            set at [lindex $found 0]
        } else {
            set at [expr {$close + 1}]
        }
    }

    set period [get_property [get_clocks $clock] period]
    set limits [format "\n      min_period : %.2f;" $period]
    foreach sense {high low} {
        if {![dict exists $widest $clock $sense]} { error "views: no $sense pulse width check on $clock" }
        lassign [dict get $widest $clock $sense] width sink
        append limits [format "\n      min_pulse_width_%s : %.2f;" $sense $width]
        puts [format "views: %s min_pulse_width_%s %.2f ps, set by %s" $clock $sense $width $sink]
    }
    if {![regsub {\n\s*clock : true;} $group "&$limits" group]} { error "views: $clock is not a clock pin in the model" }
    set model [string replace $model $start $end $group]
    puts [format "views: %s min_period %.2f ps, the model's groups replaced: %s" $clock $period [lsort $dropped]]
}

set file [open $views/balsas_mod_$kit.lib w]
puts -nonewline $file $model
close $file

# The abstract and the netlist do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/balsas_mod.lef

    # The abstract blocks the die's whole bounding box on every layer. Each such rectangle is cut back
    # to the notched outline, so that the JESD204C block can stand in the notch.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax]} {
            set notch_x [expr {$x / double($dbu)}]
            set notch_y [expr {$y / double($dbu)}]
        }
    }
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set file [open $views/balsas_mod.lef]
    set text [read $file]
    close $file
    set whole [format {RECT  0 0 %g %g ;} $width $height]
    set outline [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $width $notch_y $notch_y $notch_x $height]
    set cut [string map [list $whole $outline] $text]
    if {$cut eq $text} { error "views: no rectangle of the die's size in the abstract" }

    # Above M7 the abstract shows only the block's supply: its M8 straps as obstructions and its M9
    # straps as the supply pins. The chip's grid can then cross the block on M8 and M9, and its bumps
    # and pad wires can stand above it.
    set straps ""
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                append straps [format "     RECT  %g %g %g %g ;\n" [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    if {![regsub {(\n    LAYER M8 ;\n)(     RECT [^\n]*\n)+} $cut "\\1$straps" cut]} {
        error "views: no M8 obstruction in the abstract"
    }
    if {[regsub -all {\n    LAYER (M9|Pad) ;(\n     RECT [^\n]*)+} $cut "" cut] != 2} {
        error "views: no M9 or Pad obstruction in the abstract"
    }

    # Clock pins
    # The clock nets are plain signal nets in the database, so the abstract marks their pins USE SIGNAL.
    foreach clock {clk_core clk_axi} {
        if {![regsub "(\n  PIN $clock\n    DIRECTION INPUT ;\n    USE )SIGNAL" $cut {\1CLOCK} cut]} {
            error "views: no input pin $clock in the abstract"
        }
    }
    set file [open $views/balsas_mod.lef w]
    puts -nonewline $file $cut
    close $file
    write_verilog $views/balsas_mod.v
}
