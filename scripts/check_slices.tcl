# Slice check: counts the shaper's slice registers that lie outside their slice, which must be none
source flow/slice_plan.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set registers [slice_registers]
set outside 0
set without 0
foreach entry $registers {
    lassign $entry inst lane slice bus bit
    set box [slice_box $lane $slice]
    if {![llength $box]} {
        incr without
        incr outside
        continue
    }
    lassign $box left bottom right top
    set placed [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$placed xMin] < $left || [$placed yMin] < $bottom ||
        [$placed xMax] > $right || [$placed yMax] > $top} {
        if {$outside < 10} { puts "outside: [$inst getName] in lane $lane slice $slice" }
        incr outside
    }
}
set count [llength $registers]
puts "check_slices: $count slice registers, $outside outside their slice ($without without a slice)"
if {$count == 0} {
    puts "check_slices: FAIL, no slice register found"
    exit 1
}
puts "check_slices: [expr {$outside ? "FAIL" : "pass"}]"
exit [expr {$outside ? 1 : 0}]
