# Release 1.4: the superframe toggle in STATUS and ID version 3, a metal-only change on the spare cells
# of release 1.3
#
# The patches in eco/toggle/ are applied on top of release 1.2's in a copy of the frozen sources in
# build/toggle/src/. The copy's RTL is synthesized as the reference netlist, and the change is mapped
# onto spare cells of release 1.3's routed database, in metal alone.

TOGGLE := build/toggle
TOGGLE_SRC := $(TOGGLE)/src
TOGGLE_SYNTH := $(TOGGLE)/synth
TOGGLE_FLOW := $(TOGGLE)/flow
TOGGLE_NETLIST := $(TOGGLE_SYNTH)/balsas_mod.v
TOGGLE_USED := $(TOGGLE_FLOW)/reports/spares_used.csv
TOGGLE_PATCHES := $(sort $(wildcard eco/toggle/*.patch))
TOGGLE_RTL_FILES = $(patsubst rtl/%,$(TOGGLE_SRC)/rtl/%,$(RTL_FILES))

.PHONY: toggle-source toggle-synth

# Patched copy
# Release 1.2's patches first, then release 1.4's. The cases that release 1.4 changes are written again
# from the copy's model (eco/toggle_cases.mk), not carried in a patch.
toggle-source: $(TOGGLE_SRC)/design.json

$(eval $(call stamp,toggle_source,$(ECO_PATCHES) $(TOGGLE_PATCHES) $(ECO_FROZEN_SOURCES) eco/toggle_cases.mk,))
$(TOGGLE_SRC)/design.json: $(STAMPS)/toggle_source
	rm -rf $(TOGGLE_SRC)
	mkdir -p $(TOGGLE_SRC)
	cp -r rtl model tests design.json $(TOGGLE_SRC)/
	for patch in $(ECO_PATCHES) $(TOGGLE_PATCHES); do patch -s -p1 -d $(TOGGLE_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tests|model)/#"$(TOGGLE_SRC)/\1/#' $(TOGGLE_SRC)/design.json
	sed -i 's|"tests/cases/|"$(TOGGLE_SRC)/tests/cases/|' $(TOGGLE_SRC)/tests/tb/*.sv
	find $(TOGGLE_SRC) -name "*.orig" -delete
	$(TOGGLE_WRITE_CASES)

# Reference netlist of the patched RTL, synthesized as the frozen netlist was
toggle-synth: $(TOGGLE_NETLIST)

$(eval $(call stamp,toggle_rtl,$(RTL_FILES) eco/spectrum/rtl.patch eco/toggle/rtl.patch,))
$(eval $(call stamp,toggle_synth,tools/synth.tcl tools/tools.mk constraints/balsas_mod.sdc,TAPS=$(TAPS),toggle_rtl))
$(TOGGLE_NETLIST): $(STAMPS)/toggle_synth | $(TOGGLE_SRC)/design.json
	mkdir -p $(TOGGLE_SYNTH)
	TAPS=$(TAPS) RTL_FILES="$(TOGGLE_RTL_FILES)" SDC=constraints/balsas_mod.sdc REPORTS=$(TOGGLE_SYNTH) NETLIST=$@ \
	    $(SYNTHESIZE) > $(TOGGLE_SYNTH)/synth.log 2>&1 || (tail -20 $(TOGGLE_SYNTH)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(TOGGLE_SYNTH)/synth.log

# Patch
# Derived as release 1.2's was, against release 1.2's routed netlist, whose functional cells and nets
# release 1.3 kept. Only STATUS and ID reads and the new register may change.
TOGGLE_PATCH := $(TOGGLE)/patch
TOGGLE_EXPECTED := u_regs.rdata_q u_regs.u_read_gate.u_icg* u_engine.sf_toggle_q
TOGGLE_PATCH_COMMAND = python3 scripts/eco_patch.py --frozen $(ECO_FLOW)/final.v --new $(TOGGLE_NETLIST) --prove \
    --prefix eco_toggle --expect $(foreach name,$(TOGGLE_EXPECTED),'$(name)')
.PHONY: toggle-patch toggle-patch-bad
toggle-patch: $(TOGGLE_PATCH)/patch.json

$(eval $(call stamp,toggle_patch,scripts/eco_patch.py scripts/check_equivalence.py tools/tools.mk $(STAMPS)/eco_stage,$(TOGGLE_EXPECTED),toggle_synth))
$(TOGGLE_PATCH)/patch.json: $(STAMPS)/toggle_patch $(TOGGLE_NETLIST) $(ECO_FLOW)/final.def
	$(TOGGLE_PATCH_COMMAND) --out $(TOGGLE_PATCH) > $(TOGGLE)/patch.log 2>&1 || (tail -20 $(TOGGLE)/patch.log; exit 1)
	grep -h "^eco_patch:" $(TOGGLE)/patch.log

# Mapping and stage
# The mapping file connects spare pins and rewires existing ones. For each candidate clock leaf in turn,
# the connect step applies it to release 1.3's final database and writes the mapped netlist, which is
# proved equal to the release 1.4 netlist before any wire is drawn. The changed nets are then routed in
# a session of their own around the held wiring of every other net and read in with their wires, and
# the whole design is timed. The first leaf on which no hold end under 10 ps loses more than 0.5 ps is
# kept; a failure of any other kind stops the stage.
TOGGLE_CONNECTIONS := eco/toggle/spares.txt
TOGGLE_LEAVES := clknet_leaf_81_clk_core clknet_leaf_80_clk_core clknet_leaf_79_clk_core
TOGGLE_HOLD_ALLOWANCE ?=
TOGGLE_STAGE = FLOW_BUILD=$(TOGGLE_FLOW) TOGGLE_CONNECTIONS=$(TOGGLE_CONNECTIONS) TOGGLE_ROUTES=$(TOGGLE_FLOW)/routes.def \
    TOGGLE_PNR_OPTIONS=tools/toggle_options.tcl $(if $(TOGGLE_HOLD_ALLOWANCE),TOGGLE_HOLD_ALLOWANCE=$(TOGGLE_HOLD_ALLOWANCE))
.PHONY: toggle toggle-gds
toggle: $(TOGGLE_FLOW)/final.def

$(eval $(call stamp,toggle_stage,flow/eco_toggle.tcl flow/eco_toggle_route.tcl $(TOGGLE_CONNECTIONS) tools/toggle_options.tcl \
    scripts/check_equivalence.py $(FLOW_COMMON),$(TOGGLE_LEAVES),spares_stage))
$(TOGGLE_FLOW)/final.def: $(STAMPS)/toggle_stage $(STAMPS)/toggle_synth $(SPARES_FLOW)/final.def $(TOGGLE_NETLIST) $(TOGGLE_SRC)/design.json
	rm -rf $(TOGGLE_FLOW)
	mkdir -p $(TOGGLE_FLOW)/logs
	chosen=""; for leaf in $(TOGGLE_LEAVES); do \
	    stage="$(TOGGLE_STAGE) TOGGLE_LEAF=$$leaf"; \
	    env $$stage TOGGLE_STEP=connect $(PNR) flow/eco_toggle.tcl > $(TOGGLE_FLOW)/logs/connect.log 2>&1 || \
	        { tail -20 $(TOGGLE_FLOW)/logs/connect.log; exit 1; }; \
	    grep -h "^eco_toggle:" $(TOGGLE_FLOW)/logs/connect.log; \
	    $(EQUIV_ENV) python3 scripts/check_equivalence.py --design $(TOGGLE_SRC)/design.json --synthesized $(TOGGLE_NETLIST) \
	        --final $(TOGGLE_FLOW)/mapped.v --out $(TOGGLE_FLOW)/map_proof > $(TOGGLE_FLOW)/logs/map_proof.log 2>&1 || \
	        { cat $(TOGGLE_FLOW)/logs/map_proof.log; exit 1; }; \
	    grep -h "^equivalence layout\|^check_" $(TOGGLE_FLOW)/logs/map_proof.log; \
	    env $$stage $(PNR) flow/eco_toggle_route.tcl > $(TOGGLE_FLOW)/logs/route_changed.log 2>&1 || \
	        { grep -h "^eco_toggle_route:\|rror" $(TOGGLE_FLOW)/logs/route_changed.log | tail -20; exit 1; }; \
	    grep -h "^eco_toggle_route:" $(TOGGLE_FLOW)/logs/route_changed.log; \
	    for step in route timing; do \
	        env $$stage TOGGLE_STEP=$$step $(PNR) flow/eco_toggle.tcl > $(TOGGLE_FLOW)/logs/$$step.log 2>&1; status=$$?; \
	        grep -h "^eco_toggle:" $(TOGGLE_FLOW)/logs/$$step.log; \
	        if [ $$status != 0 ] && ! grep -q "eco_toggle: hold ends that lost" $(TOGGLE_FLOW)/logs/$$step.log; then \
	            tail -20 $(TOGGLE_FLOW)/logs/$$step.log; exit 1; fi; \
	    done; \
	    cp $(TOGGLE_FLOW)/reports/hold_compare.txt $(TOGGLE_FLOW)/reports/hold_compare_$$leaf.txt; \
	    if [ $$status = 0 ]; then chosen=$$leaf; break; fi; \
	    echo "toggle: $$leaf loses hold, see $(TOGGLE_FLOW)/reports/hold_compare_$$leaf.txt"; \
	done; \
	if [ -z "$$chosen" ]; then echo "toggle: FAIL, no leaf of $(TOGGLE_LEAVES) keeps hold"; exit 1; fi; \
	echo "$$chosen" > $(TOGGLE_FLOW)/reports/leaf.txt; \
	env $(TOGGLE_STAGE) TOGGLE_LEAF=$$chosen TOGGLE_STEP=write $(PNR) flow/eco_toggle.tcl > $(TOGGLE_FLOW)/logs/write.log 2>&1 || \
	    { tail -20 $(TOGGLE_FLOW)/logs/write.log; exit 1; }; \
	grep -h "^eco_toggle:" $(TOGGLE_FLOW)/logs/write.log

# The stage with no hold loss allowed, which must fail on every leaf. A failure for any other cause
# does not count.
.PHONY: toggle-hold-bad
toggle-hold-bad: $(SPARES_FLOW)/final.def $(TOGGLE_NETLIST) $(TOGGLE_SRC)/design.json
	rm -rf $(TOGGLE)/hold_bad
	@if $(MAKE) --no-print-directory $(TOGGLE)/hold_bad/flow/final.def TOGGLE_FLOW=$(TOGGLE)/hold_bad/flow \
	    TOGGLE_HOLD_ALLOWANCE=0 > $(TOGGLE)/hold_bad.log 2>&1; then \
	    tail -5 $(TOGGLE)/hold_bad.log; echo "toggle-hold-bad: the stage passed with no hold loss allowed"; exit 1; fi
	@if ! grep -h "toggle: FAIL, no leaf" $(TOGGLE)/hold_bad.log; then \
	    tail -5 $(TOGGLE)/hold_bad.log; echo "toggle-hold-bad: the stage failed for another cause"; exit 1; fi
	grep -h "^toggle: .* loses hold" $(TOGGLE)/hold_bad.log

toggle-gds: $(TOGGLE_FLOW)/final.gds

$(TOGGLE_FLOW)/final.gds: $(STAMPS)/gds $(TOGGLE_FLOW)/final.def
	GDS_DEF=$(TOGGLE_FLOW)/final.def GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py > $(TOGGLE_FLOW)/logs/gds.log 2>&1 || \
	    (tail -20 $(TOGGLE_FLOW)/logs/gds.log; exit 1)
	grep -h "^gds:" $(TOGGLE_FLOW)/logs/gds.log

# Hand-off views and hold-buffer report of the toggle's database, made as those of release 1.3, with
# the spare list less the spares that release 1.4 used
TOGGLE_VIEWS := $(TOGGLE)/views
.PHONY: toggle-views toggle-hold-report
toggle-views: $(TOGGLE_VIEWS)/balsas_mod.lef

$(TOGGLE_VIEWS)/balsas_mod.lef: $(STAMPS)/views $(TOGGLE_FLOW)/final.def $(TOGGLE_FLOW)/final.gds $(TOGGLE_USED)
	rm -rf $(TOGGLE_VIEWS)
	mkdir -p $(TOGGLE_VIEWS)/work
	grep -v "^set_driving_cell" constraints/balsas_mod.func.sdc > $(TOGGLE_VIEWS)/work/balsas_mod.func.sdc
	grep -v "^set_driving_cell" constraints/balsas_mod.sdc > $(TOGGLE_VIEWS)/work/balsas_mod.sdc
	for corner in slow fast; do \
	    FLOW_BUILD=$(TOGGLE_FLOW) VIEWS=$(TOGGLE_VIEWS) FLOW_CORNER=$$corner $(PNR) flow/views.tcl > $(TOGGLE_VIEWS)/work/$$corner.log 2>&1 || \
	        { tail -20 $(TOGGLE_VIEWS)/work/$$corner.log; exit 1; }; \
	done
	FLOW_BUILD=$(TOGGLE_FLOW) VIEWS=$(TOGGLE_VIEWS) $(PNR) flow/views_sdc.tcl > $(TOGGLE_VIEWS)/work/sdc.log 2>&1 || \
	    (tail -20 $(TOGGLE_VIEWS)/work/sdc.log; exit 1)
	cp $(TOGGLE_FLOW)/final.gds $(TOGGLE_VIEWS)/balsas_mod.gds
	$(TOGGLE_SPARE_REPORT_COMMAND) --out $(TOGGLE_VIEWS)/work/spare_report > $(TOGGLE_VIEWS)/work/spare_report.log 2>&1; \
	    test -s $(TOGGLE_VIEWS)/work/spare_report/spare_list.csv || (tail -5 $(TOGGLE_VIEWS)/work/spare_report.log; exit 1)
	cp $(TOGGLE_VIEWS)/work/spare_report/spare_list.csv $(TOGGLE_VIEWS)/balsas_mod_spares.csv
	ls $(TOGGLE_VIEWS)

toggle-hold-report: $(TOGGLE_FLOW)/reports/sram_hold.txt

$(TOGGLE_FLOW)/reports/sram_hold.txt: flow/report_hold.tcl $(TOGGLE_FLOW)/final.def
	mkdir -p $(TOGGLE_FLOW)/reports
	REPORT_DB=$(TOGGLE_FLOW)/final.odb $(PNR) flow/report_hold.tcl > $(TOGGLE_FLOW)/logs/report_hold.log 2>&1 || \
	    (tail -20 $(TOGGLE_FLOW)/logs/report_hold.log; exit 1)
	sed -n '/^sram /,$$p' $(TOGGLE_FLOW)/logs/report_hold.log > $@
	cat $@

# Own checks, spare report and their bad inputs
include eco/toggle_checks.mk

# IR drop of the toggle's layout fed from the bump grid at the nine offsets of release 1.1
TOGGLE_BUMP_LOGS := $(foreach offset,$(BUMP_OFFSETS),$(TOGGLE)/bumps/balsas_mod_toggle-bumps-x$(subst $(bump_comma),_y,$(offset)).log)
.PHONY: toggle-bumps-offsets
toggle-bumps-offsets: $(TOGGLE_BUMP_LOGS)
	@if [ -z "$(TOGGLE_BUMP_LOGS)" ]; then echo "toggle-bumps-offsets: FAIL, no offsets"; exit 1; fi
	@failed=""; for log in $(TOGGLE_BUMP_LOGS); do \
	    offset=$$(basename $$log .log | sed 's/^balsas_mod_toggle-bumps-x//; s/_y/,/'); \
	    grep -h "drop/" $$log | sed "s/^/$$offset /"; \
	    grep -q "^SIGNOFF PARTIAL" $$log || failed="$$failed $$offset"; \
	done; \
	if [ -n "$$failed" ]; then echo "toggle-bumps-offsets: FAIL at$$failed"; exit 1; fi

$(TOGGLE)/bumps/balsas_mod_toggle-bumps-x%.log: $(TOGGLE_FLOW)/final.gds $(TOGGLE_SRC)/design.json
	@mkdir -p $(TOGGLE)/bumps
	dx=$$(echo $* | sed 's/_y.*//'); dy=$$(echo $* | sed 's/.*_y//'); name=balsas_mod_toggle-bumps-x$*; \
	python3 scripts/bump_sources.py $(TOGGLE_FLOW)/final.def --offset $$dx $$dy --include $(TOGGLE_SIGNOFF_CONFIG) \
	    --out $(TOGGLE)/bumps/$$name.toml && \
	signoff run $(TOGGLE)/bumps/$$name.toml --only power,ir -v --out build/signoff/$$name > $@.new 2>&1; \
	status=$$?; mv $@.new $@; exit $$status

# Sign-off of the toggle's layout, then the project's own checks on it
TOGGLE_SIGNOFF_CONFIG := signoff/balsas_mod_toggle.toml
.PHONY: toggle-signoff
toggle-signoff: $(TOGGLE_FLOW)/final.gds $(TOGGLE_SRC)/design.json $(TOGGLE_NETLIST)
	signoff run $(TOGGLE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/toggle_full; status=$$?; \
	    $(MAKE) toggle-own-checks || status=1; exit $$status

# Picture of the toggle's routed layout with the used spares ringed in white
.PHONY: toggle-picture
toggle-picture: doc/images/balsas_mod_toggle.png

doc/images/balsas_mod_toggle.png: flow/picture_toggle.tcl $(TOGGLE_FLOW)/final.def $(TOGGLE_USED)
	mkdir -p doc/images
	tail -n +2 $(TOGGLE_USED) | cut -d, -f1 > $(TOGGLE_FLOW)/reports/used_cells.txt
	PICTURE_DEF=$(TOGGLE_FLOW)/final.def PICTURE_CELLS=$(TOGGLE_FLOW)/reports/used_cells.txt \
	    PICTURE_NETS=$(TOGGLE_FLOW)/reports/changed_nets.txt PICTURE=$(TOGGLE_FLOW)/routed_full.png \
	    PICTURE_MARKS=$(TOGGLE_FLOW)/reports/picture_marks.txt \
	    $(PICTURE) flow/picture_toggle.tcl > $(TOGGLE_FLOW)/logs/picture.log 2>&1 || (tail -20 $(TOGGLE_FLOW)/logs/picture.log; exit 1)
	convert $(TOGGLE_FLOW)/routed_full.png -fill none -stroke yellow -strokewidth 3 \
	    -draw "$$(awk '$$1 == "line" {printf "line %d,%d %d,%d ", $$2, $$3, $$4, $$5}' $(TOGGLE_FLOW)/reports/picture_marks.txt)" \
	    -stroke white -strokewidth 4 \
	    -draw "$$(awk '$$1 == "cell" {printf "circle %d,%d %d,%d ", $$2, $$3, $$2 + 14, $$3}' $(TOGGLE_FLOW)/reports/picture_marks.txt)" \
	    -resize 1200x -colors 32 $@

-include eco/toggle_cases.mk
