# Release 1.4 ECO: the changed nets routed around the held wiring of every other net
#
# As for release 1.3's tie nets, every other net becomes a special net in this scratch session, read
# from the connect step's DEF, so that the router keeps its wires as they are. No cell may move in a
# metal-only change, so a pin without access stops the run.
source flow/setup.tcl

set out_def $::env(TOGGLE_ROUTES)
set work [file rootname $out_def]
read_def $build/1_connect.def
set block [ord::get_db_block]
routing_settings

set file [open $build/reports/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# Held nets
set held 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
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
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}

set routed {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_toggle_route: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed $name }
}
puts "eco_toggle_route: $held nets held, [llength $routed] of [llength $changed] changed nets to route"

global_route
set output ""
set route [list detailed_route -output_drc ${work}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
set failed [catch {tee -variable output $route} message]
set shut [regexp -all -inline {No access point for \S+/\S+ } "$output\n$message"]
if {[llength $shut]} { error "eco_toggle_route: pins without access point: $shut" }
if {$failed} { error $message }
set violations [detailed_route_num_drvs]
if {$violations} { error "eco_toggle_route: $violations router DRC violations, see ${work}_drc.rpt" }
foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "eco_toggle_route: $name has no wires" }
}

# The changed nets' wiring alone
write_def ${work}_all.def
set file [open ${work}_all.def]
set text [read $file]
close $file
set nets_section [string range $text [string first "\nNETS" $text] [string first "\nEND NETS" $text]]
set units [lindex [regexp -inline {UNITS DISTANCE MICRONS \d+ ;} $text] 0]
set nets {}
foreach match [regexp -all -inline {\n    - \S+ [^;]*;} $nets_section] {
    regexp {^\n    - (\S+) } $match -> name
    if {[lsearch -exact $routed [string map {\\ {}} $name]] >= 0} { lappend nets $match }
}
if {[llength $nets] != [llength $routed]} { error "eco_toggle_route: [llength $nets] nets written of [llength $routed]" }
set file [open $out_def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n$units"
puts $file "NETS [llength $nets] ;[join $nets {}]\nEND NETS\nEND DESIGN"
close $file
puts "eco_toggle_route: [llength $routed] nets routed with no router DRC violation"
