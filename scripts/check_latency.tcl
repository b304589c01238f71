# Shaper latency: register stages from each lane's tap window to the sample port pins
source flow/setup.tcl
read_verilog $::env(CHECK_NETLIST)
link_design balsas_mod
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# The beam-hopping timer of the 1,350 MHz chip is set for 6 cycles, and release 2.0 is signed off for
# that chip too, so the latency must be exactly 6: a stage more or less fails.
set latency 6
set block [ord::get_db_block]

proc is_register {inst} {
    regexp {^(SDFH|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# Registers and ports that a register reaches through logic alone, within one cycle
# Only data pins count: scan inputs, scan enables, clock pins and SRAM pins end the search.
proc next_stage {register} {
    if {[info exists ::successors($register)]} { return $::successors($register) }
    set registers {}
    set ports {}
    set nets {}
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    array set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend registers $inst }
                continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    set ::successors($register) [list [lsort -unique $registers] [lsort -unique $ports]]
}

# Window registers of each lane
array set window {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[is_register $inst] && [regexp {^u_engine\.u_lane([01])\.u_window\.g_tap\[\d+\]\.sym_[iq]_q} $name -> lane]} {
        lappend window($lane) $inst
    }
}

# Stages from the window, level by level
# The window's own shift from tap to tap is not a stage, so paths into window registers end there.
set failures 0
set all_stages {}
foreach lane {0 1} {
    if {![info exists window($lane)]} {
        puts "lane $lane: no tap window register found"
        incr failures
        continue
    }
    array unset is_window
    foreach inst $window($lane) { set is_window($inst) 1 }
    array unset port_stages
    set frontier $window($lane)
    for {set stage 0} {[llength $frontier] && $stage <= 4 * $latency} {incr stage} {
        set reached {}
        foreach register $frontier {
            lassign [next_stage $register] registers ports
            foreach port $ports { lappend port_stages($port) $stage }
            foreach successor $registers {
                if {$successor ne $register && ![info exists is_window($successor)]} { lappend reached $successor }
            }
        }
        set frontier [lsort -unique $reached]
    }
    if {[llength $frontier]} {
        puts "lane $lane: the window's fan-out runs on past [expr {4 * $latency}] stages"
        incr failures
    }

    # Every sample bit of the lane, each with one figure
    set expected {}
    foreach bus [list sample_i$lane sample_q$lane] {
        for {set bit 0} {$bit < 12} {incr bit} { lappend expected "$bus\[$bit\]" }
    }
    set stages {}
    set pins_at {}
    foreach port $expected {
        if {![info exists port_stages($port)]} {
            puts "lane $lane: $port is not reached from the window"
            incr failures
            continue
        }
        set figures [lsort -unique -integer $port_stages($port)]
        foreach figure $figures { dict lappend pins_at $figure $port }
        lappend stages {*}$figures
    }
    if {[dict size $pins_at] > 1} {
        dict for {figure ports} $pins_at {
            if {[llength $ports] < [llength $expected] / 2} { puts "lane $lane: $figure cycles at [join $ports { }]" }
        }
    }
    set others [lsearch -all -inline -not -regexp [array names port_stages] {^(sample_[iq][01]|scan_out)\[}]
    if {[llength $others]} { puts "lane $lane: the window also reaches [join $others { }]" }
    set stages [lsort -unique -integer $stages]
    lappend all_stages {*}$stages
    puts "lane $lane: [llength $window($lane)] window registers, [llength $expected] sample pins, [join $stages { to }] cycles"
}

set all_stages [lsort -unique -integer $all_stages]
if {![llength $all_stages]} {
    puts "check_latency: FAIL, no path measured"
    exit 1
}
set worst [lindex $all_stages end]
if {[llength $all_stages] == 1} {
    puts "latency $worst cycles"
} else {
    puts "latency [lindex $all_stages 0] to $worst cycles, not the same on every path"
    incr failures
}
if {$all_stages ne $latency} {
    puts "latency not the $latency cycles that the chip's beam-hopping timer is set for"
    incr failures
}
puts "check_latency: [expr {$failures ? "FAIL" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
