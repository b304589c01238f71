# Release 1.3 ECO: the tie nets routed around the held wiring of release 1.2
#
# The router moves other wires to make way for new ones. In this scratch session, read from the DEF of
# the ties step, every net but the tie nets becomes a special net whose wires are special wires, which
# the router keeps as they are. A spare with a pin that the held wiring shuts in, or the spare nearest
# to a router DRC violation, moves a step within its group and is placed again with every other cell
# locked, and the route runs again. The groups' places and the tie nets' wiring go to a DEF of their own, which the ECO
# stage reads into its database.
source flow/setup.tcl

set in_def $::env(SPARES_ROUTE_DEF)
set out_def $::env(SPARES_TIE_ROUTES)
set work [file rootname $out_def]
set forced {}
if {[info exists ::env(SPARES_FORCE)] && $::env(SPARES_FORCE) ne ""} { set forced [lindex $::env(SPARES_FORCE) 0] }
read_def $in_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
routing_settings

# Held nets
set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match spare_* [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
puts "eco_spares_route: $held nets held with $shapes shapes"

set ties {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { lappend ties $net }
}
if {![llength $ties]} { error "eco_spares_route: no tie net in $in_def" }

proc group_of {name} {
    if {![regexp {^spare_([^_]+)_} $name -> group]} { return "" }
    return $group
}

# A spare cell that the held wiring shuts in moves by the next of these steps, in um and rows, from
# where it stood at the start, and is placed again with every other cell locked.
set shifts {{1 0} {-1 0} {0 1} {0 -1} {2 0} {-2 0} {1 1} {-1 -1} {1 -1} {-1 1} {3 0} {-3 0} {0 2} {0 -2}}
set moves {}
proc move_cells {names reason} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set moving {}
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {[group_of $name] eq $::forced} { error "eco_spares_route: the forced group $::forced stays, and $name: $reason" }
        set tries [expr {[dict exists $::moves $name] ? [dict get $::moves $name] : 0}]
        if {$tries >= [llength $::shifts]} { error "eco_spares_route: $name found no place after [llength $::shifts] moves; $reason" }
        dict set ::moves $name [expr {$tries + 1}]
        if {![dict exists $::origins $name]} { dict set ::origins $name [$inst getLocation] }
        lassign [dict get $::origins $name] x y
        lassign [lindex $::shifts $tries] dx dy
        $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * 0.27 * $dbu)}]
        lappend moving $inst
        puts "eco_spares_route: $name moves to its shift [lindex $::shifts $tries] ($reason)"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
set origins {}

# Rounds of access, route and moves
for {set round 1} {1} {incr round} {
    if {$round > 20} { error "eco_spares_route: the spares found no place in 20 rounds" }
    foreach net $ties {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # Route, and the pins that the held wiring shuts in
    global_route
    set output ""
    set route [list detailed_route -output_drc ${work}_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7]
    set failed [catch {tee -variable output $route} message]
    set shut {}
    foreach {match name} [regexp -all -inline {No access point for (\S+)/\S+ } "$output\n$message"] {
        if {[group_of $name] eq ""} { error "eco_spares_route: the functional cell $name has a pin without access point" }
        lappend shut $name
    }
    if {[llength $shut]} {
        move_cells $shut "a pin without access point"
        continue
    }
    if {$failed} { error $message }
    set violations [detailed_route_num_drvs]
    if {!$violations} break

    # Spares beside the violations that are left: a spare that a violation names, or else the spare on
    # its tie net nearest to it
    set file [open ${work}_drc_$round.rpt]
    set text [read $file]
    close $file
    set near {}
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \( *([-0-9.]+), *([-0-9.]+)\) - \( *([-0-9.]+), *([-0-9.]+)\)} $text] {
        set point [list [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
        set named {}
        set candidates {}
        foreach source $sources {
            lassign [split $source :] kind name
            if {$kind eq "inst" && [group_of $name] ne ""} { lappend named $name }
            if {$kind eq "net" && [string match spare_* $name]} {
                foreach iterm [[$block findNet $name] getITerms] { lappend candidates [$iterm getInst] }
            }
        }
        if {![llength $named] && [llength $candidates]} {
            set best ""
            foreach inst $candidates {
                set box [$inst getBBox]
                set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
                if {$best eq "" || $reach < $best_reach} {
                    set best [$inst getName]
                    set best_reach $reach
                }
            }
            lappend named $best
        }
        lappend near {*}$named
    }
    if {![llength $near]} { error "eco_spares_route: $violations router DRC violations, and no spare named beside them in ${work}_drc.rpt" }
    move_cells $near "beside a router DRC violation"
}

set unrouted {}
foreach net $ties {
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "eco_spares_route: tie nets without wires, such as [lrange $unrouted 0 4]" }
set moved [lmap {name tries} $moves { list $name [lindex $shifts $tries-1] }]
puts "eco_spares_route: [llength $ties] tie nets routed in $round rounds with no router DRC violation; [dict size $moves] spares moved: $moved"

# The spares' places and the tie nets' wiring alone
write_def ${work}_all.def
set file [open ${work}_all.def]
set text [read $file]
close $file
set units [lindex [regexp -inline {UNITS DISTANCE MICRONS \d+ ;} $text] 0]
set components [regexp -all -inline {\n    - spare_\S+ \S+ [^;]*;} [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]]
set nets [regexp -all -inline {\n    - spare_\S+ [^;]*;} [string range $text [string first "\nNETS" $text] [string first "\nEND NETS" $text]]]
set file [open $out_def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n$units"
puts $file "COMPONENTS [llength $components] ;[join $components {}]\nEND COMPONENTS"
puts $file "NETS [llength $nets] ;[join $nets {}]\nEND NETS\nEND DESIGN"
close $file
if {[llength $nets] != [llength $ties]} { error "eco_spares_route: [llength $nets] tie nets written of [llength $ties]" }
