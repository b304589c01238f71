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
SPARE_SITES = $(FLOW)/spare_sites.txt

SPARES_INPUTS := scripts/spare_sites.py
SPARES_SETTINGS := pitch $(SPARE_PITCH) reach $(SPARE_SITE_REACH) $(SPARE_ZONE_SITE_REACH) zone $(SPARE_ZONE)
SPARES_PREREQUISITES = $(SPARE_SITES)

$(SPARE_SITES): $(STAMPS)/11_spares $(FLOW)/11_repair.odb
	python3 scripts/spare_sites.py --def $(FLOW)/11_repair.def --pitch $(SPARE_PITCH) --reach $(SPARE_SITE_REACH) \
	    --zone-reach $(SPARE_ZONE_SITE_REACH) --zone $(SPARE_ZONE) --out $@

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
