# Release 1.4 patch as mapped onto release 1.3's spare cells: instance, pin, net
#
# Derived from build/toggle/patch/patch.json (scripts/eco_patch.py against release 1.2's routed
# netlist) and mapped by hand onto the groups nearest to each cell's fan-in and fan-out. The mapped
# netlist is proved equal to the release 1.4 netlist before the layout is touched (make
# toggle-map-proof). Nets named eco_toggle_* are new; every other net exists in release 1.3.

# Toggle register beside the sample_sf_start port register (g24, 10 um away), stitched into chain 14
# (620 flops) between two lane 0 flops 19 um away. Its clock is the ungated clk_core leaf that the
# stage chooses (clk_core_leaf), the port register's own first.
spare_g24_sdfh_0 CLK clk_core_leaf
spare_g24_sdfh_0 SE net2875
spare_g24_sdfh_0 SI u_engine.u_lane0._02948_
spare_g24_sdfh_0 QN eco_toggle_q_n
u_engine.u_lane0.g_tap[16].u_mult.pp_carry_q_q[13]$_DFF_P_ SI eco_toggle_q_n

# Next state ~rst & (toggle ^ sample_sf_start): XNOR2 of the two QN outputs, then NOR2 with the
# core reset
spare_g24_xnor2_0 A eco_toggle_q_n
spare_g24_xnor2_0 B _03340_
spare_g24_xnor2_0 Y eco_toggle_unchanged
spare_g24_nor2_0 A eco_toggle_reset_3
spare_g24_nor2_0 B eco_toggle_unchanged
spare_g24_nor2_0 Y eco_toggle_next
spare_g24_sdfh_0 D eco_toggle_next

# Core reset from its buffer at x = 120 um, east through the BUFx2 spares of g21, g22 and g23
spare_g21_buf_0 A _06705_
spare_g21_buf_0 Y eco_toggle_reset_1
spare_g22_buf_0 A eco_toggle_reset_1
spare_g22_buf_0 Y eco_toggle_reset_2
spare_g23_buf_0 A eco_toggle_reset_2
spare_g23_buf_0 Y eco_toggle_reset_3

# Toggle (inverted) west to the read multiplexer through the BUFx4 spares of g23, g22 and g21
spare_g23_buf_1 A eco_toggle_q_n
spare_g23_buf_1 Y eco_toggle_west_1
spare_g22_buf_1 A eco_toggle_west_1
spare_g22_buf_1 Y eco_toggle_west_2
spare_g21_buf_1 A eco_toggle_west_2
spare_g21_buf_1 Y eco_toggle_west_3

# STATUS bit 4 into the read data cone. The patch's OA222 and AO31 are rebuilt from OR2, OA211, AND2
# and AO21 spares, with the toggle's OR2 taken last, into the AO21, so that the path from the toggle
# crosses two gates before the existing cone.
spare_g20_or2_0 A _00610_
spare_g20_or2_0 B _04846_
spare_g20_or2_0 Y eco_toggle_or_step
spare_g15_oa211_0 A1 _00546_
spare_g15_oa211_0 A2 _04807_
spare_g15_oa211_0 B eco_toggle_or_step
spare_g15_oa211_0 C _04909_
spare_g15_oa211_0 Y eco_toggle_status
spare_g09_and2_0 A eco_toggle_status
spare_g09_and2_0 B _00259_
spare_g09_and2_0 Y eco_toggle_status_and
spare_g15_or2_0 A _04876_
spare_g15_or2_0 B eco_toggle_west_3
spare_g15_or2_0 Y eco_toggle_or_toggle
spare_g09_ao21_0 A1 eco_toggle_status_and
spare_g09_ao21_0 A2 eco_toggle_or_toggle
spare_g09_ao21_0 B _04299_
spare_g09_ao21_0 Y eco_toggle_bit4
_13497_ B eco_toggle_bit4

# ID version 3: bit 8 of the read data takes an existing decode net
_13582_ E _04995_
