name,figure,value
htp_core,bench_latency_cycles,32
htp_core,bench_window_cycles,16
htp_core,cell_area_um2,695269
htp_core,core_area_um2,5.22481e+06
htp_core,die_area_um2,5.27542e+06
htp_core,excepted_endpoints,518
htp_core,exceptions,25
htp_core,hold_slack_ns,0.05559
htp_core,max_delays_ns,8
htp_core,period_ns,10
htp_core,power_mw,218.805
htp_core,setup_slack_ns,0.146768
htp_core,synth_cells,42902
htp_core,timed_endpoints,43434
htp_core,wire_length_um,4.58132e+06
htp_core_b1,bench_latency_cycles,32
htp_core_b1,bench_window_cycles,16
htp_core_b1,cell_area_um2,695269
htp_core_b1,core_area_um2,5.22481e+06
htp_core_b1,die_area_um2,5.27542e+06
htp_core_b1,excepted_endpoints,518
htp_core_b1,exceptions,25
htp_core_b1,hold_slack_ns,0.05559
htp_core_b1,max_delays_ns,8
htp_core_b1,period_ns,10
htp_core_b1,power_mw,218.816
htp_core_b1,setup_slack_ns,0.138957
htp_core_b1,synth_cells,42961
htp_core_b1,timed_endpoints,43438
htp_core_b1,wire_length_um,4.59252e+06
