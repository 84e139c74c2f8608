# Dolomite-ACQ flow through placement

# design
export DESIGN_NAME ?= dolomite_acq
BUTTERFLY_WIDTH ?= 16
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODE_SDC = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
SDC_SOURCES = constraints/clocks.sdc constraints/interfaces.sdc
export SDC_FILE = constraints/func.sdc

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram)_TT_1p8V_25C.lib)
export PLACE_SITE = unithd
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
export NUM_CORES ?= 6

# folders
BUILD = build/$(DESIGN_NAME)
LIB_DIR = $(BUILD)/lib
SYNTH_DIR = $(BUILD)/synth
export RESULTS_DIR = $(BUILD)/layout
export REPORTS_DIR = $(BUILD)/reports
export SCRIPTS_DIR = flow
export NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
LOG_DIR = $(BUILD)/logs

# floorplan
export CORE_MARGIN = 10
export MACRO_CHANNEL = 60
export MACRO_OUTER_CHANNEL = 40
export MACRO_HALO = 10
export RESULT_PIN_SPAN = 120
export ECO_ROOM_WIDTH = 80
export ECO_ROOM_HEIGHT = 27.2
export ECO_ROOM_DENSITY = 20
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# signals on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement and repair
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_MARGIN = 0.1

# scan
export SCAN_CHAINS = 8
export SCAN_COLUMN_WIDTH = 40
export SCAN_OUT_BUFFER = sky130_fd_sc_hd__buf_1

STAGE = scripts/run_stage.sh
FLOW_SETTINGS = $(foreach name,DESIGN_NAME BUTTERFLY_WIDTH PLATFORM_DIR DONT_USE_CELLS CORE_MARGIN MACRO_CHANNEL \
  MACRO_OUTER_CHANNEL MACRO_HALO RESULT_PIN_SPAN ECO_ROOM_WIDTH ECO_ROOM_HEIGHT ECO_ROOM_DENSITY IO_PLACER_H \
  IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED SLEW_MARGIN CAP_MARGIN SETUP_MARGIN \
  SCAN_CHAINS SCAN_COLUMN_WIDTH SCAN_OUT_BUFFER,$(name)=$($(name)))
export STAGE_SETTINGS = $(FLOW_SETTINGS)

LAYOUT_INPUTS = flow/load.tcl $(SDC_FILE) $(SDC_SOURCES) $(ADDITIONAL_LIBS)

.PHONY: FORCE synth floorplan pdn scan place stitch placed ci-flow picture widths

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets, so the flow reads a copy
# without it and the SDC holds those pins to its own limit.
$(LIB_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

synth: $(NETLIST)
$(NETLIST): FORCE $(ADDITIONAL_LIBS)
	@mkdir -p $(LOG_DIR)
	@$(STAGE) synthesis $@ -- $(RTL_FILES) $(SDC_FILE) $(SDC_SOURCES) tools/synth.tcl $(ADDITIONAL_LIBS) -- \
	  env TOP=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(NUM_CORES) CELL_LIB="$(LIB_FILES)" \
	  MACRO_LIBS="$(ADDITIONAL_LIBS)" CELL_LEF=$(SC_LEF) MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	  BUTTERFLY_WIDTH=$(BUTTERFLY_WIDTH) RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FILE) \
	  sh -c '$(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1 || { tail -30 $(LOG_DIR)/synth.log; exit 1; }'
	@grep -E "FLOW-040|^cells|^registers|^area" $(LOG_DIR)/synth.log || true

# layout_stage(name, output, inputs, script)
define layout_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@$(STAGE) $(1) $(2) -- $(3) $(LAYOUT_INPUTS) flow/$(1).tcl -- \
	  sh -c '$(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }'
endef

floorplan: $(RESULTS_DIR)/floorplan.odb
$(RESULTS_DIR)/floorplan.odb: $(NETLIST) FORCE
	$(call layout_stage,floorplan,$@,$(NETLIST))

pdn: $(RESULTS_DIR)/pdn.odb
$(RESULTS_DIR)/pdn.odb: $(RESULTS_DIR)/floorplan.odb FORCE
	$(call layout_stage,pdn,$@,$<)

scan: $(RESULTS_DIR)/scan.odb
$(RESULTS_DIR)/scan.odb: $(RESULTS_DIR)/pdn.odb FORCE
	$(call layout_stage,scan_swap,$@,$<)

