# Slice membership of the shaper's registers
#
# A lane's slices are its taps, west to east, and its sum tree at the east end. Tap t's slice holds the
# window symbols of g_tap[t] and every register of its multiplier; the sum slice holds the S1, S2 and
# S3 registers. Registers are found by name, so the rule holds for any netlist of the RTL.

# {lane slice bus bit} of a slice register, or an empty list. The bus is the register's name without
# its bit; slice is a tap number or "sum".
proc slice_of {inst_name} {
    set name [string map {\\ {}} $inst_name]
    if {[regexp {^u_engine\.u_lane([01])\.u_window\.g_tap\[(\d+)\]\.(.+)\[(\d+)\]\$?[^\]]*$} $name -> lane tap bus bit]} {
        return [list $lane $tap $bus $bit]
    }
    if {[regexp {^u_engine\.u_lane([01])\.g_tap\[(\d+)\]\.u_mult\.(.+)\[(\d+)\]\$?[^\]]*$} $name -> lane tap bus bit]} {
        return [list $lane $tap $bus $bit]
    }
    if {[regexp {^u_engine\.u_lane([01])\.u_sum\.(.+)\[(\d+)\]\$?[^\]]*$} $name -> lane bus bit]} {
        return [list $lane sum $bus $bit]
    }
    return {}
}

# Every register of the block that belongs to a slice, as {inst lane slice bus bit}
proc slice_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set place [slice_of [$inst getName]]
        if {[llength $place]} { lappend found [list $inst {*}$place] }
    }
    return $found
}

# The box of a slice, as saved by the slice placement, in database units
proc slice_box {lane slice} {
    set property [odb::dbStringProperty_find [ord::get_db_block] "slice lane$lane $slice"]
    if {$property eq "NULL"} { return {} }
    $property getValue
}
