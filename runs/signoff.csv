name,figure,value
dolomite_acq,bench_window_cycles,12450
dolomite_acq,cell_area_um2,300934
dolomite_acq,core_area_um2,3.48385e+06
dolomite_acq,die_area_um2,3.57684e+06
dolomite_acq,excepted_endpoints,530
dolomite_acq,exceptions,14
dolomite_acq,hold_slack_ns,0.093433
dolomite_acq,max_delays_ns,13.3
dolomite_acq,period_ns,13.333
dolomite_acq,power_mw,109.658
dolomite_acq,setup_slack_ns,0.439103
dolomite_acq,synth_cells,17924
dolomite_acq,timed_endpoints,31758
dolomite_acq,wire_length_um,2.30589e+06
dolomite_acq_eco,bench_window_cycles,12517
dolomite_acq_eco,cell_area_um2,302003
dolomite_acq_eco,core_area_um2,3.48385e+06
dolomite_acq_eco,die_area_um2,3.57684e+06
dolomite_acq_eco,excepted_endpoints,530
dolomite_acq_eco,exceptions,14
dolomite_acq_eco,hold_slack_ns,0.093451
dolomite_acq_eco,max_delays_ns,13.3
dolomite_acq_eco,period_ns,13.333
dolomite_acq_eco,power_mw,108.785
dolomite_acq_eco,setup_slack_ns,0.438607
dolomite_acq_eco,synth_cells,17804
dolomite_acq_eco,timed_endpoints,31772
dolomite_acq_eco,wire_length_um,2.32825e+06
