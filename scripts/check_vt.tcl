# Threshold flavours of the standard cells, against the specification's SLVT share
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set limit 28.0

# Cells that carry logic: SRAMs, taps, fill and decaps are left out
set counts [dict create LVT 0 RVT 0 SLVT 0]
set others 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { incr others }
    }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + $others}]
if {$cells == 0} {
    puts "check_vt: FAIL, no standard cell found"
    exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $cells [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $others]
puts [format "slvt_share %.1f%%" $share]
set failed [expr {$share > $limit || $others > 0}]
if {$others} { puts "check_vt: $others cells of no known flavour" }
if {$share > $limit} { puts "check_vt: over the specification's $limit%" }
puts "check_vt: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
