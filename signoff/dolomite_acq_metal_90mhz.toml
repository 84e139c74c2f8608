# Dolomite-ACQ, metal-only trial change on the second revision, 90 MHz speed grade
include = ["signoff/dolomite_acq_eco_90mhz.limits.toml", "signoff/common/block.toml", "signoff/common/metal_change.toml"]

[vars]
# The trial's build folder, the second revision's signed-off layout that it starts from, and the second
# revision's patched sources, which the trial leaves as they are.
build = "build/dolomite_acq_metal"
start = "build/dolomite_acq_eco"
sources = "build/dolomite_acq_eco/src"
description = "build/dolomite_acq_eco/design.json"
core_period = "11.111"

# scan ports in operation and capture: a quarter of clk_core's period at each end
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.777]
output_ns = [0.0, 2.777]

# the bench's workload with clk_core at the grade's period, for the power figure
[power]
workload = "test=workload,eco_write_burst +period_ns=11.111"
