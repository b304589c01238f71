# Hold buffers at the SRAM inputs of a database, counted per SRAM and per pin edge (design review R14)
# For each input pin of each SRAM, other than its clock, the chain of hold buffers that ends on the pin
# is walked back to the first cell that hold repair did not insert. Hold repair names its buffers
# hold<N>. The report also gives the hold buffers of the whole design and those on scan inputs.
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set sram_count 0
set total_chain 0
set total_pins 0

proc is_hold {inst} { string match "hold*" [$inst getName] }

# The cell that drives a net, or "" for a port or an undriven net
proc driver_of {net} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Number of hold buffers in the chain that drives a net
proc chain_length {net} {
    set length 0
    set inst [driver_of $net]
    while {$inst ne "" && [is_hold $inst]} {
        incr length
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet]; break }
        }
        set inst [driver_of $next]
    }
    return $length
}

puts [format "%-44s %-5s %6s %8s %9s %10s" sram edge pins buffers max/pin mean/pin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr sram_count
    set box [$inst getBBox]
    set edges {}
    set pins 0
    set buffers 0
    set longest 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [string match "clk*" [$mterm getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        # The pin's edge: the side of the macro nearest its shapes' centre
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "report_hold: no shape for [$inst getName]/[$mterm getName]" }
        set distances [dict create \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
        if {$edge ni $edges} { lappend edges $edge }
        set length [chain_length $net]
        incr pins
        incr buffers $length
        if {$length > $longest} { set longest $length }
    }
    if {$pins == 0} { error "report_hold: [$inst getName] has no connected input pin" }
    incr total_pins $pins
    incr total_chain $buffers
    puts [format "%-44s %-5s %6d %8d %9d %10.2f" [$inst getName] [join $edges ,] $pins $buffers $longest \
        [expr {double($buffers) / $pins}]]
}
if {$sram_count == 0} { error "report_hold: no SRAM in the database" }

# Hold buffers of the whole design, and the last buffer of each chain by what it drives
set hold_total 0
set ends_sram 0
set ends_scan 0
set ends_other 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr hold_total
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            set sink_inst [$sink getInst]
            if {[is_hold $sink_inst]} continue
            set pin [[$sink getMTerm] getName]
            if {[[$sink_inst getMaster] isBlock]} {
                incr ends_sram
            } elseif {$pin eq "SI"} {
                incr ends_scan
            } else {
                incr ends_other
            }
        }
    }
}
puts [format "sram_inputs: %d pins, %d hold buffers, %.2f a pin" $total_pins $total_chain \
    [expr {double($total_chain) / $total_pins}]]
puts [format "hold_buffers: %d in the design; chain ends on %d SRAM pins, %d scan inputs, %d other pins" \
    $hold_total $ends_sram $ends_scan $ends_other]
