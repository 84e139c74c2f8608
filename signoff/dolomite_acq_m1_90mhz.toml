# Dolomite-ACQ, metal stepping 1 of the first revision, 90 MHz speed grade
include = ["signoff/dolomite_acq_90mhz.limits.toml", "signoff/common/block.toml", "signoff/common/supply_sources.toml", "signoff/common/stepping.toml"]

[vars]
# The stepping's build folder, the first revision's signed-off layout that it starts from, and the stepping's
# patched copy of the sources, whose design description scripts/eco_design.py writes with clk_core at the grade's period in every bench run.
build = "build/dolomite_acq_m1"
start = "build/dolomite_acq"
sources = "build/dolomite_acq_m1/src"
description = "build/dolomite_acq_m1/design_90mhz.json"
core_period = "11.111"

# scan ports in operation and capture: a quarter of clk_core's period at each end
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.777]
output_ns = [0.0, 2.777]

# the bench's workload run, at the grade's period like every run, for the power figure
[power]
workload = "test=workload"
