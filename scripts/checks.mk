# The project's own checks on the final design, each also run on its bad input from tests/cases/

# The file is read once, whether the Makefile includes it or make is given it with -f.
ifndef own_checks_read
own_checks_read := 1

CHECKS := build/checks
SYNTH_NETLIST := $(NETLIST)
FINAL_NETLIST := $(FLOW)/final.v
FINAL_DB := $(FLOW)/final.odb
FINAL_DEF := $(FLOW)/final.def
CHECK_LOGS := $(CHECKS)/logs
DESIGN_JSON := design.json

# Spares that a metal-only change put to use, listed by the change's stage. The scan, floorplan, clock
# and SLVT checks count a listed spare as a functional cell. Empty before release 1.4.
USED_SPARES :=
used_spares_option = $(if $(USED_SPARES),--used $(USED_SPARES))

# The inputs that make builds for the hold-buffer and views checks. The ECO's checks make their own
# inputs first and give these empty.
HOLD_REPORT := $(FLOW)/reports/sram_hold.txt
HOLD_REPORT_RULE = $(HOLD_REPORT)
VIEWS_RULE = $(VIEWS)/balsas_mod.gds
SIMULATION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SIMULATE="$(SIMULATE)" SIMULATE_LIBRARY="$(SIMULATE_LIBRARY)" \
    SIMULATE_SECONDS=$(SIMULATE_SECONDS)
EQUIV_ENV = EQUIV_REFERENCE="$(EQUIV_REFERENCE)" EQUIV_PROVE="$(EQUIV_PROVE)" EQUIV_SECONDS=$(EQUIV_SECONDS)
export EQUIV_JOB_RTL EQUIV_JOB_LAYOUT

OWN_CHECKS := check-unknowns check-scan check-latency check-vt check-clocks check-equivalence check-slices-final \
    check-floorplan-final check-views check-hold-buffers spare-report bench-ports
OWN_CHECKS_BAD = $(addsuffix -bad,$(OWN_CHECKS)) check-scan-flop-out-bad check-clocks-flop-out-bad \
    check-clocks-target-bad check-clocks-skew-bad check-clocks-reference-bad check-clocks-agreement-bad \
    check-vt-target-bad spare-report-listed-bad \
    check-floorplan-flop-out-bad check-floorplan-crowded-bad $(OWN_CHECKS_USED_BAD)

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; echo "own-checks: pass"

# Every check must fail on its bad input
own-checks-bad:
	@missed=""; for check in $(OWN_CHECKS_BAD); do \
	    echo "== $$check"; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk $$check || missed="$$missed $$check"; \
	done; \
	if [ -n "$$missed" ]; then echo "own-checks-bad: passed a bad input:$$missed"; exit 1; fi; \
	echo "own-checks-bad: every check failed on its bad input"

# A check's output goes to its log, and its figures to the terminal. A check that runs past its time
# is stopped and fails.
CHECK_SECONDS := 900

define check_run
	@mkdir -p $(CHECK_LOGS)
	@timeout $(CHECK_SECONDS) env $(2) > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; grep -h "$(3)" $(CHECK_LOGS)/$(1).log; \
	    exit $$status
endef

# A bad-input run passes only if the check fails on the edited input and its log shows the fault that
# the input carries, so that a crash or a time-out does not count. An edit that changes nothing stops
# the check too, and counts as a miss: $(call check_bad,NAME,COMMAND,LINES SHOWN,LINE OF THE FAULT)
define check_bad
	@mkdir -p $(CHECK_LOGS)
	@if timeout $(CHECK_SECONDS) env $(2) > $(CHECK_LOGS)/$(1).log 2>&1; then grep -h "$(3)" $(CHECK_LOGS)/$(1).log; \
	    echo "$(1): the check passed its bad input"; exit 1; fi; \
	    if grep -q "changes nothing" $(CHECK_LOGS)/$(1).log; then grep -h "changes nothing" $(CHECK_LOGS)/$(1).log; \
	    echo "$(1): the bad input was not applied"; exit 1; fi; grep -h "$(3)" $(CHECK_LOGS)/$(1).log; \
	    if ! grep -q "$(4)" $(CHECK_LOGS)/$(1).log; then echo "$(1): the check failed, but not on its fault"; exit 1; fi
endef

# Four-state simulation after both resets, on the RTL and the final netlist
check-unknowns:
	$(call check_run,unknowns,$(SIMULATION_ENV) python3 scripts/check_unknowns.py --rtl --design $(DESIGN_JSON) --netlist $(FINAL_NETLIST) \
	    --out $(CHECKS)/unknowns,^rtl\|^netlist)

