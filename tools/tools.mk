# Tool commands and their fixed options

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl, which reads its inputs from the environment
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl
# The line of the synthesis log that gives cells, registers, area and the estimated slack
SYNTH_SUMMARY = grep -h "FLOW-040"

# Place and route: laypnr takes OpenROAD's Tcl, and its own options come from pnr_options.tcl
LAYPNR ?= laypnr
PNR = PNR_OPTIONS=tools/pnr_options.tcl $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# Pictures: laypnr draws none, so OpenROAD renders them from a DEF
OPENROAD ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# Simulation and equivalence
POPPY ?= poppy
EQCHECK ?= eqcheck
