# Dolomite-ACQ layout flow

# design
export DESIGN_NAME ?= dolomite_acq
BUTTERFLY_WIDTH ?= 16
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODE_SDC = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
SDC_SOURCES = constraints/clocks.sdc constraints/interfaces.sdc
export SDC_FILE = constraints/func.sdc
# clk_core's period (ns) at the speed grade that the layout is built for, which the constraints read as
# CORE_PERIOD: the layout is built at the 90 MHz grade and signed off at 90 and at 75 MHz.
export CORE_PERIOD ?= 11.111

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_GATE_AREA = 0.06
# The SRAMs are timed with the project's measured views (specification, Memory timing views): the slow
# corner's in synthesis and every stage, the fast corner's besides it where a stage repairs hold.
SRAM_VIEW_DIR = views/liberty
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram)__ss_100C_1v60.lib)
export FAST_ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram)__ff_n40C_1v95.lib)
export PLACE_SITE = unithd
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
# The nitride poly cut at the left edge of and2_0 lies too near that of seven cells that can stand beside
# it (npc.2), decap_12 among them, so and2_0 is not used.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__and2_0
export NUM_CORES ?= 6

# folders
BUILD = build/$(DESIGN_NAME)
LIB_DIR = $(BUILD)/lib
LEF_DIR = $(BUILD)/lef
SYNTH_DIR = $(BUILD)/synth
export RESULTS_DIR = $(BUILD)/layout
export REPORTS_DIR = $(BUILD)/reports
export SCRIPTS_DIR = flow
export NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
LOG_DIR = $(BUILD)/logs

# floorplan
# Macro rows west to east as WRAPPER:ORIENTATION, with the outer channel in um where it differs, and the
# channel west of each macro and at the row's east end (um), each sized in the specification from the pins
# on the edges beside it. The work-bank cluster sits beside the twiddle macro's read port at the west end,
# and both code-spectrum macros and both sample buffers lie east of it, so that the buses that change every
# cycle stay at the cluster and the buses to the sample pins, the AHB side and the despreader do not cross
# it (runs, Area recovery). The code-spectrum macros face their port-0 controls into one channel, and their
# tied port 1 into the channels beside. The sample buffers' port 1 faces the south edge, with rows below it
# for buffers. The south row leaves its open end (SOUTH_ROOM) under the twiddle macro.
export NORTH_ROW = u_twiddle:R90:0 u_work_bank0:MX u_work_bank1:R180 u_code_spectrum0:MY u_code_spectrum1:R0
export NORTH_CHANNELS = 10 36 26 26 20 10
export SOUTH_ROW = u_work_bank2:R0 u_work_bank3:MY u_sample_buffer0:MX:35 u_sample_buffer1:MX:35
export SOUTH_CHANNELS = 0 26 40 22 10
export SOUTH_ROOM = west
export NORTH_OUTER_CHANNEL = 15
export SOUTH_OUTER_CHANNEL = 15
export CORE_MARGIN = 10
export MACRO_HALO = 10
export RESULT_PIN_SPAN = 120
export ECO_ROOM_WIDTH = 80
export ECO_ROOM_HEIGHT = 27.2
export ECO_ROOM_DENSITY = 20
export ECO_ROOM_UNITS = bridge u_bridge sequencer_stall u_hazard code_spectrum_mux u_code_spectrum0.u_macro/csb0
export OUTER_ROW_DENSITY = 2
export PIN_ORDER_FILE = flow/pin_order.txt

# signals on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement and repair
# The band carries its east-west wires on met1 and met3 alone, and at 0.60 global routing overflowed
# across the work-bank cluster, so the cells spread wider.
export PLACE_DENSITY = 0.35
export PLACE_SEED = 2
export OPEN_END_UNITS ?=
export OPEN_END_SHARE ?= 0.5
export OPEN_END_FENCE ?= INCLUSIVE
export CAPTURE_BESIDE_PINS ?= 0
export PORT_REGISTERS ?= smp_*
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# Repair before routing aims setup 0.5 ns above the period: the estimates on the global routes read 0.6 to
# 0.7 ns more slack than the extracted layout at 90 MHz (runs, Speed grade).
export SETUP_MARGIN = 0.5

# scan
export SCAN_CHAINS = 8
export SCAN_COLUMN_WIDTH = 40
export SCAN_OUT_BUFFER = sky130_fd_sc_hd__buf_1

STAGE = scripts/run_stage.sh
FLOW_SETTINGS = $(foreach name,DESIGN_NAME CORE_PERIOD BUTTERFLY_WIDTH PLATFORM_DIR DONT_USE_CELLS CORE_MARGIN NORTH_ROW NORTH_CHANNELS \
  SOUTH_ROW SOUTH_CHANNELS SOUTH_ROOM NORTH_OUTER_CHANNEL SOUTH_OUTER_CHANNEL MACRO_HALO RESULT_PIN_SPAN ECO_ROOM_WIDTH ECO_ROOM_HEIGHT ECO_ROOM_DENSITY ECO_ROOM_UNITS OUTER_ROW_DENSITY \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED OPEN_END_UNITS OPEN_END_SHARE OPEN_END_FENCE CAPTURE_BESIDE_PINS PORT_REGISTERS \
  SLEW_MARGIN CAP_MARGIN SETUP_MARGIN SCAN_CHAINS SCAN_COLUMN_WIDTH SCAN_OUT_BUFFER ROUTE_ADJUSTMENTS,$(name)=$($(name)))
