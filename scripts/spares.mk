# Spare groups in the base, placed after global placement and repair, before detailed placement

# Sites
# A staggered grid over the placed cells, rows 22 um apart and sites 44 um apart along a row, at half
# the pitch around the register port, the assembler and the scrambler. Only the sites that some cell
# needs are kept, 1 um inside the reach that the spare report holds the groups' centres to (25 um, and
# 12.5 um in the zone, along x plus y), because a group's centre ends up near its site but not on it.
SPARE_PITCH := 22
SPARE_SITE_REACH := 24
SPARE_ZONE_SITE_REACH := 12
SPARE_ZONE := u_regs u_assembler u_scrambler
SPARE_GROUPS := 40
SPARE_SITES = $(FLOW)/spare_sites.txt

SPARES_INPUTS := scripts/spare_sites.py
SPARES_SETTINGS := groups $(SPARE_GROUPS) pitch $(SPARE_PITCH) reach $(SPARE_SITE_REACH) $(SPARE_ZONE_SITE_REACH) zone $(SPARE_ZONE)
SPARES_PREREQUISITES = $(SPARE_SITES)

$(SPARE_SITES): $(STAMPS)/11_spares $(FLOW)/11_repair.odb
	python3 scripts/spare_sites.py --def $(FLOW)/11_repair.def --pitch $(SPARE_PITCH) --reach $(SPARE_SITE_REACH) \
	    --zone-reach $(SPARE_ZONE_SITE_REACH) --zone $(SPARE_ZONE) --groups $(SPARE_GROUPS) --out $@

$(FLOW)/11_spares.odb: export SPARES_SITES = $(SPARE_SITES)

# Cells of the released patches
# Release 1.2's patch as derived, and release 1.4's as mapped onto the spares of release 1.3, each cell
# with the registers and ports nearest to it, by RTL name. Both come from the rebuild of release 1.4 (make
# release-rebuild), since the mainline no longer builds their stages. This writes the committed file
# again.
SPARE_PATCH_CELLS := tests/cases/spare_patch_cells.txt
SPARE_PATCH_RELEASE := build/releases/1.4/build
.PHONY: spare-patch-cells
spare-patch-cells:
	python3 scripts/spare_patch_cells.py \
	    --patch 1.2 $(SPARE_PATCH_RELEASE)/eco/patch/patch.json $(SPARE_PATCH_RELEASE)/eco/flow/final.v \
	    --mapped 1.4 $(SPARE_PATCH_RELEASE)/toggle/flow/reports/spares_used.csv $(SPARE_PATCH_RELEASE)/toggle/flow/final.v \
	        $(SPARE_PATCH_RELEASE)/toggle/synth/balsas_mod.v $(SPARE_PATCH_RELEASE)/eco/flow/final.v \
	    --out $(SPARE_PATCH_CELLS)

# Spare report and sizing test
# Each patch cell must find a distinct unused spare of its function, at the same or a larger drive,
# within 40 um along x plus y of where the registers that it connects stand in this layout.
SPARE_REACH := 25
SPARE_ZONE_LIMIT := 12.5
SPARE_SIZING_REACH := 40
# Reach is measured on the final layout, where a later metal-only change connects. A zone cell that
# stands beyond the zone's reach there is listed in flow/spares_beyond.csv with the reason that no
# change would put a spare to use at its place, and the report fails on a listed cell that stands
# within the reach or is no placed zone cell.
SPARE_BEYOND := flow/spares_beyond.csv
SPARE_REPORT_COMMAND = python3 scripts/spare_report.py --def $(FLOW)/final.def --beyond $(SPARE_BEYOND) \
    --patch-cells $(SPARE_PATCH_CELLS) \
    --reach $(SPARE_REACH) --zone $(SPARE_ZONE) --zone-limit $(SPARE_ZONE_LIMIT) --sizing-reach $(SPARE_SIZING_REACH)

.PHONY: spare-report spare-report-bad
spare-report: $(FLOW)/final.def $(SPARE_BEYOND) $(SPARE_PATCH_CELLS)
	@mkdir -p $(FLOW)/reports/spares
	$(SPARE_REPORT_COMMAND) --out $(FLOW)/reports/spares > $(FLOW)/logs/spare_report.log 2>&1 || \
	    (cat $(FLOW)/logs/spare_report.log; exit 1)
	grep -h "^PASS\|^FAIL\|^spare_report:" $(FLOW)/logs/spare_report.log

# The same with every spare flop left out of the list, which must fail the sizing test and nothing else
spare-report-bad: $(FLOW)/final.def $(SPARE_BEYOND) $(SPARE_PATCH_CELLS)
	@mkdir -p $(FLOW)/reports/spares_bad
	@if $(SPARE_REPORT_COMMAND) --drop-kind sdfh --out $(FLOW)/reports/spares_bad > $(FLOW)/logs/spare_report_bad.log 2>&1; then \
	    cat $(FLOW)/logs/spare_report_bad.log; echo "spare-report-bad: the list without spare flops passed"; exit 1; fi
	@if ! grep -q "^FAIL sizing:.*spare list edited: [0-9]* sdfh spares* dropped" $(FLOW)/logs/spare_report_bad.log || \
	    ! grep -q "^spare_report: FAIL: sizing (" $(FLOW)/logs/spare_report_bad.log; then \
	    cat $(FLOW)/logs/spare_report_bad.log; echo "spare-report-bad: the report failed for another cause"; exit 1; fi
	grep -h "^FAIL sizing\|^spare_report:" $(FLOW)/logs/spare_report_bad.log

# The same with a list that names a zone cell standing within the zone's reach, which must fail the
# zone item
.PHONY: spare-report-listed-bad
spare-report-listed-bad: $(FLOW)/final.def $(SPARE_PATCH_CELLS)
	@mkdir -p $(FLOW)/reports/spares_listed_bad
	@if python3 scripts/spare_report.py --def $(FLOW)/final.def --beyond tests/cases/spares_beyond_within.csv \
	    --patch-cells $(SPARE_PATCH_CELLS) --reach $(SPARE_REACH) --zone $(SPARE_ZONE) --zone-limit $(SPARE_ZONE_LIMIT) \
	    --sizing-reach $(SPARE_SIZING_REACH) --out $(FLOW)/reports/spares_listed_bad > $(FLOW)/logs/spare_report_listed_bad.log 2>&1; then \
	    cat $(FLOW)/logs/spare_report_listed_bad.log; echo "spare-report-listed-bad: the list with a cell within reach passed"; exit 1; fi
	@if ! grep -q "is listed as beyond the reach, but stands" $(FLOW)/logs/spare_report_listed_bad.log; then \
	    cat $(FLOW)/logs/spare_report_listed_bad.log; echo "spare-report-listed-bad: the report failed for another cause"; exit 1; fi
	grep -h "^FAIL zones\|listed as beyond\|^spare_report:" $(FLOW)/logs/spare_report_listed_bad.log
