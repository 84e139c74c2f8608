# SRAM view timing test

set view $::env(VIEW)
set corner $::env(CORNER)
set top $::env(TOP)

# read the cells and the macro view
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
puts "macro_paths: reading $view"
read_liberty $view
puts "macro_paths: read $view"
read_verilog [file dirname [info script]]/macro_paths.v
link_design $top

# clock the flops and the macro from one port
create_clock -name clk -period 10 [get_ports clk]
set_clock_transition 0.1 [get_clocks clk]
set_load 0.03 [get_nets {data[0]}]

# report the read data paths from both clock edges
puts "macro_paths: read data setup"
report_checks -path_delay max -through [get_pins {u_sram/dout0[0]}] -fields {slew cap} -digits 3
puts "macro_paths: read data hold"
report_checks -path_delay min -through [get_pins {u_sram/dout0[0]}] -fields {slew cap} -digits 3
# report the address checks at the rising edge
puts "macro_paths: address setup"
report_checks -path_delay max -to [get_pins {u_sram/addr0[0]}] -fields {slew cap} -digits 3
puts "macro_paths: address hold"
report_checks -path_delay min -to [get_pins {u_sram/addr0[0]}] -fields {slew cap} -digits 3
# report the pulse width and period limits of clk0
puts "macro_paths: clock pulse checks"
report_check_types -min_pulse_width -min_period -verbose

# narrow the high phase so that its own limit is the one reported: 2 ns is below every view's high limit,
# and 58 ns of low phase above every low limit
create_clock -name clk -period 60 -waveform {0 2} [get_ports clk]
set_clock_transition 0.1 [get_clocks clk]
puts "macro_paths: clock high pulse check"
report_check_types -min_pulse_width -verbose