export STAGE_SETTINGS = $(FLOW_SETTINGS)

LAYOUT_INPUTS = flow/load.tcl $(TOOL_HOOKS) $(SDC_FILE) $(SDC_SOURCES) $(ADDITIONAL_LIBS) $(FAST_ADDITIONAL_LIBS) \
  $(ADDITIONAL_LEFS)

.PHONY: FORCE synth floorplan pdn scan place spares stitch placed ci-flow picture widths

# Sign-off's extraction read up to 40% more slew than the flow's at SRAM inputs at the end of long wires
# (0.80 ns against 0.57 ns at u_work_bank0's din0[14], runs, Speed grade), so the flow reads a copy of each
# view that holds every SRAM input to SRAM_INPUT_SLEW (ns), and repair buffers those nets to it, while
# sign-off holds them to the views' and the SDC's 0.75 ns.
SRAM_INPUT_SLEW = 0.5
$(LIB_DIR)/%.lib: $(SRAM_VIEW_DIR)/%.lib FORCE
	@mkdir -p $(@D)
	@sed -e 's/^\( *\)max_transition *: *[0-9.]* *;/\1max_transition : $(SRAM_INPUT_SLEW) ;/' $< > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# The SRAM LEFs give their inputs no gate area, so antenna repair would take every net into a macro as
# harmless. The flow and sign-off read a copy in which each input counts as a small gate.
$(LEF_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;' $< > $@

synth: $(NETLIST)
$(NETLIST): FORCE $(ADDITIONAL_LIBS) $(FAST_ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)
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
	$(call layout_stage,floorplan,$@,$(NETLIST) $(PIN_ORDER_FILE))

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

# Spare modules after the first global placement, each of the specification's mix with its own tie cell
# (section Spare cells). A module's site is chosen by a greedy cover of the placed cells: the clk_fabric
# registers within SPARE_FABRIC_REACH, the registers of the units named in SPARE_NEAR_UNITS within
# SPARE_NEAR_REACH, and every cell within SPARE_REACH (um, Manhattan), which leaves room for the legalizer
# under the 150 um that the specification allows.
export SPARE_MIX = inv_2 2 buf_2 1 buf_8 1 nand2_2 2 nor2_2 2 and2_2 1 or2_2 1 xor2_1 1 a21oi_2 1 o21ai_2 1 \
  mux2_2 1 sdfrtp_1 1 sdfxtp_1 1
export SPARE_FABRIC_REACH = 100
export SPARE_NEAR_REACH = 120
export SPARE_NEAR_UNITS = u_ahb_slave u_bridge u_registers u_sequencer u_hazard u_peak u_result
export SPARE_REACH = 140
export SPARE_ROW_WIDTH = 34
# Global routing is fullest where the band's wires turn into the channels between macros, and with a module
# 50 um from the mouth of the twiddle macro's channel one seed overflowed there by a track, so no module stands
# within SPARE_MOUTH_CLEARANCE (um) of a mouth.
export SPARE_MOUTH_CLEARANCE = 80
SPARE_SETTINGS = SPARE_MIX SPARE_FABRIC_REACH SPARE_NEAR_REACH SPARE_NEAR_UNITS SPARE_REACH SPARE_ROW_WIDTH \
  SPARE_MOUTH_CLEARANCE

spares: $(RESULTS_DIR)/spares.odb
$(RESULTS_DIR)/spares.odb: $(RESULTS_DIR)/global.odb FORCE
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@STAGE_SETTINGS="$(FLOW_SETTINGS) $(foreach name,$(SPARE_SETTINGS),$(name)=$($(name)))" \
	  $(STAGE) spares $@ -- $< $(NETLIST) $(LAYOUT_INPUTS) flow/spares.tcl scripts/spare_sites.py -- \
	  sh -c '$(LAYOUT) flow/spares.tcl > $(LOG_DIR)/spares.log 2>&1 || { tail -40 $(LOG_DIR)/spares.log; exit 1; }'
	@grep -E "^spare" $(LOG_DIR)/spares.log

stitch: $(RESULTS_DIR)/stitched.odb
$(RESULTS_DIR)/stitched.odb: $(RESULTS_DIR)/spares.odb FORCE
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

# The database checks must fail on constraints that leave the clk_fabric registers without a clock.
.PHONY: ci-flow-fails
ci-flow-fails: $(RESULTS_DIR)/stitched.odb
	@CHECK_DB=$(RESULTS_DIR)/stitched.odb CHECK_LEGALIZED=0 CHECK_SDC=tests/cases/unclocked_fabric/func.sdc \
	  MACRO_COUNT=$(MACRO_COUNT) $(LAYOUT) flow/checks.tcl > $(LOG_DIR)/checks_unclocked.log 2>&1; \
	status=$$?; grep "^checks: FAIL" $(LOG_DIR)/checks_unclocked.log | cut -c1-160 | head -3; \
	if [ $$status -ne 0 ] && grep -q "unclocked register" $(LOG_DIR)/checks_unclocked.log && grep -q "^ *u_bridge\." $(LOG_DIR)/checks_unclocked.log; then \
	  echo "ci-flow-fails: the checks failed on the unclocked fabric registers, as they must"; \
	else \
	  echo "ci-flow-fails: FAIL, the checks passed constraints without clk_fabric"; exit 1; \
	fi

# floorplan and scan check of a placed DEF, against the flow's settings. The specification holds the placed
# design at 45% utilization within one point; a miss listed in the pending file passes as open.
UTILIZATION_TARGET = 45
UTILIZATION_MIN = 44
UTILIZATION_MAX = 46
SIGNAL_TOP_LAYER = met4
CLUSTER_OFFSET_MAX = 520
CLUSTER_COLUMN_OFFSET_MAX = 20
PENDING = signoff/pending
CHECK_DEF ?= $(RESULTS_DIR)/placed.def
CHECK_LEFS = $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))
FLOORPLAN_SETTINGS = $(REPORTS_DIR)/floorplan_settings.txt
CHECK_SETTINGS = NORTH_ROW SOUTH_ROW NORTH_CHANNELS SOUTH_CHANNELS NORTH_OUTER_CHANNEL SOUTH_OUTER_CHANNEL MACRO_HALO \
  MAX_ROUTING_LAYER SIGNAL_TOP_LAYER SCAN_CHAINS UTILIZATION_TARGET UTILIZATION_MIN UTILIZATION_MAX \
  CLUSTER_OFFSET_MAX CLUSTER_COLUMN_OFFSET_MAX

