name,figure,value
hmc,bench_latency_cycles,28
hmc,bench_mac_units,6
hmc,bench_shot_cycles,6
hmc,cell_area_um2,613496
hmc,core_area_um2,1.92265e+06
hmc,die_area_um2,1.98498e+06
hmc,excepted_endpoints,167
hmc,exceptions,12
hmc,hold_slack_ns,0.053105
hmc,mac_slots_per_shot,36
hmc,max_delays_ns,8
hmc,period_ns,8.333
hmc,power_mw,33.0999
hmc,setup_slack_ns,0.680613
hmc,synth_cells,34203
hmc,timed_endpoints,24255
hmc,wire_length_um,1.65995e+06
hmc8,bench_latency_cycles,28
hmc8,bench_mac_units,8
hmc8,bench_shot_cycles,4
hmc8,cell_area_um2,664230
hmc8,core_area_um2,2.03246e+06
hmc8,die_area_um2,2.09655e+06
hmc8,excepted_endpoints,167
hmc8,exceptions,12
hmc8,hold_slack_ns,0.061128
hmc8,mac_slots_per_shot,32
hmc8,max_delays_ns,8
hmc8,period_ns,8.333
hmc8,power_mw,36.447
hmc8,setup_slack_ns,0.509899
hmc8,synth_cells,37908
hmc8,timed_endpoints,26046
hmc8,wire_length_um,1.78791e+06
hmc8c,bench_latency_cycles,28
hmc8c,bench_mac_units,8
hmc8c,bench_shot_cycles,4
hmc8c,cell_area_um2,669026
hmc8c,core_area_um2,1.82576e+06
hmc8c,die_area_um2,1.88661e+06
hmc8c,excepted_endpoints,167
hmc8c,exceptions,12
hmc8c,hold_slack_ns,0.069465
hmc8c,mac_slots_per_shot,32
hmc8c,max_delays_ns,8
hmc8c,period_ns,8.333
hmc8c,power_mw,37.3003
hmc8c,setup_slack_ns,0.770112
hmc8c,synth_cells,37908
hmc8c,timed_endpoints,26011
hmc8c,wire_length_um,1.71688e+06
hmc8f,bench_latency_cycles,28
hmc8f,bench_mac_units,8
hmc8f,bench_shot_cycles,4
hmc8f,cell_area_um2,672054
hmc8f,core_area_um2,2.03246e+06
hmc8f,die_area_um2,2.09655e+06
hmc8f,excepted_endpoints,167
hmc8f,exceptions,12
hmc8f,hold_slack_ns,0.063516
hmc8f,mac_slots_per_shot,32
hmc8f,max_delays_ns,7
hmc8f,period_ns,7.407
hmc8f,power_mw,41.7629
hmc8f,setup_slack_ns,0.151586
hmc8f,shot_interval_ns,29.628
hmc8f,synth_cells,38194
hmc8f,timed_endpoints,26046
hmc8f,wire_length_um,1.80983e+06
hmc8lp,bench_latency_cycles,28
hmc8lp,bench_mac_units,8
hmc8lp,bench_shot_cycles,4
hmc8lp,cell_area_um2,636504
hmc8lp,core_area_um2,2.03246e+06
hmc8lp,die_area_um2,2.09655e+06
hmc8lp,excepted_endpoints,167
hmc8lp,exceptions,12
hmc8lp,hold_slack_ns,0.068022
hmc8lp,mac_slots_per_shot,32
hmc8lp,max_delays_ns,8
hmc8lp,period_ns,8.333
hmc8lp,power_mw,27.6543
hmc8lp,setup_slack_ns,0.803869
hmc8lp,synth_cells,33186
hmc8lp,timed_endpoints,26136
hmc8lp,wire_length_um,1.73656e+06
hmc_b,bench_latency_cycles,28
hmc_b,bench_mac_units,6
hmc_b,bench_shot_cycles,6
hmc_b,cell_area_um2,613496
hmc_b,core_area_um2,1.92265e+06
hmc_b,die_area_um2,1.98498e+06
hmc_b,excepted_endpoints,167
hmc_b,exceptions,12
hmc_b,hold_slack_ns,0.053119
hmc_b,mac_slots_per_shot,36
hmc_b,max_delays_ns,8
hmc_b,period_ns,8.333
hmc_b,power_mw,33.1134
hmc_b,setup_slack_ns,0.582524
hmc_b,synth_cells,34229
hmc_b,timed_endpoints,24257
hmc_b,wire_length_um,1.67028e+06
