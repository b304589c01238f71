# Global placement
source flow/setup.tcl
load_stage 8_slices

# The slice registers stay where the slice placement put them, and the rest of the logic is placed
# around them, timing-driven.
global_placement -timing_driven -density 0.70 {*}$global_place_options

estimate_parasitics -placement
report_stage 9_global_place
save_stage 9_global_place
