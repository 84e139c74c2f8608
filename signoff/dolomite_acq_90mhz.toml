# Dolomite-ACQ, first revision, 90 MHz speed grade: the same layout as the 75 MHz grade
include = ["signoff/dolomite_acq_90mhz.limits.toml", "signoff/common/block.toml", "signoff/common/supply_sources.toml"]

[vars]
# the flow's build folder; another layout of the same RTL is judged with -D build=FOLDER
build = "build/dolomite_acq"
sources = "."
# the design description with clk_core at the grade's period, which every bench run takes (scripts/eco_design.py)
description = "build/dolomite_acq/design_90mhz.json"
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
