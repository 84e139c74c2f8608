# Dolomite-ACQ scan shift mode

set core_period 40.0
set fabric_period 40.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Scan shift selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints interfaces.sdc]
