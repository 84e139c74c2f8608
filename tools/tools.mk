# Tool command lines

comma = ,

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# placement and routing, one Tcl script a stage, with the tool's hooks
LAYOUT = laypnr -exit
export TOOL_HOOKS = tools/hooks.tcl

# equivalence of the flow's last netlist with the RTL
REFERENCE = gatesyn ref
PROVE = eqcheck --config

# Equivalence of a layout's netlist with the RTL: the CI flow's last netlist (scan stitched, after global
# placement), or with equivalence-final the final netlist of a finished layout, such as a metal stepping's.
# Scan is held off, the scan outputs leave both designs, and the checker runs in the real folder with its
# inputs one folder below, as it refuses links and inputs beside its job.
EQUIVALENCE_DIR = $(BUILD)/eqcheck
EQUIVALENCE_BUDGET_S = 3600
EQUIVALENCE_LIBS = $(LIB_FILES) $(ADDITIONAL_LIBS)

# prove(layout netlist)
define prove
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) --top $(DESIGN_NAME) -G BUTTERFLY_WIDTH=$(BUTTERFLY_WIDTH) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
	  > $(LOG_DIR)/reference.log 2>&1 || { tail -20 $(LOG_DIR)/reference.log; exit 1; }
	python3 scripts/drop_ports.py --port scan_out $(1) > $(EQUIVALENCE_DIR)/in/layout.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	@cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_DIR)/in/
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/layout.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'in/$(notdir $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_fabric']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && timeout $$(( $(EQUIVALENCE_BUDGET_S) + 300 )) $(PROVE) job.yaml; \
	status=$$?; echo "eqcheck: exit $$status"; [ $$status -eq 0 ]
endef

.PHONY: equivalence equivalence-final
equivalence: $(RESULTS_DIR)/stitched.odb
	$(call prove,$(RESULTS_DIR)/stitched.v)

equivalence-final:
	@test -f $(FINAL_NETLIST) || { echo "equivalence-final: $(FINAL_NETLIST) is missing; run make"; exit 1; }
	$(call prove,$(FINAL_NETLIST))

# Report each tool's version, and stop where one is missing.
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$($$tool --version 2>&1 | head -1)"; \
	done
