# Release 1.4: the project's own checks on the toggle's database, with the stage's list of used spares

# The read guard lets make be given this file with -f as well as through eco/toggle.mk
ifndef toggle_checks_read
toggle_checks_read := 1

TOGGLE_CHECKS := $(TOGGLE)/checks
TOGGLE_VIEWS ?= $(TOGGLE)/views
TOGGLE_HOLD_REPORT ?= $(TOGGLE_FLOW)/reports/sram_hold.txt

# Files that the stage's own rules make before the checks: the hold-buffer report and the views
TOGGLE_HOLD_REPORT_RULE ?= $(TOGGLE_HOLD_REPORT)
TOGGLE_VIEWS_RULE ?= $(TOGGLE_VIEWS)/balsas_mod.lef

# Release 1.3's checks, on the 1.4 patched RTL and netlist and on the 1.4 layout. The scan, floorplan,
# clock and SLVT checks hold every spare in the stage's list as a functional cell.
TOGGLE_CHECK_SETTINGS = SYNTH_NETLIST=$(TOGGLE_NETLIST) FINAL_NETLIST=$(TOGGLE_FLOW)/final.v FINAL_DB=$(TOGGLE_FLOW)/final.odb \
    FINAL_DEF=$(TOGGLE_FLOW)/final.def CHECKS=$(TOGGLE_CHECKS) DESIGN_JSON=$(TOGGLE_SRC)/design.json \
    HOLD_REPORT=$(TOGGLE_HOLD_REPORT) HOLD_REPORT_RULE= VIEWS=$(TOGGLE_VIEWS) VIEWS_CHECK=$(TOGGLE)/views_check VIEWS_RULE= \
    USED_SPARES=$(TOGGLE_USED)
TOGGLE_CHECK_INPUTS = $(TOGGLE_HOLD_REPORT_RULE) $(TOGGLE_VIEWS_RULE) $(TOGGLE_NETLIST) $(TOGGLE_SRC)/design.json \
    $(TOGGLE_FLOW)/final.def $(TOGGLE_USED)

.PHONY: toggle-own-checks toggle-own-checks-bad toggle-check-floorplan toggle-check-floorplan-bad \
    toggle-spare-report toggle-spare-report-bad

toggle-own-checks: $(TOGGLE_CHECK_INPUTS)
	status=0; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk own-checks $(TOGGLE_CHECK_SETTINGS) || status=1; \
	    $(MAKE) --no-print-directory toggle-check-floorplan || status=1; \
	    $(MAKE) --no-print-directory toggle-spare-report || status=1; exit $$status

# The bad inputs of release 1.3 on the 1.4 settings, then each list check with spares listed as used
# that are still tied, and the stage, cases and bench of release 1.4 on theirs
toggle-own-checks-bad: $(TOGGLE_CHECK_INPUTS)
	status=0; $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk own-checks-bad $(TOGGLE_CHECK_SETTINGS) || status=1; \
	    $(MAKE) --no-print-directory toggle-check-floorplan-bad || status=1; \
	    $(MAKE) --no-print-directory toggle-spare-report-bad || status=1; \
	    $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk own-checks-used-bad $(TOGGLE_TIED_SETTINGS) || status=1; \
	    $(MAKE) --no-print-directory toggle-hold-bad toggle-cases-bad toggle-bench-bad || status=1; \
	    exit $$status

# Floorplan and scan chains
# The check runs on the final database. The stage moves no cell and keeps the fill, and the check
# leaves fill out of the area that it counts.
toggle-check-floorplan: $(TOGGLE_FLOW)/final.def $(TOGGLE_USED)
	@mkdir -p $(TOGGLE_CHECKS)/logs
	CHECK_DB=$(TOGGLE_FLOW)/final.odb USED_SPARES=$(TOGGLE_USED) $(PNR) scripts/check_floorplan.tcl \
	    > $(TOGGLE_CHECKS)/logs/floorplan.log 2>&1; status=$$?; \
	    grep -h "^PASS\|^FAIL\|^lane\|^check_" $(TOGGLE_CHECKS)/logs/floorplan.log; exit $$status

toggle-check-floorplan-bad: $(TOGGLE_FLOW)/final.def $(TOGGLE_USED)
	@mkdir -p $(TOGGLE_CHECKS)/logs
	! CHECK_DB=$(TOGGLE_FLOW)/final.odb USED_SPARES=$(TOGGLE_USED) CHECK_EDIT=tests/cases/floorplan_faults.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $(TOGGLE_CHECKS)/logs/floorplan_bad.log 2>&1
	grep -h "^FAIL" $(TOGGLE_CHECKS)/logs/floorplan_bad.log
	! CHECK_DB=$(TOGGLE_FLOW)/final.odb USED_SPARES=$(TOGGLE_USED) CHECK_EDIT=tests/cases/floorplan_flop_bypassed.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $(TOGGLE_CHECKS)/logs/floorplan_flop_bad.log 2>&1
	grep -h "^FAIL scan_chains" $(TOGGLE_CHECKS)/logs/floorplan_flop_bad.log

