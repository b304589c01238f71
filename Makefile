# Balsas-MOD: synthesis, layout, hand-off views and sign-off

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

TAPS ?= 18
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH := build/synth
FLOW := build/flow
VIEWS := build/views
STAMPS := build/stamps
NETLIST := $(SYNTH)/balsas_mod.v
export FLOW_BUILD := $(FLOW)
export NETLIST
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Constraints
# Release 2.0's one layout is built at the 1,500 MHz grade: the flow's SDC (scan_en free) reads that
# grade's clock period and the shared parts under constraints/common/. Sign-off and the hand-off views
# read a grade's mode SDCs (constraints/GRADE.func.sdc, GRADE.shift.sdc). Each list holds the files
# that its SDC sources, so that a change to a shared part reruns what reads it.
FLOW_SDC := constraints/balsas_mod.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/balsas_mod_1500.grade.sdc \
    $(addprefix constraints/common/,ports.sdc functional.sdc variation.sdc scan.sdc tester.sdc resets.sdc)
VIEWS_SDC := constraints/balsas_mod_1500.func.sdc
VIEWS_SDC_PARTS := constraints/balsas_mod_1500.grade.sdc \
    $(addprefix constraints/common/,func.sdc ports.sdc functional.sdc variation.sdc scan.sdc tester.sdc resets.sdc)

.PHONY: synth floorplan place cts route final eco gds views signoff picture check-floorplan check-slices \
    check-floorplan-bad check-slices-bad hold-report FORCE

# Stage stamps
# A stage reruns when the content of its inputs changes, not their dates, because a new checkout gets
# fresh dates while build/ keeps its own. Each stage's stamp lists the sha256 of its scripts and of the
# stamp of the stage before, then its settings. It is rewritten only when that list changes, and the
# stage's outputs depend on it: $(call stamp,NAME,FILES,SETTINGS,STAGE BEFORE)
define stamp
$(STAMPS)/$(1): $(if $(4),$(STAMPS)/$(4)) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) $(if $(4),$(STAMPS)/$(4)) > $$@.new
	@echo "$(3)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
FORCE:

# Synthesis
# SYNTH_FLATTEN_LANES=1 and SYNTH_ALLOW_RVT=1 give a second netlist of the same RTL, with other gate
# names and another cell mix, on which the layout scripts are tried (slice-rerun). Neither is set for
# the frozen netlist.
synth: $(NETLIST)

SYNTH_VARIANT := $(strip $(if $(filter 1,$(SYNTH_FLATTEN_LANES)),SYNTH_FLATTEN_LANES=1) \
    $(if $(filter 1,$(SYNTH_ALLOW_RVT)),SYNTH_ALLOW_RVT=1))
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC_FILES),TAPS=$(TAPS)$(if $(SYNTH_VARIANT), $(SYNTH_VARIANT))))
$(NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH)
	TAPS=$(TAPS) $(SYNTH_VARIANT) RTL_FILES="$(RTL_FILES)" SDC=$(FLOW_SDC) REPORTS=$(SYNTH) NETLIST=$@ \
	    $(SYNTHESIZE) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH)/synth.log

# Layout stages
# Each stage reads the database of the stage before and writes its own, with a DEF beside it, so that a
# run starts again from the first stage whose script or input changed.
FLOW_COMMON := flow/setup.tcl flow/clock_arrival.tcl $(FLOW_SDC_FILES) tools/tools.mk tools/pnr_options.tcl

define run_stage
	mkdir -p $(FLOW)/logs
	$(PNR) flow/$(2).tcl > $(FLOW)/logs/$(1).log 2>&1 || (tail -20 $(FLOW)/logs/$(1).log; exit 1)
	grep -h "^$(2):\|^$(1):" $(FLOW)/logs/$(1).log || true
endef

floorplan: $(FLOW)/7_regions.odb

$(eval $(call stamp,1_floorplan,flow/floorplan.tcl $(FLOW_COMMON),,synth))
$(FLOW)/1_floorplan.odb: $(STAMPS)/1_floorplan $(NETLIST)
	$(call run_stage,1_floorplan,floorplan)
$(eval $(call stamp,2_macros,flow/macros.tcl $(FLOW_COMMON),,1_floorplan))
$(FLOW)/2_macros.odb: $(STAMPS)/2_macros $(FLOW)/1_floorplan.odb
	$(call run_stage,2_macros,macros)
$(eval $(call stamp,3_pins,flow/pins.tcl $(FLOW_COMMON),,2_macros))
$(FLOW)/3_pins.odb: $(STAMPS)/3_pins $(FLOW)/2_macros.odb
	$(call run_stage,3_pins,pins)
$(eval $(call stamp,4_tapcell,flow/tapcell.tcl $(FLOW_COMMON),,3_pins))
$(FLOW)/4_tapcell.odb: $(STAMPS)/4_tapcell $(FLOW)/3_pins.odb
	$(call run_stage,4_tapcell,tapcell)
$(eval $(call stamp,5_pdn,flow/pdn.tcl $(FLOW_COMMON),,4_tapcell))
$(FLOW)/5_pdn.odb: $(STAMPS)/5_pdn $(FLOW)/4_tapcell.odb
	$(call run_stage,5_pdn,pdn)
$(eval $(call stamp,6_scan,flow/scan.tcl $(FLOW_COMMON),,5_pdn))
$(FLOW)/6_scan.odb: $(STAMPS)/6_scan $(FLOW)/5_pdn.odb
	$(call run_stage,6_scan,scan)
