# Release 1.3: spare-cell groups in the base of release 1.2's routed database, for metal-only changes
#
# The function is release 1.2's, so the reference netlist, sources and bench are those of its patched
# copy (eco/spectrum.mk). Only spare cells, their tie cells and the tie nets are added.

SPARES := build/spares
SPARES_FLOW := $(SPARES)/flow
SPARES_SITES := $(SPARES)/sites.txt

# Sites
# A staggered grid over the standard-cell area, at half its pitch where the cells of the register
# port, the assembler and the scrambler stand, with the sites that no cell needs left out (the plan,
# section "Release 1.3: spare cells in the base"). Distances in um, along x plus y.
SPARE_PITCH := 22
SPARE_SITE_REACH := 24
SPARE_ZONE_SITE_REACH := 12
SPARE_ZONE := u_regs u_assembler u_scrambler
.PHONY: spares-sites spares spares-gds
spares-sites: $(SPARES_SITES)

$(eval $(call stamp,spares_sites,scripts/spare_sites.py $(ECO_FLOW)/final.def,$(SPARE_PITCH) $(SPARE_SITE_REACH) $(SPARE_ZONE_SITE_REACH) $(SPARE_ZONE),eco_stage))
$(SPARES_SITES): $(STAMPS)/spares_sites $(ECO_FLOW)/final.def
	mkdir -p $(SPARES)
	python3 scripts/spare_sites.py --def $(ECO_FLOW)/final.def --pitch $(SPARE_PITCH) --reach $(SPARE_SITE_REACH) \
	    --zone-reach $(SPARE_ZONE_SITE_REACH) --zone $(SPARE_ZONE) --out $@

# Trial of a tied clock
# One group with its flops' clocks tied low, placed beside the register port on a copy of release 1.2's
# database with only its tie net routed, and judged by sign-off's constraint, clock, structure,
# equivalence and frozen checks (runs/018-release-1.3.rst)
.PHONY: spares-trial
spares-trial: $(ECO_FLOW)/final.def $(ECO_SRC)/design.json $(ECO_NETLIST)
	rm -rf $(SPARES)/trial
	mkdir -p $(SPARES)/trial
	FLOW_BUILD=$(SPARES)/trial $(PNR) flow/spares_trial.tcl > $(SPARES)/trial/trial.log 2>&1 || (tail -20 $(SPARES)/trial/trial.log; exit 1)
	grep -h "^spares_trial:" $(SPARES)/trial/trial.log
	signoff run $(SPARES_SIGNOFF_CONFIG) -D flow=$(SPARES)/trial --only constrained,sdc,clocks,structure,equiv,rtl,frozen -v \
	    --out build/signoff/spares_trial > $(SPARES)/trial/signoff.log 2>&1; \
	    grep -h "^PASS\|^FAIL\|fail \|pass clock/\|pass registers\|pass tree/\|^SIGNOFF" $(SPARES)/trial/signoff.log

# ECO stage
# The stage runs up to its ties step, the tie nets are routed in a session of their own around the held
# wiring of release 1.2, and the stage goes on from its route step with their wiring.
spares: $(SPARES_FLOW)/final.def

SPARES_STAGE = FLOW_BUILD=$(SPARES_FLOW) SPARES_SITES=$(SPARES_SITES) SPARES_PNR_OPTIONS=tools/spares_options.tcl \
    SPARES_ROUTE_DEF=$(SPARES_FLOW)/3_ties.def SPARES_TIE_ROUTES=$(SPARES_FLOW)/tie_routes.def SPARES_FORCE="$(SPARES_FORCE)"
