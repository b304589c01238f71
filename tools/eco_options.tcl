# Options of laypnr's own for the release 1.2 ECO stage, kept apart from pnr_options.tcl so that the
# stages of release 1.1 keep their inputs
#
# Opens, dead ends and rings in the wiring, counted after each detailed route with laypnr's own check
set wiring_check check_wiring
