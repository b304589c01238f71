# Functional constraints of the final layout, as the timer reads them, for the hand-off views
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/balsas_mod.func.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS)/balsas_mod.sdc