# Spare report
# Used and unused spares by group and kind, and the hand-off list without the used ones. The sizing
# test maps release 1.2's patch onto the spares that are still free.
TOGGLE_REPORT := $(TOGGLE_CHECKS)/spare_report
TOGGLE_SPARE_REPORT_COMMAND = python3 scripts/spare_report.py --def $(TOGGLE_FLOW)/final.def --start $(ECO_FLOW)/final.def \
    --patch $(ECO_PATCH)/patch.json --reach $(SPARE_REACH) --zone-limit $(SPARE_ZONE_LIMIT) \
    --sizing-reach $(SPARE_SIZING_REACH) --used $(TOGGLE_USED)

toggle-spare-report: $(TOGGLE_FLOW)/final.def $(TOGGLE_USED) $(ECO_FLOW)/final.def $(ECO_PATCH)/patch.json
	@mkdir -p $(TOGGLE_REPORT)
	$(TOGGLE_SPARE_REPORT_COMMAND) --out $(TOGGLE_REPORT) > $(TOGGLE_REPORT)/spare_report.log 2>&1; status=$$?; \
	    grep -h "^PASS\|^FAIL\|^spare_report:" $(TOGGLE_REPORT)/spare_report.log; exit $$status

# The 1.4 report without its spare flops must fail the sizing test. Then release 1.3's layout, whose
# spares are all still tied, with a list that names two of them as used and with a list that names a
# spare that does not exist. Each counts as caught only on its own failure line.
TOGGLE_TIED_REPORT_COMMAND = python3 scripts/spare_report.py --def $(SPARES_FLOW)/final.def --start $(ECO_FLOW)/final.def \
    --patch $(ECO_PATCH)/patch.json --reach $(SPARE_REACH) --zone-limit $(SPARE_ZONE_LIMIT) \
    --sizing-reach $(SPARE_SIZING_REACH)

toggle-spare-report-bad: $(TOGGLE_FLOW)/final.def $(TOGGLE_USED) $(SPARES_FLOW)/final.def $(ECO_FLOW)/final.def $(ECO_PATCH)/patch.json
	@mkdir -p $(TOGGLE_REPORT)_bad $(TOGGLE_REPORT)_tied $(TOGGLE_REPORT)_unknown
	@if $(TOGGLE_SPARE_REPORT_COMMAND) --drop-kind sdfh --out $(TOGGLE_REPORT)_bad > $(TOGGLE_REPORT)_bad/spare_report.log 2>&1; then \
	    cat $(TOGGLE_REPORT)_bad/spare_report.log; echo "toggle-spare-report-bad: the list without spare flops passed"; exit 1; fi
	@if ! grep -h "^FAIL sizing:.*spare list edited: [0-9]* sdfh spares* dropped" $(TOGGLE_REPORT)_bad/spare_report.log; then \
	    cat $(TOGGLE_REPORT)_bad/spare_report.log; echo "toggle-spare-report-bad: the sizing test did not fail on the edited list"; exit 1; fi
	@if $(TOGGLE_TIED_REPORT_COMMAND) --used $(USED_TIED_CASE) --out $(TOGGLE_REPORT)_tied > $(TOGGLE_REPORT)_tied/spare_report.log 2>&1; then \
	    cat $(TOGGLE_REPORT)_tied/spare_report.log; echo "toggle-spare-report-bad: spares listed as used but still tied passed"; exit 1; fi
	@if ! grep -h "^FAIL used:.*driving nothing" $(TOGGLE_REPORT)_tied/spare_report.log; then \
	    cat $(TOGGLE_REPORT)_tied/spare_report.log; echo "toggle-spare-report-bad: the tied spares were not found"; exit 1; fi
	@if $(TOGGLE_TIED_REPORT_COMMAND) --used $(USED_UNKNOWN_CASE) --out $(TOGGLE_REPORT)_unknown > $(TOGGLE_REPORT)_unknown/spare_report.log 2>&1; then \
	    cat $(TOGGLE_REPORT)_unknown/spare_report.log; echo "toggle-spare-report-bad: a list with an unknown spare passed"; exit 1; fi
	@if ! grep -h "^FAIL used:.*matching no spare" $(TOGGLE_REPORT)_unknown/spare_report.log; then \
	    cat $(TOGGLE_REPORT)_unknown/spare_report.log; echo "toggle-spare-report-bad: the unknown spare was not found"; exit 1; fi

# Release 1.3's database and netlist for the checks' own tied-spare cases (scripts/checks.mk)
USED_UNKNOWN_CASE := tests/cases/spares_used_unknown.csv
TOGGLE_TIED_SETTINGS = SYNTH_NETLIST=$(ECO_NETLIST) FINAL_NETLIST=$(SPARES_FLOW)/final.v FINAL_DB=$(SPARES_FLOW)/final.odb \
    FINAL_DEF=$(SPARES_FLOW)/final.def CHECKS=$(TOGGLE)/checks_used_bad DESIGN_JSON=$(ECO_SRC)/design.json

endif
