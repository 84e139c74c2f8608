# Continuous integration

SIGNOFF_CONFIG = signoff/dolomite_acq.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8

.PHONY: ci ci-function ci-model ci-formal ci-layout ci-netlist ci-eco ci-stepping ci-memory

# run the bench in the four-state simulator and the mutant probes, then coverage and mutants through sign-off,
# and the bench of the 90 MHz grade with clk_core at its period
ci-function: bench-four-state mutant-probe $(GRADE_DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) --out build/signoff/ci-function
	signoff run signoff/dolomite_acq_90mhz.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci-function-90mhz

# check the reference model and its generated cases
ci-model: model-test model-cases

# prove the hazard unit and see the proof fail on a broken compare
ci-formal: formal-hazard formal-hazard-mutant

# place, prove and check the layout through global placement
ci-layout: ci-flow ci-flow-fails equivalence early check-floorplan check-floorplan-fails check-clocks-fails check-overflow-fails \
  census-fails check-pin-order check-pin-order-fails check-supply-sources-fails check-spares-fails check-spares-used-fails metal-splice-fails \
  metal-route-fails stepping-avoid-fails check-stepping-slew-fails

# flush the chains and check for unknown control outputs
ci-netlist: scan-flush scan-flush-bad xcheck xcheck-rtl xcheck-bad

# The second revision: its patches applied to a copy, its hazard proof, its bench with coverage and mutants
# through its own sign-off configuration, and the early checks on its synthesized netlist. Its layout is
# built only by make signoff, since the change runs on the first revision's routed database.
ECO_CONFIG = signoff/dolomite_acq_eco.toml
ci-eco: eco-design eco-synth formal-hazard-eco
	signoff run $(ECO_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) --out build/signoff/ci-eco
	signoff run signoff/dolomite_acq_eco_90mhz.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci-eco-90mhz
	signoff run $(ECO_CONFIG) --early $(ECO_NETLIST) --out build/signoff/ci-eco-early

# The metal steppings: their patches applied to copies of both revisions, and their bench on the patched RTL
# through sign-off's design and bench checks. Their layouts are built only by make signoff, on the revisions'.
ci-stepping: dolomite_acq_m1-design dolomite_acq_eco_m1-design
	signoff run signoff/dolomite_acq_m1.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci-m1
	signoff run signoff/dolomite_acq_eco_m1.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci-eco-m1

# the SRAM characterization: the harness check at tt against its record, the input stage's tables, and the
# views generated again from the committed tables, compared with the committed views by sign-off's rebuilt
# check, read by its liberty check and timed between two flops
ci-memory: memory-harness-ci check-memory-inputs check-memory-inputs-fails memory-views-built check-memory-views
	signoff run $(SIGNOFF_CONFIG) --only rebuilt --out build/signoff/ci-views

# Two lanes side by side, each in order: sign-off's function checks with the proofs that they share a folder
# with (sign-off on CI_CORES cores), and the model, the flow and the SRAM views (the flow on NUM_CORES). No
# lane writes a folder that the other reads; each sign-off run has its own --out. Each lane's output is
# printed whole when it ends. A lane starts with make's flags cleared: the builds that sign-off starts
# inherit them, and ran on one job each under the outer make's -j.
.PHONY: ci-lane-function ci-lane-layout
ci-lane-function:
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory ci-formal ci-function ci-eco ci-stepping
ci-lane-layout:
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory ci-model ci-layout ci-netlist ci-memory

ci: tools-present
	@$(MAKE) --no-print-directory -j2 --output-sync=target ci-lane-function ci-lane-layout
	@echo "ci: every check passed"