.PHONY: check-floorplan check-floorplan-fails
$(FLOORPLAN_SETTINGS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(CHECK_SETTINGS),"$(name)=$($(name))") > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

check-floorplan: $(FLOORPLAN_SETTINGS)
	@test -f $(CHECK_DEF) || { echo "check-floorplan: $(CHECK_DEF) is missing; run make place"; exit 1; }
	python3 scripts/check_floorplan.py $(CHECK_DEF) --settings $(FLOORPLAN_SETTINGS) --pending $(PENDING) $(CHECK_LEFS)

# The check must fail on a DEF excerpt whose sample pin sits on the north edge, and on the placed design
# when no pending row excuses its utilization outside 44 to 46%.
check-floorplan-fails: $(FLOORPLAN_SETTINGS)
	@python3 scripts/check_floorplan.py tests/cases/floorplan_pin_edge/excerpt.def \
	  --settings $(FLOORPLAN_SETTINGS) $(CHECK_LEFS) > $(LOG_DIR)/check_floorplan_fails.log 2>&1; \
	status=$$?; grep "smp_i\[0\]" $(LOG_DIR)/check_floorplan_fails.log; \
	if [ $$status -ne 0 ] && grep -q "pin smp_i\[0\] is on the top edge" $(LOG_DIR)/check_floorplan_fails.log; then \
	  echo "check-floorplan-fails: the check failed on the bad case, as it must"; \
	else \
	  echo "check-floorplan-fails: FAIL, the check did not catch the sample pin on the north edge"; exit 1; \
	fi
	@python3 scripts/check_floorplan.py $(CHECK_DEF) --settings $(FLOORPLAN_SETTINGS) \
	  --pending /dev/null $(CHECK_LEFS) > $(LOG_DIR)/check_floorplan_utilization.log 2>&1; \
	status=$$?; grep "utilization" $(LOG_DIR)/check_floorplan_utilization.log; \
	if grep -q "FAIL utilization .* lies outside" $(LOG_DIR)/check_floorplan_utilization.log; then \
	  [ $$status -ne 0 ] && echo "check-floorplan-fails: the check failed on the utilization miss, as it must"; \
	elif grep -q "utilization .* (target" $(LOG_DIR)/check_floorplan_utilization.log; then \
	  echo "check-floorplan-fails: the placed design lies within 44 to 46%, so no utilization miss is there to catch"; \
	else \
	  echo "check-floorplan-fails: FAIL, no utilization figure"; exit 1; \
	fi

# Wire census of the band: the nets across vertical cuts every 50 um and across the channel mouths, by layer
# and by the units at their two ends, on the routed layout or on the global routes.
.PHONY: census census-global census-fails
census:
	python3 scripts/band_census.py $(FINAL_DEF) $(CHECK_LEFS)

