# Threshold flavours of the standard cells, against the specification's SLVT share
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set limit 28.0
set block [ord::get_db_block]

# The release's own SLVT target, for the share without spares (CHECK_SLVT_TARGET, percent)
set target ""
if {[info exists ::env(CHECK_SLVT_TARGET)] && $::env(CHECK_SLVT_TARGET) ne ""} {
    set target $::env(CHECK_SLVT_TARGET)
    if {![string is double -strict $target]} {
        puts "check_vt: FAIL, CHECK_SLVT_TARGET is '$target', not a percentage"
        exit 1
    }
}

# Used spares
# A metal-only change lists the spares that it put to use (USED_SPARES). Each listed spare must be a
# spare cell of the database with the listed master, and its output must drive a load.
set used_spares {}
set used_faults {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    if {[catch {open $::env(USED_SPARES)} file]} {
        puts "check_vt: FAIL, cannot read the list of used spares $::env(USED_SPARES)"
        exit 1
    }
    set rows [split [string trim [read $file]] "\n"]
    close $file
    if {[string trim [lindex $rows 0]] ne "instance,master,group,kind,use"} {
        puts "check_vt: FAIL, $::env(USED_SPARES) does not begin with the header instance,master,group,kind,use"
        exit 1
    }
    foreach row [lrange $rows 1 end] {
        if {[string trim $row] eq ""} continue
        set fields [split [string trim $row] ,]
        if {[llength $fields] < 5 || [dict exists $used_spares [lindex $fields 0]]} {
            puts "check_vt: FAIL, $::env(USED_SPARES): unreadable or repeated row $row"
            exit 1
        }
        dict set used_spares {*}[lrange $fields 0 1]
    }
    if {![dict size $used_spares]} {
        puts "check_vt: FAIL, $::env(USED_SPARES) names no spare"
        exit 1
    }
    dict for {name master} $used_spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name]} {
            lappend used_faults "$name is not a spare cell of the database"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} { lappend used_faults "$name is [[$inst getMaster] getName], listed as $master" }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]]} { set loaded 1 }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} { set loaded 1 }
            }
        }
        if {!$loaded} { lappend used_faults "$name drives nothing" }
    }
}

# Cells that carry logic: SRAMs, taps, fill and decaps are left out. Unused spares and every tie cell of
# the spare groups are counted again apart, so that the share is judged with and without them.
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set spare_counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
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
    set name [$inst getName]
    if {[string match spare_* $name] && (![dict exists $used_spares $name] || [string match spare_*_tie_* $name])} {
        dict incr spare_counts $flavour
    }
}
set without [dict map {flavour count} $counts { expr {$count - [dict get $spare_counts $flavour]} }]
set cells [tcl::mathop::+ {*}[dict values $counts]]
set cells_without [tcl::mathop::+ {*}[dict values $without]]
if {$cells_without == 0} {
    puts "check_vt: FAIL, no standard cell found"
    exit 1
}

# Share with every cell, then without the unused spares and the tie cells
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set share_without [expr {100.0 * [dict get $without SLVT] / $cells_without}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $cells {*}[dict values $counts]]
puts [format "slvt_share %.1f%%" $share]
puts [format "cells_without_spares %d: LVT %d, RVT %d, SLVT %d, other %d" $cells_without {*}[dict values $without]]
puts [format "slvt_share_without_spares %.1f%%" $share_without]

set others [dict get $counts other]
if {[dict size $used_spares]} {
    if {[llength $used_faults]} {
        puts "cells_used_spares [dict size $used_spares] listed, [llength $used_faults] faults: [join [lrange $used_faults 0 5] {, }]"
    } else {
        puts "cells_used_spares [dict size $used_spares] listed, each drives a load, counted among the cells without spares"
    }
}

# The target is compared as printed, to one decimal.
set over_target [expr {$target ne "" && [format %.1f $share_without] > $target}]
set failed [expr {$share > $limit || $share_without > $limit || $over_target || $others > 0 || [llength $used_faults] > 0}]
if {$others} { puts "check_vt: $others cells of no known flavour" }
if {$share > $limit} { puts "check_vt: over the specification's $limit%" }
if {$share_without > $limit} { puts "check_vt: without spares, over the specification's $limit%" }
if {$target ne ""} {
    puts [format "slvt_target: without spares at most %.1f%%%s" $target [expr {$over_target ? ", over it" : ""}]]
}
puts "check_vt: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
