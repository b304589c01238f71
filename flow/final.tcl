# Fill, checks and the final database
source flow/setup.tcl
load_stage 14_route 1

# Fill of each flavour, so that every gap takes the implant of its neighbours
set fill {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 15_final
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
