# Setup and hold at an SRAM select pin, at ff, with the block's constraints or with the former SRAM lines
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty views/liberty/sky130_sram_2kbyte_1rw1r_32x512_8__ff_n40C_1v95.lib
read_verilog tests/cases/sram_check_margin/case.v
link_design sram_check_margin

# the former constraints: the late check derate on the macros, no early one
if {$::env(CASE) eq "former"} {
  create_clock -name clk_core -period 13.333 [get_ports clk_core]
  set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
  set_timing_derate -early -cell_delay 0.570 [get_lib_cells */sky130_sram_*]
  set_timing_derate -late -cell_delay 1.267 [get_lib_cells */sky130_sram_*]
  set_timing_derate -late -cell_check 1.267 [get_lib_cells */sky130_sram_*]
} else {
  set core_period {}
  set fabric_period 20.0
  source constraints/clocks.sdc
}
set_input_transition 0.1 [all_inputs]

# report hold, then setup, at the select pin
foreach side {min max} {
  report_checks -to u_macro/csb0 -path_delay $side -format full_clock_expanded -digits 3
}
