# Spare groups in the base
source flow/setup.tcl
load_stage 11_repair

report_stage 11_spares
save_stage 11_spares