$(eval $(call stamp,7_regions,flow/regions.tcl $(FLOW_COMMON),,6_scan))
$(FLOW)/7_regions.odb: $(STAMPS)/7_regions $(FLOW)/6_scan.odb
	$(call run_stage,7_regions,regions)

place: $(FLOW)/12_detail_place.odb

# Spare groups: their sites, settings and the make rules of the spare report
include scripts/spares.mk

$(eval $(call stamp,8_slices,flow/slices.tcl flow/slice_plan.tcl $(FLOW_COMMON),,7_regions))
$(FLOW)/8_slices.odb: $(STAMPS)/8_slices $(FLOW)/7_regions.odb
	$(call run_stage,8_slices,slices)
$(eval $(call stamp,9_global_place,flow/global_place.tcl $(FLOW_COMMON),,8_slices))
$(FLOW)/9_global_place.odb: $(STAMPS)/9_global_place $(FLOW)/8_slices.odb
	$(call run_stage,9_global_place,global_place)
$(eval $(call stamp,10_stitch,flow/stitch.tcl $(FLOW_COMMON),,9_global_place))
$(FLOW)/10_stitch.odb: $(STAMPS)/10_stitch $(FLOW)/9_global_place.odb
	$(call run_stage,10_stitch,stitch)
$(eval $(call stamp,11_repair,flow/repair.tcl $(FLOW_COMMON),,10_stitch))
$(FLOW)/11_repair.odb: $(STAMPS)/11_repair $(FLOW)/10_stitch.odb
	$(call run_stage,11_repair,repair)
$(eval $(call stamp,11_spares,flow/spares.tcl $(SPARES_INPUTS) $(FLOW_COMMON),$(SPARES_SETTINGS),11_repair))
$(FLOW)/11_spares.odb: $(STAMPS)/11_spares $(FLOW)/11_repair.odb $(SPARES_PREREQUISITES)
	$(call run_stage,11_spares,spares)
$(eval $(call stamp,12_detail_place,flow/detail_place.tcl $(FLOW_COMMON),,11_spares))
$(FLOW)/12_detail_place.odb: $(STAMPS)/12_detail_place $(FLOW)/11_spares.odb
	$(call run_stage,12_detail_place,detail_place)

cts: $(FLOW)/13_cts.odb
route: $(FLOW)/14_route.odb
final eco: $(FLOW)/final.def

$(eval $(call stamp,13_cts,flow/cts.tcl flow/sram_clocks.tcl flow/port_clocks.tcl $(FLOW_COMMON),,12_detail_place))
$(FLOW)/13_cts.odb: $(STAMPS)/13_cts $(FLOW)/12_detail_place.odb
	$(call run_stage,13_cts,cts)
$(eval $(call stamp,14_route,flow/route.tcl flow/sram_clocks.tcl flow/port_clocks.tcl $(FLOW_COMMON),,13_cts))
$(FLOW)/14_route.odb: $(STAMPS)/14_route $(FLOW)/13_cts.odb
	$(call run_stage,14_route,route)
$(eval $(call stamp,15_final,flow/final.tcl $(FLOW_COMMON),,14_route))
$(FLOW)/15_final.odb: $(STAMPS)/15_final $(FLOW)/14_route.odb
	$(call run_stage,15_final,final)

# ECO on the routed database: sizing and buffers for what timing or the limits still miss on extracted
# wires, with incremental routing. It only copies the database when nothing misses. Targets in ps.
# The clock target holds every port register within ECO_CLOCK_TARGET of its clock's mean arrival at SS
# and FF, and clk_axi's mean within as much of clk_core's: the clock check's 15 ps less the 1 ps within
# which the stage's and the check's figures agree. Leaves and the clk_axi root are sized while they
# stand more than ECO_CLOCK_AIM from the mean.
ECO_SETUP_TARGET ?= 15
ECO_HOLD_TARGET ?= 10
ECO_CLOCK_TARGET ?= 14
ECO_CLOCK_AIM ?= 6
ECO_SKEW_BOUNDS ?= slow 24 fast 19
ECO_RECOVERY_FLOOR ?= 30
export ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_CLOCK_TARGET ECO_CLOCK_AIM ECO_SKEW_BOUNDS ECO_RECOVERY_FLOOR
$(eval $(call stamp,16_eco,flow/eco.tcl flow/sram_clocks.tcl flow/port_clocks.tcl flow/recover.tcl $(FLOW_COMMON),setup $(ECO_SETUP_TARGET) hold $(ECO_HOLD_TARGET) clock $(ECO_CLOCK_TARGET) aim $(ECO_CLOCK_AIM) skew $(ECO_SKEW_BOUNDS) recovery $(ECO_RECOVERY_FLOOR),15_final))
$(FLOW)/final.def: $(STAMPS)/16_eco $(FLOW)/15_final.odb
	$(call run_stage,16_eco,eco)

# GDS
# KLayout merges the kit's cell layouts into the final DEF.
gds: $(FLOW)/final.gds

$(eval $(call stamp,gds,flow/gds.py,,16_eco))
$(FLOW)/final.gds: $(STAMPS)/gds $(FLOW)/final.def
	GDS_DEF=$(FLOW)/final.def GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW)/logs/gds.log 2>&1 || (tail -20 $(FLOW)/logs/gds.log; exit 1)
	grep -h "^gds:" $(FLOW)/logs/gds.log

# Hand-off views
# The views are written at 1,500 MHz, whose minimum period covers both grades, from that grade's
# functional constraints (VIEWS_SDC). Each corner's timing model is written in a session that loads that
# corner alone, or the fast model takes the slow clock-to-output. The models are written from a copy of
# the constraints without their driving cells, which would else count into every arc: the copy of
# VIEWS_SDC is $(VIEWS)/work/balsas_mod.func.sdc, and the parts that it sources lie beside it as they lie
# beside VIEWS_SDC.
views: $(VIEWS)/balsas_mod.gds

