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
