# Outline, rows and tracks
source flow/setup.tcl

read_verilog $netlist
link_design balsas_mod
read_sdc constraints/balsas_mod.sdc

# Netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# A 3:1 rectangle with its northeast corner notched out for the JESD204C block. The outline is fixed at
# RTL freeze: it was sized from the frozen netlist (TAPS = 18) so that cells and macros fill 62% of the
# notched core, in whole rows and sites, and the notch takes 30% of the width and 45% of the height.
# Die 302.130 x 100.710 um (5595 sites, 373 rows), notch 90.666 x 45.360 um (1679 sites, 168 rows).
set site_width 0.054
set row_height 0.27
set margin 1.08
set width [expr {5595 * $site_width}]
set height [expr {373 * $row_height}]
set notch_width [expr {1679 * $site_width}]
set notch_height [expr {168 * $row_height}]
set core [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]
set far_x [expr {$width - $margin}]
set far_y [expr {$height - $margin}]
set core_outline [list $margin $margin $far_x $margin $far_x $inner_y $inner_x $inner_y $inner_x $far_y $margin $far_y]
initialize_floorplan -die_area $die -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, notched core %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area $core [expr {100 * ($cell_area + $macro_area) / $core}]]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_width $notch_height]

# Notch keep-out
# The JESD204C block sits in the notch, so no layer of this block may reach into it. The blockage stands
# off the notch's edges by a little more than a wire spacing, so that pins on those edges keep access.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set standoff 0.2
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [expr {round(($notch_x + $standoff) * $dbu)}] \
        [expr {round(($notch_y + $standoff) * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

save_stage 1_floorplan
