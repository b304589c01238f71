# Picture of the release 1.2 layout, from its DEF, and the places of the cells that the ECO added in
# the picture's pixels, so that make can mark them
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The picture spans the die exactly, so that a place maps to a pixel by scale alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set x0 [expr {double([$die xMin]) / $units}]
set y0 [expr {double([$die yMin]) / $units}]
set x1 [expr {double([$die xMax]) / $units}]
set y1 [expr {double([$die yMax]) / $units}]
set width 1500
set height [expr {round($width * ($y1 - $y0) / ($x1 - $x0))}]
save_image -width $width -area [list $x0 $y0 $x1 $y1] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Layers/M1 false} -display_option {Misc/Regions false} \
    $::env(PICTURE)

# Added cells, one name a line, as pixel centres
set file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set marks [open $::env(PICTURE_MARKS) w]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture_eco: no cell $name in $::env(PICTURE_DEF)" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    puts $marks [format "%d %d" [expr {round(($x - $x0) / ($x1 - $x0) * $width)}] \
        [expr {round(($y1 - $y) / ($y1 - $y0) * $height)}]]
}
close $marks
puts "picture_eco: [llength $names] cells placed in a picture of $width x $height pixels"
