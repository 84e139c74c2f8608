# Metal-only change on the routed layout

# The change's own stage writes the patched DEF, in which the changed nets have no wiring, and lists those
# nets one a line. Their new wires may use these layers and the vias between them alone.
METAL_DIR ?= $(BUILD)/metal
METAL_PATCHED_DEF ?= $(METAL_DIR)/patched.def
METAL_CHANGED_NETS ?= $(METAL_DIR)/changed_nets.txt
METAL_ROUTED_DEF ?= $(METAL_DIR)/routed.def
METAL_FINAL_DEF ?= $(METAL_DIR)/$(DESIGN_NAME).def
export METAL_WIRE_LAYERS = met1 met2 met3
METAL_SETTINGS = METAL_WIRE_LAYERS ROUTE_ITERATIONS

.PHONY: metal-route metal-splice metal-splice-fails metal-route-fails

# route the changed nets with every other wire held, in a session of their own
metal-route: $(METAL_ROUTED_DEF)
$(METAL_ROUTED_DEF): $(METAL_PATCHED_DEF) $(METAL_CHANGED_NETS) $(ADDITIONAL_LEFS) FORCE
	@mkdir -p $(LOG_DIR)
	@STAGE_SETTINGS="$(FLOW_SETTINGS) $(foreach name,$(METAL_SETTINGS),$(name)=$($(name)))" \
	  $(STAGE) metal_route $@ -- $(METAL_PATCHED_DEF) $(METAL_CHANGED_NETS) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  flow/metal_route.tcl -- \
	  env METAL_PATCHED_DEF=$(METAL_PATCHED_DEF) METAL_CHANGED_NETS=$(METAL_CHANGED_NETS) METAL_ROUTED_DEF=$@ \
	  sh -c '$(LAYOUT) flow/metal_route.tcl > $(LOG_DIR)/metal_route.log 2>&1 || \
	  { tail -40 $(LOG_DIR)/metal_route.log; exit 1; }'
	@grep "^metal_route:" $(LOG_DIR)/metal_route.log

# the patched DEF with the changed nets' new wiring, and nothing else changed
metal-splice: $(METAL_FINAL_DEF)
$(METAL_FINAL_DEF): $(METAL_ROUTED_DEF) FORCE
	@STAGE_SETTINGS="$(foreach name,$(METAL_SETTINGS),$(name)=$($(name)))" \
	  $(STAGE) metal_splice $@ -- $(METAL_PATCHED_DEF) $(METAL_ROUTED_DEF) $(METAL_CHANGED_NETS) $(TECH_LEF) \
	  scripts/metal_splice.py -- \
	  sh -c 'python3 scripts/metal_splice.py $(METAL_PATCHED_DEF) $(METAL_ROUTED_DEF) $@ --nets $(METAL_CHANGED_NETS) \
	  --lef $(TECH_LEF) --layers $(METAL_WIRE_LAYERS) > $(LOG_DIR)/metal_splice.log 2>&1; \
	  status=$$?; cat $(LOG_DIR)/metal_splice.log; exit $$status'

# The splice must fail on a routed net that climbs to met4 through a via3.
METAL_SPLICE_CASE ?= tests/cases/metal_splice_via3
metal-splice-fails:
	@mkdir -p $(LOG_DIR)
	@python3 scripts/metal_splice.py $(METAL_SPLICE_CASE)/patched.def $(METAL_SPLICE_CASE)/routed.def \
	  $(LOG_DIR)/metal_splice_fails.def --nets $(METAL_SPLICE_CASE)/changed_nets.txt --lef $(TECH_LEF) \
	  --layers $(METAL_WIRE_LAYERS) > $(LOG_DIR)/metal_splice_fails.log 2>&1; \
	status=$$?; grep FAIL $(LOG_DIR)/metal_splice_fails.log; \
	if [ $$status -ne 0 ] && grep -q "uses via M3M4_PR (via3 up to met4)" $(LOG_DIR)/metal_splice_fails.log && \
	   [ ! -f $(LOG_DIR)/metal_splice_fails.def ]; then \
	  echo "metal-splice-fails: the splice failed on the wire to met4, as it must"; \
	else \
	  echo "metal-splice-fails: FAIL, the splice did not catch the wire to met4"; exit 1; \
	fi

