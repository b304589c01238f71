# Bad input for the views check: the low pulse that clk_core needs set to 20 ps, narrower than any
# clock sink needs at either corner, but still between zero and half the period
/^    pin("clk_core") {$/,/^    }$/s/^      min_pulse_width_low : [0-9.]*;$/      min_pulse_width_low : 20.00;/
