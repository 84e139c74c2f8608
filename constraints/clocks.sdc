# Dolomite-ACQ clocks

# clk_core's period in operation is the speed grade's: 13.333 ns at 75 MHz, 11.111 ns at 90 MHz, given as
# CORE_PERIOD by the flow and by each sign-off configuration. A mode file that leaves core_period empty runs
# clk_core at that period; the scan modes set their own.
set grade_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 13.333}]
if {$core_period eq {}} {
  set core_period $grade_period
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros are timed with the project's measured views at every corner. Their arcs carry the cells'
# 5% widened by the characterization's own error against the kit's cell views (specification, Memory
# timing views): up to 20.7% fast at ss gives 1.05 x 1.207 late, and up to 40.0% slow at ff gives
# 0.95 x 0.600 early. Setup and hold of their inputs take the late figure.
set_timing_derate -early -cell_delay 0.570 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.267 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 1.267 [get_lib_cells */sky130_sram_*]
