# Bad input for the views check: the hold arc of s_axis_tvalid at zero slews set to 40 ps, shorter than
# the layout gives at either corner
/^    pin("s_axis_tvalid") {$/,/^    }$/{
  /timing_type : hold_rising;/,/fall_constraint/s/^ values("[-0-9.]*,/ values("40.00,/
}
