# Dolomite-ACQ, both revisions at both speed grades: the sign-off setup that follows the implementation.
# Each configuration includes its locked limits, this file, and for the second revision late_change.toml,
# and sets the variables: build (the layout's folder), sources (the folder of the sources that it was built
# from), description (its design description) and core_period (clk_core's period at the grade, in ns).
design = "$description"

[files]
synth = "$build/synth/dolomite_acq.v"
def = "$build/final/dolomite_acq.def"
gds = "$build/final/dolomite_acq.gds"

# SRAM macros of the kit, with the project's quiet simulation models, the flow's copy of each LEF, whose
# inputs carry a gate area for the antenna rules, and the project's measured timing view at each corner
# (specification, Memory timing views)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$sources/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { ss_100C_1v60 = "views/liberty/sky130_sram_2kbyte_1rw1r_32x512_8__ss_100C_1v60.lib", tt_025C_1v80 = "views/liberty/sky130_sram_2kbyte_1rw1r_32x512_8__tt_025C_1v80.lib", ff_n40C_1v95 = "views/liberty/sky130_sram_2kbyte_1rw1r_32x512_8__ff_n40C_1v95.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$sources/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { ss_100C_1v60 = "views/liberty/sky130_sram_1kbyte_1rw1r_32x256_8__ss_100C_1v60.lib", tt_025C_1v80 = "views/liberty/sky130_sram_1kbyte_1rw1r_32x256_8__tt_025C_1v80.lib", ff_n40C_1v95 = "views/liberty/sky130_sram_1kbyte_1rw1r_32x256_8__ff_n40C_1v95.lib" }

# the SRAM views as committed against the generator's output from the committed tables (make memory-views-built)
[[rebuilt]]
committed = "views/liberty/*.lib"
built = "build/memory_views/*.lib"

# modes, each with its own case analysis on scan_en and test_mode; every mode holds the crossings to one
# clk_core period of the grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "$core_period" }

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

# scan ports: the tester gets a quarter of the period at each end; in operation and capture that quarter
# follows the speed grade, and each configuration gives it
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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
