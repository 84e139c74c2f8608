# Dolomite-ACQ, metal-only trial change on the second revision, 75 MHz speed grade
include = ["signoff/dolomite_acq_eco.limits.toml", "signoff/common/block.toml", "signoff/common/metal_change.toml"]

[vars]
# The trial's build folder, the second revision's signed-off layout that it starts from, and the second
# revision's patched sources, which the trial leaves as they are.
build = "build/dolomite_acq_metal"
start = "build/dolomite_acq_eco"
sources = "build/dolomite_acq_eco/src"
description = "build/dolomite_acq_eco/design.json"
core_period = "13.333"

# scan ports in operation and capture: a quarter of clk_core's period at each end
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
