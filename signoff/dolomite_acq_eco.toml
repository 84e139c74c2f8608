# Dolomite-ACQ, second revision with the late change
include = "signoff/dolomite_acq_eco.limits.toml"
design = "$build/design.json"

# The change's build folder, and the first revision's signed-off layout that it starts from. The design
# description is written by scripts/eco_design.py from the patched copy of the sources.
[vars]
build = "build/dolomite_acq_eco"
start = "build/dolomite_acq"

# the patched RTL's netlist, so that equivalence proves the changed layout against the changed RTL
[files]
synth = "$build/synth/dolomite_acq.v"
def = "$build/final/dolomite_acq.def"
gds = "$build/final/dolomite_acq.gds"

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

# SRAM macros of the kit, with the project's quiet simulation models and the flow's copy of each LEF, whose
# inputs carry a gate area for the antenna rules
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$build/src/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$build/src/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# modes, each with its own case analysis on scan_en and test_mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# port budgets in the scan modes, as in operation
[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]

# scan ports: the tester gets a quarter of the period at each end
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM address and mask pins: their Liberty limit of 0.04 ns is met by no cell of the kit, so they are held
# to the SDC's design-wide slew limit
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0[*]", "u_*.u_macro/addr1[*]", "u_*.u_macro/wmask0[*]"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, below what any sky130_fd_sc_hd driver gives"

# inputs that the design reads in part
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB-Lite slave serves NONSEQ and SEQ transfers alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# scan is inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own acq_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_toggle", "u_bridge.ack_toggle", "u_bridge.u_fabric_up_sync.q"]
reason = "bridge request and acknowledge toggles, and the core half's view of the fabric reset on its way back to the fabric half, each through an acq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset_sync.second_stage"]
reason = "the synchronized fabric reset reaches the core half of the bridge only through an acq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.response_error", "u_bridge.response_rdata"]
reason = "bridge address, data and response are held stable and loaded only after the qualifying toggle has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.irq_level"]
reason = "the interrupt level enters clk_fabric through the slave's acq_sync"
