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

# ---------------------------------------------------------------------------------------------------
# The project's own checks (scripts/checks.mk)

# Poppy runs the check benches in four states, the cells without their timing blocks. The bench's top
# follows the command, then its files; each library file follows SIMULATE_LIBRARY.
SIMULATE = $(POPPY) sim -nospecify --threads 4 --top
SIMULATE_LIBRARY = -v
SIMULATE_SECONDS = 300
# Switching activity for the power report, as SAIF: the nets of the instance that follows
# SIMULATE_ACTIVITY_SCOPE go to the file that follows SIMULATE_ACTIVITY
SIMULATE_ACTIVITY = --activity
SIMULATE_ACTIVITY_SCOPE = --activity-scope

# gatesyn writes the RTL as the reference for eqcheck, without the scan outputs that the chains add.
# The reference file and the sources follow the command.
EQUIV_LIBERTY = $(foreach flavour,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(flavour)VT_SS_nldm_211120.lib.gz INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
    OA_$(flavour)VT_SS_nldm_211120.lib.gz SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
    SEQ_$(flavour)VT_SS_nldm_220123.lib)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
EQUIV_REFERENCE = $(GATESYN) ref --top balsas_mod -G TAPS=$(TAPS) --remove-port scan_out \
    --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBERTY)) -o

# eqcheck proves the final netlist in two jobs, each run in its folder with the inputs in in/: the
# synthesized netlist against the RTL, then the final netlist against the synthesized one. Proved
# against the RTL at once, the final netlist was left open (exit 2) when a budget of 420 s ran out,
# while each of the two jobs ends within a minute. Both clocks tick, scan_en is held low, and the two
# clocks make control_rule off necessary. An x of the RTL may take any value, as the reference's
# findings name one.
EQUIV_SECONDS = 240
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_liberty = [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))]
define equiv_common
verilog_design1_top: 'balsas_mod'
verilog_design2_top: 'balsas_mod'
liberty_files: $(equiv_liberty)
mode: replace
clock: ['clk_core', 'clk_axi']
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_axi_n: 0}
reset_cycles: 40
control_rule: off
threads: $(THREADS)
budget_wall_s: 200
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
define EQUIV_JOB_RTL
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synthesized.v', 'in/reference.v.boxes']
golden_x: dont_care
coarse_cells: true
$(equiv_common)
endef
define EQUIV_JOB_LAYOUT
input_paths:
  - ['in/synthesized.v']
  - ['in/final.v']
$(equiv_common)
endef
EQUIV_PROVE = $(EQCHECK) --config
