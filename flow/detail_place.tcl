# Detailed placement
source flow/setup.tcl
load_stage 11_spares

adopt_lane_cells
detailed_placement
optimize_mirroring

# Legalization lengthens a few late paths; a second, small repair takes that back. Its 10 ps margin,
# with what the repair adds for wires still to come, covers the placement estimate's worst optimistic
# error against extraction, +12.5 ps at the endpoints under 100 ps on release 2.1 (run 032).
estimate_parasitics -placement
repair_setup 10
adopt_lane_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 12_detail_place
save_stage 12_detail_place