census-global:
	python3 scripts/band_census.py $(RESULTS_DIR)/route_global.def --guides $(RESULTS_DIR)/route_global.guide $(CHECK_LEFS)

# The census must fail on a DEF excerpt with a wire point that has one coordinate.
census-fails:
	@mkdir -p $(LOG_DIR)
	@python3 scripts/band_census.py tests/cases/census_bad_wire/excerpt.def $(CHECK_LEFS) \
	  > $(LOG_DIR)/census_fails.log 2>&1; status=$$?; grep FAIL $(LOG_DIR)/census_fails.log; \
	if [ $$status -ne 0 ] && grep -q "unreadable point in a wire of net2" $(LOG_DIR)/census_fails.log; then \
	  echo "census-fails: the census failed on the bad wire, as it must"; \
	else \
	  echo "census-fails: FAIL, the census did not catch the bad wire"; exit 1; \
	fi

# The pins must keep the first release's edges and order. The check compares the placed design's pin order
# with the first release's, and must fail on a copy of it with two result pins swapped.
PIN_ORDER_REFERENCE ?= $(PIN_ORDER_FILE)
.PHONY: check-pin-order check-pin-order-fails
check-pin-order:
	@test -f $(CHECK_DEF) || { echo "check-pin-order: $(CHECK_DEF) is missing; run make place"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@python3 scripts/pin_order.py $(CHECK_DEF) $(REPORTS_DIR)/pin_order_placed.txt
	@awk '!/^#/ { print $$1, $$2, $$3, $$4, $$5 }' $(PIN_ORDER_REFERENCE) > $(REPORTS_DIR)/pin_order_reference.txt
	@awk '!/^#/ { print $$1, $$2, $$3, $$4, $$5 }' $(REPORTS_DIR)/pin_order_placed.txt > $(REPORTS_DIR)/pin_order_now.txt
	@test -s $(REPORTS_DIR)/pin_order_reference.txt || { echo "check-pin-order: FAIL, no pins in $(PIN_ORDER_REFERENCE)"; exit 1; }
	@if diff $(REPORTS_DIR)/pin_order_reference.txt $(REPORTS_DIR)/pin_order_now.txt > $(REPORTS_DIR)/pin_order_diff.txt; then \
	  echo "check-pin-order: $$(wc -l < $(REPORTS_DIR)/pin_order_now.txt) pins on the first release's edges, in its order"; \
	else \
	  echo "check-pin-order: FAIL, pins differ from $(PIN_ORDER_REFERENCE):"; head -6 $(REPORTS_DIR)/pin_order_diff.txt; exit 1; \
	fi

check-pin-order-fails:
	@if $(MAKE) --no-print-directory check-pin-order PIN_ORDER_REFERENCE=tests/cases/pin_order_swapped/pin_order.txt \
	  > $(LOG_DIR)/check_pin_order_fails.log 2>&1; then \
	  echo "check-pin-order-fails: FAIL, the check passed two swapped pins"; exit 1; \
	elif grep -q "res_data\[7\]" $(LOG_DIR)/check_pin_order_fails.log; then \
	  echo "check-pin-order-fails: the check failed on the swapped pins, as it must"; \
	else \
	  echo "check-pin-order-fails: FAIL, the check failed for another reason"; cat $(LOG_DIR)/check_pin_order_fails.log; exit 1; \
	fi

# sign-off's early checks of the constraints and taps on the placed DEF
EARLY_DIR = $(BUILD)/signoff_early
.PHONY: early
early: $(RESULTS_DIR)/placed.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/placed.def --out $(EARLY_DIR)

# Stages from the clock tree on read the fast corner beside the slow one, and the repair constraints, which
# leave the scan controls free.
LAYOUT_SDC = constraints/layout.sdc
FINAL_DIR = $(BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds

# Clock tree and its repair. Leaves drive at most 20 registers within 60 um, so that a leaf beside each
# room can take the late change's new flops; leaves of 30 within 100 um gave 170 ps of clock slew at the
# typical corner, over the specification's 150 ps. Every level above the leaves gets wide, spaced wires. The
# trunk is built of clkbuf_8 and clkbuf_16 alone: with clkbuf_4 as well, clk_core's latency at the slow
# corner was 4.48 to 4.67 ns, and without it 4.20 to 4.43 ns.
export MIN_CLOCK_LAYER = met3
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
export HOLD_MARGIN = 0.1
# Sign-off read 0.97 ns of slew at the end of a 1.7 mm wire from an SRAM output where the flow's own
# extraction read 0.71 ns, so repair cuts every signal wire longer than this (um) instead of trusting slew.
export MAX_WIRE_LENGTH = 600
export CTS_OPTIONS ?=
CTS_SETTINGS = MIN_CLOCK_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
  CTS_OPTIONS HOLD_MARGIN MAX_WIRE_LENGTH

# Routing. ROUTE_ADJUSTMENTS is the share of met1 to met4 held back from global routing, which placement
# sees too. met3 and met4 hold no cell pins, and the router counts the grid's vias on them as blockages,
# so nothing is held back there.
export ROUTE_ADJUSTMENTS = 0.15 0.15 0 0
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export ROUTE_ITERATIONS = 64
ROUTE_SETTINGS = MIN_CLOCK_LAYER ROUTE_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN HOLD_MARGIN MAX_WIRE_LENGTH \
  ROUTE_ITERATIONS

# repair on extracted wires, which have no estimate's doubt, so hold gets a smaller margin than before routing
export RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 30
export ECO_SETUP_MARGIN ?= 0.15
export ECO_EFFORT ?= high
export ECO_ROUNDS ?= 3
# On the routed layout, a clock gate's branch whose registers' mean arrival lies more than BRANCH_LEAD (ns)
# ahead of the ungated registers' gets the one of BRANCH_BUFFERS after its gate that leaves the least skew.
export BRANCH_LEAD = 0.05
export BRANCH_BUFFERS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
# Then, up to SUBTREE_ROUNDS times, the highest clock net above the earliest register whose registers all
# arrive SUBTREE_ROOM (ns) or more before the latest one gets the one of BRANCH_BUFFERS that leaves the
# least skew.
export SUBTREE_ROUNDS = 16
export SUBTREE_ROOM = 0.18
# The routed layout is repaired only where it misses: an unconditional repair with the slew margin cost 0.1
# to 0.7 ns of setup on every trial at 90 MHz (runs, Speed grade).
export ROUTED_REPAIR ?= misses

# decap and fill
export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
FINISH_SETTINGS = DECAP_CELLS FILL_CELLS

# late_stage(name, output, input, settings)
define late_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@STAGE_SETTINGS="$(FLOW_SETTINGS) $(foreach name,$(4),$(name)=$($(name)))" \
	  $(STAGE) $(1) $(2) -- $(3) $(LAYOUT_INPUTS) $(LAYOUT_SDC) $(FAST_LIB_FILES) flow/$(1).tcl -- \
	  env SDC_FILE=$(LAYOUT_SDC) FAST_LIB_FILES="$(FAST_LIB_FILES)" FINAL_DIR=$(FINAL_DIR) \
	  sh -c '$(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }'
endef

.PHONY: cts route-global route eco finish gds netlist

cts: $(RESULTS_DIR)/cts.odb
$(RESULTS_DIR)/cts.odb: $(RESULTS_DIR)/placed.odb FORCE
	$(call late_stage,cts,$@,$<,$(CTS_SETTINGS))

route-global: $(RESULTS_DIR)/route_global.odb
$(RESULTS_DIR)/route_global.odb: $(RESULTS_DIR)/cts.odb FORCE
	$(call late_stage,route_global,$@,$<,$(ROUTE_SETTINGS))

route: $(RESULTS_DIR)/routed.odb
$(RESULTS_DIR)/routed.odb: $(RESULTS_DIR)/route_global.odb FORCE
	$(call late_stage,route_detail,$@,$<,$(ROUTE_SETTINGS) $(FINISH_SETTINGS))

# timing repair on the extracted wires, where the routed layout misses
eco: $(RESULTS_DIR)/eco.odb
$(RESULTS_DIR)/eco.odb: $(RESULTS_DIR)/routed.odb FORCE
	$(call late_stage,eco,$@,$< $(RCX_SLOW) $(RCX_FAST),$(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_EFFORT ECO_ROUNDS ROUTED_REPAIR BRANCH_LEAD BRANCH_BUFFERS SUBTREE_ROUNDS SUBTREE_ROOM)

finish: $(FINAL_DEF)
$(FINAL_DEF): $(RESULTS_DIR)/eco.odb FORCE
	$(call late_stage,finish,$@,$<,$(ROUTE_SETTINGS) $(FINISH_SETTINGS))

gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF) FORCE
	@$(STAGE) gds $@ -- $(FINAL_DEF) flow/gds.py $(ADDITIONAL_LEFS) -- \
	  sh -c '$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--cells $(gds)) > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }'
	@tail -2 $(LOG_DIR)/gds.log

netlist: $(FINAL_DEF)
	@echo "netlist: $(FINAL_NETLIST)"

# Views of the routed block at each corner, each from a session with that corner's Liberty alone. Parasitics
# come from the kit's extraction rules: the largest RC at the slow corner, the smallest at the fast one.
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RCX_ss_100C_1v60 = $(RCX_SLOW)
RCX_tt_025C_1v80 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RCX_ff_n40C_1v95 = $(RCX_FAST)
HANDOFF_DIR = $(BUILD)/handoff
MODEL_SDC_DIR = $(BUILD)/model_sdc
SPEF_FILES = $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN_NAME)_$(corner).spef)
# The layout is handed over at both speed grades: a timing model at each corner and the constraints of each
# mode for each grade, with clk_core at the grade's period.
GRADES = 90mhz 75mhz
PERIOD_90mhz = 11.111
PERIOD_75mhz = 13.333
LIBERTY_FILES = $(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_$(grade)_$(corner).lib))
HANDOFF_SDC = $(foreach grade,$(GRADES),$(foreach mode,func shift capture,$(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_$(grade)_$(mode).sdc))
ABSTRACT = $(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef
CLOCK_REPORTS = $(foreach corner,$(CORNERS),$(REPORTS_DIR)/clocks_$(corner).txt)
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
SRAM_CORNER_LIBS = $(foreach corner,$(CORNERS),$(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram)__$(corner).lib))

# corner_session(name, output, inputs, corner, variables, grade): a grade's view records its period too
define corner_session
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@STAGE_SETTINGS="$(STAGE_SETTINGS) $(if $(6),PERIOD_$(6)=$(PERIOD_$(6)))" \
	  $(STAGE) $(1)_$(notdir $(basename $(2))) $(2) -- $(3) $(RESULTS_DIR)/final.odb flow/load.tcl $(TOOL_HOOKS) flow/$(1).tcl \
	  $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(4).lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram)__$(4).lib) -- \
	  env LIB_FILES=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(4).lib \
	  ADDITIONAL_LIBS="$(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram)__$(4).lib)" CORNER=$(4) $(5) \
	  sh -c '$(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1)_$(notdir $(basename $(2))).log 2>&1 || \
	  { tail -20 $(LOG_DIR)/$(1)_$(notdir $(basename $(2))).log; exit 1; }'
