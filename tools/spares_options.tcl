# Options of laypnr's own for the release 1.3 spare-cell stage
#
# Opens, dead ends and rings in the wiring, counted after the tie nets are read in
set wiring_check check_wiring
