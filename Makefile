# Balsas-MOD: synthesis and layout

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

TAPS ?= 18
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH := build/synth
FLOW := build/flow
NETLIST := $(SYNTH)/balsas_mod.v
export FLOW_BUILD := $(FLOW)
export NETLIST

.PHONY: synth floorplan place cts route final picture check-floorplan check-slices check-floorplan-bad check-slices-bad

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) tools/synth.tcl constraints/balsas_mod.sdc
	mkdir -p $(SYNTH)
	TAPS=$(TAPS) RTL_FILES="$(RTL_FILES)" SDC=constraints/balsas_mod.sdc REPORTS=$(SYNTH) NETLIST=$@ \
	    $(SYNTHESIZE) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH)/synth.log

# Layout stages
# Each stage reads the database of the stage before and writes its own, with a DEF beside it, so that a
# run starts again from the first stage whose script or input changed.
FLOW_COMMON := flow/setup.tcl constraints/balsas_mod.sdc

define run_stage
	mkdir -p $(FLOW)/logs
	$(PNR) flow/$(2).tcl > $(FLOW)/logs/$(1).log 2>&1 || (tail -20 $(FLOW)/logs/$(1).log; exit 1)
	grep -h "^$(2):\|^$(1):" $(FLOW)/logs/$(1).log || true
endef

floorplan: $(FLOW)/7_regions.odb

$(FLOW)/1_floorplan.odb: flow/floorplan.tcl $(NETLIST) $(FLOW_COMMON)
	$(call run_stage,1_floorplan,floorplan)
$(FLOW)/2_macros.odb: flow/macros.tcl $(FLOW)/1_floorplan.odb $(FLOW_COMMON)
	$(call run_stage,2_macros,macros)
$(FLOW)/3_pins.odb: flow/pins.tcl $(FLOW)/2_macros.odb $(FLOW_COMMON)
	$(call run_stage,3_pins,pins)
$(FLOW)/4_tapcell.odb: flow/tapcell.tcl $(FLOW)/3_pins.odb $(FLOW_COMMON)
	$(call run_stage,4_tapcell,tapcell)
$(FLOW)/5_pdn.odb: flow/pdn.tcl $(FLOW)/4_tapcell.odb $(FLOW_COMMON)
	$(call run_stage,5_pdn,pdn)
$(FLOW)/6_scan.odb: flow/scan.tcl $(FLOW)/5_pdn.odb $(FLOW_COMMON)
	$(call run_stage,6_scan,scan)
$(FLOW)/7_regions.odb: flow/regions.tcl $(FLOW)/6_scan.odb $(FLOW_COMMON)
	$(call run_stage,7_regions,regions)

place: $(FLOW)/12_detail_place.odb

$(FLOW)/8_slices.odb: flow/slices.tcl flow/slice_plan.tcl $(FLOW)/7_regions.odb $(FLOW_COMMON)
	$(call run_stage,8_slices,slices)
$(FLOW)/9_global_place.odb: flow/global_place.tcl $(FLOW)/8_slices.odb $(FLOW_COMMON)
	$(call run_stage,9_global_place,global_place)
$(FLOW)/10_stitch.odb: flow/stitch.tcl $(FLOW)/9_global_place.odb $(FLOW_COMMON)
	$(call run_stage,10_stitch,stitch)
$(FLOW)/11_repair.odb: flow/repair.tcl $(FLOW)/10_stitch.odb $(FLOW_COMMON)
	$(call run_stage,11_repair,repair)
$(FLOW)/12_detail_place.odb: flow/detail_place.tcl $(FLOW)/11_repair.odb $(FLOW_COMMON)
	$(call run_stage,12_detail_place,detail_place)

cts: $(FLOW)/13_cts.odb
route: $(FLOW)/14_route.odb
final: $(FLOW)/final.def

$(FLOW)/13_cts.odb: flow/cts.tcl $(FLOW)/12_detail_place.odb $(FLOW_COMMON)
	$(call run_stage,13_cts,cts)
$(FLOW)/14_route.odb: flow/route.tcl $(FLOW)/13_cts.odb $(FLOW_COMMON)
	$(call run_stage,14_route,route)
$(FLOW)/final.def: flow/final.tcl $(FLOW)/14_route.odb $(FLOW_COMMON)
	$(call run_stage,15_final,final)

# Picture of the placed design
picture: doc/images/balsas_mod_placed.png

# The picture is drawn large enough for the cells to show, then scaled down to a small file.
doc/images/balsas_mod_placed.png: flow/picture.tcl $(FLOW)/12_detail_place.odb
	mkdir -p doc/images
	PICTURE_DEF=$(FLOW)/12_detail_place.def PICTURE=$(FLOW)/placed_full.png $(PICTURE) flow/picture.tcl \
	    > $(FLOW)/logs/picture.log 2>&1 || (tail -20 $(FLOW)/logs/picture.log; exit 1)
	convert $(FLOW)/placed_full.png -resize 1200x -colors 32 $@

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
