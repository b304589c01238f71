# Bad input for the clock check: the 1,500 MHz functional constraints, then the stream's input budgets
# counted from the flop of clk_core whose clock arrives latest at SS, in place of the one that the
# helper picks nearest the mean (the SRAMs, which all_registers also gives, are left out)
source [file join [file dirname [info script]] ../../constraints/balsas_mod_1500.func.sdc]
set latest {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    if {![llength $latest] || $late > [lindex $latest 0]} { set latest [list $late $pin] }
}
set_input_delay -clock clk_core -reference_pin [lindex $latest 1] -max 300 $stream_in
set_input_delay -clock clk_core -reference_pin [lindex $latest 1] -min 0 $stream_in
