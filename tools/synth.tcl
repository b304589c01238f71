# Synthesis at the slow corner (SS, 0.63 V, 100 C) for gatesyn
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set macros {fakeram_256x64 fakeram7_64x256}

# Libraries
# LVT comes first, as the main flavour, then RVT and SLVT. Macros come last, since the first library
# sets the units.
foreach flavour {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libs/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Cells kept out
# The smallest drive strengths crowd the pins. Scan flops come in after the floorplan, and DFFHQx4 and
# DFFLQx4 have no scan twin. RVT is left to the layout's repairs: given RVT, synthesis takes it for
# nearly nine cells in ten, and LVT is to be the main flavour. SYNTH_ALLOW_RVT=1 lets it in, for a
# netlist of another cell mix that the layout must take as well as this one.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
if {![info exists ::env(SYNTH_ALLOW_RVT)] || $::env(SYNTH_ALLOW_RVT) ne "1"} {
    lappend dont_use *_ASAP7_75t_R
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(THREADS)

# Registers as written
# Registers keep their names and polarity and are neither joined nor dropped when constant, so that
# the layout's netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each lane stays a module of its own, so that its cells carry the lane's name into the layout.
# SYNTH_FLATTEN_LANES=1 flattens them, and their gates then take plain numbered names.
if {![info exists ::env(SYNTH_FLATTEN_LANES)] || $::env(SYNTH_FLATTEN_LANES) ne "1"} {
    set_keep_hierarchy shaper_lane
}

read_rtl -top balsas_mod -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)
link_design balsas_mod

# Clock gates of the wrapper stay, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize
report_results
report_cell_usage > $::env(REPORTS)/cells.rpt
report_checks -path_count 20 > $::env(REPORTS)/paths.rpt
write_netlist -flat -paths $::env(NETLIST)
