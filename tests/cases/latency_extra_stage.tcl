# Bad input for the latency check: one more register between each sample bit's port register and its
# pin, so that every path from the window takes 7 cycles
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# The register behind a port, back through the buffers and inverters between
proc port_register {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set added 0
foreach term [$block getBTerms] {
    if {![regexp {^sample_[iq][01]\[\d+\]$} [$term getName]]} continue
    set pin_net [$term getNet]
    set register [port_register $pin_net]
    if {$register eq ""} continue
    foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inner_net [odb::dbNet_create $block extra_stage_$added]
    $driver disconnect
    $driver connect $inner_net
    set flop [odb::dbInst_create $block $flop_master extra_stage_flop_$added]
    [$flop findITerm CLK] connect [[$register findITerm CLK] getNet]
    [$flop findITerm D] connect $inner_net
    [$flop findITerm QN] connect $pin_net
    incr added
}
if {$added != 48} {
    puts "latency_extra_stage: $added sample pins found behind a register, not 48, the edit changes nothing"
    exit 1
}
