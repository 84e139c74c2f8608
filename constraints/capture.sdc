# Dolomite-ACQ scan capture mode

set core_period 40.0
set fabric_period 40.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Capture takes the functional inputs of every flop.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints interfaces.sdc]
