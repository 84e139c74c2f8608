name,figure,value
dolomite_acq,bench_window_cycles,12450
dolomite_acq,cell_area_um2,336803
dolomite_acq,core_area_um2,3.48385e+06
dolomite_acq,die_area_um2,3.57684e+06
dolomite_acq,excepted_endpoints,530
dolomite_acq,exceptions,14
dolomite_acq,hold_slack_ns,0.094849
dolomite_acq,max_delays_ns,13.3
dolomite_acq,period_ns,13.333
dolomite_acq,power_mw,103.303
dolomite_acq,setup_slack_ns,-8.77931
dolomite_acq,synth_cells,18454
dolomite_acq,timed_endpoints,32100
dolomite_acq,wire_length_um,2.62292e+06
dolomite_acq_90mhz,bench_window_cycles,12450
dolomite_acq_90mhz,cell_area_um2,336803
dolomite_acq_90mhz,core_area_um2,3.48385e+06
dolomite_acq_90mhz,die_area_um2,3.57684e+06
dolomite_acq_90mhz,excepted_endpoints,530
dolomite_acq_90mhz,exceptions,14
dolomite_acq_90mhz,hold_slack_ns,0.094849
dolomite_acq_90mhz,max_delays_ns,11.1
dolomite_acq_90mhz,period_ns,11.111
dolomite_acq_90mhz,power_mw,113.932
dolomite_acq_90mhz,setup_slack_ns,-9.8903
dolomite_acq_90mhz,synth_cells,18454
dolomite_acq_90mhz,timed_endpoints,32100
dolomite_acq_90mhz,wire_length_um,2.62292e+06
dolomite_acq_eco,bench_window_cycles,12517
dolomite_acq_eco,cell_area_um2,337751
dolomite_acq_eco,core_area_um2,3.48385e+06
dolomite_acq_eco,die_area_um2,3.57684e+06
dolomite_acq_eco,excepted_endpoints,530
dolomite_acq_eco,exceptions,14
dolomite_acq_eco,hold_slack_ns,0.094658
dolomite_acq_eco,max_delays_ns,13.3
dolomite_acq_eco,period_ns,13.333
dolomite_acq_eco,power_mw,100.761
dolomite_acq_eco,setup_slack_ns,-8.78505
dolomite_acq_eco,synth_cells,18516
dolomite_acq_eco,timed_endpoints,32114
dolomite_acq_eco,wire_length_um,2.65052e+06
dolomite_acq_eco_90mhz,bench_window_cycles,12510
dolomite_acq_eco_90mhz,cell_area_um2,337751
dolomite_acq_eco_90mhz,core_area_um2,3.48385e+06
dolomite_acq_eco_90mhz,die_area_um2,3.57684e+06
dolomite_acq_eco_90mhz,excepted_endpoints,530
dolomite_acq_eco_90mhz,exceptions,14
dolomite_acq_eco_90mhz,hold_slack_ns,0.094658
dolomite_acq_eco_90mhz,max_delays_ns,11.1
dolomite_acq_eco_90mhz,period_ns,11.111
dolomite_acq_eco_90mhz,power_mw,110.678
dolomite_acq_eco_90mhz,setup_slack_ns,-9.89605
dolomite_acq_eco_90mhz,synth_cells,18516
dolomite_acq_eco_90mhz,timed_endpoints,32114
dolomite_acq_eco_90mhz,wire_length_um,2.65052e+06
dolomite_acq_eco_m1,bench_window_cycles,12517
dolomite_acq_eco_m1,cell_area_um2,337751
dolomite_acq_eco_m1,core_area_um2,3.48385e+06
dolomite_acq_eco_m1,die_area_um2,3.57684e+06
dolomite_acq_eco_m1,excepted_endpoints,530
dolomite_acq_eco_m1,exceptions,14
dolomite_acq_eco_m1,hold_slack_ns,0.094561
dolomite_acq_eco_m1,max_delays_ns,13.3
dolomite_acq_eco_m1,period_ns,13.333
dolomite_acq_eco_m1,power_mw,100.77
dolomite_acq_eco_m1,setup_slack_ns,-8.78961
dolomite_acq_eco_m1,synth_cells,18591
dolomite_acq_eco_m1,timed_endpoints,32122
dolomite_acq_eco_m1,wire_length_um,2.65976e+06
dolomite_acq_eco_m1_90mhz,bench_window_cycles,12510
dolomite_acq_eco_m1_90mhz,cell_area_um2,337751
dolomite_acq_eco_m1_90mhz,core_area_um2,3.48385e+06
dolomite_acq_eco_m1_90mhz,die_area_um2,3.57684e+06
dolomite_acq_eco_m1_90mhz,excepted_endpoints,530
dolomite_acq_eco_m1_90mhz,exceptions,14
dolomite_acq_eco_m1_90mhz,hold_slack_ns,0.094561
dolomite_acq_eco_m1_90mhz,max_delays_ns,11.1
dolomite_acq_eco_m1_90mhz,period_ns,11.111
dolomite_acq_eco_m1_90mhz,power_mw,110.689
dolomite_acq_eco_m1_90mhz,setup_slack_ns,-9.90062
dolomite_acq_eco_m1_90mhz,synth_cells,18591
dolomite_acq_eco_m1_90mhz,timed_endpoints,32122
dolomite_acq_eco_m1_90mhz,wire_length_um,2.65976e+06
dolomite_acq_m1,bench_window_cycles,12450
dolomite_acq_m1,cell_area_um2,336803
dolomite_acq_m1,core_area_um2,3.48385e+06
dolomite_acq_m1,die_area_um2,3.57684e+06
dolomite_acq_m1,excepted_endpoints,530
dolomite_acq_m1,exceptions,14
dolomite_acq_m1,hold_slack_ns,0.094834
dolomite_acq_m1,max_delays_ns,13.3
dolomite_acq_m1,period_ns,13.333
dolomite_acq_m1,power_mw,103.313
dolomite_acq_m1,setup_slack_ns,-8.78841
dolomite_acq_m1,synth_cells,18558
dolomite_acq_m1,timed_endpoints,32108
dolomite_acq_m1,wire_length_um,2.63186e+06
dolomite_acq_m1_90mhz,bench_window_cycles,12450
dolomite_acq_m1_90mhz,cell_area_um2,336803
dolomite_acq_m1_90mhz,core_area_um2,3.48385e+06
dolomite_acq_m1_90mhz,die_area_um2,3.57684e+06
dolomite_acq_m1_90mhz,excepted_endpoints,530
dolomite_acq_m1_90mhz,exceptions,14
dolomite_acq_m1_90mhz,hold_slack_ns,0.094834
dolomite_acq_m1_90mhz,max_delays_ns,11.1
dolomite_acq_m1_90mhz,period_ns,11.111
dolomite_acq_m1_90mhz,power_mw,113.943
dolomite_acq_m1_90mhz,setup_slack_ns,-9.89941
dolomite_acq_m1_90mhz,synth_cells,18558
dolomite_acq_m1_90mhz,timed_endpoints,32108
dolomite_acq_m1_90mhz,wire_length_um,2.63186e+06
dolomite_acq_metal,bench_window_cycles,12517
dolomite_acq_metal,cell_area_um2,324985
dolomite_acq_metal,core_area_um2,3.48385e+06
dolomite_acq_metal,die_area_um2,3.57684e+06
dolomite_acq_metal,excepted_endpoints,530
dolomite_acq_metal,exceptions,14
dolomite_acq_metal,hold_slack_ns,0.094605
dolomite_acq_metal,max_delays_ns,13.3
dolomite_acq_metal,period_ns,13.333
dolomite_acq_metal,power_mw,103.956
dolomite_acq_metal,setup_slack_ns,1.55709
dolomite_acq_metal,synth_cells,18622
dolomite_acq_metal,timed_endpoints,32087
dolomite_acq_metal,wire_length_um,2.31095e+06
dolomite_acq_metal_90mhz,bench_window_cycles,12517
dolomite_acq_metal_90mhz,cell_area_um2,324985
dolomite_acq_metal_90mhz,core_area_um2,3.48385e+06
dolomite_acq_metal_90mhz,die_area_um2,3.57684e+06
dolomite_acq_metal_90mhz,excepted_endpoints,530
dolomite_acq_metal_90mhz,exceptions,14
dolomite_acq_metal_90mhz,hold_slack_ns,0.094605
dolomite_acq_metal_90mhz,max_delays_ns,11.1
dolomite_acq_metal_90mhz,period_ns,11.111
dolomite_acq_metal_90mhz,power_mw,115.159
dolomite_acq_metal_90mhz,setup_slack_ns,0.125689
dolomite_acq_metal_90mhz,synth_cells,18622
dolomite_acq_metal_90mhz,timed_endpoints,32087
dolomite_acq_metal_90mhz,wire_length_um,2.31095e+06