$(eval $(call stamp,spares_stage,flow/eco_spares.tcl flow/eco_spares_route.tcl tools/spares_options.tcl $(FLOW_COMMON),,spares_sites))
$(SPARES_FLOW)/final.def: $(STAMPS)/spares_stage $(SPARES_SITES) $(ECO_FLOW)/final.def
	rm -rf $(SPARES_FLOW)
	mkdir -p $(SPARES_FLOW)/logs
	$(SPARES_STAGE) SPARES_TO=ties $(PNR) flow/eco_spares.tcl > $(SPARES_FLOW)/logs/eco_spares.log 2>&1 || \
	    (tail -20 $(SPARES_FLOW)/logs/eco_spares.log; exit 1)
	$(SPARES_STAGE) $(PNR) flow/eco_spares_route.tcl > $(SPARES_FLOW)/logs/eco_spares_route.log 2>&1 || \
	    (grep -h "^eco_spares_route:\|rror" $(SPARES_FLOW)/logs/eco_spares_route.log | tail -20; exit 1)
	$(SPARES_STAGE) SPARES_FROM=route $(PNR) flow/eco_spares.tcl > $(SPARES_FLOW)/logs/eco_spares_finish.log 2>&1 || \
	    (tail -20 $(SPARES_FLOW)/logs/eco_spares_finish.log; exit 1)
	grep -h "^eco_spares_route: [0-9]" $(SPARES_FLOW)/logs/eco_spares_route.log
	cat $(SPARES_FLOW)/reports/eco_spares_summary.txt

