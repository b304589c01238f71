# Testbench cases of release 1.4, written again from the patched model

# These read ID, or read STATUS after a marked pair, so the copy's generator writes them in the copy.
# Every other case stays as release 1.2 has it.
TOGGLE_CASE_NAMES := axi_reset coef core_reset frames marker restart spectrum spectrum_sustained workload

# Files of those that differ from release 1.2: every command file, and the pairs, CRCs and marks of
# the runs that the toggle's tests lengthen (a third run in core_reset, a first run of dummy frames in
# restart, a second superframe in spectrum_sustained). The other files of these cases must not change.
TOGGLE_CHANGED := $(addsuffix .cmd.hex,$(TOGGLE_CASE_NAMES)) core_reset.pairs.hex restart.pairs.hex \
    spectrum_sustained.crc.hex spectrum_sustained.marks.hex

TOGGLE_WRITE_CASES = python3 $(TOGGLE_SRC)/model/make_cases.py --out $(TOGGLE_SRC)/tests/cases --only $(TOGGLE_CASE_NAMES)

TOGGLE_CASES := $(TOGGLE)/cases
TOGGLE_CASES_COPY = $(TOGGLE_SRC)/tests/cases
ECO_CASES_COPY := $(ECO_SRC)/tests/cases

.PHONY: toggle-cases toggle-cases-bad