check-unknowns-bad:
	$(call check_bad,unknowns_bad_rtl,$(SIMULATION_ENV) python3 scripts/check_unknowns.py --design $(DESIGN_JSON) \
	    --rtl-edit tests/cases/axi_reset_removed_rtl.sed --out $(CHECKS)/unknowns_bad_rtl,^rtl\|^netlist\|changes nothing,^rtl: unknowns [1-9])
	$(call check_bad,unknowns_bad_netlist,$(SIMULATION_ENV) python3 scripts/check_unknowns.py --netlist $(FINAL_NETLIST) \
	    --netlist-edit tests/cases/axi_reset_removed_netlist.sed --out $(CHECKS)/unknowns_bad_netlist,^rtl\|^netlist\|changes nothing,^netlist: unknowns [1-9])

# Scan shift through every chain of the final netlist
check-scan:
	$(call check_run,scan,$(SIMULATION_ENV) python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) $(used_spares_option) \
	    --out $(CHECKS)/scan,^scan_\|broken\|^shift\|^check_scan)

check-scan-bad:
	$(call check_bad,scan_bad,$(SIMULATION_ENV) python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) $(used_spares_option) \
	    --edit tests/cases/scan_chain_cut.sed --out $(CHECKS)/scan_bad,^scan_\|broken\|^shift\|^check_scan\|changes nothing,^chain [0-9]*: broken)

# A functional flop taken out of its chain while the chain still shifts
check-scan-flop-out-bad:
	$(call check_bad,scan_flop_out_bad,$(SIMULATION_ENV) python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) $(used_spares_option) \
	    --edit tests/cases/scan_flop_bypassed.sed --out $(CHECKS)/scan_flop_out_bad,^scan_\|broken\|^shift\|^check_scan\|changes nothing,^scan_unchained)

# Floorplan, settings and scan chains of the final database
check-floorplan-final:
	$(call check_run,floorplan_final,CHECK_DB=$(FINAL_DB) USED_SPARES=$(USED_SPARES) $(PNR) scripts/check_floorplan.tcl,^PASS\|^FAIL\|^lane\|^check_)

# A floorplan bad input counts as caught only when each of the named items fails, so that a crash or
# another item's failure does not count: $(call floorplan_bad,NAME,CASE,ITEMS)
define floorplan_bad
	@mkdir -p $(CHECK_LOGS)
	@timeout $(CHECK_SECONDS) env CHECK_DB=$(FINAL_DB) USED_SPARES=$(USED_SPARES) CHECK_EDIT=$(2) $(PNR) \
	    scripts/check_floorplan.tcl > $(CHECK_LOGS)/$(1).log 2>&1; \
	    grep -h "^FAIL\|^check_\|rror\|changes nothing" $(CHECK_LOGS)/$(1).log; \
	    if grep -q "changes nothing" $(CHECK_LOGS)/$(1).log; then echo "$(1): the bad input was not applied"; exit 1; fi; \
	    for item in $(3); do grep -q "^FAIL $$item:" $(CHECK_LOGS)/$(1).log || \
	    { echo "$(1): the $$item item passed its bad input"; exit 1; }; done
endef

# Release 1.4's core, SRAM places and pins changed, then the outline without its notch
check-floorplan-final-bad:
	$(call floorplan_bad,floorplan_final_bad,tests/cases/floorplan_faults.tcl,core pin_sides pin_places macro_places macro_orientation)
	$(call floorplan_bad,floorplan_outline_bad,tests/cases/floorplan_outline.tcl,outline)

# Cells named as spares crowded into lane 0
check-floorplan-crowded-bad:
	$(call floorplan_bad,floorplan_crowded_bad,tests/cases/floorplan_crowded.tcl,utilization placed_density lane_density)

# A functional flop taken out of its chain while the chain still shifts
check-floorplan-flop-out-bad:
	$(call floorplan_bad,floorplan_flop_out_bad,tests/cases/floorplan_flop_bypassed.tcl,scan_chains)

# Window-to-output latency of the shaper on the final netlist
check-latency:
	$(call check_run,latency,CHECK_NETLIST=$(FINAL_NETLIST) $(PNR) scripts/check_latency.tcl,^lane\|^latency\|^check_)

