# SRAM timing views and the paths through the macros

# worst paths through the SRAMs, by class, on each configuration's signed-off layout
MEMORY_PATH_CONFIGS = dolomite_acq dolomite_acq_90mhz dolomite_acq_eco dolomite_acq_eco_90mhz dolomite_acq_m1 \
  dolomite_acq_m1_90mhz dolomite_acq_eco_m1 dolomite_acq_eco_m1_90mhz
MEMORY_VIEWS ?= measured
MEMORY_PATH_DIR = build/memory_paths/$(MEMORY_VIEWS)
memory_libs_measured = $(foreach sram,$(SRAMS),views/liberty/$(sram)__$(1).lib)
memory_libs_kit = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
memory_period = $(if $(filter %_90mhz,$(1)),11.111,13.333)
MEMORY_PATH_REPORTS = $(foreach config,$(MEMORY_PATH_CONFIGS),$(foreach corner,$(CORNERS),\
  $(MEMORY_PATH_DIR)/$(config).$(corner).tsv))

.PHONY: memory-paths
memory-paths: $(MEMORY_PATH_REPORTS)
	@python3 scripts/memory_paths.py $(MEMORY_PATH_DIR) $(MEMORY_PATH_CONFIGS)

$(MEMORY_PATH_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	@echo "memory-paths: $(basename $*) at $(subst .,,$(suffix $*))"
	@test -f build/signoff/$(basename $*)/layout/final.odb || \
	  { echo "memory-paths: no signed-off layout of $(basename $*)"; exit 1; }
	@env CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(subst .,,$(suffix $*)).lib \
	  MACRO_LIBS="$(call memory_libs_$(MEMORY_VIEWS),$(subst .,,$(suffix $*)))" \
	  LAYOUT_DB=build/signoff/$(basename $*)/layout/final.odb \
	  SPEF_FILE=build/signoff/$(basename $*)/parasitics/$(subst .,,$(suffix $*)).spef \
	  SDC_FILE=constraints/func.sdc CORE_PERIOD=$(call memory_period,$(basename $*)) REPORT_FILE=$@ \
	  openroad -exit -no_init scripts/memory_paths.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

# The standard-cell harness check misses the kit's cell Liberty at every corner with the kit's device
# models (specification, Memory timing views), a listed miss. memory-harness runs it at every corner and
# fails with it; memory-harness-ci runs it at tt and holds every figure and verdict to the record of its
# committed run, so that CI sees any change of the harness, the models or the measurement.
MEMORY_BUILD = build/memchar
.PHONY: memory-harness memory-harness-ci memory-harness-fails
memory-harness:
	python3 scripts/memchar/cells.py --threads 4 --out $(MEMORY_BUILD)/cells

memory-harness-ci:
	@mkdir -p $(MEMORY_BUILD)
	@python3 scripts/memchar/cells.py @tests/cases/memchar/cells_ci.args --out $(MEMORY_BUILD)/cells_ci \
	  > $(MEMORY_BUILD)/cells_ci.log 2>&1; status=$$?; tail -3 $(MEMORY_BUILD)/cells_ci.log; \
	  test -f $(MEMORY_BUILD)/cells_ci/summary.csv || { echo "memory-harness-ci: no summary (exit $$status)"; exit 1; }
	python3 scripts/memchar/record.py $(MEMORY_BUILD)/cells_ci/summary.csv tests/cases/memchar/cells_tt_record.csv

# The record must refuse a run on the wrong corner's models.
memory-harness-fails:
	@mkdir -p $(MEMORY_BUILD)
	@python3 scripts/memchar/cells.py --corners tt_025C_1v80 --models-of ss_100C_1v60 --threads 4 \
	  --out $(MEMORY_BUILD)/cells_fails > $(MEMORY_BUILD)/cells_fails.log 2>&1; \
	  test -f $(MEMORY_BUILD)/cells_fails/summary.csv || { echo "memory-harness-fails: no summary"; exit 1; }
	@if python3 scripts/memchar/record.py $(MEMORY_BUILD)/cells_fails/summary.csv \
	  tests/cases/memchar/cells_tt_record.csv > $(MEMORY_BUILD)/cells_fails.record 2>&1; then \
	  echo "memory-harness-fails: a run on ss models matched the tt record"; exit 1; fi
	@tail -1 $(MEMORY_BUILD)/cells_fails.record
	@echo "memory-harness-fails: the record refused the run on ss models"

# Liberty views from the committed tables, and the views' own checks
.PHONY: memory-views memory-views-built check-memory-views memory-plot
memory-views:
	python3 scripts/memchar/liberty.py --tables views/tables --out views/liberty

# the same views written under build/, which sign-off's rebuilt check compares with the committed ones
memory-views-built:
	rm -rf build/memory_views
	python3 scripts/memchar/liberty.py --tables views/tables --out build/memory_views

# sign-off's liberty check reads each view against the macros' simulation models; the project's own check
# times each macro between two flops and feeds the generator broken tables
check-memory-views:
	signoff run signoff/sram_views.toml --only liberty --out build/signoff/sram_views > build/sram_views.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/sram_views.log; \
	  grep -q "^SIGNOFF PARTIAL" build/sram_views.log && ! grep -q "^FAIL" build/sram_views.log && test $$status = 0
	python3 tests/cases/memchar/check_views.py

memory-plot:
	python3 scripts/memchar/plot.py --tables views/tables --out runs/memory_timing_clock_to_data.png

# the input stage's setup and hold tables, and the check seen to refuse a table whose window closes
.PHONY: check-memory-inputs check-memory-inputs-fails
check-memory-inputs:
	python3 tests/cases/memchar/inputs_check.py --tables views/tables/inputs

check-memory-inputs-fails:
	@rm -rf $(MEMORY_BUILD)/inputs_bad
	@mkdir -p $(MEMORY_BUILD)
	@cp -r views/tables/inputs $(MEMORY_BUILD)/inputs_bad
	@python3 -c "import json, sys; path = sys.argv[1]; data = json.load(open(path)); \
	  table = data['ports']['0']['addr']; table['hold_rise'][1][1] = -table['setup_rise'][1][1] - 0.2; \
	  json.dump(data, open(path, 'w'))" $(MEMORY_BUILD)/inputs_bad/sky130_sram_2kbyte_1rw1r_32x512_8.ff_n40C_1v95.json
	@if python3 tests/cases/memchar/inputs_check.py --tables $(MEMORY_BUILD)/inputs_bad; then \
	  echo "check-memory-inputs-fails: a closed window passed"; exit 1; fi
	@echo "check-memory-inputs-fails: the check refused a closed setup and hold window"

# the circuit's bit-line and word-line capacitance against Magic's own flat extraction of the array, and
# the check seen to refuse a circuit with its wiring counted twice
.PHONY: memory-flat-check memory-flat-check-fails
memory-flat-check:
	python3 scripts/memchar/flat_check.py --out $(MEMORY_BUILD)/flat_check

memory-flat-check-fails:
	@if python3 scripts/memchar/flat_check.py --scale 2 --out $(MEMORY_BUILD)/flat_check_fails \
	  > $(MEMORY_BUILD)/flat_check_fails.log 2>&1; then \
	  echo "memory-flat-check-fails: doubled wiring passed"; exit 1; fi
	@tail -1 $(MEMORY_BUILD)/flat_check_fails.log
	@echo "memory-flat-check-fails: the check refused doubled wiring"

# The measurement itself (specification, Memory timing views): setup and hold of every input group on the
# input stage, then the reads on each macro's reduced circuit at each corner, assembled into one table per
# macro and corner with an excerpt of each simulator log. It takes hours, so no other target runs it; its
# tables are committed and the views are generated from them.
MEMORY_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MEMORY_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MEASURE_JOBS ?= 13
.PHONY: memory-measure memory-inputs
memory-inputs:
	$(foreach macro,$(MEMORY_MACROS),$(foreach corner,$(MEMORY_CORNERS),\
	  python3 scripts/memchar/inputs.py --macro $(macro) --corner $(corner) --threads 1 &&)) true

memory-measure:
	python3 scripts/memchar/measure.py run --kind tables --jobs $(MEASURE_JOBS)
	python3 scripts/memchar/measure.py assemble --out views/tables
