name,figure,value
fst_stu,bench_cycles,13047
fst_stu,bench_latency_cycles,10
fst_stu,bench_packets_per_cycle,1
fst_stu,bench_window_from_ns,4749
fst_stu,bench_window_to_ns,8758
fst_stu,cell_area_um2,1682.97
fst_stu,core_area_um2,14703.6
fst_stu,die_area_um2,14703.6
fst_stu,excepted_endpoints,0
fst_stu,exceptions,4
fst_stu,hold_slack_ns,0.009929
fst_stu,period_ns,1
fst_stu,power_mw,27.0475
fst_stu,setup_slack_ns,0.042198
fst_stu,synth_cells,8672
fst_stu,timed_endpoints,10694
fst_stu,wire_length_um,144674
fst_su,bench_cycles,13047
fst_su,bench_latency_cycles,10
fst_su,bench_packets_per_cycle,1
fst_su,bench_window_from_ns,4749
fst_su,bench_window_to_ns,8758
fst_su,cell_area_um2,3214.67
fst_su,core_area_um2,7649.6
fst_su,die_area_um2,10478.7
fst_su,excepted_endpoints,0
fst_su,exceptions,4
fst_su,hold_slack_ns,0.008643
fst_su,period_ns,1
fst_su,power_mw,15.6825
fst_su,setup_slack_ns,0.043424
fst_su,synth_cells,17568
fst_su,timed_endpoints,15014
fst_su,wire_length_um,188073
