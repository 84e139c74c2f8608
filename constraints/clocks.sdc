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

set core_setup_uncertainty 0.4
set hold_uncertainty 0.05
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_core clk_fabric}]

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
# timing views, Views and margins): up to 20.7% fast at ss gives 1.05 x 1.207 = 1.267 late, and up to 40.0%
# slow at ff gives 0.95 x 0.600 = 0.570 early. Clock-to-dout takes 1.267 late and 0.570 early.
set_timing_derate -early -cell_delay 0.570 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.267 [get_lib_cells */sky130_sram_*]
# The macros' input checks carry the same 26.7% of their measured value against them. Every measured hold is
# positive (0.03 to 0.61 ns), so the hold checks are scaled by 1.267. Every measured setup is negative (-0.01
# to -0.53 ns), and a scale would move it towards slack, so setup at the macro inputs takes no scale and a
# setup margin of 0.2 ns instead, added to clk_core's uncertainty on each macro clock pin. 26.7% of the
# largest setup (0.528 ns at ss) is 0.141 ns; 0.2 ns gives the pins clk_fabric's 0.6 ns, which sign-off
# asks of every clock uncertainty that it cannot tie to one clock. A pin's uncertainty replaces the
# clock's there, so hold keeps the clock's figure.
set_timing_derate -early -cell_check 1.267 [get_lib_cells */sky130_sram_*]
set sram_setup_margin 0.2
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] \
  -filter "direction == input && name =~ clk*"]
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $sram_setup_margin}] $sram_clock_pins
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins
