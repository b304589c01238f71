# Power grid
source flow/setup.tcl
load_stage 4_tapcell

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails along the rows, M5 and M6 straps over the cells, and M7 to M9 straps that take the
# supply from the chip's grid, with the block's supply pins on M9. The M2 rail covers the rail's V1 cuts.
# Without it the router, which does not know the kit's corner-to-corner V1 rule (30 nm), sets signal
# vias diagonally next to the cuts under the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals, so each rail has a strap every 5.4 um there, 1.1 um from the other
# rail's. The chip's bumps can fall anywhere over the block, so the grid must carry a bump's current
# 50 um sideways. With a strap every 10.8 um the worst bump offset dropped 4.6% at the frame buffer's
# west column, against the specification's 3%, and a 16 um pad could land on a single strap of its rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want the V6 and V8 cuts further apart than pdngen sets them by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAMs' supply pins are M4 bars across each macro. M5 straps cross every macro to reach them and
# join the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.08
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 5_pdn
