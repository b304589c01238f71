# Power recovery by flavour on the routed design
#
# A cell of a faster flavour takes the slower flavour of the same footprint and pins where every path
# through it keeps the recovery floor at SS: SLVT to RVT or LVT, LVT to RVT. The kit's SLVT and LVT
# cells draw more internal power per transition at TT than RVT, not only more leakage, so this recovers
# switching-time power as well. Pins and wires stay as they are, so a register changes with its clock
# leaf left in place.

# Cells that later metal-only changes may touch
# The register port (its read path among it), the assembler and the scrambler, with the logic ahead of
# their registers; the reset and scan-enable trees; and the port registers of the outputs with the
# logic between them and the pins, where releases 1.2 and 1.4 added loads.
proc recovery_kept_cells {} {
    set block [ord::get_db_block]
    set kept {}
    set pending {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^u_(regs|assembler|scrambler|core_reset|axi_reset)\.} [$inst getName]]} {
            dict set kept [$inst getName] 1
            if {[$master isSequential]} { lappend pending $inst }
        }
    }

    # logic ahead of the kept registers and of the output ports
    set inputs {}
    foreach inst $pending {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} { lappend inputs [$iterm getNet] }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend inputs [$bterm getNet] }
    }
    set seen {}
    while {[llength $inputs]} {
        set inputs [lassign $inputs net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} continue
            dict set kept [$driver getName] 1
            if {[$master isSequential]} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} { lappend inputs [$input getNet] }
            }
        }
    }

    # reset and scan-enable trees: buffers and inverters behind the ports and the reset synchronizers
    set trunks {}
    foreach port {rst_core_n rst_axi_n scan_en} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} { lappend trunks [$bterm getNet] }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^u_(core|axi)_reset\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend trunks [$iterm getNet] }
            }
        }
    }
    while {[llength $trunks]} {
        set trunks [lassign $trunks net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $kept [$inst getName]]} continue
            dict set kept [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend trunks [$output getNet] }
            }
        }
    }
    return $kept
}

proc recovery_flavour {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} { return [list $base $flavour] }
    return {}
}

proc is_clock_cell {inst} {
    expr {[regexp {^(clkbuf_|clkload|sram_clock_buffer_|axi_balance)} [$inst getName]] ||
        [string match ICG* [[$inst getMaster] getName]]}
}

# Worst setup slack and hold slack over a cell's signal pins, and the worst slew at its outputs
proc recovery_figures {inst} {
    set setup 1e9
    set hold 1e9
    set slew 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE}} continue
        set pin [sta::db_to_sta_pin $iterm]
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $setup} { set setup $value }
        if {[$iterm isOutputSignal]} {
            set value [get_property $pin slew_max]
            if {$value ne "" && $value > $slew} { set slew $value }
        } elseif {[[$inst getMaster] isSequential]} {
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $hold} { set hold $value }
        }
    }
    list $setup $hold $slew
}

# Recovery: floor and slew limit at SS in ps, hold floor at register inputs at FF in ps. Returns the
# list of {instance old-master} changed.
proc recover_flavours {floor hold_floor slew_limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kept [recovery_kept_cells]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [$inst isDoNotTouch]} continue
        if {[string match spare_* [$inst getName]] || [is_clock_cell $inst] || [dict exists $kept [$inst getName]]} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set flavour [recovery_flavour [$master getName]]
        if {![llength $flavour] || [lindex $flavour 1] eq "R"} continue
        set setup [lindex [recovery_figures $inst] 0]
        if {$setup < $floor} continue
        lappend candidates [list $inst $setup]
    }
    puts "recover: [dict size $kept] cells kept for metal-only changes, [llength $candidates] candidates"

    set changed {}
    set tally {}
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $entry 0]
        set old [$inst getMaster]
        lassign [recovery_flavour [$old getName]] base flavour
        lassign [recovery_figures $inst] setup_before hold_before
        set tries [expr {$flavour eq "SL" ? {R L} : {R}}]
        foreach target $tries {
            set new [$db findMaster ${base}_ASAP7_75t_$target]
            if {$new eq "NULL"} continue
            $inst swapMaster $new
            lassign [recovery_figures $inst] setup hold slew
            if {$setup >= $floor && $slew <= $slew_limit && ($hold >= $hold_floor || $hold >= $hold_before)} {
                lappend changed [list [$inst getName] [$old getName]]
                dict incr tally "$flavour to $target"
                break
            }
            $inst swapMaster $old
        }
    }
    puts "recover: [llength $changed] cells changed flavour ([join [lmap {key count} $tally {format "%s %d" $key $count}] ", "])"

    # A later change can take slack from a path that an earlier one was judged on, through the loads
    # that it puts on its drivers, so every changed cell is judged again until none falls under the floor.
    for {set round 1} {$round <= 5} {incr round} {
        set kept_changes {}
        set undone {}
        foreach entry $changed {
            set inst [$block findInst [lindex $entry 0]]
            lassign [recovery_figures $inst] setup hold slew
            if {$setup < $floor || $slew > $slew_limit} {
                lappend undone $entry
            } else {
                lappend kept_changes $entry
            }
        }
        if {![llength $undone]} break
        recovery_undo $undone
        set changed $kept_changes
        puts "recover: round $round, [llength $undone] changes undone"
    }
    return $changed
}

# Undoes a recovery's changes
proc recovery_undo {changed} {
    set block [ord::get_db_block]
    foreach entry $changed {
        lassign $entry name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
}
