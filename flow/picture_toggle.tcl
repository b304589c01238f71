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
set changed [split [string trim [read $file]] \n]
close $file
set file [open $::env(PICTURE_DEF)]
set text [read $file]
close $file
set nets_section [string range $text [string first "\nNETS" $text] [string first "\nEND NETS" $text]]
set segments 0
foreach {match name routing} [regexp -all -inline {\n    - (\S+) [^;+]*\+ USE \w+\s+(?:\+ NONDEFAULTRULE \S+\s+)?\+ ROUTED ([^;]*);} $nets_section] {
    if {[lsearch -exact $changed [string map {\\ {}} $name]] < 0} continue
    foreach path [split [regsub -all {\s+NEW\s+} [string trim $routing] \n] \n] {
        set points [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $path]
        if {[string match "* RECT *" $path] || [llength $points] < 6} continue
        set x {}
        set y {}
        set last {}
        foreach {point px py} $points {
            if {$px ne "*"} { set x $px }
            if {$py ne "*"} { set y $py }
            if {[llength $last]} {
                puts $marks "line [pixel {*}$last] [pixel $x $y]"
                incr segments
            }
            set last [list $x $y]
        }
    }
}
close $marks
puts "picture_toggle: $segments wire segments of the changed nets in a picture of $width x $height pixels"
