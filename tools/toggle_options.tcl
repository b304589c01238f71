# Options of laypnr's own for the release 1.4 metal-only stage
#
# Opens, dead ends and rings in the wiring, counted after the changed nets are read in
set wiring_check check_wiring