endef

.PHONY: spef liberty lef sdc pin-order handoff check-clocks check-clocks-fails

spef: $(SPEF_FILES)
$(HANDOFF_DIR)/spef/$(DESIGN_NAME)_%.spef: $(FINAL_DEF) $(SRAM_CORNER_LIBS) FORCE
	$(call corner_session,extract,$@,$(SDC_FILE) $(SDC_SOURCES) $(RCX_$*),$*,\
	  RCX_RULES=$(RCX_$*) SPEF_FILE=$@ CLOCK_REPORT=$(REPORTS_DIR)/clocks_$*.txt \
	  PATH_REPORT=$(REPORTS_DIR)/paths_$*.txt)

$(REPORTS_DIR)/clocks_%.txt: $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_%.spef
	@test -f $@

# The timing model reads constraints without the ports' driving cell, which it would count into every arc.
$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# grade_views(grade): the timing model at each corner and the constraints of each mode, at the grade's period
define grade_views
$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_$(1)_%.lib: $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_%.spef \
    $(MODEL_SDC_DIR)/func.sdc $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(SDC_SOURCES))) FORCE
	$$(call corner_session,timing_model,$$@,$$< $(MODEL_SDC_DIR)/func.sdc $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(SDC_SOURCES))),$$*,\
	  CORE_PERIOD=$(PERIOD_$(1)) MODEL_SDC=$(MODEL_SDC_DIR)/func.sdc SPEF_FILE=$$< MODEL_FILE=$$@,$(1))

