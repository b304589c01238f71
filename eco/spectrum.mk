# Release 1.2: spectral inversion, a functional ECO on the routed database of release 1.1
#
# The frozen sources stay as they are. The patches in eco/spectrum/ are applied to a copy of them in
# build/eco/src/, whose RTL is synthesized as the ECO's reference netlist.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_FLOW := $(ECO)/flow
ECO_NETLIST := $(ECO_SYNTH)/balsas_mod.v
ECO_PATCHES := $(sort $(wildcard eco/spectrum/*.patch))
ECO_FROZEN_SOURCES := $(RTL_FILES) $(sort $(wildcard tests/tb/* tests/cases/* model/*.py)) design.json
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-source eco-synth

# Patched copy
# The copy's design.json and bench name their files by the copy's own paths, so that the sign-off
# command and the simulator read the patched files from the project's root.
eco-source: $(ECO_SRC)/design.json

$(eval $(call stamp,eco_source,$(ECO_PATCHES) $(ECO_FROZEN_SOURCES),))
$(ECO_SRC)/design.json: $(STAMPS)/eco_source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tests|model)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	sed -i 's|"tests/cases/|"$(ECO_SRC)/tests/cases/|' $(ECO_SRC)/tests/tb/*.sv
	find $(ECO_SRC) -name "*.orig" -delete

# Reference netlist of the patched RTL, synthesized as the frozen netlist was
eco-synth: $(ECO_NETLIST)

# Only a change of the RTL or its patch makes it again, not one of the bench or the model.
$(eval $(call stamp,eco_rtl,$(RTL_FILES) eco/spectrum/rtl.patch,))
$(eval $(call stamp,eco_synth,tools/synth.tcl tools/tools.mk constraints/balsas_mod.sdc,TAPS=$(TAPS),eco_rtl))
$(ECO_NETLIST): $(STAMPS)/eco_synth | $(ECO_SRC)/design.json
	mkdir -p $(ECO_SYNTH)
	TAPS=$(TAPS) RTL_FILES="$(ECO_RTL_FILES)" SDC=constraints/balsas_mod.sdc REPORTS=$(ECO_SYNTH) NETLIST=$@ \
	    $(SYNTHESIZE) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(ECO_SYNTH)/synth.log

# Patch
# The changed registers' cones of the new netlist, cut at nets of the frozen routed netlist with the
# same function, with the frozen cells that the change leaves dead. The patched frozen netlist is
# proved equal to the new one before the layout is touched.
ECO_PATCH := $(ECO)/patch
.PHONY: eco-patch
eco-patch: $(ECO_PATCH)/patch.json

$(eval $(call stamp,eco_patch,scripts/eco_patch.py scripts/check_equivalence.py tools/tools.mk $(STAMPS)/16_eco,$(ECO_EXPECTED),eco_synth))
$(STAMPS)/eco_patch: $(STAMPS)/16_eco
# Only the registers that the change reaches may change; any other endpoint that changes stops it.
ECO_EXPECTED := u_regs.bresp_q u_regs.rresp_q u_regs.rdata_q u_regs.u_shadow_gate.u_icg* u_scrambler.out_sym*_q \
    u_regs.invert_q u_assembler.u_config.invert_q u_scrambler.invert_q
ECO_PATCH_COMMAND = python3 scripts/eco_patch.py --frozen $(FLOW)/final.v --new $(ECO_NETLIST) --prove \
    --expect $(foreach name,$(ECO_EXPECTED),'$(name)')

$(ECO_PATCH)/patch.json: $(STAMPS)/eco_patch $(ECO_NETLIST) $(FLOW)/final.def
	$(ECO_PATCH_COMMAND) --out $(ECO_PATCH) > $(ECO)/patch.log 2>&1 || (tail -20 $(ECO)/patch.log; exit 1)
	grep -h "^eco_patch:" $(ECO)/patch.log

# The same on a new netlist with one gate changed in a cone that the change does not reach, which
# must fail
.PHONY: eco-patch-bad
eco-patch-bad: $(ECO_NETLIST) $(FLOW)/final.def
	@mkdir -p $(ECO)
	@if $(ECO_PATCH_COMMAND) --edit tests/cases/eco_patch_gate_changed.sed --out $(ECO)/patch_bad > $(ECO)/patch_bad.log 2>&1; then \
	    tail -5 $(ECO)/patch_bad.log; echo "eco-patch-bad: the bad netlist passed"; exit 1; fi
	grep -h "eco_patch\|not expected\|FAIL" $(ECO)/patch_bad.log | tail -3

# ECO stage on the routed database of release 1.1, which make builds first
.PHONY: eco eco-gds
eco: $(ECO_FLOW)/final.def

$(eval $(call stamp,eco_stage,flow/eco_spectrum.tcl tools/eco_options.tcl $(FLOW_COMMON),setup $(ECO_SETUP_TARGET) hold $(ECO_HOLD_TARGET),eco_patch))
$(ECO_FLOW)/final.def: $(STAMPS)/eco_stage $(ECO_PATCH)/patch.json $(FLOW)/final.def
	mkdir -p $(ECO_FLOW)/logs
	FLOW_BUILD=$(ECO_FLOW) ECO_PATCH=$(ECO_PATCH)/patch.json ECO_PNR_OPTIONS=tools/eco_options.tcl $(PNR) \
	    flow/eco_spectrum.tcl \
	    > $(ECO_FLOW)/logs/eco_spectrum.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/eco_spectrum.log; exit 1)
	grep -h "^eco_spectrum:" $(ECO_FLOW)/logs/eco_spectrum.log

eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(STAMPS)/gds $(ECO_FLOW)/final.def
	GDS_DEF=$(ECO_FLOW)/final.def GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py > $(ECO_FLOW)/logs/gds.log 2>&1 || \
	    (tail -20 $(ECO_FLOW)/logs/gds.log; exit 1)
	grep -h "^gds:" $(ECO_FLOW)/logs/gds.log

# Hand-off views and hold-buffer report of the ECO's database, made as those of release 1.1
ECO_VIEWS := $(ECO)/views
.PHONY: eco-views eco-hold-report
eco-views: $(ECO_VIEWS)/balsas_mod.lef

$(ECO_VIEWS)/balsas_mod.lef: $(STAMPS)/views $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)/work
	grep -v "^set_driving_cell" constraints/balsas_mod.func.sdc > $(ECO_VIEWS)/work/balsas_mod.func.sdc
	grep -v "^set_driving_cell" constraints/balsas_mod.sdc > $(ECO_VIEWS)/work/balsas_mod.sdc
	for corner in slow fast; do \
	    FLOW_BUILD=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) FLOW_CORNER=$$corner $(PNR) flow/views.tcl > $(ECO_VIEWS)/work/$$corner.log 2>&1 || \
	        { tail -20 $(ECO_VIEWS)/work/$$corner.log; exit 1; }; \
	done
	FLOW_BUILD=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) $(PNR) flow/views_sdc.tcl > $(ECO_VIEWS)/work/sdc.log 2>&1 || \
	    (tail -20 $(ECO_VIEWS)/work/sdc.log; exit 1)
	cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/balsas_mod.gds
	ls $(ECO_VIEWS)

eco-hold-report: $(ECO_FLOW)/reports/sram_hold.txt

$(ECO_FLOW)/reports/sram_hold.txt: flow/report_hold.tcl $(ECO_FLOW)/final.def
	mkdir -p $(ECO_FLOW)/reports
	REPORT_DB=$(ECO_FLOW)/final.odb $(PNR) flow/report_hold.tcl > $(ECO_FLOW)/logs/report_hold.log 2>&1 || \
	    (tail -20 $(ECO_FLOW)/logs/report_hold.log; exit 1)
	sed -n '/^sram /,$$p' $(ECO_FLOW)/logs/report_hold.log > $@
	cat $@

# The project's own checks on the ECO's database: those of release 1.1, on the patched RTL, the new
# netlist and the ECO's layout, and the floorplan and scan-chain check on the routed database before
# fill (the ECO stage's route step), since the check counts placed area
ECO_CHECKS := $(ECO)/checks
ECO_CHECK_SETTINGS = SYNTH_NETLIST=$(ECO_NETLIST) FINAL_NETLIST=$(ECO_FLOW)/final.v FINAL_DB=$(ECO_FLOW)/final.odb \
    FINAL_DEF=$(ECO_FLOW)/final.def CHECKS=$(ECO_CHECKS) DESIGN_JSON=$(ECO_SRC)/design.json \
    HOLD_REPORT=$(ECO_FLOW)/reports/sram_hold.txt HOLD_REPORT_RULE= VIEWS=$(ECO_VIEWS) VIEWS_CHECK=$(ECO)/views_check VIEWS_RULE=
.PHONY: eco-own-checks eco-own-checks-bad eco-check-floorplan eco-check-floorplan-bad

eco-own-checks: $(ECO_FLOW)/reports/sram_hold.txt $(ECO_VIEWS)/balsas_mod.lef $(ECO_NETLIST) $(ECO_SRC)/design.json
	status=0; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk own-checks $(ECO_CHECK_SETTINGS) || status=1; \
	    $(MAKE) --no-print-directory eco-check-floorplan || status=1; exit $$status

eco-own-checks-bad: $(ECO_FLOW)/reports/sram_hold.txt $(ECO_VIEWS)/balsas_mod.lef $(ECO_NETLIST) $(ECO_SRC)/design.json
	status=0; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk own-checks-bad $(ECO_CHECK_SETTINGS) || status=1; \
	    $(MAKE) --no-print-directory eco-check-floorplan-bad || status=1; \
	    $(MAKE) --no-print-directory eco-patch-bad || status=1; exit $$status

eco-check-floorplan: $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_CHECKS)/logs
	CHECK_DB=$(ECO_FLOW)/6_route.odb $(PNR) scripts/check_floorplan.tcl > $(ECO_CHECKS)/logs/floorplan.log 2>&1; status=$$?; \
	    grep -h "^PASS\|^FAIL\|^lane\|^check_" $(ECO_CHECKS)/logs/floorplan.log; exit $$status

eco-check-floorplan-bad: $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_CHECKS)/logs
	! CHECK_DB=$(ECO_FLOW)/6_route.odb CHECK_EDIT=tests/cases/floorplan_faults.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(ECO_CHECKS)/logs/floorplan_bad.log 2>&1
	grep -h "^FAIL" $(ECO_CHECKS)/logs/floorplan_bad.log

# IR drop of the ECO's layout fed from the bump grid at the nine offsets of release 1.1
ECO_BUMP_LOGS := $(foreach offset,$(BUMP_OFFSETS),$(ECO)/bumps/balsas_mod_spectrum-bumps-x$(subst $(bump_comma),_y,$(offset)).log)
.PHONY: eco-bumps-offsets
eco-bumps-offsets: $(ECO_BUMP_LOGS)
	@if [ -z "$(ECO_BUMP_LOGS)" ]; then echo "eco-bumps-offsets: FAIL, no offsets"; exit 1; fi
	@failed=""; for log in $(ECO_BUMP_LOGS); do \
	    offset=$$(basename $$log .log | sed 's/^balsas_mod_spectrum-bumps-x//; s/_y/,/'); \
	    grep -h "drop/" $$log | sed "s/^/$$offset /"; \
	    grep -q "^SIGNOFF PARTIAL" $$log || failed="$$failed $$offset"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bumps-offsets: FAIL at$$failed"; exit 1; fi

$(ECO)/bumps/balsas_mod_spectrum-bumps-x%.log: $(ECO_FLOW)/final.gds $(ECO_SRC)/design.json
	@mkdir -p $(ECO)/bumps
	dx=$$(echo $* | sed 's/_y.*//'); dy=$$(echo $* | sed 's/.*_y//'); name=balsas_mod_spectrum-bumps-x$*; \
	python3 scripts/bump_sources.py $(ECO_FLOW)/final.def --offset $$dx $$dy --include $(ECO_SIGNOFF_CONFIG) \
	    --out $(ECO)/bumps/$$name.toml && \
	signoff run $(ECO)/bumps/$$name.toml --only power,ir -v --out build/signoff/$$name > $@.new 2>&1; \
	status=$$?; mv $@.new $@; exit $$status

# Sign-off of the ECO's layout, then the project's own checks on it
ECO_SIGNOFF_CONFIG := signoff/balsas_mod_spectrum.toml
.PHONY: eco-signoff
eco-signoff: $(ECO_FLOW)/final.gds $(ECO_SRC)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/eco_full; status=$$?; \
	    $(MAKE) eco-own-checks || status=1; exit $$status

-include eco/spectrum_cases.mk

# Picture of the ECO's routed layout with the added cells ringed in white
.PHONY: eco-picture
eco-picture: doc/images/balsas_mod_spectrum_eco.png

doc/images/balsas_mod_spectrum_eco.png: flow/picture_eco.tcl $(ECO_FLOW)/final.def
	mkdir -p doc/images
	PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_CELLS=$(ECO_FLOW)/reports/eco_cells_added.txt \
	    PICTURE=$(ECO_FLOW)/routed_full.png PICTURE_MARKS=$(ECO_FLOW)/reports/eco_cells_added.marks \
	    $(PICTURE) flow/picture_eco.tcl > $(ECO_FLOW)/logs/picture.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/picture.log; exit 1)
	convert $(ECO_FLOW)/routed_full.png -fill none -stroke white -strokewidth 4 \
	    -draw "$$(awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 11, $$2}' $(ECO_FLOW)/reports/eco_cells_added.marks)" \
	    -resize 1200x -colors 32 $@
