# Threshold flavours of the standard cells, against the specification's SLVT share
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set limit 28.0

# Cells that carry logic: SRAMs, taps, fill and decaps are left out. Spare and tie cells (spare_*) are
# counted again apart, so that the share is judged with and without them.
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set spare_counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { set flavour SLVT }
        {_ASAP7_75t_L$} { set flavour LVT }
        {_ASAP7_75t_R$} { set flavour RVT }
        default { set flavour other }
    }
    dict incr counts $flavour
    if {[string match spare_* [$inst getName]]} { dict incr spare_counts $flavour }
}
set without [dict map {flavour count} $counts { expr {$count - [dict get $spare_counts $flavour]} }]
set cells [tcl::mathop::+ {*}[dict values $counts]]
set cells_without [tcl::mathop::+ {*}[dict values $without]]
if {$cells_without == 0} {
    puts "check_vt: FAIL, no standard cell found"
    exit 1
}

# Share with every cell, then without the spare and tie cells
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set share_without [expr {100.0 * [dict get $without SLVT] / $cells_without}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $cells {*}[dict values $counts]]
puts [format "slvt_share %.1f%%" $share]
puts [format "cells_without_spares %d: LVT %d, RVT %d, SLVT %d, other %d" $cells_without {*}[dict values $without]]
puts [format "slvt_share_without_spares %.1f%%" $share_without]

set others [dict get $counts other]
set failed [expr {$share > $limit || $share_without > $limit || $others > 0}]
if {$others} { puts "check_vt: $others cells of no known flavour" }
if {$share > $limit} { puts "check_vt: over the specification's $limit%" }
if {$share_without > $limit} { puts "check_vt: without spares, over the specification's $limit%" }
puts "check_vt: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
