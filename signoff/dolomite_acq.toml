# Dolomite-ACQ, first revision, 75 MHz speed grade
include = ["signoff/dolomite_acq.limits.toml", "signoff/common/block.toml", "signoff/common/supply_sources.toml"]

[vars]
# the flow's build folder; another layout of the same RTL is judged with -D build=FOLDER
build = "build/dolomite_acq"
sources = "."
description = "design.json"
core_period = "13.333"

# scan ports in operation and capture: a quarter of clk_core's period at each end
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
