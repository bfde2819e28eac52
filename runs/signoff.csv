name,figure,value
htp_core,bench_latency_cycles,32
htp_core,bench_window_cycles,16
htp_core,cell_area_um2,684866
htp_core,core_area_um2,5.22481e+06
htp_core,die_area_um2,5.27542e+06
htp_core,excepted_endpoints,516
htp_core,exceptions,25
htp_core,hold_slack_ns,0.096758
htp_core,max_delays_ns,8
htp_core,period_ns,10
htp_core,power_mw,219.512
htp_core,setup_slack_ns,0.06218
htp_core,synth_cells,42902
htp_core,timed_endpoints,43304
htp_core,wire_length_um,4.58318e+06