# The stage with one group held at a site where release 1.2's wiring shuts in pins of its spares, which
# must fail. A group forced by SPARES_FORCE never moves, so the route cannot free those pins.
SPARES_FORCE_BAD := g26 55.0 55.0
.PHONY: spares-force-bad
spares-force-bad: $(SPARES_SITES) $(ECO_FLOW)/final.def
	rm -rf $(SPARES)/force_bad
	@if $(MAKE) --no-print-directory $(SPARES)/force_bad/final.def SPARES_FLOW=$(SPARES)/force_bad \
	    SPARES_FORCE="$(SPARES_FORCE_BAD)" > $(SPARES)/force_bad.log 2>&1; then \
	    tail -5 $(SPARES)/force_bad.log; echo "spares-force-bad: the stage passed with a forced group"; exit 1; fi
	@if ! grep -h "forced group" $(SPARES)/force_bad/logs/*.log; then \
	    tail -5 $(SPARES)/force_bad.log; echo "spares-force-bad: the stage failed for another cause"; exit 1; fi

spares-gds: $(SPARES_FLOW)/final.gds

$(SPARES_FLOW)/final.gds: $(STAMPS)/gds $(SPARES_FLOW)/final.def
	GDS_DEF=$(SPARES_FLOW)/final.def GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py > $(SPARES_FLOW)/logs/gds.log 2>&1 || \
	    (tail -20 $(SPARES_FLOW)/logs/gds.log; exit 1)
	grep -h "^gds:" $(SPARES_FLOW)/logs/gds.log

# Spare report and sizing test
include eco/spares_report.mk

# Hand-off views and hold-buffer report of the spares' database, made as those of release 1.1, with the
# list of spare cells for later metal-only changes
SPARES_VIEWS := $(SPARES)/views
.PHONY: spares-views spares-hold-report
spares-views: $(SPARES_VIEWS)/balsas_mod.lef

$(SPARES_VIEWS)/balsas_mod.lef: $(STAMPS)/views $(SPARES_FLOW)/final.def $(SPARES_FLOW)/final.gds
	rm -rf $(SPARES_VIEWS)
	mkdir -p $(SPARES_VIEWS)/work
	grep -v "^set_driving_cell" constraints/balsas_mod.func.sdc > $(SPARES_VIEWS)/work/balsas_mod.func.sdc
	grep -v "^set_driving_cell" constraints/balsas_mod.sdc > $(SPARES_VIEWS)/work/balsas_mod.sdc
	for corner in slow fast; do \
	    FLOW_BUILD=$(SPARES_FLOW) VIEWS=$(SPARES_VIEWS) FLOW_CORNER=$$corner $(PNR) flow/views.tcl > $(SPARES_VIEWS)/work/$$corner.log 2>&1 || \
	        { tail -20 $(SPARES_VIEWS)/work/$$corner.log; exit 1; }; \
	done
	FLOW_BUILD=$(SPARES_FLOW) VIEWS=$(SPARES_VIEWS) $(PNR) flow/views_sdc.tcl > $(SPARES_VIEWS)/work/sdc.log 2>&1 || \
	    (tail -20 $(SPARES_VIEWS)/work/sdc.log; exit 1)
	cp $(SPARES_FLOW)/final.gds $(SPARES_VIEWS)/balsas_mod.gds
	$(SPARE_REPORT_COMMAND) --out $(SPARES_VIEWS)/work/spare_report > $(SPARES_VIEWS)/work/spare_report.log 2>&1; \
	    test -s $(SPARES_VIEWS)/work/spare_report/spare_list.csv || (tail -5 $(SPARES_VIEWS)/work/spare_report.log; exit 1)
	cp $(SPARES_VIEWS)/work/spare_report/spare_list.csv $(SPARES_VIEWS)/balsas_mod_spares.csv
	ls $(SPARES_VIEWS)

spares-hold-report: $(SPARES_FLOW)/reports/sram_hold.txt

$(SPARES_FLOW)/reports/sram_hold.txt: flow/report_hold.tcl $(SPARES_FLOW)/final.def
	mkdir -p $(SPARES_FLOW)/reports
	REPORT_DB=$(SPARES_FLOW)/final.odb $(PNR) flow/report_hold.tcl > $(SPARES_FLOW)/logs/report_hold.log 2>&1 || \
	    (tail -20 $(SPARES_FLOW)/logs/report_hold.log; exit 1)
	sed -n '/^sram /,$$p' $(SPARES_FLOW)/logs/report_hold.log > $@
	cat $@

# The project's own checks on the spares' database: those of release 1.2, on its patched RTL and
# netlist and on this layout, the floorplan and scan-chain check on the routed database before fill
# (the route step), since the check counts placed area, and the spare report
SPARES_CHECKS := $(SPARES)/checks
SPARES_CHECK_SETTINGS = SYNTH_NETLIST=$(ECO_NETLIST) FINAL_NETLIST=$(SPARES_FLOW)/final.v FINAL_DB=$(SPARES_FLOW)/final.odb \
    FINAL_DEF=$(SPARES_FLOW)/final.def CHECKS=$(SPARES_CHECKS) DESIGN_JSON=$(ECO_SRC)/design.json \
    HOLD_REPORT=$(SPARES_FLOW)/reports/sram_hold.txt HOLD_REPORT_RULE= VIEWS=$(SPARES_VIEWS) \
    VIEWS_CHECK=$(SPARES)/views_check VIEWS_RULE=
.PHONY: spares-own-checks spares-own-checks-bad spares-check-floorplan spares-check-floorplan-bad

spares-own-checks: $(SPARES_FLOW)/reports/sram_hold.txt $(SPARES_VIEWS)/balsas_mod.lef $(ECO_NETLIST) $(ECO_SRC)/design.json
	status=0; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk own-checks $(SPARES_CHECK_SETTINGS) || status=1; \
	    $(MAKE) --no-print-directory spares-check-floorplan || status=1; \
	    $(MAKE) --no-print-directory spare-report || status=1; exit $$status

spares-own-checks-bad: $(SPARES_FLOW)/reports/sram_hold.txt $(SPARES_VIEWS)/balsas_mod.lef $(ECO_NETLIST) $(ECO_SRC)/design.json
	status=0; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk own-checks-bad $(SPARES_CHECK_SETTINGS) || status=1; \
	    $(MAKE) --no-print-directory spares-check-floorplan-bad || status=1; \
	    $(MAKE) --no-print-directory spare-report-bad || status=1; \
	    $(MAKE) --no-print-directory spares-force-bad || status=1; exit $$status

spares-check-floorplan: $(SPARES_FLOW)/final.def
	@mkdir -p $(SPARES_CHECKS)/logs
	CHECK_DB=$(SPARES_FLOW)/4_route.odb $(PNR) scripts/check_floorplan.tcl > $(SPARES_CHECKS)/logs/floorplan.log 2>&1; status=$$?; \
	    grep -h "^PASS\|^FAIL\|^lane\|^check_" $(SPARES_CHECKS)/logs/floorplan.log; exit $$status

spares-check-floorplan-bad: $(SPARES_FLOW)/final.def
	@mkdir -p $(SPARES_CHECKS)/logs
	! CHECK_DB=$(SPARES_FLOW)/4_route.odb CHECK_EDIT=tests/cases/floorplan_faults.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(SPARES_CHECKS)/logs/floorplan_bad.log 2>&1
	grep -h "^FAIL" $(SPARES_CHECKS)/logs/floorplan_bad.log
	! CHECK_DB=$(SPARES_FLOW)/4_route.odb CHECK_EDIT=tests/cases/floorplan_flop_bypassed.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(SPARES_CHECKS)/logs/floorplan_flop_bad.log 2>&1
	grep -h "^FAIL scan_chains" $(SPARES_CHECKS)/logs/floorplan_flop_bad.log

# IR drop of the spares' layout fed from the bump grid at the nine offsets of release 1.1
SPARES_BUMP_LOGS := $(foreach offset,$(BUMP_OFFSETS),$(SPARES)/bumps/balsas_mod_spares-bumps-x$(subst $(bump_comma),_y,$(offset)).log)
.PHONY: spares-bumps-offsets
spares-bumps-offsets: $(SPARES_BUMP_LOGS)
	@if [ -z "$(SPARES_BUMP_LOGS)" ]; then echo "spares-bumps-offsets: FAIL, no offsets"; exit 1; fi
	@failed=""; for log in $(SPARES_BUMP_LOGS); do \
	    offset=$$(basename $$log .log | sed 's/^balsas_mod_spares-bumps-x//; s/_y/,/'); \
	    grep -h "drop/" $$log | sed "s/^/$$offset /"; \
	    grep -q "^SIGNOFF PARTIAL" $$log || failed="$$failed $$offset"; \
	done; \
	if [ -n "$$failed" ]; then echo "spares-bumps-offsets: FAIL at$$failed"; exit 1; fi

$(SPARES)/bumps/balsas_mod_spares-bumps-x%.log: $(SPARES_FLOW)/final.gds $(ECO_SRC)/design.json
	@mkdir -p $(SPARES)/bumps
	dx=$$(echo $* | sed 's/_y.*//'); dy=$$(echo $* | sed 's/.*_y//'); name=balsas_mod_spares-bumps-x$*; \
	python3 scripts/bump_sources.py $(SPARES_FLOW)/final.def --offset $$dx $$dy --include $(SPARES_SIGNOFF_CONFIG) \
	    --out $(SPARES)/bumps/$$name.toml && \
	signoff run $(SPARES)/bumps/$$name.toml --only power,ir -v --out build/signoff/$$name > $@.new 2>&1; \
	status=$$?; mv $@.new $@; exit $$status

