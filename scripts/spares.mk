# Spare cells: the hand-off list and the check

# The reaches (um) are those of the specification, section Spare cells.
SPARE_CELL_LIMIT = 150
SPARE_REGISTER_LIMIT = 300
SPARE_FABRIC_LIMIT = 100
SPARE_RECORD ?= $(RESULTS_DIR)/spares.txt
SPARE_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
SPARE_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
SPARE_SPEC ?= doc/specification.rst
SPARE_DEF ?= $(FINAL_DEF)
# The second revision is checked against the first revision's final DEF, which this names.
SPARE_START_DEF ?=
# A metal change names the spare cells that it uses in its plan.
SPARE_USED ?=
SPARE_LIST = $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt

SPARES_CHECK = python3 scripts/spares.py check --cell-reach $(SPARE_CELL_LIMIT) \
  --register-reach $(SPARE_REGISTER_LIMIT) --fabric-reach $(SPARE_FABRIC_LIMIT)

.PHONY: spare-list check-spares check-spares-fails check-spares-used-fails

spare-list: $(SPARE_LIST)
$(SPARE_LIST): $(FINAL_DEF) scripts/spares.py FORCE
	@mkdir -p $(@D)
	python3 scripts/spares.py list $(FINAL_DEF) $(CHECK_LEFS) --chains $(SPARE_CHAINS) --output $@ \
	  $(if $(strip $(SPARE_USED)),--used $(SPARE_USED))

check-spares:
	@test -f $(SPARE_DEF) || { echo "check-spares: $(SPARE_DEF) is missing; run make"; exit 1; }
	$(SPARES_CHECK) $(SPARE_DEF) $(CHECK_LEFS) --record $(SPARE_RECORD) --chains $(SPARE_CHAINS) \
	  --netlist $(SPARE_NETLIST) --spec $(SPARE_SPEC) $(if $(strip $(SPARE_START_DEF)),--start $(SPARE_START_DEF)) \
	  $(if $(strip $(SPARE_USED)),--used $(SPARE_USED))

# The check must fail on a two-module excerpt whose clk_fabric chain ends on a spare flop without reset, and
# for that alone.
SPARE_CASE = tests/cases/spares_chain_end
check-spares-fails:
	@mkdir -p $(LOG_DIR)
	@$(SPARES_CHECK) $(SPARE_CASE)/excerpt.def --lef $(SC_LEF) --record $(SPARE_CASE)/spares.txt \
	  --chains $(SPARE_CASE)/scan_chains.txt --netlist $(SPARE_CASE)/netlist.v --spec $(SPARE_CASE)/specification.rst \
	  > $(LOG_DIR)/check_spares_fails.log 2>&1; \
	status=$$?; grep FAIL $(LOG_DIR)/check_spares_fails.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL chain 1 ends on spare_m01_sdfxtp_0, a spare flop without reset" \
	     $(LOG_DIR)/check_spares_fails.log && \
	   [ $$(grep -c "FAIL " $(LOG_DIR)/check_spares_fails.log) -eq 1 ]; then \
	  echo "check-spares-fails: the check failed on the chain that ends on a flop without reset, as it must"; \
	else \
	  echo "check-spares-fails: FAIL, the check did not catch the chain end alone (see $(LOG_DIR)/check_spares_fails.log)"; \
	  exit 1; \
	fi

# The check of a metal change must pass on the clean start of a two-module excerpt, then fail on its change
# for a cell that the plan names but leaves as it was and for a cell that changed but is not named, and for
# nothing about the cell that the plan names and uses.
SPARE_USED_CASE = tests/cases/spares_used
check-spares-used-fails:
	@mkdir -p $(LOG_DIR)
	@$(SPARES_CHECK) $(SPARE_USED_CASE)/start.def --lef $(SC_LEF) --record $(SPARE_CASE)/spares.txt \
	  --chains $(SPARE_USED_CASE)/scan_chains.txt --netlist $(SPARE_CASE)/netlist.v \
	  --spec $(SPARE_CASE)/specification.rst > $(LOG_DIR)/check_spares_used_start.log 2>&1 || \
	  { echo "check-spares-used-fails: FAIL, the check fails on the clean start:"; \
	    grep FAIL $(LOG_DIR)/check_spares_used_start.log; exit 1; }
	@$(SPARES_CHECK) $(SPARE_USED_CASE)/changed.def --lef $(SC_LEF) --record $(SPARE_CASE)/spares.txt \
	  --chains $(SPARE_USED_CASE)/scan_chains.txt --netlist $(SPARE_CASE)/netlist.v \
	  --spec $(SPARE_CASE)/specification.rst --start $(SPARE_USED_CASE)/start.def \
	  --used $(SPARE_USED_CASE)/plan.txt > $(LOG_DIR)/check_spares_used_fails.log 2>&1; \
	status=$$?; grep FAIL $(LOG_DIR)/check_spares_used_fails.log; \
	if [ $$status -ne 0 ] && \
	   grep -q "FAIL spare_m00_nand2_0 is named in use but keeps every connection" $(LOG_DIR)/check_spares_used_fails.log && \
	   grep -q "FAIL spare_m01_nand2_0 A was on spare_m01_lo, now on u_bridge.state" $(LOG_DIR)/check_spares_used_fails.log && \
	   ! grep -q "FAIL spare_m00_inv_0" $(LOG_DIR)/check_spares_used_fails.log; then \
	  echo "check-spares-used-fails: the check failed on the unused named cell and the unnamed change, as it must"; \
	else \
	  echo "check-spares-used-fails: FAIL, the check did not tell the faults of the change (see $(LOG_DIR)/check_spares_used_fails.log)"; \
	  exit 1; \
	fi
