# Bad input for the slice check: one window register of lane 0 moved 30 um north of its slice
source flow/slice_plan.tcl
set entry [lindex [lsort -index 0 [lsearch -all -inline -index 2 [slice_registers] 0]] 0]
set inst [lindex $entry 0]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 30 * [[ord::get_db_block] getDefUnits]}]
