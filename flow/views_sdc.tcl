# Functional constraints of the final layout, as the timer reads them, for the hand-off views
# VIEWS_SDC is the functional SDC of the grade that the views are written at (the Makefile's).
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS)/balsas_mod.sdc
