# Bad input for the floorplan check: 3,000 um2 of cells named as spares added to lane 0, at the centre
# of its part under the notch, so that the netlist with spares, the placed design and lane 0 are over
# their bounds
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set region [$block findRegion lane0]
set box [lindex [$region getBoundaries] end]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
for {set index 0} {$index * $area < 3000} {incr index} {
    set inst [odb::dbInst_create $block $master spare_crowd_buf_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
