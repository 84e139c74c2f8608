# Scan flush and four-state reset check of a netlist

include tools/checks_tools.mk

CHECKS_DIR = build/checks
SRAM_MODELS = sim/sky130_sram_2kbyte_1rw1r_32x512_8.v sim/sky130_sram_1kbyte_1rw1r_32x256_8.v

# A netlist given on the command line is checked. Otherwise the scan flush takes the stitched netlist and
# the reset check the synthesized one.
given_netlist = $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
SCAN_FLUSH_NETLIST = $(or $(given_netlist),$(RESULTS_DIR)/stitched.v)
XCHECK_NETLIST = $(or $(given_netlist),$(SYNTH_DIR)/$(DESIGN_NAME).v)
CHAIN_REPORT ?= $(RESULTS_DIR)/scan_chains.txt
BAD_CHAIN = 3

SCAN_FLUSH = python3 scripts/scan_flush.py $(SCAN_FLUSH_NETLIST) --chains $(CHAIN_REPORT) \
  --models $(SRAM_MODELS) --simulate "$(CHECK_SIMULATE)"
XCHECK = python3 scripts/xcheck.py --models $(SRAM_MODELS) --simulate "$(CHECK_SIMULATE)"

.PHONY: scan-flush scan-flush-bad xcheck xcheck-rtl xcheck-bad

scan-flush:
	$(SCAN_FLUSH) --work $(CHECKS_DIR)/scan_flush

# The flush must fail on a copy in which one flop in the middle of a chain is skipped, and in that chain only.
scan-flush-bad:
	@mkdir -p $(CHECKS_DIR)/scan_flush_bad
	@log=$(CHECKS_DIR)/scan_flush_bad/check.log; \
	$(SCAN_FLUSH) --work $(CHECKS_DIR)/scan_flush_bad --cut-link $(BAD_CHAIN) > $$log 2>&1; \
	status=$$?; grep -E "skips|FAIL" $$log; \
	if [ $$status -ne 0 ] && grep -q "chain $(BAD_CHAIN): FAIL in simulation" $$log && \
	   ! grep "FAIL in simulation" $$log | grep -vq "chain $(BAD_CHAIN):"; then \
	  echo "scan-flush-bad: the flush failed on chain $(BAD_CHAIN) alone, as it must"; \
	else \
	  echo "scan-flush-bad: FAIL, the flush did not catch the skipped flop in chain $(BAD_CHAIN) (see $$log)"; \
	  exit 1; \
	fi

xcheck:
	$(XCHECK) --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck

xcheck-rtl:
	$(XCHECK) --rtl $(RTL_FILES) --work $(CHECKS_DIR)/xcheck_rtl

# The check must fail on a copy in which the flop that drives res_valid has no reset, on res_valid alone.
xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/xcheck_bad
	@log=$(CHECKS_DIR)/xcheck_bad/check.log; \
	$(XCHECK) --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck_bad --drop-reset res_valid > $$log 2>&1; \
	status=$$?; grep -E "without its reset|FAIL" $$log; \
	if [ $$status -ne 0 ] && grep -q "res_valid: FAIL, unknown" $$log && \
	   ! grep -E "^xcheck: (ahb_hreadyout|ahb_hresp|irq): FAIL" -q $$log; then \
	  echo "xcheck-bad: the check found res_valid unknown, as it must"; \
	else \
	  echo "xcheck-bad: FAIL, the check did not catch the missing reset (see $$log)"; \
	  exit 1; \
	fi

# Sign-off feeds the supply at the met5 strap ends that signoff/common/supply_sources.toml lists, which must be
# those of the layout.
SUPPLY_SOURCES = signoff/common/supply_sources.toml
SUPPLY_CASE = tests/cases/supply_sources
.PHONY: check-supply-sources check-supply-sources-fails
check-supply-sources:
	@test -f $(CHECK_DEF) || { echo "check-supply-sources: $(CHECK_DEF) is missing; run make"; exit 1; }
	python3 scripts/supply_sources.py $(CHECK_DEF) --check $(SUPPLY_SOURCES)

# The check must refuse a list with one strap moved, and a strap that stops short of the die edge.
check-supply-sources-fails:
	@if python3 scripts/supply_sources.py $(SUPPLY_CASE)/straps.def --check $(SUPPLY_CASE)/moved.toml; then \
	  echo "check-supply-sources-fails: FAIL, the check took a list with a moved strap"; exit 1; fi
	@if python3 scripts/supply_sources.py $(SUPPLY_CASE)/short_strap.def --check $(SUPPLY_SOURCES); then \
	  echo "check-supply-sources-fails: FAIL, the check took a strap that stops short of the die edge"; exit 1; fi
	@echo "check-supply-sources-fails: the check refused both bad inputs, as it must"