# One stage more, then one fewer, behind every sample bit
check-latency-bad:
	$(call check_bad,latency_long_bad,CHECK_NETLIST=$(FINAL_NETLIST) CHECK_EDIT=tests/cases/latency_extra_stage.tcl \
	    $(PNR) scripts/check_latency.tcl,^lane\|^latency\|^check_\|rror\|changes nothing,^latency not the)
	$(call check_bad,latency_short_bad,CHECK_NETLIST=$(FINAL_NETLIST) CHECK_EDIT=tests/cases/latency_short_stage.tcl \
	    $(PNR) scripts/check_latency.tcl,^lane\|^latency\|^check_\|rror\|changes nothing,^latency not the)

# SLVT share of the final database, against the specification's 28% and release 2.2's target of 12%
# of the cells without spares (release 2.0's mix read 12.5%)
SLVT_TARGET := 12
vt_env = CHECK_DB=$(FINAL_DB) USED_SPARES=$(USED_SPARES) CHECK_SLVT_TARGET=$(SLVT_TARGET)
check-vt:
	$(call check_run,vt,$(vt_env) $(PNR) scripts/check_vt.tcl,^cells\|^slvt\|^check_)

check-vt-bad:
	$(call check_bad,vt_bad,$(vt_env) CHECK_EDIT=tests/cases/vt_all_slvt.tcl $(PNR) scripts/check_vt.tcl,^cells\|^slvt\|^check_\|rror,over the specification)

# One LVT or RVT cell in six swapped for its SLVT twin: under the specification's share, over the target
check-vt-target-bad:
	$(call check_bad,vt_target_bad,$(vt_env) CHECK_EDIT=tests/cases/vt_some_slvt.tcl $(PNR) scripts/check_vt.tcl,^cells\|^slvt\|^check_\|rror,^slvt_target: .*over it)

# Clock insertion, skew and port registers of the routed database, extracted, at SS and FF, by the
# measurement that the flow's stages share (flow/clock_arrival.tcl). The limits follow from the periods
# of the SDC read, and the 1,500 MHz grade's are the shorter. The release's targets hold beside them:
# every port register and clk_axi's mean within 15 ps of the clock's mean, and clk_core's skew within
# 25 ps at SS and 20 ps at FF (release 2.1 read 18.4 and 14.6 ps). The check also holds the reference
# registers within 1 ps of their clock's mean, and the ECO stage's figure at every port register within
# 1 ps of its own (CLOCKS_STAGE_CSV). Each run extracts into its own folder: $(call clocks_env,FOLDER)
CLOCKS_SDC := constraints/balsas_mod_1500.func.sdc
CLOCKS_TARGET := 15
CLOCKS_SKEW_BOUNDS := slow 25 fast 20
CLOCKS_STAGE_CSV := $(FLOW)/reports/16_eco_port_clocks.csv
clocks_env = CHECK_DB=$(FINAL_DB) CHECK_SDC=$(CLOCKS_SDC) USED_SPARES=$(USED_SPARES) CHECK_SPEF=$(CHECKS)/$(1)/clocks.spef \
    CHECK_PORT_CSV=$(CHECKS)/$(1)/port_registers.csv CHECK_TARGET=$(CLOCKS_TARGET) CHECK_SKEW_BOUNDS="$(CLOCKS_SKEW_BOUNDS)"
CLOCKS_LINES := ^clock\|^clk_axi\|^port\|^reference\|^stage_\|^check_
check-clocks:
	$(call check_run,clocks,$(call clocks_env,clocks) CHECK_STAGE_CSV=$(CLOCKS_STAGE_CSV) $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES))

# Four buffers ahead of a port register's clock pin: over the limit
check-clocks-bad:
	$(call check_bad,clocks_bad,$(call clocks_env,clocks_bad) CHECK_EDIT=tests/cases/clock_port_register_late.tcl \
	    $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES)\|rror,outside their limit)

# One buffer ahead of a port register's clock pin: over the target
check-clocks-target-bad:
	$(call check_bad,clocks_target_bad,$(call clocks_env,clocks_target_bad) CHECK_EDIT=tests/cases/clock_port_register_buffer.tcl \
	    $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES)\|rror,^clock_target .*port registers over)

# Two buffers ahead of a register's clock pin that no port reaches: clk_core's skew over its bounds
check-clocks-skew-bad:
	$(call check_bad,clocks_skew_bad,$(call clocks_env,clocks_skew_bad) CHECK_EDIT=tests/cases/clock_register_late.tcl \
	    $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES)\|rror,^clock_target .*clk_core skew .* over)