$(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_$(1)_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_ss_100C_1v60.spef FORCE
	$$(call corner_session,write_sdc,$$@,$$< $(SDC_SOURCES),ss_100C_1v60,\
	  CORE_PERIOD=$(PERIOD_$(1)) MODE_SDC=$$< MODE_OUTPUT=$$@ SPEF_FILE=$(HANDOFF_DIR)/spef/$(DESIGN_NAME)_ss_100C_1v60.spef,$(1))
endef
$(foreach grade,$(GRADES),$(eval $(call grade_views,$(grade))))

liberty: $(LIBERTY_FILES)

lef: $(ABSTRACT)
$(ABSTRACT): $(FINAL_DEF) $(SRAM_CORNER_LIBS) FORCE
	$(call corner_session,abstract,$@,,ss_100C_1v60,ABSTRACT_FILE=$@)

sdc: $(HANDOFF_SDC)

# pins by edge, in order along each, for the chip top
PIN_ORDER = $(HANDOFF_DIR)/$(DESIGN_NAME)_pin_order.txt
pin-order: $(PIN_ORDER)
$(PIN_ORDER): $(FINAL_DEF) scripts/pin_order.py FORCE
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(FINAL_DEF) $@

handoff: gds lef liberty netlist spef sdc pin-order spare-list
	@echo "handoff: views of $(DESIGN_NAME)"
	@ls -1 $(FINAL_GDS) $(FINAL_NETLIST) $(ABSTRACT) $(LIBERTY_FILES) $(SPEF_FILES) $(HANDOFF_SDC) $(PIN_ORDER) $(SPARE_LIST)

# clock skew and SRAM clock balance at every corner, on the extracted layout
CLOCK_SKEW_LIMIT = 0.3
MACRO_CLOCK_LIMIT = 0.4
CHECK_CLOCKS = python3 scripts/check_clocks.py --skew-limit $(CLOCK_SKEW_LIMIT) --macro-limit $(MACRO_CLOCK_LIMIT)

# Sign-off's run of the check empties CLOCK_REPORT_INPUTS, so that a file committed meanwhile can't
# rebuild the layout between the sign-off command and the check.
CLOCK_REPORT_INPUTS ?= $(CLOCK_REPORTS)
check-clocks: $(CLOCK_REPORT_INPUTS)
	$(CHECK_CLOCKS) $(CLOCK_REPORTS)

# The check must fail on a report whose clk_core registers spread too far, and on one whose registers' spread
# takes in the SRAM clock pins.
check-clocks-fails:
	@mkdir -p $(LOG_DIR)
	@$(CHECK_CLOCKS) tests/cases/clock_skew_over/clocks_ss_100C_1v60.txt > $(LOG_DIR)/check_clocks_fails.log 2>&1; \
	status=$$?; grep FAIL $(LOG_DIR)/check_clocks_fails.log; \
	if [ $$status -ne 0 ] && grep -q "clk_core: skew" $(LOG_DIR)/check_clocks_fails.log; then \
	  echo "check-clocks-fails: the check failed on the bad report, as it must"; \
	else \
	  echo "check-clocks-fails: FAIL, the check did not catch the skew"; exit 1; \
	fi
	@$(CHECK_CLOCKS) tests/cases/clock_macro_counted/clocks_ss_100C_1v60.txt > $(LOG_DIR)/check_clocks_macro.log 2>&1; \
	status=$$?; grep FAIL $(LOG_DIR)/check_clocks_macro.log; \
	if [ $$status -ne 0 ] && grep -q "the SRAM clock pins are counted as registers" $(LOG_DIR)/check_clocks_macro.log && \
	   ! grep -q "clk_core: skew" $(LOG_DIR)/check_clocks_macro.log; then \
	  echo "check-clocks-fails: the check failed on the SRAM clock pins among the registers, as it must"; \
	else \
	  echo "check-clocks-fails: FAIL, the check did not catch the SRAM clock pins among the registers"; exit 1; \
	fi

# pictures of the global routes with their overflow and of the final layout
.PHONY: final-picture congestion-picture
final-picture: $(REPORTS_DIR)/final.png
$(REPORTS_DIR)/final.png: $(FINAL_DEF) FORCE
	@$(STAGE) final_picture $@ -- $(FINAL_DEF) scripts/layout_picture.py -- \
	  $(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) $@ --hide "sky130_fd_sc_hd__(decap|fill)_" $(CHECK_LEFS)

congestion-picture: $(REPORTS_DIR)/congestion.png
$(REPORTS_DIR)/congestion.png: $(RESULTS_DIR)/route_global.odb FORCE
	@$(STAGE) congestion_picture $@ -- $(RESULTS_DIR)/route_global.def $(REPORTS_DIR)/route_overflow.txt \
	  scripts/layout_picture.py -- sh -c '$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS_DIR)/route_global.def $@ \
	  $$(test -f $(REPORTS_DIR)/congestion.rpt && echo --marks $(REPORTS_DIR)/congestion.rpt) $(CHECK_LEFS)'

# Sign-off rebuilds everything from an empty build folder, then runs the sign-off command and the project's
# own checks on the final netlist and layout. It fails unless every one of them passes.
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY = $(BUILD)/signoff_summary.txt

# own_check(target, variables)
define own_check
	@if $(MAKE) --no-print-directory $(1) $(2) > $(LOG_DIR)/$(1).log 2>&1; \
	then echo "$(1) PASS" >> $(SIGNOFF_SUMMARY); else echo "$(1) FAIL" >> $(SIGNOFF_SUMMARY); fi; \
	tail -3 $(LOG_DIR)/$(1).log

endef

# signoff_config(configuration, log folder, summary, options): one whole run of the sign-off command, one
# configuration at a time
define signoff_config
	@echo "signoff: signoff run signoff/$(1).toml $(4), log in $(2)/signoff_$(1).log"
	@signoff run signoff/$(1).toml $(4) > $(2)/signoff_$(1).log 2>&1; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(2)/signoff_$(1).log | tail -1); \
	echo "signoff $(1) $${verdict:-SIGNOFF ERROR (no verdict)}" | sed 's/SIGNOFF PASS.*/PASS/' >> $(3); \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) " $(2)/signoff_$(1).log || true

