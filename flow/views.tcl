# Hand-off views of the final layout, one corner in each session
source flow/setup.tcl
set views $::env(VIEWS)
set corner $::env(FLOW_CORNER)
set kit [string tolower [dict get $corner_kits $corner]]

read_db $build/final.odb
set ::clock_tree_built 1

# Constraints
# The timing model is written from the functional constraints without their driving cells, because
# the model would else count the clock port's driver into every arc.
read_sdc $views/work/balsas_mod.func.sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed metal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/balsas_mod_$kit.spef
read_spef $views/balsas_mod_$kit.spef

write_timing_model -library_name balsas_mod_$kit -corner $corner $views/balsas_mod_$kit.lib

# The abstract and the netlist do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/balsas_mod.lef
    write_verilog $views/balsas_mod.v
}
