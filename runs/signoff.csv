name,figure,value
s2ac_bank,bench_hit_latency_cycles,8
s2ac_bank,bench_lookups_per_cycle,4
s2ac_bank,cell_area_um2,2669.44
s2ac_bank,core_area_um2,9361.23
s2ac_bank,die_area_um2,10216.2
s2ac_bank,excepted_endpoints,0
s2ac_bank,exceptions,2
s2ac_bank,hold_slack_ns,0.007286
s2ac_bank,period_ns,0.943
s2ac_bank,power_mw,42.4207
s2ac_bank,setup_slack_ns,0.017419
s2ac_bank,synth_cells,13724
s2ac_bank,timed_endpoints,15912
s2ac_bank,wire_length_um,121453
s2ac_bank_eco,bench_hit_latency_cycles,8
s2ac_bank_eco,bench_lookups_per_cycle,4
s2ac_bank_eco,cell_area_um2,2669.82
s2ac_bank_eco,core_area_um2,9361.23
s2ac_bank_eco,die_area_um2,10216.2
s2ac_bank_eco,eco_disturbed_cells,4
s2ac_bank_eco,excepted_endpoints,0
s2ac_bank_eco,exceptions,2
s2ac_bank_eco,hold_slack_ns,0.007885
s2ac_bank_eco,period_ns,0.943
s2ac_bank_eco,power_mw,42.4574
s2ac_bank_eco,setup_slack_ns,0.017533
s2ac_bank_eco,synth_cells,13717
s2ac_bank_eco,timed_endpoints,15912
s2ac_bank_eco,wire_length_um,121522
s2ac_top,bench_hit_latency_cycles,8
s2ac_top,bench_lookups_per_cycle,4
s2ac_top,cell_area_um2,8951.45
s2ac_top,core_area_um2,124077
s2ac_top,die_area_um2,127247
s2ac_top,excepted_endpoints,988
s2ac_top,exceptions,18
s2ac_top,hold_slack_ns,0.006837
s2ac_top,max_delays_ns,3.443
s2ac_top,period_ns,0.943
s2ac_top,power_mw,204.186
s2ac_top,setup_slack_ns,-0.026995
s2ac_top,synth_cells,44961
s2ac_top,timed_endpoints,41138
s2ac_top,wire_length_um,736672