# The stream's input budgets counted from the latest register of clk_core
check-clocks-reference-bad:
	$(call check_bad,clocks_reference_bad,$(call clocks_env,clocks_reference_bad) CHECK_SDC=tests/cases/clock_reference_late.sdc \
	    $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES)\|rror,^reference clk_core .*over 1 ps)

# The ECO stage's figure at one port register 2.5 ps later than it printed
check-clocks-agreement-bad:
	@mkdir -p $(CHECKS)/clocks_agreement_bad
	awk -F, -v OFS=, 'NR == 2 { $$5 = $$5 + 2.5 } { print }' $(CLOCKS_STAGE_CSV) > $(CHECKS)/clocks_agreement_bad/stage.csv
	$(call check_bad,clocks_agreement_bad,$(call clocks_env,clocks_agreement_bad) CHECK_STAGE_CSV=$(CHECKS)/clocks_agreement_bad/stage.csv \
	    $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES)\|rror,^stage_agreement: .* [1-9][0-9]* over 1 ps)

# A functional flop with its clock pin tied low like a spare flop's, then with it left open
check-clocks-flop-out-bad:
	$(call check_bad,clocks_flop_tied_bad,$(call clocks_env,clocks_flop_tied_bad) CHECK_EDIT=tests/cases/clock_flop_tied.tcl \
	    $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES)\|rror\|changes nothing,without a rising clock arrival)
	$(call check_bad,clocks_flop_unclocked_bad,$(call clocks_env,clocks_flop_unclocked_bad) CHECK_EDIT=tests/cases/clock_flop_unclocked.tcl \
	    $(PNR) scripts/check_clocks.tcl,$(CLOCKS_LINES)\|rror\|changes nothing,without a rising clock arrival)

# Equivalence of the final netlist with the RTL
check-equivalence:
	$(call check_run,equivalence,$(EQUIV_ENV) python3 scripts/check_equivalence.py --design $(DESIGN_JSON) --synthesized $(SYNTH_NETLIST) --final $(FINAL_NETLIST) \
	    --out $(CHECKS)/equivalence,^netlist\|^equivalence\|^check_)

check-equivalence-bad:
	$(call check_bad,equivalence_bad,$(EQUIV_ENV) python3 scripts/check_equivalence.py --design $(DESIGN_JSON) --synthesized $(SYNTH_NETLIST) --final $(FINAL_NETLIST) \
	    --edit tests/cases/equivalence_gate_changed.sed --out $(CHECKS)/equivalence_bad,^netlist\|^equivalence\|^check_\|changes nothing,^equivalence layout: .*not proved, exit 1 )

# Slice registers of the routed database
check-slices-final:
	$(call check_run,slices_final,CHECK_DB=$(FINAL_DB) $(PNR) scripts/check_slices.tcl,^outside\|^check_)

check-slices-final-bad:
	$(call check_bad,slices_final_bad,CHECK_DB=$(FINAL_DB) CHECK_EDIT=tests/cases/slice_register_moved.tcl \
	    $(PNR) scripts/check_slices.tcl,^outside\|^check_\|rror, [1-9][0-9]* outside their slice)

# Hold buffers of the routed database against the release's counts, from make hold-report
check-hold-buffers: $(HOLD_REPORT_RULE)
	$(call check_run,hold_buffers,python3 scripts/check_hold_buffers.py --report $(HOLD_REPORT) \
	    --out $(CHECKS)/hold_buffers,^hold_buffers\|^check_)

check-hold-buffers-bad: $(HOLD_REPORT_RULE)
	$(call check_bad,hold_buffers_bad,python3 scripts/check_hold_buffers.py --report $(HOLD_REPORT) \
	    --edit tests/cases/hold_buffers_over.sed --out $(CHECKS)/hold_buffers_bad,^hold_buffers\|^check_\|changes nothing,^hold_buffers design: .*FAIL)

# Hand-off views against the routed block: the abstract against the layout and the floorplan's pin
# edges, and each corner's timing model, its clock pins' limits included, against flat timing at that
# corner. Views older than their inputs are made again first.
VIEWS_CHECK := $(CHECKS)/views
VIEWS_ENV = TIMER="$(PNR)" FLOW_BUILD=$(dir $(FINAL_DB))

# The views are written at 1,500 MHz, whose minimum period covers both grades, so they are held to that
# grade's limits.
VIEWS_LIMITS := signoff/balsas_mod_1500.limits.toml
check-views check-views-bad: CHECK_LOGS := $(VIEWS_CHECK)/logs