# The copy's generator writes every case into a scratch folder. Each file written must equal the
# copy's own case file, and each case file of release 1.2's copy must equal the file written, except
# the files listed above, which must differ. A file missing on either side fails.
toggle-cases: $(TOGGLE_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf $(TOGGLE_CASES)
	mkdir -p $(TOGGLE_CASES)
	python3 $(TOGGLE_SRC)/model/make_cases.py --out $(TOGGLE_CASES)
	@failed=0; \
	echo "Written against the patched copy ($(TOGGLE_CASES_COPY))"; \
	for written in $(TOGGLE_CASES)/*.hex; do \
	    name=$$(basename $$written); \
	    if [ ! -f $(TOGGLE_CASES_COPY)/$$name ]; then \
	        echo "  FAIL    $$name is missing from the copy"; failed=1; \
	    elif cmp -s $$written $(TOGGLE_CASES_COPY)/$$name; then \
	        echo "  equal   $$name"; \
	    else \
	        echo "  FAIL    $$name differs"; failed=1; \
	    fi; \
	done; \
	for kept in $(TOGGLE_CASES_COPY)/*.hex; do \
	    name=$$(basename $$kept); \
	    if [ ! -f $(TOGGLE_CASES)/$$name ]; then echo "  FAIL    $$name was not written"; failed=1; fi; \
	done; \
	echo "Release 1.2 ($(ECO_CASES_COPY)) against the files written"; \
	for earlier in $(ECO_CASES_COPY)/*.hex; do \
	    name=$$(basename $$earlier); \
	    changed=0; \
	    for listed in $(TOGGLE_CHANGED); do \
	        if [ "$$name" = "$$listed" ]; then changed=1; fi; \
	    done; \
	    if [ ! -f $(TOGGLE_CASES)/$$name ]; then \
	        echo "  FAIL    $$name was not written"; failed=1; \
	    elif cmp -s $$earlier $(TOGGLE_CASES)/$$name; then \
	        if [ $$changed = 1 ]; then echo "  FAIL    $$name is unchanged"; failed=1; \
	        else echo "  equal   $$name"; fi; \
	    elif [ $$changed = 1 ]; then \
	        echo "  differs $$name (release 1.4)"; \
	    else \
	        echo "  FAIL    $$name differs"; failed=1; \
	    fi; \
	done; \
	for written in $(TOGGLE_CASES)/*.hex; do \
	    name=$$(basename $$written); \
	    if [ ! -f $(ECO_CASES_COPY)/$$name ]; then echo "  FAIL    $$name is missing from release 1.2"; failed=1; fi; \
	done; \
	for listed in $(TOGGLE_CHANGED); do \
	    if [ ! -f $(ECO_CASES_COPY)/$$listed ]; then echo "  FAIL    $$listed is missing from release 1.2"; failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "toggle-cases: FAIL"; exit 1; fi; \
	echo "toggle-cases: PASS"

# The same against a copy of the patched cases with one byte of a kept file changed, which must fail
# on that file
TOGGLE_CASES_BAD := $(TOGGLE)/cases_bad
toggle-cases-bad: $(TOGGLE_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf $(TOGGLE_CASES_BAD)
	cp -r $(TOGGLE_SRC)/tests/cases $(TOGGLE_CASES_BAD)
	sed -i '3s/^0/1/;t;3s/^./0/' $(TOGGLE_CASES_BAD)/steps.pairs.hex
	cmp -l $(TOGGLE_SRC)/tests/cases/steps.pairs.hex $(TOGGLE_CASES_BAD)/steps.pairs.hex | wc -l | grep -qx 1
	@if $(MAKE) --no-print-directory toggle-cases TOGGLE_CASES_COPY=$(TOGGLE_CASES_BAD) > $(TOGGLE)/cases_bad.log 2>&1; then \
	    tail -3 $(TOGGLE)/cases_bad.log; echo "toggle-cases-bad: the edited copy passed"; exit 1; fi
	@grep "FAIL" $(TOGGLE)/cases_bad.log
	@grep -q "FAIL    steps.pairs.hex differs" $(TOGGLE)/cases_bad.log || \
	    (echo "toggle-cases-bad: failed, but not on the edited file"; exit 1)

# Bench of release 1.4 on release 1.2's RTL
# A scratch copy holds release 1.2's RTL with the patched bench and cases, and sign-off's bench check
# runs it with its design.json. Every run written again above must fail on a read of ID or STATUS, and
# every other run must pass.
TOGGLE_BENCH_BAD ?= $(TOGGLE)/bench_bad
TOGGLE_BENCH_BAD_OUT ?= build/signoff/toggle_bench_bad
TOGGLE_BENCH_BAD_RTL ?= $(ECO_SRC)/rtl
.PHONY: toggle-bench-bad

toggle-bench-bad: $(TOGGLE_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf $(TOGGLE_BENCH_BAD)
	mkdir -p $(TOGGLE_BENCH_BAD)
	cp -r $(TOGGLE_BENCH_BAD_RTL) $(TOGGLE_SRC)/model $(TOGGLE_SRC)/tests $(TOGGLE_BENCH_BAD)/
	sed 's#"$(TOGGLE_SRC)/#"$(TOGGLE_BENCH_BAD)/#' $(TOGGLE_SRC)/design.json > $(TOGGLE_BENCH_BAD)/design.json
	sed -i 's#"$(TOGGLE_SRC)/tests/cases/#"$(TOGGLE_BENCH_BAD)/tests/cases/#' $(TOGGLE_BENCH_BAD)/tests/tb/*.sv
	! grep -q "$(TOGGLE_SRC)" $(TOGGLE_BENCH_BAD)/design.json $(TOGGLE_BENCH_BAD)/tests/tb/*.sv
	signoff run signoff/balsas_mod_toggle.toml -D src=$(TOGGLE_BENCH_BAD) --only bench --out $(TOGGLE_BENCH_BAD_OUT) \
	    > $(TOGGLE_BENCH_BAD)/signoff.log 2>&1 || true
	@failed=0; \
	runs=$$(sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' $(TOGGLE_BENCH_BAD)/design.json); \
	if [ -z "$$runs" ]; then echo "toggle-bench-bad: no runs in $(TOGGLE_BENCH_BAD)/design.json"; exit 1; fi; \
	for name in $$runs; do \
	    log=$(TOGGLE_BENCH_BAD_OUT)/bench/run.test=$$name.log; \
	    written=0; \
	    for listed in $(TOGGLE_CASE_NAMES); do if [ "$$name" = "$$listed" ]; then written=1; fi; done; \
	    if [ ! -f $$log ]; then \
	        echo "  FAIL    $$name has no log"; failed=1; \
	    elif [ $$written = 1 ]; then \
	        if grep -q "^BENCH FAIL \(read of 000\|read of 008\|STATUS read\)" $$log; then \
	            echo "  fails   $$name: $$(grep -h '^BENCH FAIL' $$log | cut -c 12-)"; \
	        else \
	            echo "  FAIL    $$name did not fail on ID or STATUS: $$(grep -h '^BENCH' $$log | head -1)"; failed=1; \
	        fi; \
	    elif grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	        echo "  passes  $$name"; \
	    else \
	        echo "  FAIL    $$name: $$(grep -h '^BENCH' $$log | head -1)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed = 1 ]; then echo "toggle-bench-bad: FAIL"; exit 1; fi; \
	echo "toggle-bench-bad: every run that reads the toggle or ID failed on release 1.2's RTL"
