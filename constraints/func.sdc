# Dolomite-ACQ functional mode

# clk_core at the speed grade's period (clocks.sdc)
set core_period {}
set fabric_period 20.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Scan shift is off in operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in operation, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints interfaces.sdc]
