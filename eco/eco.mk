# Second revision with the late change

ECO_DESIGN = dolomite_acq_eco
ECO_BUILD = build/$(ECO_DESIGN)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS = rtl tb model sim doc formal tests/cases
ECO_SOURCE_FILES = design.json $(shell find $(ECO_SOURCE_DIRS) -type f -not -path '*/__pycache__/*' | sort)
ECO_SOURCE_RECORD = $(ECO_SOURCE)/patches.txt
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

# The change starts from the first revision's layout. A development run can point this at a copy.
ECO_BASE ?= build/dolomite_acq
ECO_START = $(ECO_BASE)/layout/eco.odb
ECO_BASE_NETLIST = $(ECO_BASE)/synth/$(DESIGN_NAME).v
ECO_BASE_DEF = $(ECO_BASE)/final/$(DESIGN_NAME).def

# The flow's own rules build the second revision in its folder. The change itself writes routed.odb, which
# the flow must then take as it stands.
ECO_NETLIST = $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_ROUTED = $(ECO_BUILD)/layout/routed.odb
ECO_FINAL_DEF = $(ECO_BUILD)/final/$(DESIGN_NAME).def
ECO_FINAL_NETLIST = $(ECO_BUILD)/final/$(DESIGN_NAME).v
ECO_LEFS = $(foreach sram,$(SRAMS),$(ECO_BUILD)/lef/$(sram).lef)
ECO_LIBS = $(foreach sram,$(SRAMS),$(ECO_BUILD)/lib/$(sram)__ss_100C_1v60.lib)
ECO_FAST_LIBS = $(foreach sram,$(SRAMS),$(ECO_BUILD)/lib/$(sram)__ff_n40C_1v95.lib)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  CHECKS_DIR=$(ECO_BUILD)/checks ROUTED_REPAIR=hold -o $(ECO_ROUTED)

.PHONY: eco-source eco-design eco-synth eco-layout handoff-eco signoff-eco signoff-eco-checks

# The change puts new cells in a room that lies within this reach (um) of where their logic would place them,
# and each new flop on a clock leaf within this reach of it.
ECO_ROOM_REACH = 100
ECO_LEAF_REACH = 100
LATE_SETUP_MARGIN = 0.15
ECO_SETTINGS = ECO_ROOM_REACH ECO_LEAF_REACH CTS_CLUSTER_SIZE MIN_CLOCK_LAYER ROUTE_ITERATIONS ANTENNA_DIODE \
  ANTENNA_MARGIN SCAN_CHAINS ECO_HOLD_MARGIN MAX_WIRE_LENGTH ECO_EFFORT LATE_SETUP_MARGIN

# The rules below call the flow in the second revision's folder, so they exist only outside it.
ifneq ($(BUILD),$(ECO_BUILD))

# copy the sources and apply every patch in name order
eco-source: $(ECO_SOURCE_RECORD)
$(ECO_SOURCE_RECORD): FORCE
	@STAGE_SETTINGS="$(ECO_SOURCE_DIRS) $(ECO_PATCHES)" $(STAGE) eco_source $@ -- $(ECO_SOURCE_FILES) $(ECO_PATCHES) -- \
	  sh -c 'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r --parents design.json $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco_source: applying $$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SOURCE) -i $(CURDIR)/$$patch || \
	      { echo "eco_source: $$patch does not apply"; exit 1; }; \
	  done && \
	  { sha256sum /dev/null $(ECO_PATCHES) | sed 1d; } > $@'

# the patched copy's design description, for sign-off
ECO_DESIGN_JSON = $(ECO_BUILD)/design.json
eco-design: $(ECO_DESIGN_JSON)
$(ECO_DESIGN_JSON): $(ECO_SOURCE_RECORD) scripts/eco_design.py FORCE
	@python3 scripts/eco_design.py $(ECO_SOURCE) $@
	@python3 scripts/eco_design.py $(ECO_SOURCE) $(@D)/design_90mhz.json --period $(PERIOD_90mhz)

# synthesis of the patched RTL, with the first revision's script and settings
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SOURCE_RECORD) FORCE
	@$(ECO_MAKE) $@


# the change on the first revision's routed layout, through detailed routing and antenna repair
ECO_STAGE_INPUTS = $(ECO_NETLIST) $(ECO_START) $(ECO_BASE_NETLIST) scripts/eco_cones.py scripts/netlist.py \
  flow/late_change.tcl flow/load.tcl $(TOOL_HOOKS) $(LAYOUT_SDC) $(SDC_SOURCES) $(LIB_FILES) $(FAST_LIB_FILES) $(ECO_LIBS) $(ECO_FAST_LIBS) \
  $(ECO_LEFS) $(RCX_SLOW) $(RCX_FAST)