endef

.PHONY: signoff signoff-checks
# Both revisions and their metal steppings: the first revision from an empty folder, the late change on its
# layout, then each revision's stepping on its own layout. Each runs to its end even where another fails, and
# the target fails if any does.
signoff:
	rm -rf $(BUILD) $(ECO_BUILD) build/dolomite_acq_m1 build/dolomite_acq_eco_m1
	@status=0; $(MAKE) signoff-checks || status=1; $(MAKE) signoff-eco-checks || status=1; \
	$(MAKE) signoff-dolomite_acq_m1-checks || status=1; $(MAKE) signoff-dolomite_acq_eco_m1-checks || status=1; \
	echo "signoff: first revision"; cat $(SIGNOFF_SUMMARY); echo "signoff: second revision"; cat $(ECO_SUMMARY); \
	echo "signoff: first revision's stepping"; cat build/dolomite_acq_m1/signoff_summary.txt; \
	echo "signoff: second revision's stepping"; cat build/dolomite_acq_eco_m1/signoff_summary.txt; exit $$status

# the design description of the 90 MHz grade, whose bench runs clk_core at the grade's period
GRADE_DESIGN_JSON = $(BUILD)/design_90mhz.json
$(GRADE_DESIGN_JSON): design.json scripts/eco_design.py
	@mkdir -p $(@D)
	@python3 scripts/eco_design.py . $@ --period $(PERIOD_90mhz)

