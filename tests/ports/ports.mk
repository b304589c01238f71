# Port-level testbench on the RTL, and on the bad inputs that it must fail
PORTS_OUT ?= build/ports
PORTS_RUN = $(SIMULATION_ENV) python3 tests/ports/run_ports.py --design $(DESIGN_JSON)
PORTS_LINES = ^PORTS\|^ports:\|miss:\|changes nothing

.PHONY: bench-ports bench-ports-bad

bench-ports:
	$(call check_run,ports,$(PORTS_RUN) --out $(PORTS_OUT)/rtl,^PORTS\|^ports:)

# Register-port accesses carried out at the end of the ready cycle whether or not the valids are
# still high, a write side that waits for the read side's bank with s_axis_tready low, and a skid
# register that never holds the word arriving in an abandon cycle
bench-ports-bad:
	$(call check_bad,ports_write_bad,$(PORTS_RUN) --rtl-edit tests/cases/ports_register_early.sed \
	    --out $(PORTS_OUT)/write_bad withdrawn_write,$(PORTS_LINES),^PORTS FAIL withdrawn_write: .*BVALID came for the withdrawn write)
	$(call check_bad,ports_load_bad,$(PORTS_RUN) --rtl-edit tests/cases/ports_register_early.sed \
	    --out $(PORTS_OUT)/load_bad withdrawn_write,$(PORTS_LINES),miss: COEF_CMD LOAD withdrawn .*the withdrawn row was loaded)
	$(call check_bad,ports_read_bad,$(PORTS_RUN) --rtl-edit tests/cases/ports_register_early.sed \
	    --out $(PORTS_OUT)/read_bad withdrawn_read,$(PORTS_LINES),^PORTS FAIL withdrawn_read: .*RVALID came for the withdrawn read)
	$(call check_bad,ports_rate_bad,$(PORTS_RUN) --rtl-edit tests/cases/ports_bank_wait.sed \
	    --out $(PORTS_OUT)/rate_bad stream_rate,$(PORTS_LINES),^PORTS FAIL stream_rate: the port took only)
	$(call check_bad,ports_skid_bad,$(PORTS_RUN) --rtl-edit tests/cases/ports_skid_lost.sed \
	    --out $(PORTS_OUT)/skid_bad stream_conservation,$(PORTS_LINES),^PORTS FAIL stream_conservation: .*taken at the port neither read nor dropped)
