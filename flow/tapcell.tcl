# Well taps and row ends
source flow/setup.tcl
load_stage 3_pins

# Rows under hard blockages are cut first, so that no tap or row end lands in them.
set block [ord::get_db_block]
set cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
            [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$row_box yMin]
        set start [$row_box xMin]
        set end [$row_box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {([$box xMin] - $start) / $step}]
        set right_start [expr {$start + (([$box xMax] - $start + $step - 1) / $step) * $step}]
        set right_sites [expr {($end - $right_start) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
        }
        incr cut
    }
}
puts "tapcell: $cut rows cut by hard blockages"

# Rows are cut around the SRAMs by their halos. A tap every 25 um keeps every cell well within the
# kit's 30 um of a tap in both wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

save_stage 4_tapcell
