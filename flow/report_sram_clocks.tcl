# Clock arrival and input slack of each SRAM at one corner (FLOW_CORNER), on the routed database
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/balsas_mod.sdc
set_propagated_clock [all_clocks]
clock_measure::extract $build/reports/sram_clocks_$::env(FLOW_CORNER).spef
read_port_constraints constraints/balsas_mod.sdc

# Per SRAM: its clock pin's late arrival, how far that is ahead of the mean arrival at clk_core's
# registers, the worst hold and setup slack over its inputs, the worst setup slack at its clock gate's
# enables, and the worst setup and hold slack on the paths out of it. All in ps.
set mean [mean_clock_arrival clk_core]
puts [format "corner %s, clk_core mean arrival at the registers %.1f ps" $::env(FLOW_CORNER) $mean]
puts [format "%-44s %8s %8s %8s %8s %8s %8s %8s" sram clock early hold setup gate out_setup out_hold]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set clock_pin [$inst findITerm clk]
    set arrival [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
    set hold 1e6
    set setup 1e6
    set out 1e6
    set out_hold 1e6
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || $iterm eq $clock_pin || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[$iterm isInputSignal]} {
            set hold [expr {min($hold, [get_property $pin slack_min])}]
            set setup [expr {min($setup, [get_property $pin slack_max])}]
        } elseif {[$iterm isOutputSignal]} {
            set out [expr {min($out, [get_property $pin slack_max])}]
            set out_hold [expr {min($out_hold, [get_property $pin slack_min])}]
        }
    }

    # The clock gate that drives the SRAM's pin, if any
    set gate 1e6
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {![$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        foreach enable {ENA SE} {
            set gate [expr {min($gate, [get_property [sta::db_to_sta_pin [[$iterm getInst] findITerm $enable]] slack_max])}]
        }
    }
    puts [format "%-44s %8.1f %8.1f %8.1f %8.1f %8s %8.1f %8.1f" [$inst getName] $arrival [expr {$mean - $arrival}] \
        $hold $setup [expr {$gate < 1e6 ? [format %.1f $gate] : "-"}] $out $out_hold]
}
if {$count == 0} { error "report_sram_clocks: no SRAM in the database" }
