# Dolomite-ACQ's own timing views of the two SRAM macros (specification, Memory timing views), judged as a
# characteriser's Liberty. Only the liberty group is run (make check-memory-views): the macros are far too
# large for the arcs and logic groups' fresh simulations of every arc, and the block has no limits file of
# this name, so the lock group does not apply. What the views rest on is in runs/memory_timing.rst.
kind = "models"
name = "sram_views"
kit = "sky130"

[[corner]]
name = "ss_100C_1v60"
vdd = 1.60
temp = 100
lib = ["views/liberty/sky130_sram_2kbyte_1rw1r_32x512_8__ss_100C_1v60.lib", "views/liberty/sky130_sram_1kbyte_1rw1r_32x256_8__ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
vdd = 1.80
temp = 25
lib = ["views/liberty/sky130_sram_2kbyte_1rw1r_32x512_8__tt_025C_1v80.lib", "views/liberty/sky130_sram_1kbyte_1rw1r_32x256_8__tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
vdd = 1.95
temp = -40
lib = ["views/liberty/sky130_sram_2kbyte_1rw1r_32x512_8__ff_n40C_1v95.lib", "views/liberty/sky130_sram_1kbyte_1rw1r_32x256_8__ff_n40C_1v95.lib"]

[library]
cells = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
# No Verilog here: the macros' simulation models (sim/) carry no specify delays, and the block's own
# configurations check their pins against the views (macros check).
# the kit's own netlist of each macro, which the liberty group reads for its pins
schematic = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/{cell}.spice"
