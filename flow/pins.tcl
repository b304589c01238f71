# Pins by edge
source flow/setup.tcl
load_stage 2_macros

set core [core_geometry]
dict with core {}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set margin [expr {$x0 - [$die xMin] / double($dbu)}]
set notch_die_x [expr {$notch_x + $margin}]
set notch_die_y [expr {$notch_y + $margin}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Pins stand on the tracks of M5 along horizontal edges and of M4 along vertical ones (both 48 nm apart
# from 12 nm), spread evenly between the two ends given. Each reaches 0.4 um into the die, so that the
# router can enter it away from the edge.
set pin_length 0.4
proc on_track {value} { expr {0.012 + round(($value - 0.012) / 0.048) * 0.048} }
proc spread_pins {ports edge position from to {inset 0.0}} {
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set half [expr {$::pin_length / 2 + $inset}]
    set index 0
    foreach port $ports {
        set along [on_track [expr {$from + ($index + 0.5) * $step}]]
        switch $edge {
            south { place_pin -pin_name $port -layer M5 -location [list $along [expr {$position + $half}]] -pin_size [list 0.024 $::pin_length] }
            north { place_pin -pin_name $port -layer M5 -location [list $along [expr {$position - $half}]] -pin_size [list 0.024 $::pin_length] }
            west  { place_pin -pin_name $port -layer M4 -location [list [expr {$position + $half}] $along] -pin_size [list $::pin_length 0.024] }
            east  { place_pin -pin_name $port -layer M4 -location [list [expr {$position - $half}] $along] -pin_size [list $::pin_length 0.024] }
        }
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Symbol stream
# The mapper is to the west. Its pins take the gap between the first column's south and north banks.
set bank_height 42.0
set stream [concat [bits s_axis_tdata 64] s_axis_tvalid s_axis_tlast s_axis_tready]
spread_pins $stream west 0 [expr {$y0 + $bank_height + 2}] [expr {$y1 - $bank_height - 2}]

# Register port, clocks and resets
# The register port and its clock come in under the middle column, with clk_core beside clk_axi at its
# centre.
set lane_west $x1
foreach inst [instances_of fakeram7_64x256] {
    set lane_west [expr {min($lane_west, [[$inst getBBox] xMin] / double($dbu))}]
}
set middle_west 0
foreach inst [instances_of fakeram_256x64] {
    set middle_west [expr {max($middle_west, [[$inst getBBox] xMax] / double($dbu))}]
}
set axil_write [concat [bits s_axil_awaddr 12] s_axil_awvalid s_axil_awready [bits s_axil_wdata 32] \
    [bits s_axil_wstrb 4] s_axil_wvalid s_axil_wready [bits s_axil_bresp 2] s_axil_bvalid s_axil_bready]
set axil_read [concat [bits s_axil_araddr 12] s_axil_arvalid s_axil_arready [bits s_axil_rdata 32] \
    [bits s_axil_rresp 2] s_axil_rvalid s_axil_rready]
set south_middle [concat $axil_write rst_axi_n clk_axi clk_core rst_core_n $axil_read]
spread_pins $south_middle south 0 [expr {$middle_west + 2}] [expr {$lane_west - 2}]

# Scan
# Chains run all over the block; their pins take the south edge under lane 0's strip.
set scan [list scan_en]
for {set chain 0} {$chain < 16} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread_pins $scan south 0 [expr {$lane_west + 2}] [expr {$notch_die_x - 2}]

# Samples
# Lane 0 and the control pins leave on the notch's south edge, west of lane 0's SRAM, and lane 1 on the
# notch's west edge. The router's checker takes the area beyond an inner edge of the die for a
# blockage, so these pins stand back from the notch by the wide-metal spacing (80 nm); the JESD204C
# block's wires cross that much of this block's outline to reach them.
set notch_inset 0.08
set lane0_sram_west $x1
foreach inst [instances_of fakeram7_64x256] {
    if {[string match {*u_lane0.*} [$inst getName]]} { set lane0_sram_west [expr {[[$inst getBBox] xMin] / double($dbu)}] }
}
set lane0 [concat [bits sample_i0 12] [bits sample_q0 12] sample_valid sample_sf_start]
spread_pins $lane0 north $notch_die_y [expr {$notch_die_x + 2}] [expr {$lane0_sram_west - 2}] $notch_inset
set lane1 [concat [bits sample_i1 12] [bits sample_q1 12]]
spread_pins $lane1 east $notch_die_x [expr {$notch_die_y + 2}] [expr {$die_top - 2}] $notch_inset

save_stage 3_pins
