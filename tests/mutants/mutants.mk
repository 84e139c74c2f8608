# Probes of the surviving mutants

MUTANT_DIR = build/mutants
MUTANT_PATCHES = tests/cases/mutants
MUTANT_CHECKS = tests/mutants/acq_internal_checks.sv
MUTANT_SIMULATED = slot_valid_reset spectrum0_select
MUTANT_PROVED = hazard_entry4_b_to_a hazard_entry5_b_bit0

.PHONY: mutant-probe mutant-probe-clean mutant-probe-sim mutant-probe-hazard mutant-probe-exponent mutant-probe-eco

mutant-probe: mutant-probe-clean mutant-probe-sim mutant-probe-hazard mutant-probe-exponent
	@echo "mutant-probe: PASS"

# Copy the RTL into folder $(1) and apply the mutant's patch, if one is named as $(2).
define mutant_copy
	@rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/
	@if [ -n "$(2)" ]; then \
	  echo "mutant-probe: applying $(2)"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d $(1) -i $(CURDIR)/$(MUTANT_PATCHES)/$(2).patch || \
	    { echo "mutant-probe: FAIL, $(2) does not apply"; exit 1; }; \
	fi
endef

# Build the bench with the internal checks bound into the copy in folder $(1).
define mutant_build
	@echo "mutant-probe: building the bench with the internal checks in $(1)"
	@verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module dolomite_acq_tb \
	  -DFUNCTIONAL -DUNIT_DELAY= -Itb $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) $(BENCH_SRAM_MODELS) \
	  $(BENCH_TB_FILES) $(MUTANT_CHECKS) \
	  -v $(BENCH_CELL_MODELS)/primitives.v -v $(BENCH_CELL_MODELS)/sky130_fd_sc_hd.v \
	  -Mdir $(1)/verilator > $(1)/verilator.log 2>&1 || { tail -30 $(1)/verilator.log; exit 1; }
endef

# Every bench run passes with the internal checks on the unchanged RTL.
mutant-probe-clean:
	$(call mutant_copy,$(MUTANT_DIR)/clean,)
	$(call mutant_build,$(MUTANT_DIR)/clean)
	$(call bench_each,mutants,$(MUTANT_DIR)/clean/verilator/Vdolomite_acq_tb,^- )

# Run the bench on each mutant until an internal check fails. The first run that
# sees it is enough, so the later runs are skipped.
mutant-probe-sim: $(addprefix mutant-probe-sim-,$(MUTANT_SIMULATED))

mutant-probe-sim-%:
	$(call mutant_copy,$(MUTANT_DIR)/$*,$*)
	$(call mutant_build,$(MUTANT_DIR)/$*)
	@mkdir -p $(MUTANT_DIR)/$*/logs; seen=""; \
	while read -r arguments; do \
	  [ -n "$$arguments" ] || continue; \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' ',_'); \
	  log=$(MUTANT_DIR)/$*/logs/$$name.log; \
	  $(MUTANT_DIR)/$*/verilator/Vdolomite_acq_tb $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'Assertion failed' $$log; then seen="$$arguments"; break; fi; \
	  echo "mutant-probe: $* passes $$arguments"; \
	done < <($(BENCH_RUNS)); \
	if [ -z "$$seen" ]; then echo "mutant-probe: FAIL, no run sees $*"; exit 1; fi; \
	echo "mutant-probe: $* fails $$seen"; \
	grep -m1 'Assertion failed' $$log