check-views: $(VIEWS_RULE)
	$(call check_run,views,$(VIEWS_ENV) python3 scripts/check_views.py --views $(VIEWS) --def $(FINAL_DEF) --limits $(VIEWS_LIMITS) \
	    --out $(VIEWS_CHECK)/views,^limits\|^lef\|^liberty\|^timing\|^check_views)

check-views-bad: $(VIEWS_RULE)
	$(call check_bad,views_bad_lef,$(VIEWS_ENV) python3 scripts/check_views.py --views $(VIEWS) --def $(FINAL_DEF) --limits $(VIEWS_LIMITS) \
	    --lef-edit tests/cases/views_pin_moved.sed --out $(VIEWS_CHECK)/bad_lef,FAIL\|^lef pin\|changes nothing,^lef pin sample_valid: .*not on the notch south edge)
	$(call check_bad,views_bad_liberty,$(VIEWS_ENV) python3 scripts/check_views.py --views $(VIEWS) --def $(FINAL_DEF) --limits $(VIEWS_LIMITS) \
	    --liberty-edit tests/cases/views_arc_changed.sed --out $(VIEWS_CHECK)/bad_liberty,FAIL\|changes nothing,s_axis_tvalid (rise) is .* off its flat figure: FAIL)
	$(call check_bad,views_bad_pulse,$(VIEWS_ENV) python3 scripts/check_views.py --views $(VIEWS) --def $(FINAL_DEF) --limits $(VIEWS_LIMITS) \
	    --liberty-edit tests/cases/views_pulse_narrowed.sed --out $(VIEWS_CHECK)/bad_pulse,FAIL\|changes nothing,clk_core min_pulse_width_low 20.00 ps.*: FAIL$$)

# Used spares left tied
# Each check runs on the final database, whose spares are all tied, with a list that names one spare
# flop and one spare buffer of group g19 as used. A run is caught only when the check names a listed
# spare as unused, so that a crash or a missing file does not count. A database without spare groups
# fails every run for another cause.
USED_TIED_CASE := tests/cases/spares_used_tied.csv
OWN_CHECKS_USED_BAD := check-scan-used-tied-bad check-floorplan-used-tied-bad check-clocks-used-tied-bad \
    check-vt-used-tied-bad

.PHONY: own-checks-used-bad $(OWN_CHECKS_USED_BAD)

own-checks-used-bad:
	@missed=""; for check in $(OWN_CHECKS_USED_BAD); do \
	    echo "== $$check"; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk $$check || missed="$$missed $$check"; \
	done; \
	if [ -n "$$missed" ]; then echo "own-checks-used-bad: passed a bad input:$$missed"; exit 1; fi; \
	echo "own-checks-used-bad: every check failed on its bad input"

define check_used_bad
	@mkdir -p $(CHECK_LOGS)
	@if timeout $(CHECK_SECONDS) env $(2) > $(CHECK_LOGS)/$(1).log 2>&1; then grep -h "$(3)" $(CHECK_LOGS)/$(1).log; \
	    echo "$(1): the check passed spares that are still tied"; exit 1; fi; \
	    if ! grep -h "$(4)" $(CHECK_LOGS)/$(1).log; then grep -h "$(3)" $(CHECK_LOGS)/$(1).log; \
	    echo "$(1): the check failed for another cause"; exit 1; fi
endef

check-scan-used-tied-bad:
	$(call check_used_bad,scan_used_tied_bad,$(SIMULATION_ENV) python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) \
	    --used $(USED_TIED_CASE) --out $(CHECKS)/scan_used_tied_bad,^scan_\|broken\|^shift\|^check_scan,^scan_used_spares .*in no chain)

check-floorplan-used-tied-bad:
	$(call check_used_bad,floorplan_used_tied_bad,CHECK_DB=$(FINAL_DB) USED_SPARES=$(USED_TIED_CASE) \
	    $(PNR) scripts/check_floorplan.tcl,^FAIL\|^check_\|rror,^FAIL scan_used_spares: .*in no chain)

check-clocks-used-tied-bad:
	$(call check_used_bad,clocks_used_tied_bad,$(call clocks_env,clocks_used_tied_bad) USED_SPARES=$(USED_TIED_CASE) \
	    $(PNR) scripts/check_clocks.tcl,^clock\|^check_\|rror,^clock_used_spares .*without a clock arrival)

check-vt-used-tied-bad:
	$(call check_used_bad,vt_used_tied_bad,CHECK_DB=$(FINAL_DB) USED_SPARES=$(USED_TIED_CASE) \
	    $(PNR) scripts/check_vt.tcl,^cells\|^slvt\|^check_\|rror,^cells_used_spares .*drives nothing)

endif
