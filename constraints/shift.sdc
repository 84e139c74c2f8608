# Dolomite-ACQ scan shift mode

set core_period 40.0
set fabric_period 40.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Scan shift selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts. Without this, the test-mode bypass carries the fabric
# reset port into the data pin of the bridge's reset synchronizer, whose check the shift disables.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

source [file join $constraints interfaces.sdc]