# The hazard proof passes on the unchanged unit and must fail on each mutant.
mutant-probe-hazard: formal-hazard
	@for mutant in $(MUTANT_PROVED); do \
	  folder=$(MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl formal $$folder/; \
	  echo "mutant-probe: applying $$mutant"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d $$folder -i $(CURDIR)/$(MUTANT_PATCHES)/$$mutant.patch || \
	    { echo "mutant-probe: FAIL, $$mutant does not apply"; exit 1; }; \
	  echo "mutant-probe: proving the hazard unit with $$mutant"; \
	  (cd $$folder/formal && sby -f -d ../proof hazard.sby proof > ../sby.log 2>&1); status=$$?; \
	  if [ $$status -eq 2 ] && grep -q "Assert failed" $$folder/proof/logfile.txt; then \
	    echo "mutant-probe: $$mutant fails the proof: $$(grep -m1 'Assert failed' $$folder/proof/logfile.txt | sed 's/.*Assert failed in //')"; \
	  else \
	    echo "mutant-probe: FAIL, expected a failed assertion with $$mutant but sby returned $$status"; exit 1; \
	  fi; \
	done

# The exponent mutant moves only the twiddle macro's address while it is not selected, which no
# output can show. Compare the address generator with its mutant from a start of zeros under any
# inputs: with the raw twiddle address and quadrant the proof must fail, and with both taken as
# zero while the twiddle read is off it must pass.
EXPONENT_DIR = $(MUTANT_DIR)/prime_exponent
EXPONENT_IDLE = -e "s/assign twiddle_quadrant = exponent\[9:8\];/assign twiddle_quadrant = eng_tw_en ? exponent[9:8] : 2'd0;/" \
  -e "s/assign eng_tw_addr = exponent\[7:0\];/assign eng_tw_addr = eng_tw_en ? exponent[7:0] : 8'd0;/"

mutant-probe-exponent:
	$(call mutant_copy,$(EXPONENT_DIR)/mutant,prime_exponent)
	@sed 's/^module acq_address_gen (/module acq_address_gen_gold (/' rtl/acq_address_gen.sv > $(EXPONENT_DIR)/gold.sv
	@sed 's/^module acq_address_gen (/module acq_address_gen_mutant (/' $(EXPONENT_DIR)/mutant/rtl/acq_address_gen.sv > $(EXPONENT_DIR)/mutant.sv
	@sed $(EXPONENT_IDLE) $(EXPONENT_DIR)/gold.sv > $(EXPONENT_DIR)/gold_idle.sv
	@sed $(EXPONENT_IDLE) $(EXPONENT_DIR)/mutant.sv > $(EXPONENT_DIR)/mutant_idle.sv
	@if [ $$(grep -c 'eng_tw_en ?' $(EXPONENT_DIR)/mutant_idle.sv) -ne 2 ]; then \
	  echo "mutant-probe: FAIL, the twiddle outputs were not found"; exit 1; fi
	@cp tests/mutants/prime_exponent.sby $(EXPONENT_DIR)/
	@echo "mutant-probe: comparing the twiddle address with prime_exponent"
	@cd $(EXPONENT_DIR) && sby -f -d pins prime_exponent.sby pins > pins.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'failed assertion' pins/logfile.txt; then \
	  echo "mutant-probe: prime_exponent changes the twiddle address ($$(grep -m1 -o 'at  step [0-9]*' pins/logfile.txt | tr -s ' '))"; \
	else \
	  echo "mutant-probe: FAIL, expected the raw twiddle address to differ but sby returned $$status"; exit 1; \
	fi
	@echo "mutant-probe: proving prime_exponent equal with the idle twiddle address left out (a few minutes)"
	@cd $(EXPONENT_DIR) && sby -f -d idle prime_exponent.sby idle > idle.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "mutant-probe: prime_exponent changes nothing else, proved"; \
	else \
	  echo "mutant-probe: FAIL, the proof with the idle twiddle address left out returned $$status"; exit 1; \
	fi

# Probe the second revision in its patched copy, with its own bench and runs. The copy has no
# make file of its own, so the bench, proof and probe includes are read from it directly.
mutant-probe-eco: eco-source
	@rm -rf $(ECO_SOURCE)/tests/mutants && cp -r tests/mutants $(ECO_SOURCE)/tests/
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -I $(CURDIR) SHELL=$(SHELL) -f tb/bench.mk -f formal/formal.mk \
	  -f tests/mutants/mutants.mk RTL_FILES="$(patsubst $(ECO_SOURCE)/%,%,$(ECO_RTL_FILES))" mutant-probe
