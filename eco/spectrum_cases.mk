# Testbench cases of release 1.2, written again from the patched model

ECO_CASES := $(ECO)/cases

# These read ID or probe offset 0x028, so their command files change with the register map. Their
# samples, markers and counts must not change, so every other file of theirs is compared as usual.
ECO_REGISTER_CASES := coef frames axi_reset

.PHONY: eco-cases

# The copy's generator writes every case into a scratch folder. Each file written must equal the
# copy's own case file, and each case file of release 1.1 must equal the file written, except the
# command files of the register-map cases, which must differ. A file missing on either side fails.
eco-cases: $(ECO_SRC)/design.json
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_CASES)
	@failed=0; \
	echo "Written against the patched copy ($(ECO_SRC)/tests/cases)"; \
	for written in $(ECO_CASES)/*.hex; do \
	    name=$$(basename $$written); \
	    if [ ! -f $(ECO_SRC)/tests/cases/$$name ]; then \
	        echo "  FAIL    $$name is missing from the copy"; failed=1; \
	    elif cmp -s $$written $(ECO_SRC)/tests/cases/$$name; then \
	        echo "  equal   $$name"; \
	    else \
	        echo "  FAIL    $$name differs"; failed=1; \
	    fi; \
	done; \
	for kept in $(ECO_SRC)/tests/cases/*.hex; do \
	    name=$$(basename $$kept); \
	    if [ ! -f $(ECO_CASES)/$$name ]; then echo "  FAIL    $$name was not written"; failed=1; fi; \
	done; \
	echo "Release 1.1 (tests/cases) against the files written"; \
	for frozen in tests/cases/*.hex; do \
	    name=$$(basename $$frozen); \
	    register=0; \
	    for map in $(ECO_REGISTER_CASES); do \
	        if [ "$$name" = "$$map.cmd.hex" ]; then register=1; fi; \
	    done; \
	    if [ ! -f $(ECO_CASES)/$$name ]; then \
	        echo "  FAIL    $$name was not written"; failed=1; \
	    elif cmp -s $$frozen $(ECO_CASES)/$$name; then \
	        if [ $$register = 1 ]; then echo "  FAIL    $$name is unchanged"; failed=1; \
	        else echo "  equal   $$name"; fi; \
	    elif [ $$register = 1 ]; then \
	        echo "  differs $$name (register map)"; \
	    else \
	        echo "  FAIL    $$name differs"; failed=1; \
	    fi; \
	done; \
	for map in $(ECO_REGISTER_CASES); do \
	    if [ ! -f tests/cases/$$map.cmd.hex ]; then echo "  FAIL    $$map.cmd.hex is missing from release 1.1"; failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "eco-cases: FAIL"; exit 1; fi; \
	echo "eco-cases: PASS"
