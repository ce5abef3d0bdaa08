name,figure,value
hmc,bench_latency_cycles,28
hmc,bench_mac_units,6
hmc,bench_shot_cycles,6
hmc,cell_area_um2,606966
hmc,core_area_um2,1.92265e+06
hmc,die_area_um2,1.98498e+06
hmc,excepted_endpoints,216
hmc,exceptions,12
hmc,hold_slack_ns,0.064192
hmc,mac_slots_per_shot,36
hmc,max_delays_ns,8
hmc,period_ns,8.333
hmc,power_mw,30.9916
hmc,setup_slack_ns,0.680682
hmc,synth_cells,34085
hmc,timed_endpoints,24205
hmc,wire_length_um,1.66737e+06
