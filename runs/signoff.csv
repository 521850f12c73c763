name,figure,value
fst_stu,bench_cycles,13047
fst_stu,bench_latency_cycles,10
fst_stu,bench_packets_per_cycle,1
fst_stu,bench_window_from_ns,4749
fst_stu,bench_window_to_ns,8758
fst_stu,cell_area_um2,1675.1
fst_stu,core_area_um2,12121.2
fst_stu,die_area_um2,12121.2
fst_stu,excepted_endpoints,0
fst_stu,exceptions,4
fst_stu,hold_slack_ns,0.008813
fst_stu,period_ns,1
fst_stu,power_mw,27.0348
fst_stu,setup_slack_ns,0.062434
fst_stu,synth_cells,8672
fst_stu,timed_endpoints,10694
fst_stu,wire_length_um,144553
fst_stu_east,bench_cycles,13047
fst_stu_east,bench_latency_cycles,10
fst_stu_east,bench_packets_per_cycle,1
fst_stu_east,bench_window_from_ns,4749
fst_stu_east,bench_window_to_ns,8758
fst_stu_east,cell_area_um2,1668.08
fst_stu_east,core_area_um2,11136.6
fst_stu_east,die_area_um2,11136.6
fst_stu_east,excepted_endpoints,0
fst_stu_east,exceptions,4
fst_stu_east,hold_slack_ns,0.010053
fst_stu_east,period_ns,1
fst_stu_east,power_mw,27.0723
fst_stu_east,setup_slack_ns,0.062819
fst_stu_east,synth_cells,8672
fst_stu_east,timed_endpoints,10694
fst_stu_east,wire_length_um,147547
fst_stu_east_inj,bench_cycles,13047
fst_stu_east_inj,bench_latency_cycles,10
fst_stu_east_inj,bench_packets_per_cycle,1
fst_stu_east_inj,bench_window_from_ns,4749
fst_stu_east_inj,bench_window_to_ns,8758
fst_stu_east_inj,cell_area_um2,1684.22
fst_stu_east_inj,core_area_um2,11136.6
fst_stu_east_inj,die_area_um2,11136.6
fst_stu_east_inj,excepted_endpoints,0
fst_stu_east_inj,exceptions,4
fst_stu_east_inj,hold_slack_ns,0.009828
fst_stu_east_inj,period_ns,1
fst_stu_east_inj,power_mw,27.1077
fst_stu_east_inj,setup_slack_ns,0.04685
fst_stu_east_inj,synth_cells,8654
fst_stu_east_inj,timed_endpoints,10766
fst_stu_east_inj,wire_length_um,150402
fst_stu_fast,bench_cycles,13895
fst_stu_fast,bench_latency_cycles,10
fst_stu_fast,bench_packets_per_cycle,1
fst_stu_fast,bench_window_from_ns,4703.2
fst_stu_fast,bench_window_to_ns,8347.3
fst_stu_fast,cell_area_um2,1720.64
fst_stu_fast,core_area_um2,12121.2
fst_stu_fast,die_area_um2,12121.2
fst_stu_fast,excepted_endpoints,0
fst_stu_fast,exceptions,4
fst_stu_fast,hold_slack_ns,0.009454
fst_stu_fast,period_ns,0.909
fst_stu_fast,power_mw,29.9747
fst_stu_fast,setup_slack_ns,0.031359
fst_stu_fast,synth_cells,8725
fst_stu_fast,timed_endpoints,10694
fst_stu_fast,wire_length_um,145336
fst_stu_fast_inj,bench_cycles,13895
fst_stu_fast_inj,bench_latency_cycles,10
fst_stu_fast_inj,bench_packets_per_cycle,1
fst_stu_fast_inj,bench_window_from_ns,4703.2
fst_stu_fast_inj,bench_window_to_ns,8347.3
fst_stu_fast_inj,cell_area_um2,1738.01
fst_stu_fast_inj,core_area_um2,12121.2
fst_stu_fast_inj,die_area_um2,12121.2
fst_stu_fast_inj,excepted_endpoints,0
fst_stu_fast_inj,exceptions,4
fst_stu_fast_inj,hold_slack_ns,0.009772
fst_stu_fast_inj,period_ns,0.909
fst_stu_fast_inj,power_mw,30.0155
fst_stu_fast_inj,setup_slack_ns,0.032139
fst_stu_fast_inj,synth_cells,8782
fst_stu_fast_inj,timed_endpoints,10766
fst_stu_fast_inj,wire_length_um,148499
fst_stu_inj,bench_cycles,13047
fst_stu_inj,bench_latency_cycles,10
fst_stu_inj,bench_packets_per_cycle,1
fst_stu_inj,bench_window_from_ns,4749
fst_stu_inj,bench_window_to_ns,8758
fst_stu_inj,cell_area_um2,1692.21
fst_stu_inj,core_area_um2,12121.2
fst_stu_inj,die_area_um2,12121.2
fst_stu_inj,excepted_endpoints,0
fst_stu_inj,exceptions,4
fst_stu_inj,hold_slack_ns,0.009009
fst_stu_inj,period_ns,1
fst_stu_inj,power_mw,27.0702
fst_stu_inj,setup_slack_ns,0.062222
fst_stu_inj,synth_cells,8654
fst_stu_inj,timed_endpoints,10766
fst_stu_inj,wire_length_um,147492
fst_su,bench_cycles,13047
fst_su,bench_latency_cycles,10
fst_su,bench_packets_per_cycle,1
fst_su,bench_window_from_ns,4749
fst_su,bench_window_to_ns,8758
fst_su,cell_area_um2,3259.18
fst_su,core_area_um2,7061.74
fst_su,die_area_um2,9890.84
fst_su,excepted_endpoints,0
fst_su,exceptions,4
fst_su,hold_slack_ns,0.00842
fst_su,period_ns,1
fst_su,power_mw,15.7859
fst_su,setup_slack_ns,0.035485
fst_su,synth_cells,17568
fst_su,timed_endpoints,15014
fst_su,wire_length_um,191403
fst_su_fast,bench_cycles,13895
fst_su_fast,bench_latency_cycles,10
fst_su_fast,bench_packets_per_cycle,1
fst_su_fast,bench_window_from_ns,4703.2
fst_su_fast,bench_window_to_ns,8347.3
fst_su_fast,cell_area_um2,3272.79
fst_su_fast,core_area_um2,7061.74
fst_su_fast,die_area_um2,9890.84
fst_su_fast,excepted_endpoints,0
fst_su_fast,exceptions,4
fst_su_fast,hold_slack_ns,0.009239
fst_su_fast,period_ns,0.909
fst_su_fast,power_mw,17.2681
fst_su_fast,setup_slack_ns,0.038847
fst_su_fast,synth_cells,17021
fst_su_fast,timed_endpoints,15022
fst_su_fast,wire_length_um,186623
fst_su_fast_inj,bench_cycles,13895
fst_su_fast_inj,bench_latency_cycles,10
fst_su_fast_inj,bench_packets_per_cycle,1
fst_su_fast_inj,bench_window_from_ns,4703.2
fst_su_fast_inj,bench_window_to_ns,8347.3
fst_su_fast_inj,cell_area_um2,3283.49
fst_su_fast_inj,core_area_um2,7061.74
fst_su_fast_inj,die_area_um2,9890.84
fst_su_fast_inj,excepted_endpoints,0
fst_su_fast_inj,exceptions,4
fst_su_fast_inj,hold_slack_ns,0.009243
fst_su_fast_inj,period_ns,0.909
fst_su_fast_inj,power_mw,17.2908
fst_su_fast_inj,setup_slack_ns,0.031593
fst_su_fast_inj,synth_cells,17123
fst_su_fast_inj,timed_endpoints,15058
fst_su_fast_inj,wire_length_um,189372
fst_su_inj,bench_cycles,13047
fst_su_inj,bench_latency_cycles,10
fst_su_inj,bench_packets_per_cycle,1
fst_su_inj,bench_window_from_ns,4749
fst_su_inj,bench_window_to_ns,8758
fst_su_inj,cell_area_um2,3270.7
fst_su_inj,core_area_um2,7061.74
fst_su_inj,die_area_um2,9890.84
fst_su_inj,excepted_endpoints,0
fst_su_inj,exceptions,4
fst_su_inj,hold_slack_ns,0.007974
fst_su_inj,period_ns,1
fst_su_inj,power_mw,15.8042
fst_su_inj,setup_slack_ns,0.035451
fst_su_inj,synth_cells,17698
fst_su_inj,timed_endpoints,15050
fst_su_inj,wire_length_um,194015
fst_top,bench_cycles,13047
fst_top,bench_latency_cycles,10
fst_top,bench_packets_per_cycle,1
fst_top,bench_window_from_ns,4749
fst_top,bench_window_to_ns,8758
fst_top,cell_area_um2,2614.68
fst_top,core_area_um2,62736.4
fst_top,die_area_um2,62766.1
fst_top,excepted_endpoints,324
fst_top,exceptions,12
fst_top,hold_slack_ns,0.007826
fst_top,max_delays_ns,11
fst_top,period_ns,1
fst_top,power_mw,94.2746
fst_top,setup_slack_ns,0.108578
fst_top,synth_cells,7602
fst_top,timed_endpoints,12202
fst_top,wire_length_um,310830
fst_top_east,bench_cycles,13047
fst_top_east,bench_latency_cycles,10
fst_top_east,bench_packets_per_cycle,1
fst_top_east,bench_window_from_ns,4749
fst_top_east,bench_window_to_ns,8758
fst_top_east,cell_area_um2,2717.19
fst_top_east,core_area_um2,61751.9
fst_top_east,die_area_um2,61781.2
fst_top_east,excepted_endpoints,324
fst_top_east,exceptions,12
fst_top_east,hold_slack_ns,0.004834
fst_top_east,max_delays_ns,11
fst_top_east,period_ns,1
fst_top_east,power_mw,94.2261
fst_top_east,setup_slack_ns,0.068172
fst_top_east,synth_cells,7602
fst_top_east,timed_endpoints,12202
fst_top_east,wire_length_um,309548
fst_top_east_inj,bench_cycles,13047
fst_top_east_inj,bench_latency_cycles,10
fst_top_east_inj,bench_packets_per_cycle,1
fst_top_east_inj,bench_window_from_ns,4749
fst_top_east_inj,bench_window_to_ns,8758
fst_top_east_inj,cell_area_um2,2721.21
fst_top_east_inj,core_area_um2,61751.9
fst_top_east_inj,die_area_um2,61781.2
fst_top_east_inj,excepted_endpoints,324
fst_top_east_inj,exceptions,12
fst_top_east_inj,hold_slack_ns,0.0046
fst_top_east_inj,max_delays_ns,11
fst_top_east_inj,period_ns,1
fst_top_east_inj,power_mw,94.3349
fst_top_east_inj,setup_slack_ns,0.060975
fst_top_east_inj,synth_cells,7658
fst_top_east_inj,timed_endpoints,12202
fst_top_east_inj,wire_length_um,310040
fst_top_fast,bench_cycles,13895
fst_top_fast,bench_latency_cycles,10
fst_top_fast,bench_packets_per_cycle,1
fst_top_fast,bench_window_from_ns,4703.2
fst_top_fast,bench_window_to_ns,8347.3
fst_top_fast,cell_area_um2,2504.86
fst_top_fast,core_area_um2,62736.4
fst_top_fast,die_area_um2,62766.1
fst_top_fast,excepted_endpoints,324
fst_top_fast,exceptions,12
fst_top_fast,hold_slack_ns,0.008866
fst_top_fast,max_delays_ns,10.909
fst_top_fast,period_ns,0.909
fst_top_fast,power_mw,103.202
fst_top_fast,setup_slack_ns,0.02876
fst_top_fast,synth_cells,7741
fst_top_fast,timed_endpoints,12202
fst_top_fast,wire_length_um,310291
fst_top_fast_inj,bench_cycles,13895
fst_top_fast_inj,bench_latency_cycles,10
fst_top_fast_inj,bench_packets_per_cycle,1
fst_top_fast_inj,bench_window_from_ns,4703.2
fst_top_fast_inj,bench_window_to_ns,8347.3
fst_top_fast_inj,cell_area_um2,2507.91
fst_top_fast_inj,core_area_um2,62736.4
fst_top_fast_inj,die_area_um2,62766.1
fst_top_fast_inj,excepted_endpoints,324
fst_top_fast_inj,exceptions,12
fst_top_fast_inj,hold_slack_ns,0.008874
fst_top_fast_inj,max_delays_ns,10.909
fst_top_fast_inj,period_ns,0.909
fst_top_fast_inj,power_mw,103.334
fst_top_fast_inj,setup_slack_ns,0.009443
fst_top_fast_inj,synth_cells,7697
fst_top_fast_inj,timed_endpoints,12202
fst_top_fast_inj,wire_length_um,310428
fst_top_inj,bench_cycles,13047
fst_top_inj,bench_latency_cycles,10
fst_top_inj,bench_packets_per_cycle,1
fst_top_inj,bench_window_from_ns,4749
fst_top_inj,bench_window_to_ns,8758
fst_top_inj,cell_area_um2,2616.24
fst_top_inj,core_area_um2,62736.4
fst_top_inj,die_area_um2,62766.1
fst_top_inj,excepted_endpoints,324
fst_top_inj,exceptions,12
fst_top_inj,hold_slack_ns,0.007786
fst_top_inj,max_delays_ns,11
fst_top_inj,period_ns,1
fst_top_inj,power_mw,94.2681
fst_top_inj,setup_slack_ns,0.108206
fst_top_inj,synth_cells,7658
fst_top_inj,timed_endpoints,12202
fst_top_inj,wire_length_um,311271
