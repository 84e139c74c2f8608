# Dolomite-ACQ constraints for repair after the clock tree

# clk_core at the speed grade's period (clocks.sdc)
set core_period {}
set fabric_period 20.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# scan_en and test_mode stay free here, unlike in the mode files. Repair then sees the shift paths from each
# flop to the next scan input and the reset bypass as well as operation, and pads their hold in one pass.
# Hold does not depend on the period, so the functional periods serve shift and capture too.

source [file join $constraints interfaces.sdc]
