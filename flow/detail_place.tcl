# Detailed placement
source flow/setup.tcl
load_stage 11_spares

adopt_lane_cells
detailed_placement
optimize_mirroring

# Legalization lengthens a few late paths; a second, small repair takes that back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
adopt_lane_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 12_detail_place
save_stage 12_detail_place