$(eval $(call stamp,views,flow/views.tcl flow/views_sdc.tcl $(VIEWS_SDC) $(VIEWS_SDC_PARTS) $(FLOW_COMMON),,16_eco))
$(VIEWS)/balsas_mod.gds: $(STAMPS)/views $(FLOW)/final.def $(FLOW)/final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	grep -v "^set_driving_cell" $(VIEWS_SDC) > $(VIEWS)/work/balsas_mod.func.sdc
	for file in $(VIEWS_SDC_PARTS); do \
	    part=$(VIEWS)/work/$${file#$(dir $(VIEWS_SDC))}; mkdir -p $$(dirname $$part); \
	    grep -v "^set_driving_cell" $$file > $$part; \
	done
	! grep -rl "set_driving_cell" $(VIEWS)/work
	for corner in slow fast; do \
	    VIEWS=$(VIEWS) FLOW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEWS)/work/$$corner.log 2>&1 || \
	        { tail -20 $(VIEWS)/work/$$corner.log; exit 1; }; \
	done
	VIEWS=$(VIEWS) VIEWS_SDC=$(VIEWS_SDC) $(PNR) flow/views_sdc.tcl > $(VIEWS)/work/sdc.log 2>&1 || \
	    (tail -20 $(VIEWS)/work/sdc.log; exit 1)
	cp $(FLOW)/final.gds $@
	ls $(VIEWS)

# Pictures of the placed and the routed design
picture: doc/images/balsas_mod_placed.png doc/images/balsas_mod_routed.png

# The picture is drawn large enough for the cells to show, then scaled down to a small file.
doc/images/balsas_mod_placed.png: flow/picture.tcl $(FLOW)/12_detail_place.odb
	mkdir -p doc/images
	PICTURE_DEF=$(FLOW)/12_detail_place.def PICTURE=$(FLOW)/placed_full.png $(PICTURE) flow/picture.tcl \
	    > $(FLOW)/logs/picture.log 2>&1 || (tail -20 $(FLOW)/logs/picture.log; exit 1)
	convert $(FLOW)/placed_full.png -resize 1200x -colors 32 $@

doc/images/balsas_mod_routed.png: flow/picture.tcl $(FLOW)/final.def
	mkdir -p doc/images
	PICTURE_DEF=$(FLOW)/final.def PICTURE=$(FLOW)/routed_full.png $(PICTURE) flow/picture.tcl \
	    > $(FLOW)/logs/picture_routed.log 2>&1 || (tail -20 $(FLOW)/logs/picture_routed.log; exit 1)
	convert $(FLOW)/routed_full.png -resize 1200x -colors 32 $@

# Worst setup path of each timing class at SS, on a stage's database (CLASS_STAGE), with the wires
# extracted by the ECO stage for the final one
CLASS_STAGE ?= 15_final
.PHONY: class-report
class-report: $(FLOW)/final.def
	mkdir -p $(FLOW)/reports
	REPORT_STAGE=$(CLASS_STAGE) $(PNR) flow/report_classes.tcl > $(FLOW)/logs/report_classes.log 2>&1 || \
	    (tail -20 $(FLOW)/logs/report_classes.log; exit 1)
	grep -h "^class" $(FLOW)/logs/report_classes.log | tee $(FLOW)/reports/classes_$(CLASS_STAGE).txt

