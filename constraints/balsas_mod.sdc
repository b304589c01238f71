# Balsas-MOD constraints for the layout flow, at the 1,500 MHz grade, in ps and fF
# The flow times functional paths and scan paths together, with scan_en free, so that placement and
# repair buffer the enable and fix hold on the chains. Sign-off reads each grade's mode files instead
# (balsas_mod_1500.func.sdc and balsas_mod_1500.shift.sdc; balsas_mod.func.sdc and balsas_mod.shift.sdc
# at 1,350 MHz). The one layout serves both grades, so it is built at the faster.
source [file join [file dirname [info script]] balsas_mod_1500.grade.sdc]
source [file join [file dirname [info script]] common/ports.sdc]

# clk_core and clk_axi, and the symbol stream, samples and register port on them
source [file join [file dirname [info script]] common/functional.sdc]

# Scan, at a share of clk_core
source [file join [file dirname [info script]] common/scan.sdc]

# Resets
source [file join [file dirname [info script]] common/resets.sdc]
