# Functional constraints of the final layout, as the timer reads them, for the hand-off views
# VIEWS_SDC is the functional SDC of the grade that the views are written at (the Makefile's). The
# constraints are read once the wires are extracted, so that the port budgets count from the register
# that the helper picks on them, as in sign-off.
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
clock_measure::extract $::env(VIEWS)/work/sdc.spef
read_port_constraints $::env(VIEWS_SDC)
write_sdc $::env(VIEWS)/balsas_mod.sdc