$(ECO_ROUTED): $(ECO_NETLIST) $(ECO_START) $(ECO_BASE_DEF) FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@STAGE_SETTINGS="$(FLOW_SETTINGS) $(foreach name,$(ECO_SETTINGS),$(name)=$($(name)))" \
	  $(STAGE) late_change $@ -- $(ECO_STAGE_INPUTS) -- \
	  env RESULTS_DIR=$(ECO_BUILD)/layout REPORTS_DIR=$(ECO_BUILD)/reports ECO_WORK=$(ECO_BUILD)/late_change \
	  ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) \
	  ECO_CONES=scripts/eco_cones.py ADDITIONAL_LEFS="$(ECO_LEFS)" ADDITIONAL_LIBS="$(ECO_LIBS)" FAST_ADDITIONAL_LIBS="$(ECO_FAST_LIBS)" \
	  SDC_FILE=$(LAYOUT_SDC) FAST_LIB_FILES="$(FAST_LIB_FILES)" $(foreach name,$(ECO_SETTINGS),$(name)="$($(name))") \
	  sh -c '$(LAYOUT) flow/late_change.tcl > $(ECO_BUILD)/logs/late_change.log 2>&1 || \
	  { tail -40 $(ECO_BUILD)/logs/late_change.log; exit 1; }'
	@grep "^late_change:" $(ECO_BUILD)/logs/late_change.log

# the flow's own repair check, decap and fill, final views and GDS, on the changed layout
eco-layout: $(ECO_ROUTED) $(ECO_DESIGN_JSON)
	@$(ECO_MAKE) gds netlist

handoff-eco: eco-layout
	@$(ECO_MAKE) handoff

# Sign-off rebuilds the second revision's folder, then runs the sign-off command and the project's own checks
# on its final netlist and layout. It fails unless every one of them passes.
ECO_SIGNOFF_FLAGS ?=
ECO_SUMMARY = $(ECO_BUILD)/signoff_summary.txt
ECO_LOGS = $(ECO_BUILD)/logs

# eco_check(target, variables)
define eco_check
	@if $(ECO_MAKE) $(1) $(2) > $(ECO_LOGS)/$(1).log 2>&1; \
	then echo "$(1) PASS" >> $(ECO_SUMMARY); else echo "$(1) FAIL" >> $(ECO_SUMMARY); fi; \
	tail -3 $(ECO_LOGS)/$(1).log

endef

signoff-eco:
	rm -rf $(ECO_BUILD)
	$(MAKE) signoff-eco-checks

signoff-eco-checks: memory-views-built
	@mkdir -p $(ECO_LOGS)
	@rm -f $(ECO_SUMMARY)
	@if $(MAKE) handoff-eco; then echo "build PASS" >> $(ECO_SUMMARY); \
	else echo "build FAIL" >> $(ECO_SUMMARY); fi
	$(call signoff_config,$(ECO_DESIGN),$(ECO_LOGS),$(ECO_SUMMARY),-D start=$(ECO_BASE) $(ECO_SIGNOFF_FLAGS))
	$(call signoff_config,$(ECO_DESIGN)_90mhz,$(ECO_LOGS),$(ECO_SUMMARY),-D start=$(ECO_BASE) $(ECO_SIGNOFF_FLAGS))
	$(call eco_check,check-overflow,)
	$(call eco_check,scan-flush,NETLIST=$(ECO_FINAL_NETLIST))
	$(call eco_check,xcheck,NETLIST=$(ECO_FINAL_NETLIST))
	$(call eco_check,check-floorplan,CHECK_DEF=$(ECO_FINAL_DEF))
	$(call eco_check,check-clocks,CLOCK_REPORT_INPUTS=)
	$(call eco_check,check-pin-order,CHECK_DEF=$(ECO_FINAL_DEF))
	$(call eco_check,check-supply-sources,CHECK_DEF=$(ECO_FINAL_DEF))
	$(call eco_check,check-spares,SPARE_RECORD=$(ECO_BASE)/layout/spares.txt SPARE_START_DEF=$(ECO_BASE_DEF))
	@echo "signoff-eco: summary"; cat $(ECO_SUMMARY)
	@! grep -v " PASS$$" $(ECO_SUMMARY) > /dev/null || { echo "signoff-eco: not signed off"; exit 1; }
	@echo "signoff-eco: signed off"

endif
