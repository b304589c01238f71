# Balsas-MOD functional mode, for either grade, after the grade's period (clk_core_period), in ps and fF
source [file join [file dirname [info script]] ports.sdc]

# Scan enable
# scan_en is held low in functional operation, so the scan multiplexers and the clock gates' test enables
# are tied off here.
set_case_analysis 0 $scan_enable

# clk_core and clk_axi, and the symbol stream, samples and register port on them
source [file join [file dirname [info script]] functional.sdc]

# Scan ports
# The flow's budgets, at a share of clk_core, which the false paths below then cut.
source [file join [file dirname [info script]] scan.sdc]
# scan_in and scan_out are read only in scan shift, which the shift mode times.
set_false_path -from $scan_in
# scan_out changes only in scan shift, which the shift mode times.
set_false_path -to $scan_out

# Resets
source [file join [file dirname [info script]] resets.sdc]