# Sign-off of the spares' layout, then the project's own checks on it
SPARES_SIGNOFF_CONFIG := signoff/balsas_mod_spares.toml
.PHONY: spares-signoff
spares-signoff: $(SPARES_FLOW)/final.gds $(ECO_SRC)/design.json
	signoff run $(SPARES_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/spares_full; status=$$?; \
	    $(MAKE) spares-own-checks || status=1; exit $$status

# Picture of the spares' routed layout with each group ringed in white
.PHONY: spares-picture
spares-picture: doc/images/balsas_mod_spares.png

doc/images/balsas_mod_spares.png: flow/picture_eco.tcl $(SPARES_FLOW)/final.def
	mkdir -p doc/images
	awk '/^g[0-9]/ {print $$1}' $(SPARES_SITES) | sed 's/^/spare_/; s/$$/_tie_0/' > $(SPARES_FLOW)/reports/spare_marks.txt
	PICTURE_DEF=$(SPARES_FLOW)/final.def PICTURE_CELLS=$(SPARES_FLOW)/reports/spare_marks.txt \
	    PICTURE=$(SPARES_FLOW)/routed_full.png PICTURE_MARKS=$(SPARES_FLOW)/reports/spare_marks.marks \
	    $(PICTURE) flow/picture_eco.tcl > $(SPARES_FLOW)/logs/picture.log 2>&1 || (tail -20 $(SPARES_FLOW)/logs/picture.log; exit 1)
	convert $(SPARES_FLOW)/routed_full.png -fill none -stroke white -strokewidth 4 \
	    -draw "$$(awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 18, $$2}' $(SPARES_FLOW)/reports/spare_marks.marks)" \
	    -resize 1200x -colors 32 $@
