name,figure,value
dolomite_acq,bench_window_cycles,12450
dolomite_acq,cell_area_um2,311920
dolomite_acq,core_area_um2,3.48385e+06
dolomite_acq,die_area_um2,3.57684e+06
dolomite_acq,excepted_endpoints,530
dolomite_acq,exceptions,14
dolomite_acq,hold_slack_ns,0.092123
dolomite_acq,max_delays_ns,13.3
dolomite_acq,period_ns,13.333
dolomite_acq,power_mw,104.537
dolomite_acq,setup_slack_ns,1.2969
dolomite_acq,synth_cells,18928
dolomite_acq,timed_endpoints,31758
dolomite_acq,wire_length_um,2.25857e+06
dolomite_acq_90mhz,bench_window_cycles,12450
dolomite_acq_90mhz,cell_area_um2,311920
dolomite_acq_90mhz,core_area_um2,3.48385e+06
dolomite_acq_90mhz,die_area_um2,3.57684e+06
dolomite_acq_90mhz,excepted_endpoints,530
dolomite_acq_90mhz,exceptions,14
dolomite_acq_90mhz,hold_slack_ns,0.092123
dolomite_acq_90mhz,max_delays_ns,11.1
dolomite_acq_90mhz,period_ns,11.111
dolomite_acq_90mhz,power_mw,115.937
dolomite_acq_90mhz,setup_slack_ns,0.185897
dolomite_acq_90mhz,synth_cells,18928
dolomite_acq_90mhz,timed_endpoints,31758
dolomite_acq_90mhz,wire_length_um,2.25857e+06
dolomite_acq_eco,bench_window_cycles,12517
dolomite_acq_eco,cell_area_um2,312721
dolomite_acq_eco,core_area_um2,3.48385e+06
dolomite_acq_eco,die_area_um2,3.57684e+06
dolomite_acq_eco,excepted_endpoints,530
dolomite_acq_eco,exceptions,14
dolomite_acq_eco,hold_slack_ns,0.092123
dolomite_acq_eco,max_delays_ns,13.3
dolomite_acq_eco,period_ns,13.333
dolomite_acq_eco,power_mw,103.593
dolomite_acq_eco,setup_slack_ns,1.30563
dolomite_acq_eco,synth_cells,18622
dolomite_acq_eco,timed_endpoints,31772
dolomite_acq_eco,wire_length_um,2.27928e+06
dolomite_acq_eco_90mhz,bench_window_cycles,12517
dolomite_acq_eco_90mhz,cell_area_um2,312721
dolomite_acq_eco_90mhz,core_area_um2,3.48385e+06
dolomite_acq_eco_90mhz,die_area_um2,3.57684e+06
dolomite_acq_eco_90mhz,excepted_endpoints,530
dolomite_acq_eco_90mhz,exceptions,14
dolomite_acq_eco_90mhz,hold_slack_ns,0.092123
dolomite_acq_eco_90mhz,max_delays_ns,11.1
dolomite_acq_eco_90mhz,period_ns,11.111
dolomite_acq_eco_90mhz,power_mw,114.724
dolomite_acq_eco_90mhz,setup_slack_ns,0.194629
dolomite_acq_eco_90mhz,synth_cells,18622
dolomite_acq_eco_90mhz,timed_endpoints,31772
dolomite_acq_eco_90mhz,wire_length_um,2.27928e+06
