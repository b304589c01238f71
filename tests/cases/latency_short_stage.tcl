# Bad input for the latency check: each sample bit's port register bypassed by an inverter from its
# data input, so that every path from the window takes 5 cycles
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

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

set bypassed 0
foreach term [$block getBTerms] {
    if {![regexp {^sample_[iq][01]\[\d+\]$} [$term getName]]} continue
    set register [port_register [$term getNet]]
    if {$register eq ""} continue
    set output [$register findITerm QN]
    set output_net [$output getNet]
    $output disconnect
    set inverter [odb::dbInst_create $block $inverter_master short_stage_$bypassed]
    [$inverter findITerm A] connect [[$register findITerm D] getNet]
    [$inverter findITerm Y] connect $output_net
    incr bypassed
}
if {$bypassed != 48} {
    puts "latency_short_stage: $bypassed sample pins found behind a register, not 48, the edit changes nothing"
    exit 1
}
