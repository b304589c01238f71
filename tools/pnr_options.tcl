# Options of laypnr's own for the layout stages, which the flow passes on where OpenROAD has none
#
# The clock trees: skew bounded to 20 ps, so that the port registers stay within sign-off's 37 ps (5% of
# the period) of each clock's mean arrival once routed, and slew at the registers held to 70 ps at the
# slow corner, for sign-off's 60 ps at the typical one. Without a bound laypnr's tree builder spends
# skew on timing.
set cts_options {-max_skew 20 -max_slew 70}

# Global placement times the ports against the clock tree still to come.
set global_place_options {-virtual_cts}

# Hold repair buffers only the ends that miss its margin. By default laypnr also pads ends that meet
# the margin narrowly, which put over a thousand buffers on scan inputs.
set hold_repair_options {-hold_missed_only}

# Setup repair changes the cells of failing paths alone. By default laypnr sizes every cell of the
# design together before detailed routing, for slack and area, paths that met included: on release
# 2.1's routing stage that swapped 4,404 cells to SLVT while 4 endpoints were under the margin.
set setup_repair_options {-few_cells}
