# Formal proof of the hazard unit

FORMAL_DIR = build/formal
HAZARD_MUTANT_DIR = $(FORMAL_DIR)/hazard_mutant

.PHONY: formal-hazard formal-hazard-mutant

# prove the stall rules by induction, then show a stall that ends in an issue
formal-hazard:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal-hazard: proving the hazard unit"
	cd formal && sby -f -d ../$(FORMAL_DIR)/hazard_proof hazard.sby proof
	@echo "formal-hazard: covering a stall and its issue"
	cd formal && sby -f -d ../$(FORMAL_DIR)/hazard_cover hazard.sby cover
	@echo "formal-hazard: PASS"

# Leave the oldest write in flight out of the compare, in a copy of the unit.
# The proof must fail on it with a failed assertion.
formal-hazard-mutant:
	@mkdir -p $(HAZARD_MUTANT_DIR)
	@echo "formal-hazard-mutant: breaking the compare of the oldest write"
	sed 's/entry_match\[k\] = (entry_pair\[k\] == read_pair)/entry_match[k] = (k < DEPTH) \&\& (entry_pair[k] == read_pair)/' \
	  rtl/acq_hazard.sv > $(HAZARD_MUTANT_DIR)/acq_hazard.sv
	@if cmp -s rtl/acq_hazard.sv $(HAZARD_MUTANT_DIR)/acq_hazard.sv; then \
	  echo "formal-hazard-mutant: FAIL, the change did not apply"; exit 1; fi
	@cd formal && sby -f -d ../$(FORMAL_DIR)/hazard_mutant_run hazard.sby mutant; status=$$?; \
	if [ $$status -eq 2 ] && grep -q "Assert failed" ../$(FORMAL_DIR)/hazard_mutant_run/logfile.txt; then \
	  echo "formal-hazard-mutant: PASS, the proof fails on the broken compare"; \
	else \
	  echo "formal-hazard-mutant: FAIL, expected a failed assertion but sby returned $$status"; exit 1; \
	fi
