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

# Prove the second revision's hazard unit on a patched copy of the RTL and the proof, with the
# code-spectrum write's stall as a free input. Both broken copies must fail: the first revision's
# compare mutant, and a unit that lets a bank read through during the write's stall.
HAZARD_ECO_DIR = $(FORMAL_DIR)/eco
HAZARD_ECO_PATCHES = eco/rtl.patch eco/formal.patch

.PHONY: formal-hazard-eco
formal-hazard-eco: $(HAZARD_ECO_PATCHES)
	@rm -rf $(HAZARD_ECO_DIR) && mkdir -p $(HAZARD_ECO_DIR)/src
	@cp -r rtl formal $(HAZARD_ECO_DIR)/src/
	@for patch in $(HAZARD_ECO_PATCHES); do \
	  echo "formal-hazard-eco: applying $$patch"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d $(HAZARD_ECO_DIR)/src -i $(CURDIR)/$$patch || \
	    { echo "formal-hazard-eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -C $(HAZARD_ECO_DIR)/src -f formal/formal.mk formal-hazard formal-hazard-mutant
	@echo "formal-hazard-eco: letting the bank reads through during the write's stall"
	@mkdir -p $(HAZARD_ECO_DIR)/src/$(HAZARD_MUTANT_DIR)
	sed 's/(read_wanted & ~conflict & ~write_stall)/(read_wanted \& ~conflict)/' \
	  $(HAZARD_ECO_DIR)/src/rtl/acq_hazard.sv > $(HAZARD_ECO_DIR)/src/$(HAZARD_MUTANT_DIR)/acq_hazard.sv
	@if cmp -s $(HAZARD_ECO_DIR)/src/rtl/acq_hazard.sv $(HAZARD_ECO_DIR)/src/$(HAZARD_MUTANT_DIR)/acq_hazard.sv; then \
	  echo "formal-hazard-eco: FAIL, the change did not apply"; exit 1; fi
	@cd $(HAZARD_ECO_DIR)/src/formal && sby -f -d ../$(FORMAL_DIR)/write_stall_mutant_run hazard.sby mutant; status=$$?; \
	if [ $$status -eq 2 ] && grep -q "Assert failed" ../$(FORMAL_DIR)/write_stall_mutant_run/logfile.txt; then \
	  echo "formal-hazard-eco: the proof fails on the unit without the write stall in the read selects"; \
	else \
	  echo "formal-hazard-eco: FAIL, expected a failed assertion but sby returned $$status"; exit 1; \
	fi
	@echo "formal-hazard-eco: PASS"
