# The routing stage's setup repair tried again on the clock-tree stage's database, kept in memory
source flow/setup.tcl
set margin $::env(REPORT_MARGIN)
set scope all
if {[info exists ::env(REPORT_SCOPE)]} { set scope $::env(REPORT_SCOPE) }

# Global routes and their estimate, as the routing stage has them before its repair. The SRAM taps'
# climb that the stage runs first is left out, because on both releases it moved no setup slack.
load_stage 13_cts 1 placement
global_route
clock_measure::estimate global_routing
read_port_constraints constraints/balsas_mod.sdc

proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} continue
        incr cells
        if {[string match *_SL $master]} { incr slvt }
    }
    expr {100.0 * $slvt / $cells}
}

set before [masters]
set share_before [slvt_share]
set worst_before [sta::worst_slack -max]

# Repair
switch $scope {
    all { repair_timing -setup -setup_margin $margin }
    failing { repair_timing -setup -setup_margin $margin {*}$setup_repair_options }
    default { error "report_repair_trial: REPORT_SCOPE is all or failing, not $scope" }
}

# Changes against the database as loaded
set changed 0
set to_slvt 0
set added 0
dict for {name master} [masters] {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    if {$old eq $master} continue
    incr changed
    if {[string match *_SL $master] && ![string match *_SL $old]} { incr to_slvt }
}
puts [format "trial: margin %s ps, %s cells: setup %.1f -> %.1f ps on global routes, %d masters changed (%d to SLVT), %d cells added, SLVT %.2f%% -> %.2f%% without spares" \
    $margin $scope $worst_before [sta::worst_slack -max] $changed $to_slvt $added $share_before [slvt_share]]
