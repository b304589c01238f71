# Hand-off views of the final layout, one corner in each session
source flow/setup.tcl
set views $::env(VIEWS)
set corner $::env(FLOW_CORNER)
set kit [string tolower [dict get $corner_kits $corner]]

read_db $build/final.odb
set ::clock_tree_built 1

# Constraints
# The timing model is written from the functional constraints without their driving cells, because
# the model would else count the clock port's driver into every arc.
read_sdc $views/work/balsas_mod.func.sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed metal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/balsas_mod_$kit.spef
read_spef $views/balsas_mod_$kit.spef

write_timing_model -library_name balsas_mod_$kit -corner $corner $views/balsas_mod_$kit.lib

# The abstract and the netlist do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/balsas_mod.lef

    # The abstract blocks the die's whole bounding box on every layer. Each such rectangle is cut back
    # to the notched outline, so that the JESD204C block can stand in the notch.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax]} {
            set notch_x [expr {$x / double($dbu)}]
            set notch_y [expr {$y / double($dbu)}]
        }
    }
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set file [open $views/balsas_mod.lef]
    set text [read $file]
    close $file
    set whole [format {RECT  0 0 %g %g ;} $width $height]
    set outline [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $width $notch_y $notch_y $notch_x $height]
    set cut [string map [list $whole $outline] $text]
    if {$cut eq $text} { error "views: no rectangle of the die's size in the abstract" }
    set file [open $views/balsas_mod.lef w]
    puts -nonewline $file $cut
    close $file
    write_verilog $views/balsas_mod.v
}
