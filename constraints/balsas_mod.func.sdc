# Balsas-MOD functional mode, in ps and fF

# Scan enable
# scan_en is held low in functional operation, so the scan multiplexers and the clock gates' test enables
# are tied off here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] balsas_mod.sdc]

# Scan ports
# scan_in and scan_out are read only in scan shift, which the shift mode times.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out changes only in scan shift, which the shift mode times.
set_false_path -to [get_ports {scan_out[*]}]
