# Dolomite-ACQ, first revision, 90 MHz speed grade: the same layout as the 75 MHz grade
include = ["signoff/dolomite_acq_90mhz.limits.toml", "signoff/common/block.toml"]

[vars]
# the flow's build folder; another layout of the same RTL is judged with -D build=FOLDER
build = "build/dolomite_acq"
sources = "."
description = "design.json"
core_period = "11.111"

# scan ports in operation and capture: a quarter of clk_core's period at each end
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.777]
output_ns = [0.0, 2.777]

# the bench's workload with clk_core at the grade's period, for the power figure
[power]
workload = "test=workload +period_ns=11.111"
