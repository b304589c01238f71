# DRC markers of a release against the release before it

DRC_MARKERS_BASE ?= build/signoff/eco_full/drc
DRC_MARKERS_NEW ?= build/signoff/spares_full/drc
DRC_MARKERS_DEF ?= build/spares/flow/final.def
DRC_MARKERS_OUT ?= build/drc_markers

# Files of instance or net names replace the default spare_* patterns, for a release that reroutes
# nets of its own.
DRC_MARKERS_INSTANCES ?=
DRC_MARKERS_NETS ?=
DRC_MARKERS_COMMAND = python3 scripts/drc_markers.py --base $(DRC_MARKERS_BASE) --def $(DRC_MARKERS_DEF) \
    $(if $(DRC_MARKERS_INSTANCES),--instances $(DRC_MARKERS_INSTANCES)) $(if $(DRC_MARKERS_NETS),--nets $(DRC_MARKERS_NETS))

# The targets read the sign-off folders and the DEF as they stand and name no prerequisites, so that
# asking for the report never starts a rebuild of a released database.
.PHONY: drc-markers-spares drc-markers-bad
drc-markers-spares:
	@mkdir -p $(DRC_MARKERS_OUT)/spares
	$(DRC_MARKERS_COMMAND) --new $(DRC_MARKERS_NEW) --out $(DRC_MARKERS_OUT)/spares

# The new folder again, with its first window report cut in half, which must fail on that report.
# A failure for any other cause, such as a missing folder, does not count.
DRC_MARKERS_BAD := $(DRC_MARKERS_OUT)/bad
drc-markers-bad:
	rm -rf $(DRC_MARKERS_BAD)
	mkdir -p $(DRC_MARKERS_BAD)/drc
	test -f $(DRC_MARKERS_NEW)/window0.lyrdb
	for path in $(abspath $(DRC_MARKERS_NEW))/window*.lyrdb $(abspath $(DRC_MARKERS_NEW))/violations.txt; do \
	    test -e $$path && ln -s $$path $(DRC_MARKERS_BAD)/drc/ || exit 1; done
	rm $(DRC_MARKERS_BAD)/drc/window0.lyrdb
	head -c $$(( $$(stat -c %s $(DRC_MARKERS_NEW)/window0.lyrdb) / 2 )) $(DRC_MARKERS_NEW)/window0.lyrdb \
	    > $(DRC_MARKERS_BAD)/drc/window0.lyrdb
	@if $(DRC_MARKERS_COMMAND) --new $(DRC_MARKERS_BAD)/drc > $(DRC_MARKERS_BAD)/drc_markers.log 2>&1; then \
	    cat $(DRC_MARKERS_BAD)/drc_markers.log; echo "drc-markers-bad: the truncated report passed"; exit 1; fi
	@if ! grep -q "^FAIL lyrdb: cannot read $(DRC_MARKERS_BAD)/drc/window0.lyrdb" $(DRC_MARKERS_BAD)/drc_markers.log; then \
	    cat $(DRC_MARKERS_BAD)/drc_markers.log; echo "drc-markers-bad: failed, but not on the truncated report"; exit 1; fi
	grep -h "^FAIL\|^drc_markers: FAIL" $(DRC_MARKERS_BAD)/drc_markers.log

# Release 1.4 against release 1.3, placed on the used spares and the changed nets' wires
.PHONY: drc-markers-toggle
drc-markers-toggle:
	@mkdir -p $(DRC_MARKERS_OUT)/toggle
	tail -n +2 build/toggle/flow/reports/spares_used.csv | cut -d, -f1 > $(DRC_MARKERS_OUT)/toggle/instances.txt
	python3 scripts/drc_markers.py --base build/signoff/spares_full/drc --new build/signoff/toggle_full/drc \
	    --def build/toggle/flow/final.def --instances $(DRC_MARKERS_OUT)/toggle/instances.txt \
	    --nets build/toggle/flow/reports/changed_nets.txt --out $(DRC_MARKERS_OUT)/toggle