# The port registers' clock arrivals by the clock check's measurement: on the clock-tree stage's
# database with the placement and the global-route estimate, and on the routed database (15_final)
# extracted, and each estimate's error against the extracted wires
CLOCK_REPORTS := $(FLOW)/reports/port_clocks
.PHONY: clock-estimate-report
clock-estimate-report: $(FLOW)/15_final.odb
	mkdir -p $(CLOCK_REPORTS)
	for run in 13_cts:placement 13_cts:global_routing 15_final:extracted; do \
	    stage=$${run%%:*}; kind=$${run#*:}; \
	    REPORT_STAGE=$$stage REPORT_PARASITICS=$$kind REPORT_CSV=$(CLOCK_REPORTS)/$${stage}_$$kind.csv \
	        $(PNR) flow/report_port_clocks.tcl > $(CLOCK_REPORTS)/$${stage}_$$kind.log 2>&1 || \
	        { tail -20 $(CLOCK_REPORTS)/$${stage}_$$kind.log; exit 1; }; \
	done
	python3 scripts/clock_estimate_error.py --extracted $(CLOCK_REPORTS)/15_final_extracted.csv \
	    placement=$(CLOCK_REPORTS)/13_cts_placement.csv global_route=$(CLOCK_REPORTS)/13_cts_global_routing.csv \
	    > $(CLOCK_REPORTS)/estimate_error.txt
	cat $(CLOCK_REPORTS)/estimate_error.txt

# Power at TT on a stage's database from the clock tree on (POWER_STAGE: 13_cts, 14_route, 15_final or
# final) at a grade (POWER_GRADE, 1500 or 1350): the TT Liberty alone, the wires as that stage sees them,
# and the activity of the testbench's workload simulated at 1,500 MHz on the netlist of POWER_SIMULATED,
# by default the stage's own. The activity is given to the stage's nets by name, so POWER_SIMULATED=final
# carries one run of the final netlist to any stage, and the timer propagates it to the few nets that the
# simulated netlist lacks. A run takes 7 to 13 minutes at 4 threads, against 15 s for the report, and on
# release 2.1's layout the clock-tree stage read the same to 0.01 mW either way. The workload takes the
# same cycles at both grades, so the 1,350 MHz activity is the 1,500 MHz run's with its times stretched
# by the ratio of the periods. The parts are those of scripts/power_parts.py, as for the power check's
# instance table.
# The power check gives every cell pin the simulated activity. The report fails when fewer than
# POWER_MIN_ANNOTATED percent of the pins take theirs from the simulation. With a tenth of the nets
# left out of the final database's activity, the timer's guess for them moved the total by 1.6 mW at
# 1,500 MHz, so the 0.1% allowed here is worth about 0.02 mW, well under the smallest change that the
# report has to resolve. No stage's database is built or written here.
POWER_STAGE ?= final
POWER_GRADE ?= 1500
POWER_PERIOD_NS_1500 := 0.6667
POWER_PERIOD_NS_1350 := 0.7407
POWER_LIMITS_1500 := signoff/balsas_mod_1500.limits.toml
POWER_LIMITS_1350 := signoff/balsas_mod.limits.toml
POWER_MIN_ANNOTATED := 99.9
POWER_SIMULATE_SECONDS := 2400
POWER := build/power
POWER_SIMULATED ?= $(POWER_STAGE)
POWER_ACTIVITY ?= $(POWER)/$(POWER_SIMULATED)/activity_$(POWER_GRADE).saif
POWER_REPORT := $(FLOW)/reports/power_tt_$(POWER_STAGE)_$(POWER_GRADE).txt
POWER_SECTIONS := stage activity annotated "SRAM cells" registers "clock tree" "combinational cells" \
    "per-macro figures" total leakage
.PHONY: power-report
power-report: $(POWER_ACTIVITY)
	@test -n "$(POWER_PERIOD_NS_$(POWER_GRADE))" || { echo "power-report: POWER_GRADE is 1500 or 1350, not $(POWER_GRADE)"; exit 1; }
	@test -f $(FLOW)/$(POWER_STAGE).odb || { echo "power-report: no database $(FLOW)/$(POWER_STAGE).odb"; exit 1; }
	mkdir -p $(POWER)/$(POWER_STAGE)/$(POWER_GRADE) $(FLOW)/reports
	rm -f $(POWER_REPORT)
	FLOW_CORNER=typical POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_PERIOD_NS=$(POWER_PERIOD_NS_$(POWER_GRADE)) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	    POWER_OUT=$(POWER)/$(POWER_STAGE)/$(POWER_GRADE) $(PNR) flow/report_power.tcl \
	    > $(POWER)/$(POWER_STAGE)/$(POWER_GRADE)/report.log 2>&1 || \
	    { grep -h "rror" $(POWER)/$(POWER_STAGE)/$(POWER_GRADE)/report.log | tail -5; echo "power-report: FAIL"; exit 1; }
	{ cat $(POWER)/$(POWER_STAGE)/$(POWER_GRADE)/summary.txt; echo; \
	    python3 scripts/power_parts.py $(POWER)/$(POWER_STAGE)/$(POWER_GRADE)/instances.tsv \
	    --limits $(POWER_LIMITS_$(POWER_GRADE)); } > $(POWER_REPORT).new
	@for section in $(POWER_SECTIONS); do \
	    grep -q "^$$section" $(POWER_REPORT).new || { echo "power-report: FAIL, no '$$section' line in the report"; exit 1; }; \
	done
	mv $(POWER_REPORT).new $(POWER_REPORT)
	cat $(POWER_REPORT)

# The stage's netlist is written again only when its database is newer. The netlist and the activity
# are kept between reports, since the simulation takes longest.
.PRECIOUS: $(POWER)/%/netlist.v $(POWER)/%/activity_1500.saif $(POWER)/%/activity_1350.saif
$(POWER)/%/netlist.v: FORCE
	@test -f $(FLOW)/$*.odb || { echo "power-report: no database $(FLOW)/$*.odb"; exit 1; }
	@if [ ! -f $@ ] || [ $(FLOW)/$*.odb -nt $@ ]; then \
	    mkdir -p $(@D); echo "power-report: netlist of $*"; \
	    NETLIST_DB=$(FLOW)/$*.odb NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(@D)/netlist.log 2>&1 || \
	        { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }; \
	fi

$(POWER)/%/activity_1500.saif: $(POWER)/%/netlist.v scripts/power_activity.py scripts/simulation.py \
    tests/tb/balsas_mod_tb.sv $(wildcard tests/cases/workload.*) tests/cases/coef_tables.hex
	PLATFORM_DIR=$(PLATFORM_DIR) SIMULATE="$(SIMULATE)" SIMULATE_LIBRARY="$(SIMULATE_LIBRARY)" \
	    SIMULATE_SECONDS=$(POWER_SIMULATE_SECONDS) SIMULATE_ACTIVITY="$(SIMULATE_ACTIVITY)" \
	    SIMULATE_ACTIVITY_SCOPE="$(SIMULATE_ACTIVITY_SCOPE)" python3 scripts/power_activity.py \
	    --netlist $< --period-ns $(POWER_PERIOD_NS_1500) --out $(@D)/simulation --saif $@

$(POWER)/%/activity_1350.saif: $(POWER)/%/activity_1500.saif scripts/power_activity.py
	python3 scripts/power_activity.py --source $< --period-ns $(POWER_PERIOD_NS_1350) --saif $@

# The routing stage's setup repair on a layout (CAUSE_FLOW) against an earlier one of the same netlist
# (OTHER_FLOW): master changes and SLVT share stage by stage, the slack through the cells that the
# stage made SLVT or upsized on global routes and extracted, the clock skew on their paths in both
# layouts, each estimate's error against extraction on the final database, and the repair tried again
# in memory with other margins and with its changes held to failing paths. Both flow folders are read
# only. Every session loads the slow corner alone.
CAUSE := build/cause
CAUSE_FLOW ?= $(FLOW)
CAUSE_LABEL ?= r21
OTHER_LABEL ?= r20
CAUSE_SESSION = FLOW_CORNER=slow $(PNR)
.PHONY: repair-cause-report
repair-cause-report:
	@test -n "$(OTHER_FLOW)" || { echo "repair-cause-report: OTHER_FLOW must name the earlier layout's flow folder"; exit 1; }
	mkdir -p $(CAUSE)
	python3 scripts/repair_cause.py masters --flow $(CAUSE_FLOW) --label $(CAUSE_LABEL) --out $(CAUSE) \
	    > $(CAUSE)/$(CAUSE_LABEL)_masters.txt
	python3 scripts/repair_cause.py masters --flow $(OTHER_FLOW) --label $(OTHER_LABEL) --out $(CAUSE) \
	    > $(CAUSE)/$(OTHER_LABEL)_masters.txt
	for pair in $(CAUSE_LABEL):$(CAUSE_FLOW) $(OTHER_LABEL):$(OTHER_FLOW); do \
	    label=$${pair%%:*}; flow=$${pair#*:}; \
	    python3 scripts/repair_cause.py repaired --changes $(CAUSE)/$${label}_changes.csv \
	        --list $(CAUSE)/$${label}_route_cells.list || exit 1; \
	    for run in final:spef 13_cts:global_routing; do \
	        stage=$${run%%:*}; kind=$${run#*:}; log=$(CAUSE)/$${label}_$${stage}_$$kind.log; \
	        FLOW_BUILD=$$flow REPORT_STAGE=$$stage REPORT_PARASITICS=$$kind REPORT_SPEF=$$flow/16_eco.spef \
	            REPORT_CELLS=$(CAUSE)/$${label}_route_cells.list REPORT_ARRIVALS=1 \
	            REPORT_PREFIX=$(CAUSE)/$${label}_$${stage}_$$kind \
	            $(CAUSE_SESSION) flow/report_repair_slacks.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	for kind in placement global_routing; do \
	    log=$(CAUSE)/$(CAUSE_LABEL)_final_$$kind.log; \
	    FLOW_BUILD=$(CAUSE_FLOW) REPORT_STAGE=final REPORT_PARASITICS=$$kind \
	        REPORT_PREFIX=$(CAUSE)/$(CAUSE_LABEL)_final_$$kind \
	        $(CAUSE_SESSION) flow/report_repair_slacks.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	python3 scripts/repair_cause.py estimate-error --extracted $(CAUSE)/$(CAUSE_LABEL)_final_spef_endpoints.csv \
	    --csv $(CAUSE)/$(CAUSE_LABEL)_estimate_error.csv \
	    placement=$(CAUSE)/$(CAUSE_LABEL)_final_placement_endpoints.csv \
	    global_route=$(CAUSE)/$(CAUSE_LABEL)_final_global_routing_endpoints.csv \
	    > $(CAUSE)/$(CAUSE_LABEL)_estimate_error.txt
	python3 scripts/repair_cause.py repaired --changes $(CAUSE)/$(CAUSE_LABEL)_changes.csv \
	    --seen $(CAUSE)/$(CAUSE_LABEL)_13_cts_global_routing_cells.csv --final $(CAUSE)/$(CAUSE_LABEL)_final_spef_cells.csv \
	    --arrivals $(CAUSE)/$(CAUSE_LABEL)_final_spef_arrivals.csv --other-arrivals $(CAUSE)/$(OTHER_LABEL)_final_spef_arrivals.csv \
	    --csv $(CAUSE)/$(CAUSE_LABEL)_route_cells.csv > $(CAUSE)/$(CAUSE_LABEL)_route_cells.txt
	python3 scripts/repair_cause.py repaired --changes $(CAUSE)/$(OTHER_LABEL)_changes.csv \
	    --seen $(CAUSE)/$(OTHER_LABEL)_13_cts_global_routing_cells.csv --final $(CAUSE)/$(OTHER_LABEL)_final_spef_cells.csv \
	    --arrivals $(CAUSE)/$(OTHER_LABEL)_final_spef_arrivals.csv --other-arrivals $(CAUSE)/$(CAUSE_LABEL)_final_spef_arrivals.csv \
	    --csv $(CAUSE)/$(OTHER_LABEL)_route_cells.csv > $(CAUSE)/$(OTHER_LABEL)_route_cells.txt
	rm -f $(CAUSE)/trials.txt
	for trial in $(CAUSE_LABEL):$(CAUSE_FLOW):20:all $(CAUSE_LABEL):$(CAUSE_FLOW):20:failing \
	    $(CAUSE_LABEL):$(CAUSE_FLOW):15:all $(CAUSE_LABEL):$(CAUSE_FLOW):12:all $(CAUSE_LABEL):$(CAUSE_FLOW):8:all \
	    $(OTHER_LABEL):$(OTHER_FLOW):20:all $(OTHER_LABEL):$(OTHER_FLOW):20:failing; do \
	    set -- $$(echo $$trial | tr : ' '); log=$(CAUSE)/trial_$$1_$$3_$$4.log; \
	    FLOW_BUILD=$$2 REPORT_MARGIN=$$3 REPORT_SCOPE=$$4 \
	        $(CAUSE_SESSION) flow/report_repair_trial.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -H "^trial:" $$log >> $(CAUSE)/trials.txt || { echo "$$log: no trial line"; exit 1; }; \
	done
	cat $(CAUSE)/$(CAUSE_LABEL)_masters.txt $(CAUSE)/$(OTHER_LABEL)_masters.txt $(CAUSE)/$(CAUSE_LABEL)_estimate_error.txt \
	    $(CAUSE)/$(CAUSE_LABEL)_route_cells.txt $(CAUSE)/$(OTHER_LABEL)_route_cells.txt $(CAUSE)/trials.txt

# Hold buffers at the SRAM inputs of the final database, per SRAM and pin edge
hold-report: $(FLOW)/reports/sram_hold.txt

$(FLOW)/reports/sram_hold.txt: flow/report_hold.tcl $(FLOW)/final.def
	mkdir -p $(FLOW)/reports
	REPORT_DB=$(FLOW)/final.odb $(PNR) flow/report_hold.tcl > $(FLOW)/logs/report_hold.log 2>&1 || \
	    (tail -20 $(FLOW)/logs/report_hold.log; exit 1)
	sed -n '/^sram /,$$p' $(FLOW)/logs/report_hold.log > $@
	cat $@

# Clock arrival and slack of each SRAM at SS and FF, beside the hold buffers of its inputs
.PHONY: sram-clock-report
sram-clock-report: $(FLOW)/reports/sram_clocks.txt

$(FLOW)/reports/sram_clocks.txt: flow/report_sram_clocks.tcl $(FLOW)/final.def $(FLOW)/reports/sram_hold.txt
	mkdir -p $(FLOW)/reports
	for corner in slow fast; do \
	    FLOW_CORNER=$$corner $(PNR) flow/report_sram_clocks.tcl > $(FLOW)/logs/report_sram_clocks_$$corner.log 2>&1 || \
	        { tail -20 $(FLOW)/logs/report_sram_clocks_$$corner.log; exit 1; }; \
	done
	for corner in slow fast; do sed -n '/^corner /,$$p' $(FLOW)/logs/report_sram_clocks_$$corner.log; echo; done > $@.new
	cat $(FLOW)/reports/sram_hold.txt >> $@.new
	mv $@.new $@
	cat $@

# Checks of the placed design
PLACED_DB := $(FLOW)/12_detail_place.odb

check-floorplan: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(PNR) scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -h "^PASS\|^FAIL\|^lane\|^check_" $(FLOW)/logs/check_floorplan.log; exit $$status

check-slices: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(PNR) scripts/check_slices.tcl > $(FLOW)/logs/check_slices.log 2>&1; status=$$?; \
	    grep -h "^outside\|^check_" $(FLOW)/logs/check_slices.log; exit $$status

# Each check seen to fail on its bad input; the target passes only if the check fails
check-floorplan-bad: $(PLACED_DB)
	! CHECK_DB=$(PLACED_DB) CHECK_EDIT=tests/cases/floorplan_faults.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW)/logs/check_floorplan_bad.log 2>&1
	grep -h "^FAIL" $(FLOW)/logs/check_floorplan_bad.log

check-slices-bad: $(PLACED_DB)
	! CHECK_DB=$(PLACED_DB) CHECK_EDIT=tests/cases/slice_register_moved.tcl $(PNR) scripts/check_slices.tcl \
	    > $(FLOW)/logs/check_slices_bad.log 2>&1
	grep -h "^outside\|^check_" $(FLOW)/logs/check_slices_bad.log

# Slice placement from a second netlist
# The RTL is synthesized again with the lanes flattened and RVT allowed, then placed and given the slice
# and floorplan checks in build/slice_rerun/, apart from the frozen build.
RERUN := build/slice_rerun
.PHONY: slice-rerun
slice-rerun:
	$(MAKE) place check-slices check-floorplan SYNTH=$(RERUN)/synth FLOW=$(RERUN)/flow STAMPS=$(RERUN)/stamps \
	    SYNTH_FLATTEN_LANES=1 SYNTH_ALLOW_RVT=1

# Sign-off command runs
# Release 2.0's one layout is signed off twice, each time with the constraints and the design file (the
# bench's clocks) of one grade: SIGNOFF_CONFIG at 1,500 MHz, the grade that the layout is built at, and
# SIGNOFF_CONFIG_1350 at 1,350 MHz. Both read the layout of this make's SYNTH and FLOW. SIGNOFF_JOBS=N
# holds each run to N cores (default: all).
SIGNOFF_CONFIG := signoff/balsas_mod_1500.toml
SIGNOFF_CONFIG_1350 := signoff/balsas_mod.toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1350)
SIGNOFF_JOBS ?=
signoff_run = signoff run $(1) -D synth=$(SYNTH) -D flow=$(FLOW)$(if $(SIGNOFF_JOBS), -j $(SIGNOFF_JOBS))
SIGNOFF_RUN = $(call signoff_run,$(SIGNOFF_CONFIG))

.PHONY: bench early ci check-designs

# The 1,500 MHz grade's design file (designs/balsas_mod_1500.json) equals design.json but for the clocks
# and the SDC that it names, because the bench runs at the first clock's period_ns of the configuration's
# design file, and the configuration has no other way to set it.
check-designs:
	@python3 -c 'import json, sys; designs = [json.load(open(name)) for name in sys.argv[1:]]; \
	    [(design.pop("clocks"), design["flow"].pop("sdc")) for design in designs]; \
	    sys.exit(0 if designs[0] == designs[1] else "check-designs: FAIL, the design files differ in more than clocks and flow.sdc"); \
	    ' design.json designs/balsas_mod_1500.json
	@echo "check-designs: pass, the design files differ only in clocks and flow.sdc"

# Testbench on the RTL, with the lock and the design's portable forms, at 1,500 MHz
bench: check-designs
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench

# Constraints and taps of the placed design in every mode and corner, for each grade
early: $(PLACED_DB)
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    $(call signoff_run,$$config) --early $(FLOW)/12_detail_place.def --out build/signoff/early_$$(basename $$config .toml) \
	    || status=1; \
	done; exit $$status

# Continuous integration: the testbench with its coverage and mutants, the flow through detailed
# routing, the placed design's checks, the project's own checks on the routed design (equivalence of
# its netlist with the RTL among them) and on their bad inputs, the early sign-off of both grades, and
# the routed design's macros, supplies, routing, slack, unconstrained endpoints and exceptions that
# match nothing at 1,500 MHz, with its slack, unconstrained endpoints and exceptions at 1,350 MHz. The
# frozen GDS, DRC, LVS, power and IR are left to make signoff.
# The function checks run once, with the 1,500 MHz configuration: the RTL and the bench are the same at
# both grades, and only the bench's clock period differs. Each sign-off run reads only files that are
# already built, so it runs in the background beside the make steps that follow it (the function
# checks beside all, the early runs beside routing and the own checks, the routed design's runs beside
# the own checks), and its log is shown when all have ended. No two makes run at once, so no stamp is
# written twice. ci_run starts a run in the background: $(call ci_run,CONFIG,OUT,OPTIONS)
ci_run = $(call signoff_run,$(1)) $(3) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1 & runs="$$runs $$!:$(2)"
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_LAYOUT_1500 := macros,grid,routing,slack,constrained,exceptions
CI_LAYOUT_1350 := slack,constrained,exceptions
ci:
	mkdir -p build/signoff
	runs=""; $(call ci_run,$(SIGNOFF_CONFIG),ci_function,--only $(CI_FUNCTION)); \
	$(MAKE) check-designs place check-floorplan check-slices check-floorplan-bad check-slices-bad; status=$$?; \
	if [ $$status = 0 ]; then \
	    $(call ci_run,$(SIGNOFF_CONFIG),ci_early_balsas_mod_1500,--early $(FLOW)/12_detail_place.def); \
	    $(call ci_run,$(SIGNOFF_CONFIG_1350),ci_early_balsas_mod,--early $(FLOW)/12_detail_place.def); \
	    $(MAKE) final hold-report gds; status=$$?; \
	fi; \
	if [ $$status = 0 ]; then \
	    $(call ci_run,$(SIGNOFF_CONFIG),ci_layout_balsas_mod_1500,--only $(CI_LAYOUT_1500)); \
	    $(call ci_run,$(SIGNOFF_CONFIG_1350),ci_layout_balsas_mod,--only $(CI_LAYOUT_1350)); \
	    $(MAKE) own-checks own-checks-bad || status=1; \
	fi; \
	for run in $$runs; do \
	    wait $${run%%:*} || status=1; echo "== $${run#*:}"; cat build/signoff/$${run#*:}.log; \
	done; exit $$status

# Sign-off
# The whole sign-off of the final layout and GDS at each grade, one after the other, then the project's
# own checks. The sign-off command exits 0 on an open verdict too, so every run goes on either way.
-include scripts/checks.mk
-include tests/ports/ports.mk

# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    $(call signoff_run,$$config) $(SIGNOFF_FLAGS) --out build/signoff/full_$$(basename $$config .toml) || status=1; \
	done; $(MAKE) own-checks || status=1; exit $$status

# IR drop with the block fed at a 50 um bump pitch, for the integration notes, at the 1,500 MHz grade's
# power: the generated configuration includes SIGNOFF_CONFIG, with its limits and design file. The feed
# points come from the final DEF's M9 straps (scripts/bump_sources.py); bumps-config rewrites the
# committed file.
.PHONY: bumps bumps-config
bumps-config: $(FLOW)/final.def
	python3 scripts/bump_sources.py $(FLOW)/final.def --include $(SIGNOFF_CONFIG) --out signoff/balsas_mod-bumps.toml

bumps: gds
	$(call signoff_run,signoff/balsas_mod-bumps.toml) --only power,ir --out build/signoff/bumps

# The same at the bump grid's worst and best offsets against the block, DX,DY in um (runs/012). Each
# offset is a target of its own (build/bumps/NAME.log), so that make -j runs them side by side, and
# bumps-offsets fails if any of them failed.
BUMP_OFFSETS := 0,0 0,26 25,26 0,24 25,24 9.4,0 34.4,0 9.4,24 34.4,24
bump_comma := ,
BUMP_LOGS := $(foreach offset,$(BUMP_OFFSETS),build/bumps/balsas_mod-bumps-x$(subst $(bump_comma),_y,$(offset)).log)
.PHONY: bumps-offsets
bumps-offsets: $(BUMP_LOGS)
	@failed=""; for log in $(BUMP_LOGS); do \
	    offset=$$(basename $$log .log | sed 's/^balsas_mod-bumps-x//; s/_y/,/'); \
	    grep -h "drop/" $$log | sed "s/^/$$offset /"; \
	    grep -q "^SIGNOFF PARTIAL" $$log || failed="$$failed $$offset"; \
	done; \
	if [ -n "$$failed" ]; then echo "bumps-offsets: FAIL at$$failed"; exit 1; fi

build/bumps/balsas_mod-bumps-x%.log: gds
	@mkdir -p build/bumps
	dx=$$(echo $* | sed 's/_y.*//'); dy=$$(echo $* | sed 's/.*_y//'); name=balsas_mod-bumps-x$*; \
	python3 scripts/bump_sources.py $(FLOW)/final.def --offset $$dx $$dy --include $(SIGNOFF_CONFIG) \
	    --out build/bumps/$$name.toml && \
	$(call signoff_run,build/bumps/$$name.toml) --only power,ir -v --out build/signoff/$$name > $@.new 2>&1; \
	status=$$?; mv $@.new $@; exit $$status


# Releases rebuilt from their commits
# make release-rebuild RELEASE=NAME unpacks the release's commit into a work tree of its own under
# build/releases/ and runs that commit's make signoff there, at the thread count of its sign-off run,
# since a DEF has been shown to repeat byte for byte only at an equal count (release 2.0's run 026 ran
# at 6 threads, releases 1.1 to 1.4 at 8). The work tree has no locked copy beside it, so the rebuilt
# release is held to the limits and bench that its own commit carries. The target fails unless each
# final DEF equals the one listed for the release (signoff/release-NAME.sha256), every configuration
# of the release reads SIGNOFF PASS, and make signoff ends with the status recorded for the release.
# Release 1.4's make signoff ends with 2, for the sizing miss that its pending list names
# (spare_report:sizing). Its commit 03043e1 has no recorded figures for balsas_mod_toggle, which run 019
# added in 5d02793 with documents alone, so the rebuild takes 5d02793 and its record check compares the
# figures with run 019's. Release 2.0's commit 64f69d7 has no recorded figures either; 8322748 adds
# run 026's, with documents, the release targets and the frozen-pin configuration, and no file that
# the layout reads. Release 2.1's commit c532825 has no recorded figures; 755fb24 adds run 030's, and
# no file that the layout reads. Release 2.2's commit 22cebcb has none either; 0a455fb adds run 034's.
# Release 2.3's commit 8a9676b has none; 2557830 adds run 035's, after documents and the port-level
# testbench, which the layout does not read.
RELEASE ?= 1.4
RELEASE_COMMIT_1.4 := 5d02793
RELEASE_CONFIGS_1.4 := balsas_mod balsas_mod_spectrum balsas_mod_spares balsas_mod_toggle
RELEASE_STATUS_1.4 := 2
RELEASE_THREADS_1.4 := 8
RELEASE_COMMIT_2.0 := 8322748
RELEASE_CONFIGS_2.0 := balsas_mod_1500 balsas_mod
RELEASE_STATUS_2.0 := 0
RELEASE_THREADS_2.0 := 6
RELEASE_COMMIT_2.1 := 755fb24
RELEASE_CONFIGS_2.1 := balsas_mod_1500 balsas_mod
RELEASE_STATUS_2.1 := 0
RELEASE_THREADS_2.1 := 6
RELEASE_COMMIT_2.2 := 0a455fb
RELEASE_CONFIGS_2.2 := balsas_mod_1500 balsas_mod
RELEASE_STATUS_2.2 := 0
RELEASE_THREADS_2.2 := 6
RELEASE_COMMIT_2.3 := 2557830
RELEASE_CONFIGS_2.3 := balsas_mod_1500 balsas_mod
RELEASE_STATUS_2.3 := 0
RELEASE_THREADS_2.3 := 6
RELEASE_TREE := build/releases/$(RELEASE)

.PHONY: release-rebuild
release-rebuild:
	test -n "$(RELEASE_COMMIT_$(RELEASE))" -a -n "$(RELEASE_THREADS_$(RELEASE))" -a -f signoff/release-$(RELEASE).sha256
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_TREE)
	cd $(RELEASE_TREE) && { env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_BUILD -u NETLIST -u THREADS \
	    make THREADS=$(RELEASE_THREADS_$(RELEASE)) signoff > signoff.log 2>&1; echo $$? > signoff.status; }
	@grep -h "^SIGNOFF \|^own-checks:\|^FAIL " $(RELEASE_TREE)/signoff.log
	@status=$$(cat $(RELEASE_TREE)/signoff.status); echo "make signoff: exit $$status"; \
	    test "$$status" = "$(RELEASE_STATUS_$(RELEASE))"
	@for config in $(RELEASE_CONFIGS_$(RELEASE)); do \
	    grep -q "^SIGNOFF PASS $$config:" $(RELEASE_TREE)/signoff.log || { echo "release-rebuild: $$config not PASS"; exit 1; }; \
	done
	cd $(RELEASE_TREE) && sha256sum -c $(CURDIR)/signoff/release-$(RELEASE).sha256

# The layout's ports, pins, pin order and outline against the rebuilt final DEFs of releases 1.4, 2.0,
# 2.1 and 2.2, by sign-off's frozen comparison (make release-rebuild RELEASE=N for each first).
# PINS_RELEASES picks some of them.
PINS_RELEASES ?= 1.4 2.0 2.1 2.2
.PHONY: pins-against-release
pins-against-release: $(FLOW)/final.def
	status=0; for release in $(PINS_RELEASES); do \
	    case $$release in 1.4) def=build/releases/1.4/build/toggle/flow/final.def;; *) def=build/releases/$$release/build/flow/final.def;; esac; \
	    test -f $$def || { echo "pins-against-release: $$def is missing"; status=1; continue; }; \
	    config=signoff/balsas_mod_1500-pins$$([ $$release = 1.4 ] || echo -$$release).toml; \
	    signoff run $$config --only frozen -v -D synth=$(SYNTH) -D flow=$(FLOW) --out build/signoff/pins_release_$$release || status=1; \
	done; exit $$status
