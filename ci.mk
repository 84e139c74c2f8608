# Continuous integration

SIGNOFF_CONFIG = signoff/dolomite_acq.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8

.PHONY: ci ci-function ci-model ci-formal ci-layout ci-netlist

# run the bench in the four-state simulator, then with its coverage and mutants through sign-off
ci-function: bench-four-state
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) --out build/signoff/ci-function

# check the reference model and its generated cases
ci-model: model-test model-cases

# prove the hazard unit and see the proof fail on a broken compare
ci-formal: formal-hazard formal-hazard-mutant

# place, prove and check the layout through global placement
ci-layout: ci-flow equivalence early check-floorplan check-floorplan-fails check-clocks-fails check-overflow-fails

# flush the chains and check for unknown control outputs
ci-netlist: scan-flush scan-flush-bad xcheck xcheck-rtl xcheck-bad

ci: tools-present ci-model ci-formal ci-function ci-layout ci-netlist
	@echo "ci: every check passed"
