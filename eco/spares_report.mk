# Spare report and sizing test of release 1.3

SPARE_REACH ?= 25
SPARE_ZONE_LIMIT ?= 12.5
SPARE_SIZING_REACH ?= 40
SPARE_REPORT_COMMAND = python3 scripts/spare_report.py --def $(SPARES_FLOW)/final.def --start $(ECO_FLOW)/final.def \
    --patch $(ECO_PATCH)/patch.json --reach $(SPARE_REACH) --zone-limit $(SPARE_ZONE_LIMIT) \
    --sizing-reach $(SPARE_SIZING_REACH)

.PHONY: spare-report spare-report-bad
spare-report: $(SPARES_FLOW)/final.def $(ECO_FLOW)/final.def $(ECO_PATCH)/patch.json
	@mkdir -p $(SPARES)/report
	$(SPARE_REPORT_COMMAND) --out $(SPARES)/report > $(SPARES)/report/spare_report.log 2>&1 || (cat $(SPARES)/report/spare_report.log; exit 1)
	grep -h "^PASS\|^FAIL\|^spare_report:" $(SPARES)/report/spare_report.log

# The same with every spare flop taken out of the list, which must fail the sizing test. A failure
# for any other cause, such as a crash or a missing file, does not count.
spare-report-bad: $(SPARES_FLOW)/final.def $(ECO_FLOW)/final.def $(ECO_PATCH)/patch.json
	@mkdir -p $(SPARES)/report_bad
	@if $(SPARE_REPORT_COMMAND) --drop-kind sdfh --out $(SPARES)/report_bad > $(SPARES)/report_bad/spare_report.log 2>&1; then \
	    cat $(SPARES)/report_bad/spare_report.log; echo "spare-report-bad: the list without spare flops passed"; exit 1; fi
	@if ! grep -q "^FAIL sizing:.*spare list edited: [0-9]* sdfh spares* dropped" $(SPARES)/report_bad/spare_report.log; then \
	    cat $(SPARES)/report_bad/spare_report.log; echo "spare-report-bad: the sizing test did not fail on the edited list"; exit 1; fi
	grep -h "^FAIL sizing\|^spare_report:" $(SPARES)/report_bad/spare_report.log
