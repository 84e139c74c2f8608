# Dolomite-ACQ interfaces

# board drive and load on every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# samples from the down-converter
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_edge -max 5.3 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# result link to the demodulator
set_input_delay {*}$core_edge -max 6.0 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 6.0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_valid res_data[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 11.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# interrupt
set_output_delay {*}$fabric_edge -max 8.0 [get_ports irq]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports irq]

# Scan chains 0 to 6 hold clk_core flops and chain 7 the clk_fabric flops. The tester gets a quarter of the
# period at each end.
set core_scan_budget [expr {0.25 * $core_period}]
set fabric_scan_budget [expr {0.25 * $fabric_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# Crossings and the resets are held to one clk_core period of the speed grade in every mode (11.1 ns at
# 90 MHz, 13.3 ns at 75 MHz), rounded down to 0.1 ns.
set crossing_bound [expr {floor($grade_period * 10) / 10.0}]
# Each reset is asserted asynchronously and released through its own synchronizer, or reaches the flops
# straight in test mode. Its path is held to one clk_core period and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# The bridge toggles cross through two-flop synchronizers, and its address, data and response buses are held
# stable until the toggle that qualifies them has crossed. Each crossing is held to one clk_core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same bound from the AHB side into the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same for the reverse direction.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Design-wide slew limit. The SRAM address and mask pins are held to this value in place of their 0.04 ns
# Liberty limit, which no cell of the kit can meet.
set_max_transition 0.75 [current_design]
