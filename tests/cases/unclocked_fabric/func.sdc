# Bad case for the database checks: clk_core alone, so every clk_fabric register is unclocked and the checks
# must fail on them, while the SRAM read-port clocks that the wrappers tie low still pass.
create_clock -name clk_core -period 11.111 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
