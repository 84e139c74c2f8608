# Dolomite-ACQ, second revision: what the late change keeps from the first revision's layout, and its size

# Macros, grid, pins and clock tree stay as the first revision has them. The grid's top layer is met5.
[frozen]
start = "$start/final/dolomite_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5"]
except = [
  "u_sequencer.spectrum_claim[0]$_DFF_PP0_",   # new flop of the write's stall, a new sink on an existing leaf
  "u_sequencer.spectrum_claim[1]$_DFF_PP0_",   # the same for the second code-spectrum macro
]
reason = "the change adds the two spectrum_claim flops, each a new sink on an existing clk_core leaf, with no new clock buffer"

# the change's size, against the first revision's final layout
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