# The routing stage must fail on a patched DEF whose held wiring shorts a pin of a changed net.
METAL_ROUTE_CASE ?= tests/cases/metal_route_short
metal-route-fails:
	@mkdir -p $(LOG_DIR)
	@env METAL_PATCHED_DEF=$(METAL_ROUTE_CASE)/patched.def METAL_CHANGED_NETS=$(METAL_ROUTE_CASE)/changed_nets.txt \
	  METAL_ROUTED_DEF=$(LOG_DIR)/metal_route_fails.def ADDITIONAL_LEFS= \
	  $(LAYOUT) flow/metal_route.tcl > $(LOG_DIR)/metal_route_fails.log 2>&1; \
	status=$$?; grep "^metal_route:" $(LOG_DIR)/metal_route_fails.log; \
	if [ $$status -ne 0 ] && grep -q "^metal_route: detailed routing leaves [1-9][0-9]* violations" \
	   $(LOG_DIR)/metal_route_fails.log && [ ! -f $(LOG_DIR)/metal_route_fails.def ]; then \
	  echo "metal-route-fails: the stage failed on the short to the held wiring, as it must"; \
	else \
	  echo "metal-route-fails: FAIL, the stage did not catch the short to the held wiring"; exit 1; \
	fi

# The trial of a metal-only change, on the second revision's routed layout, in a folder of its own. Release
# 1.3 signed it off; metal stepping 1 takes every step that it took, so it is no longer signed off. It clones
# a register of many loads onto a spare flop and puts a spare buffer into a long net (specification, section
# Spare cells). The clone's register is a plain clk_core scan flop, with or without reset, with at least
# METAL_CLONE_FANOUT functional loads and a spare flop of its kind and clock source within METAL_REACH um.
# The long net is at least METAL_LONG_NET um across its pins, with METAL_SLACK ns of setup slack at every
# load.
METAL_DESIGN = dolomite_acq_metal
METAL_BUILD = build/$(METAL_DESIGN)
METAL_BASE ?= build/dolomite_acq_eco
METAL_SPARES ?= build/dolomite_acq/layout/spares.txt
METAL_START = $(METAL_BASE)/layout/final.odb
METAL_SPEF = $(METAL_BASE)/handoff/spef/$(DESIGN_NAME)_ss_100C_1v60.spef
export METAL_CLONE_FANOUT = 6
export METAL_REACH = 150
export METAL_BUFFER = buf_8
export METAL_LONG_NET = 300
export METAL_SLACK = 1.0
METAL_CHANGE_SETTINGS = METAL_CLONE_FANOUT METAL_REACH METAL_BUFFER METAL_LONG_NET METAL_SLACK METAL_WIRE_LAYERS

.PHONY: metal-change metal-layout metal-trial

# The trial's own rules exist only in its folder.
ifeq ($(BUILD),$(METAL_BUILD))

# the change itself: new connections, and the changed nets without wires
metal-change: $(METAL_PATCHED_DEF)
$(METAL_PATCHED_DEF): $(METAL_START) $(METAL_SPEF) $(METAL_SPARES) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS) FORCE
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@STAGE_SETTINGS="$(FLOW_SETTINGS) $(foreach name,$(METAL_CHANGE_SETTINGS),$(name)=$($(name)))" \
	  $(STAGE) metal_change $@ -- $(METAL_START) $(METAL_SPEF) $(METAL_SPARES) $(LAYOUT_INPUTS) $(LAYOUT_SDC) \
	  flow/metal_change.tcl -- \
	  env METAL_START=$(METAL_START) SPEF_FILE=$(METAL_SPEF) SPARE_RECORD=$(METAL_SPARES) SDC_FILE=$(LAYOUT_SDC) \
	  METAL_PATCHED_DEF=$@ METAL_CHANGED_NETS=$(METAL_CHANGED_NETS) METAL_RECORD=$(REPORTS_DIR)/metal_change.txt \
	  sh -c '$(LAYOUT) flow/metal_change.tcl > $(LOG_DIR)/metal_change.log 2>&1 || \
	  { tail -40 $(LOG_DIR)/metal_change.log; exit 1; }'
	@grep "^metal_change:" $(LOG_DIR)/metal_change.log

$(METAL_CHANGED_NETS): $(METAL_PATCHED_DEF)
	@test -f $@

# the second revision's synthesized netlist, against which sign-off proves the trial
.PHONY: metal-synth
metal-synth:
	@mkdir -p $(SYNTH_DIR)
	@cmp -s $(METAL_BASE)/synth/$(DESIGN_NAME).v $(SYNTH_DIR)/$(DESIGN_NAME).v || \
	  cp $(METAL_BASE)/synth/$(DESIGN_NAME).v $(SYNTH_DIR)/$(DESIGN_NAME).v

# the trial's layout in its own folder: the change, its routing, the splice and the GDS
metal-layout: metal-synth $(METAL_FINAL_DEF)
	@mkdir -p $(FINAL_DIR)
	@cmp -s $(METAL_FINAL_DEF) $(FINAL_DEF) || cp $(METAL_FINAL_DEF) $(FINAL_DEF)
	@$(MAKE) --no-print-directory -o $(FINAL_DEF) gds
endif

ifneq ($(BUILD),$(METAL_BUILD))
metal-trial:
	@$(MAKE) --no-print-directory BUILD=$(METAL_BUILD) metal-layout
endif
