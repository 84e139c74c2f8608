# Metal stepping 1 of both revisions

# Each stepping copies its revision's sources, applies the stepping's patches, resynthesizes the changed RTL
# for sign-off's equivalence, and wires the change on the spare cells of its revision's final layout, with
# new metal on met1 to met3 alone.
STEPPING_PATCHES = $(sort $(wildcard eco/m1/*.patch))
STEPPING_SOURCE_DIRS = rtl tb model sim doc formal tests/cases
STEPPING_SPARES = build/dolomite_acq/layout/spares.txt
# A driver may take a new wire this far (um) for each unit of its drive strength (an X1 cell 100 um, an X2
# 200 um). A net that must reach farther gets a spare buffer near its driver. An X1 NOR driving 215 um broke
# the 0.75 ns slew limit at 1.88 ns (runs, Metal stepping).
export STEPPING_REACH = 100
# An X8 buffer drove 1,371 um round work bank 2, 820 um of it on met3 and 547 um on met2, at 0.542 ns of slew
# at ss (runs, Signoff strength), so it may drive this far.
STEPPING_BUFFER_REACH = 1400
# The plan's path lengths may take this share of the length of met3 that the antenna rule allows: on the band's
# routes met3 took 77 to 91% of the path.
STEPPING_ANTENNA_SHARE = 0.9
# Boxes (x1,y1,x2,y2 um) that new wires on met1 to met3 can't pass, so the plan's paths go round them: the
# band's west mouth, where the base's global routing overflows (x 407 to 455 um, y 441 to 600 um) and where the
# detailed router found no way through for the stepping's nets, which it led 2,567 um round work bank 2.
STEPPING_WALLS = 405,441,455,600
STEPPING_ATTEMPTS = 10
STEPPING_SETTINGS = STEPPING_REACH STEPPING_BUFFER_REACH STEPPING_ANTENNA_SHARE STEPPING_WALLS METAL_WIRE_LAYERS

# The stage's own variables, set by the calls below: the base layout's folder.
STEPPING_BASE ?=
STEPPING_PLAN = $(METAL_DIR)/plan.txt
STEPPING_RECORD = $(REPORTS_DIR)/stepping.txt

.PHONY: stepping-plan stepping-change stepping-final stepping-layout

# The stage's rules exist only in a stepping's folder.
ifneq ($(STEPPING_BASE),)

# Spares or modules that the router could not wire on an earlier attempt, one a line with the reason
STEPPING_LEFT_OUT = $(METAL_DIR)/left_out.txt
$(STEPPING_LEFT_OUT):
	@mkdir -p $(@D)
	@touch $@

# Find the nets that the change reads in the base netlist and pick the spares, nearest first.
stepping-plan: $(STEPPING_PLAN)
$(STEPPING_PLAN): $(STEPPING_BASE)/final/$(DESIGN_NAME).v $(STEPPING_BASE)/final/$(DESIGN_NAME).def \
    $(STEPPING_SPARES) $(STEPPING_LEFT_OUT) $(ADDITIONAL_LEFS) FORCE
	@mkdir -p $(LOG_DIR) $(@D)
	@STAGE_SETTINGS="$(foreach name,$(STEPPING_SETTINGS),$(name)=$($(name)))" \
	  $(STAGE) stepping_plan $@ -- $(filter-out FORCE,$^) $(LIB_FILES) $(SC_LEF) $(TECH_LEF) scripts/stepping_plan.py \
	  scripts/netlist.py -- \
	  sh -c 'python3 scripts/stepping_plan.py $(STEPPING_BASE)/final/$(DESIGN_NAME).v \
	  $(STEPPING_BASE)/final/$(DESIGN_NAME).def --liberty $(LIB_FILES) --spares $(STEPPING_SPARES) \
	  --lef $(SC_LEF) --tech-lef $(TECH_LEF) --antenna-layer $(lastword $(METAL_WIRE_LAYERS)) \
	  $(foreach lef,$(ADDITIONAL_LEFS),--macro-lef $(lef)) $(foreach wall,$(STEPPING_WALLS),--wall $(wall)) \
	  --buffer-reach $(STEPPING_BUFFER_REACH) --antenna-share $(STEPPING_ANTENNA_SHARE) \
	  --reach $(STEPPING_REACH) --avoid $(STEPPING_LEFT_OUT) --plan $@ > $(LOG_DIR)/stepping_plan.log 2>&1; \
	  status=$$?; cat $(LOG_DIR)/stepping_plan.log; exit $$status'

# Wire the plan on the base layout and drop the changed nets' wires.
STEPPING_START = $(STEPPING_BASE)/layout/final.odb
STEPPING_SPEF = $(STEPPING_BASE)/handoff/spef/$(DESIGN_NAME)_ss_100C_1v60.spef
stepping-change: $(METAL_PATCHED_DEF)
$(METAL_PATCHED_DEF): $(STEPPING_PLAN) $(STEPPING_START) $(STEPPING_SPEF) FORCE
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@STAGE_SETTINGS="$(FLOW_SETTINGS) $(foreach name,$(STEPPING_SETTINGS),$(name)=$($(name)))" \
	  $(STAGE) stepping $@ -- $(STEPPING_PLAN) $(STEPPING_START) $(STEPPING_SPEF) $(LAYOUT_INPUTS) $(LAYOUT_SDC) \
	  flow/stepping.tcl -- \
	  env STEPPING_START=$(STEPPING_START) STEPPING_PLAN=$(STEPPING_PLAN) SPEF_FILE=$(STEPPING_SPEF) \
	  SDC_FILE=$(LAYOUT_SDC) METAL_PATCHED_DEF=$@ METAL_CHANGED_NETS=$(METAL_CHANGED_NETS) \
	  STEPPING_RECORD=$(STEPPING_RECORD) \
	  sh -c '$(LAYOUT) flow/stepping.tcl > $(LOG_DIR)/stepping.log 2>&1 || { tail -40 $(LOG_DIR)/stepping.log; exit 1; }'
	@grep "^stepping:" $(LOG_DIR)/stepping.log

$(METAL_CHANGED_NETS): $(METAL_PATCHED_DEF)
	@test -f $@

# The routed and spliced DEF is the final layout as it stands. The database and netlist for the views are
# read from it.
stepping-final: $(RESULTS_DIR)/final.odb
$(RESULTS_DIR)/final.odb: $(METAL_FINAL_DEF) FORCE
	@mkdir -p $(FINAL_DIR) $(RESULTS_DIR)
	@cmp -s $(METAL_FINAL_DEF) $(FINAL_DEF) || cp $(METAL_FINAL_DEF) $(FINAL_DEF)
	@$(STAGE) stepping_final $@ -- $(FINAL_DEF) $(ADDITIONAL_LEFS) flow/stepping_final.tcl -- \
	  env STEPPING_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) \
	  sh -c '$(LAYOUT) flow/stepping_final.tcl > $(LOG_DIR)/stepping_final.log 2>&1 || \
	  { tail -20 $(LOG_DIR)/stepping_final.log; exit 1; }'

# the change's cells and wires over the layout around them
STEPPING_PICTURE = $(REPORTS_DIR)/stepping.png
.PHONY: stepping-picture
stepping-picture: $(STEPPING_PICTURE)
$(STEPPING_PICTURE): $(FINAL_DEF) $(STEPPING_PLAN) $(METAL_CHANGED_NETS) scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) --hide 'sky130_fd_sc_hd__(fill|decap|tap)' \
	  --used $(STEPPING_PLAN) --nets $(METAL_CHANGED_NETS) --zoom-marks 40 --width 1400

# The transitions on the changed nets at the slow corner, against the constraints' max transition. Sign-off's
# own slew check counts them among the macros' dout nets, which stand open under their own reason.
STEPPING_SLEWS = $(REPORTS_DIR)/stepping_slews.txt
.PHONY: check-stepping-slew
check-stepping-slew:
	@$(MAKE) --no-print-directory -o $(FINAL_DEF) -o $(RESULTS_DIR)/final.odb $(STEPPING_SLEWS)
	@python3 scripts/check_stepping_slew.py $(STEPPING_SLEWS) --limit "$(STEPPING_MAX_SLEW)"
$(STEPPING_SLEWS): $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_ss_100C_1v60.spef $(METAL_CHANGED_NETS) FORCE
	$(call corner_session,stepping_slew,$@,$< $(METAL_CHANGED_NETS) $(SDC_FILE) $(SDC_SOURCES),ss_100C_1v60,\
	  SPEF_FILE=$< METAL_CHANGED_NETS=$(METAL_CHANGED_NETS) SLEW_FILE=$@)

# everything that the stepping hands over
stepping-layout: $(RESULTS_DIR)/final.odb
	@$(MAKE) --no-print-directory -o $(FINAL_DEF) -o $(RESULTS_DIR)/final.odb handoff stepping-picture \
	  SPARE_CHAINS=$(STEPPING_BASE)/layout/scan_chains.txt SPARE_USED=$(STEPPING_PLAN)
endif

# stepping(name, base build, base sources, base record): the rules that call the flow in one stepping's folder
define stepping
$(1)_BUILD = build/$(1)
$(1)_SOURCE = build/$(1)/src
$(1)_RTL = $$(sort $$(wildcard build/$(1)/src/rtl/*_pkg.sv)) $$(filter-out %_pkg.sv,$$(sort $$(wildcard build/$(1)/src/rtl/*.sv)))
$(1)_MAKE = $$(MAKE) --no-print-directory BUILD=build/$(1) RTL_FILES="$$($(1)_RTL)" STEPPING_BASE=$(2) \
  CHECKS_DIR=build/$(1)/checks

.PHONY: $(1)-source $(1)-design $(1)-synth $(1)-layout $(1)-equivalence
$(1)-source: build/$(1)/src/patches.txt
build/$(1)/src/patches.txt: $(4) FORCE
	@STAGE_SETTINGS="$$(STEPPING_SOURCE_DIRS) $$(STEPPING_PATCHES)" $$(STAGE) stepping_source $$@ -- \
	  $$(if $$(filter .,$(3)),$$(ECO_SOURCE_FILES),$(4)) $$(STEPPING_PATCHES) -- \
	  sh -c 'rm -rf build/$(1)/src && mkdir -p build/$(1)/src && \
	  (cd $(3) && cp -r --parents design.json $$(STEPPING_SOURCE_DIRS) $$(CURDIR)/build/$(1)/src/) && \
	  for patch in $$(STEPPING_PATCHES); do \
	    echo "stepping_source: applying $$$$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -d build/$(1)/src -i $$(CURDIR)/$$$$patch || \
	      { echo "stepping_source: $$$$patch does not apply"; exit 1; }; \
	  done && \
	  { sha256sum /dev/null $$(STEPPING_PATCHES) | sed 1d; } > $$@'

$(1)-design: build/$(1)/design.json
build/$(1)/design.json: build/$(1)/src/patches.txt scripts/eco_design.py FORCE
	@python3 scripts/eco_design.py build/$(1)/src $$@
	@python3 scripts/eco_design.py build/$(1)/src build/$(1)/design_90mhz.json --period $$(PERIOD_90mhz)

$(1)-synth: build/$(1)/src/patches.txt
	@$$($(1)_MAKE) build/$(1)/synth/$$(DESIGN_NAME).v

# The plan knows the spares' places, not their pins' access or the room around them. Where the router finds
# no access point on a spare's pin, the plan is made again without that spare; where it leaves violations,
# without the used module nearest to most of them, or that module's used spares on their nets where it holds a
# gate of the change (scripts/stepping_avoid.py). Where the plan then finds no spare for a gate, the module's
# spares on those nets are left out in its place. Where a net of the base that the change reads breaks the slew
# limit on its reroute, the plan reads another net of its function next time. Up to STEPPING_ATTEMPTS times.
$(1)-layout: $(1)-synth $(1)-design
	@log=build/$(1)/logs/metal_route.log; metal=build/$(1)/metal; module=; \
	for attempt in $$$$(seq $$(STEPPING_ATTEMPTS)); do \
	  stamp=$$$$(stat -c %Y.%s $$$$log 2>/dev/null || echo none); \
	  if $$($(1)_MAKE) stepping-layout; then \
	    if $$($(1)_MAKE) check-stepping-slew > build/$(1)/logs/stepping_slew_attempt_$$$$attempt.log; then \
	      tail -1 build/$(1)/logs/stepping_slew_attempt_$$$$attempt.log; exit 0; fi; \
	    cat build/$(1)/logs/stepping_slew_attempt_$$$$attempt.log; \
	    nets=$$$$(sed -n "s/^check-stepping-slew: [^ ]* on \([^ :]*\): \(.*\)/\1 \2/p" \
	      build/$(1)/logs/stepping_slew_attempt_$$$$attempt.log | grep -v "^stepping_" | sort -u -k1,1); \
	    [ -n "$$$$nets" ] || exit 1; \
	    echo "$$$$nets" | sed "s/^/net /; s/$$$$/ at ss on its reroute/" >> $$$$metal/left_out.txt; \
	    echo "stepping: attempt $$$$attempt: the plan reads other nets than those of the base that broke the slew limit:" $$$$nets; \
	    module=; continue; \
	  fi; \
	  if [ "$$$$(stat -c %Y.%s $$$$log 2>/dev/null || echo none)" = "$$$$stamp" ]; then \
	    [ -n "$$$$module" ] || exit 1; \
	    sed -i '$$$$ d' $$$$metal/left_out.txt; \
	    cells=$$$$(python3 scripts/stepping_avoid.py $$$$metal/routed_drc_$$$$module.rpt --spares $$(STEPPING_SPARES) \
	      --plan $$$$metal/plan_$$$$module.txt --cells) || exit 1; \
	    echo "stepping: attempt $$$$attempt: no plan without $$$$module, so the plan leaves out its spares on the violations' nets"; \
	    echo "$$$$cells" >> $$$$metal/left_out.txt; module=; continue; \
	  fi; \
	  module=; \
	  cp $$$$log build/$(1)/logs/metal_route_attempt_$$$$attempt.log; \
	  pin=$$$$(grep -o "No access point for spare_[A-Za-z0-9_]*/[A-Za-z0-9_]*" $$$$log 2>/dev/null | \
	    head -1 | sed "s/No access point for //"); \
	  if [ -n "$$$$pin" ]; then \
	    echo "stepping: attempt $$$$attempt: the router found no access to $$$$pin, so the plan leaves $$$${pin%%/*} out"; \
	    echo "$$$${pin%%/*} the router found no access to $$$$pin" >> $$$$metal/left_out.txt; \
	  elif grep -q "^Error: .*metal_route: [0-9]* faults in the changed nets and [1-9][0-9]* violations" $$$$log 2>/dev/null; then \
	    line=$$$$(python3 scripts/stepping_avoid.py $$$$metal/routed_drc.rpt --spares $$(STEPPING_SPARES) \
	      --plan $$$$metal/plan.txt) || exit 1; \
	    echo "$$$$line" | sed "s/^/stepping: attempt $$$$attempt: the plan leaves out /"; \
	    echo "$$$$line" >> $$$$metal/left_out.txt; \
	    if echo "$$$$line" | grep -qx "spare_m[0-9]* .*"; then \
	      module=$$$${line%% *}; \
	      cp $$$$metal/routed_drc.rpt $$$$metal/routed_drc_$$$$module.rpt; cp $$$$metal/plan.txt $$$$metal/plan_$$$$module.txt; \
	    fi; \
	  else exit 1; fi; \
	done; exit 1

# The RTL files are listed when this rule runs, once the patched copy exists.
$(1)-equivalence:
	@$$($(1)_MAKE) equivalence-final
endef

# The second revision's sources come from its own patched copy, which its record stands for.
$(eval $(call stepping,dolomite_acq_m1,build/dolomite_acq,.,))
$(eval $(call stepping,dolomite_acq_eco_m1,build/dolomite_acq_eco,build/dolomite_acq_eco/src,$(ECO_SOURCE_RECORD)))

# the constraints' max transition, which the check of the changed nets holds them to
STEPPING_MAX_SLEW := $(shell sed -n 's/^set_max_transition \([0-9.]*\) \[current_design\]$$/\1/p' constraints/interfaces.sdc)
STEPPING_SLEW_CASE = tests/cases/stepping_slew
.PHONY: check-stepping-slew-fails
check-stepping-slew-fails:
	@python3 scripts/check_stepping_slew.py $(STEPPING_SLEW_CASE)/within.txt --limit "$(STEPPING_MAX_SLEW)" > /dev/null || \
	  { echo "check-stepping-slew-fails: FAIL, the case within the limit failed"; exit 1; }
	@if python3 scripts/check_stepping_slew.py $(STEPPING_SLEW_CASE)/over.txt --limit "$(STEPPING_MAX_SLEW)"; then \
	  echo "check-stepping-slew-fails: FAIL, the pins over the limit passed"; exit 1; fi
	@echo "check-stepping-slew-fails: failed on the pins over $(STEPPING_MAX_SLEW) ns, as it must"

# The choice must name the used spares on the violations' nets of the module nearest to most of them where it
# holds a gate, the module where its spares only relay nets, and fail on a report that it can't read in full.
STEPPING_AVOID_CASE = tests/cases/stepping_avoid
STEPPING_AVOID = python3 scripts/stepping_avoid.py --spares $(STEPPING_AVOID_CASE)/spares.txt \
  --plan $(STEPPING_AVOID_CASE)/plan.txt
.PHONY: stepping-avoid-fails
stepping-avoid-fails:
	@cells=$$($(STEPPING_AVOID) $(STEPPING_AVOID_CASE)/routed_drc.rpt 2>/dev/null | cut -d' ' -f1 | tr '\n' ' ') && \
	  [ "$$cells" = "spare_m22_buf_1 spare_m22_nor2_0 " ] || \
	  { echo "stepping-avoid-fails: FAIL, chose '$$cells' for the module with a gate"; exit 1; }
	@choice=$$($(STEPPING_AVOID) $(STEPPING_AVOID_CASE)/relay_drc.rpt 2>/dev/null) && \
	  [ "$${choice%% *}" = spare_m23 ] || { echo "stepping-avoid-fails: FAIL, chose '$$choice' for the relay module"; exit 1; }
	@cells=$$($(STEPPING_AVOID) $(STEPPING_AVOID_CASE)/relay_drc.rpt --cells 2>/dev/null | cut -d' ' -f1 | tr '\n' ' ') && \
	  [ "$$cells" = "spare_m23_buf_1 " ] || { echo "stepping-avoid-fails: FAIL, chose cells '$$cells' for the relay module"; exit 1; }
	@if $(STEPPING_AVOID) $(STEPPING_AVOID_CASE)/unparsed_drc.rpt > /dev/null 2>&1; then \
	  echo "stepping-avoid-fails: FAIL, the unparsed report passed"; exit 1; fi
	@echo "stepping-avoid-fails: chose the spares, the module and the relay for the cases and failed on the unparsed report, as it must"

# The masks that a stepping may change, against its revision's GDS. A via's pad on li1 may stand where the
# merged li1 mask is unchanged.
STEPPING_MASKS = mcon met1 via met2 via2 met3
MASK_START ?=
.PHONY: check-masks
check-masks:
	@test -f $(MASK_START) -a -f $(FINAL_GDS) || { echo "check-masks: $(MASK_START) or $(FINAL_GDS) is missing"; exit 1; }
	$(PYTHON_EXE) scripts/mask_diff.py $(MASK_START) $(FINAL_GDS) --allow $(STEPPING_MASKS)

# Sign-off of a stepping rebuilds its folder from the revision's layout, then runs the sign-off command at
# both grades and the project's own checks on its final netlist and layout. It fails unless every one passes.
SIGNOFF_STEPPING_FLAGS ?=

# stepping_check(name, base build, target, variables)
define stepping_check
	@if $$($(1)_MAKE) $(3) $(4) > build/$(1)/logs/$(3).log 2>&1; \
	then echo "$(3) PASS" >> build/$(1)/signoff_summary.txt; else echo "$(3) FAIL" >> build/$(1)/signoff_summary.txt; fi; \
	tail -3 build/$(1)/logs/$(3).log

endef

# stepping_signoff(name, base build)
define stepping_signoff
.PHONY: signoff-$(1)-checks
signoff-$(1)-checks: memory-views-built
	@mkdir -p build/$(1)/logs
	@rm -f build/$(1)/signoff_summary.txt
	@if $$(MAKE) --no-print-directory $(1)-layout; then echo "build PASS" >> build/$(1)/signoff_summary.txt; \
	else echo "build FAIL" >> build/$(1)/signoff_summary.txt; fi
	$$(call signoff_config,$(1),build/$(1)/logs,build/$(1)/signoff_summary.txt,$$(SIGNOFF_STEPPING_FLAGS))
	$$(call signoff_config,$(1)_90mhz,build/$(1)/logs,build/$(1)/signoff_summary.txt,$$(SIGNOFF_STEPPING_FLAGS))
	@if $$(MAKE) --no-print-directory $(1)-equivalence > build/$(1)/logs/equivalence-final.log 2>&1; \
	then echo "equivalence-final PASS" >> build/$(1)/signoff_summary.txt; \
	else echo "equivalence-final FAIL" >> build/$(1)/signoff_summary.txt; fi; tail -3 build/$(1)/logs/equivalence-final.log
	$(call stepping_check,$(1),$(2),scan-flush,NETLIST=build/$(1)/final/$$(DESIGN_NAME).v CHAIN_REPORT=$(2)/layout/scan_chains.txt)
	$(call stepping_check,$(1),$(2),xcheck,NETLIST=build/$(1)/final/$$(DESIGN_NAME).v)
	$(call stepping_check,$(1),$(2),check-floorplan,CHECK_DEF=build/$(1)/final/$$(DESIGN_NAME).def)
	$(call stepping_check,$(1),$(2),check-clocks,CLOCK_REPORT_INPUTS=)
	$(call stepping_check,$(1),$(2),check-pin-order,CHECK_DEF=build/$(1)/final/$$(DESIGN_NAME).def)
	$(call stepping_check,$(1),$(2),check-supply-sources,CHECK_DEF=build/$(1)/final/$$(DESIGN_NAME).def)
	$(call stepping_check,$(1),$(2),check-masks,MASK_START=$(2)/final/$$(DESIGN_NAME).gds)
	$(call stepping_check,$(1),$(2),check-stepping-slew,)
	$(call stepping_check,$(1),$(2),check-spares,SPARE_RECORD=$$(STEPPING_SPARES) SPARE_CHAINS=$(2)/layout/scan_chains.txt \
	  SPARE_NETLIST=$(2)/synth/$$(DESIGN_NAME).v SPARE_START_DEF=$(2)/final/$$(DESIGN_NAME).def \
	  SPARE_USED=build/$(1)/metal/plan.txt)
	@echo "signoff-$(1): summary"; cat build/$(1)/signoff_summary.txt
	@! grep -v " PASS$$$$" build/$(1)/signoff_summary.txt > /dev/null || { echo "signoff-$(1): not signed off"; exit 1; }
	@echo "signoff-$(1): signed off"
endef

$(eval $(call stepping_signoff,dolomite_acq_m1,build/dolomite_acq))
$(eval $(call stepping_signoff,dolomite_acq_eco_m1,build/dolomite_acq_eco))
