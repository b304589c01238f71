# Picture of the release 1.4 layout, from its DEF, with the used spares' places and the changed nets'
# wires in the picture's pixels, so that make can mark them
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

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

proc pixel {x y} {
    list [expr {round(($x / double($::units) - $::x0) / ($::x1 - $::x0) * $::width)}] \
        [expr {round(($::y1 - $y / double($::units)) / ($::y1 - $::y0) * $::height)}]
}

# Used spares as centres, changed nets' wire segments as lines
set marks [open $::env(PICTURE_MARKS) w]
set file [open $::env(PICTURE_CELLS)]
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture_toggle: no cell $name in $::env(PICTURE_DEF)" }
    set box [$inst getBBox]
    puts $marks "cell [pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
close $file
set file [open $::env(PICTURE_NETS)]
set segments 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "picture_toggle: no net $name in $::env(PICTURE_DEF)" }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        if {[$shape getDX] >= [$shape getDY]} {
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            puts $marks "line [pixel [$shape xMin] $y] [pixel [$shape xMax] $y]"
        } else {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            puts $marks "line [pixel $x [$shape yMin]] [pixel $x [$shape yMax]]"
        }
        incr segments
    }
}
close $file
close $marks
puts "picture_toggle: $segments wire segments of the changed nets in a picture of $width x $height pixels"