signoff-checks: memory-views-built $(GRADE_DESIGN_JSON)
	@mkdir -p $(LOG_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	@if $(MAKE) handoff; then echo "build PASS" >> $(SIGNOFF_SUMMARY); \
	else echo "build FAIL" >> $(SIGNOFF_SUMMARY); fi
	$(call signoff_config,$(DESIGN_NAME),$(LOG_DIR),$(SIGNOFF_SUMMARY),$(SIGNOFF_FLAGS))
	$(call signoff_config,$(DESIGN_NAME)_90mhz,$(LOG_DIR),$(SIGNOFF_SUMMARY),$(SIGNOFF_FLAGS))
	$(call own_check,check-overflow,)
	$(call own_check,scan-flush,NETLIST=$(FINAL_NETLIST))
	$(call own_check,xcheck,NETLIST=$(FINAL_NETLIST))
	$(call own_check,check-floorplan,CHECK_DEF=$(FINAL_DEF))
	$(call own_check,check-clocks,CLOCK_REPORT_INPUTS=)
	$(call own_check,check-pin-order,CHECK_DEF=$(FINAL_DEF))
	$(call own_check,check-supply-sources,CHECK_DEF=$(FINAL_DEF))
	$(call own_check,check-spares,)
	@echo "signoff: summary"; cat $(SIGNOFF_SUMMARY)
	@! grep -v " PASS$$" $(SIGNOFF_SUMMARY) > /dev/null || { echo "signoff: not signed off"; exit 1; }
	@echo "signoff: signed off"

# Global routing must end with no edge over its share of tracks.
ROUTE_OVERFLOW ?= $(REPORTS_DIR)/route_overflow.txt
.PHONY: check-overflow check-overflow-fails
check-overflow:
	@awk '$$1 == "overflow" && $$2 ~ /^[0-9]+$$/ { found = 1; tracks = $$2 } \
	  END { if (!found) { print "check-overflow: FAIL, no overflow figure in $(ROUTE_OVERFLOW)"; exit 1 } \
	        if (tracks > 0) { print "check-overflow: FAIL, global routing overflows by " tracks " tracks"; exit 1 } \
	        print "check-overflow: global routing ends with no overflow" }' $(ROUTE_OVERFLOW)

# The check must fail on a report of two tracks of overflow.
check-overflow-fails:
	@if $(MAKE) --no-print-directory check-overflow ROUTE_OVERFLOW=tests/cases/route_overflow/route_overflow.txt; then \
	  echo "check-overflow-fails: FAIL, the check passed a route with overflow"; exit 1; \
	else echo "check-overflow-fails: the check failed on the bad report, as it must"; fi

# Setup paths by endpoint and by class for the run records: every endpoint under REPORT_SLACK ns at the slow
# corner, on the routed layout with its SPEF, or on an earlier stage's database with estimated wires.
REPORT_STAGE ?= final
REPORT_WIRES ?= spef
REPORT_SLACK ?= 0.0
REPORT_PERIOD ?= $(CORE_PERIOD)
SLACK_CLASSES = $(REPORTS_DIR)/slack_classes_$(REPORT_STAGE)_$(REPORT_PERIOD).tsv
.PHONY: slack-classes
slack-classes:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@env REPORT_DB=$(RESULTS_DIR)/$(REPORT_STAGE).odb REPORT_WIRES=$(REPORT_WIRES) REPORT_SLACK=$(REPORT_SLACK) \
	  REPORT_PROPAGATED=$(if $(filter floorplan pdn scan global stitched placed,$(REPORT_STAGE)),0,1) \
	  REPORT_FILE=$(SLACK_CLASSES) SPEF_FILE=$(HANDOFF_DIR)/spef/$(DESIGN_NAME)_ss_100C_1v60.spef \
	  SDC_FILE=constraints/func.sdc CORE_PERIOD=$(REPORT_PERIOD) \
	  sh -c '$(LAYOUT) flow/slack_classes.tcl > $(LOG_DIR)/slack_classes.log 2>&1 || { tail -20 $(LOG_DIR)/slack_classes.log; exit 1; }'
	@grep "^slack_classes:" $(LOG_DIR)/slack_classes.log
	@python3 scripts/slack_classes.py $(SLACK_CLASSES)