place: $(REPORTS_DIR)/placed_timing.txt
$(REPORTS_DIR)/placed_timing.txt: $(RESULTS_DIR)/placed.odb FORCE
	@python3 scripts/timing_summary.py $(REPORTS_DIR) --clock clk_core --clock clk_fabric > $@ || { cat $@; exit 1; }
	@cat $@

$(RESULTS_DIR)/global.odb: $(RESULTS_DIR)/scan.odb FORCE
	$(call layout_stage,place,$@,$<)

stitch: $(RESULTS_DIR)/stitched.odb
$(RESULTS_DIR)/stitched.odb: $(RESULTS_DIR)/global.odb FORCE
	$(call layout_stage,scan_stitch,$@,$<)

placed: $(RESULTS_DIR)/placed.odb
$(RESULTS_DIR)/placed.odb: $(RESULTS_DIR)/stitched.odb FORCE
	$(call layout_stage,repair,$@,$<)

# picture of the placed layout
PICTURE = $(REPORTS_DIR)/placed.png
picture: $(PICTURE)
$(PICTURE): $(RESULTS_DIR)/placed.odb FORCE
	@$(STAGE) picture $@ -- $(RESULTS_DIR)/placed.def scripts/layout_picture.py -- \
	  $(PYTHON_EXE) scripts/layout_picture.py $(RESULTS_DIR)/placed.def $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

# CI: synthesis through global placement and scan stitching, then the database checks in every mode
MACRO_COUNT = 9
ci-flow: $(RESULTS_DIR)/stitched.odb
	@for sdc in $(MODE_SDC); do \
	  echo "ci-flow: checks with $$sdc"; \
	  CHECK_DB=$(RESULTS_DIR)/stitched.odb CHECK_LEGALIZED=0 CHECK_SDC=$$sdc MACRO_COUNT=$(MACRO_COUNT) \
	    $(LAYOUT) flow/checks.tcl > $(LOG_DIR)/checks_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep "^checks:" $(LOG_DIR)/checks_$$(basename $$sdc .sdc).log; \
	  [ $$status -eq 0 ] || { echo "ci-flow: FAIL with $$sdc"; exit 1; }; \
	done
	@echo "ci-flow: passed"

# floorplan and scan check of a placed DEF, against the flow's settings
UTILIZATION_TARGET = 45
UTILIZATION_MIN = 40
UTILIZATION_MAX = 50
SIGNAL_TOP_LAYER = met4
CLUSTER_OFFSET_MAX = 400
CHECK_DEF ?= $(RESULTS_DIR)/placed.def
CHECK_LEFS = $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))
FLOORPLAN_SETTINGS = $(REPORTS_DIR)/floorplan_settings.txt
CHECK_SETTINGS = MACRO_CHANNEL MACRO_OUTER_CHANNEL MACRO_HALO MAX_ROUTING_LAYER SIGNAL_TOP_LAYER SCAN_CHAINS \
  UTILIZATION_TARGET UTILIZATION_MIN UTILIZATION_MAX CLUSTER_OFFSET_MAX

.PHONY: check-floorplan check-floorplan-fails
$(FLOORPLAN_SETTINGS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(CHECK_SETTINGS),$(name)=$($(name))) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

check-floorplan: $(FLOORPLAN_SETTINGS)
	@test -f $(CHECK_DEF) || { echo "check-floorplan: $(CHECK_DEF) is missing; run make place"; exit 1; }
	python3 scripts/check_floorplan.py $(CHECK_DEF) --settings $(FLOORPLAN_SETTINGS) $(CHECK_LEFS)

# The check must fail on a DEF excerpt whose sample pin sits on the north edge.
check-floorplan-fails: $(FLOORPLAN_SETTINGS)
	@python3 scripts/check_floorplan.py tests/cases/floorplan_pin_edge/excerpt.def \
	  --settings $(FLOORPLAN_SETTINGS) $(CHECK_LEFS) > $(LOG_DIR)/check_floorplan_fails.log 2>&1; \
	status=$$?; grep "smp_i\[0\]" $(LOG_DIR)/check_floorplan_fails.log; \
	if [ $$status -ne 0 ] && grep -q "pin smp_i\[0\] is on the top edge" $(LOG_DIR)/check_floorplan_fails.log; then \
	  echo "check-floorplan-fails: the check failed on the bad case, as it must"; \
	else \
	  echo "check-floorplan-fails: FAIL, the check did not catch the sample pin on the north edge"; exit 1; \
	fi

# sign-off's early checks of the constraints and taps on the placed DEF
EARLY_DIR = $(BUILD)/signoff_early
.PHONY: early
early: $(RESULTS_DIR)/placed.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/placed.def --out $(EARLY_DIR)
