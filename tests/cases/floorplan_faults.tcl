# Bad input for the floorplan check: lane 1's SRAM turned with its pins to the west, a lane 1 sample
# pin moved to the south edge, and the core's top edge lowered by one row
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_lane1.*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
set pin [lindex [[$block findBTerm {sample_i1[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 20000 0 20024 84

set core [$block getCoreArea]
$block setCoreArea [odb::Rect lowered_core [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 270}]]
