# Dolomite-ACQ, second revision with the late change, 75 MHz speed grade
include = ["signoff/dolomite_acq_eco.limits.toml", "signoff/common/block.toml", "signoff/common/supply_sources.toml",
  "signoff/common/late_change.toml"]

[vars]
# The change's build folder, the first revision's signed-off layout that it starts from, and the patched copy
# of the sources, whose design description scripts/eco_design.py writes.
build = "build/dolomite_acq_eco"
start = "build/dolomite_acq"
sources = "build/dolomite_acq_eco/src"
description = "build/dolomite_acq_eco/design.json"
core_period = "13.333"

# scan ports in operation and capture: a quarter of clk_core's period at each end
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
