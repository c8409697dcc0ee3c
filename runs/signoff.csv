name,figure,value
calamine_pex,bench_cycles_per_sample,100
calamine_pex,bench_latency_samples,9359
calamine_pex,cell_area_um2,1.1931e+06
calamine_pex,core_area_um2,3.15674e+06
calamine_pex,die_area_um2,3.2425e+06
calamine_pex,excepted_endpoints,9018
calamine_pex,exceptions,16
calamine_pex,hold_slack_ns,0.070462
calamine_pex,max_delays_ns,6.45
calamine_pex,period_ns,6.45
calamine_pex,power_mw,136.781
calamine_pex,setup_slack_ns,0.319794
calamine_pex,synth_cells,65241
calamine_pex,timed_endpoints,43630
calamine_pex,wire_length_um,2.75344e+06
calamine_pex_1_1,bench_cycles_per_sample,100
calamine_pex_1_1,bench_latency_samples,9359
calamine_pex_1_1,cell_area_um2,1.19371e+06
calamine_pex_1_1,core_area_um2,3.15674e+06
calamine_pex_1_1,die_area_um2,3.2425e+06
calamine_pex_1_1,excepted_endpoints,9020
calamine_pex_1_1,exceptions,16
calamine_pex_1_1,hold_slack_ns,0.070846
calamine_pex_1_1,max_delays_ns,6.45
calamine_pex_1_1,period_ns,6.45
calamine_pex_1_1,power_mw,136.795
calamine_pex_1_1,setup_slack_ns,0.320034
calamine_pex_1_1,synth_cells,65187
calamine_pex_1_1,timed_endpoints,43636
calamine_pex_1_1,wire_length_um,2.75629e+06
calamine_pex_1_2,bench_cycles_per_sample,100
calamine_pex_1_2,bench_latency_samples,9359
calamine_pex_1_2,cell_area_um2,1.21491e+06
calamine_pex_1_2,core_area_um2,3.15674e+06
calamine_pex_1_2,die_area_um2,3.2425e+06
calamine_pex_1_2,excepted_endpoints,9020
calamine_pex_1_2,exceptions,16
calamine_pex_1_2,hold_slack_ns,0.053938
calamine_pex_1_2,max_delays_ns,6.45
calamine_pex_1_2,period_ns,6.45
calamine_pex_1_2,power_mw,119.686
calamine_pex_1_2,setup_slack_ns,0.19967
calamine_pex_1_2,synth_cells,65544
calamine_pex_1_2,timed_endpoints,43780
calamine_pex_1_2,wire_length_um,2.88155e+06
calamine_pex_1_3,bench_cycles_per_sample,100
calamine_pex_1_3,bench_latency_samples,9359
calamine_pex_1_3,cell_area_um2,1.21268e+06
calamine_pex_1_3,core_area_um2,3.15674e+06
calamine_pex_1_3,die_area_um2,3.2425e+06
calamine_pex_1_3,excepted_endpoints,25844
calamine_pex_1_3,exceptions,18
calamine_pex_1_3,hold_slack_ns,0.057561
calamine_pex_1_3,max_delays_ns,6.45
calamine_pex_1_3,period_ns,6.45
calamine_pex_1_3,power_mw,119.794
calamine_pex_1_3,setup_slack_ns,0.276304
calamine_pex_1_3,synth_cells,64107
calamine_pex_1_3,timed_endpoints,52178
calamine_pex_1_3,wire_length_um,2.76902e+06
calamine_pex_1_4,bench_cycles_per_sample,100
calamine_pex_1_4,bench_latency_samples,9359
calamine_pex_1_4,cell_area_um2,1.21268e+06
calamine_pex_1_4,core_area_um2,3.15674e+06
calamine_pex_1_4,die_area_um2,3.2425e+06
calamine_pex_1_4,excepted_endpoints,25848
calamine_pex_1_4,exceptions,18
calamine_pex_1_4,hold_slack_ns,0.062599
calamine_pex_1_4,max_delays_ns,6.45
calamine_pex_1_4,period_ns,6.45
calamine_pex_1_4,power_mw,119.826
calamine_pex_1_4,setup_slack_ns,0.284346
calamine_pex_1_4,synth_cells,64110
calamine_pex_1_4,timed_endpoints,52186
calamine_pex_1_4,wire_length_um,2.77268e+06
calamine_pex_1_5,bench_cycles_per_sample,100
calamine_pex_1_5,bench_latency_samples,9359
calamine_pex_1_5,cell_area_um2,1.21268e+06
calamine_pex_1_5,core_area_um2,3.15674e+06
calamine_pex_1_5,die_area_um2,3.2425e+06
calamine_pex_1_5,excepted_endpoints,25852
calamine_pex_1_5,exceptions,18
calamine_pex_1_5,hold_slack_ns,0.062632
calamine_pex_1_5,max_delays_ns,6.45
calamine_pex_1_5,period_ns,6.45
calamine_pex_1_5,power_mw,119.826
calamine_pex_1_5,setup_slack_ns,0.284329
calamine_pex_1_5,synth_cells,64110
calamine_pex_1_5,timed_endpoints,52192
calamine_pex_1_5,wire_length_um,2.77283e+06
calamine_pex_s3,bench_cycles_per_sample,100
calamine_pex_s3,bench_latency_samples,9167
calamine_pex_s3,cell_area_um2,841669
calamine_pex_s3,core_area_um2,2.19631e+06
calamine_pex_s3,die_area_um2,2.26788e+06
calamine_pex_s3,excepted_endpoints,7464
calamine_pex_s3,exceptions,16
calamine_pex_s3,hold_slack_ns,0.074052
calamine_pex_s3,max_delays_ns,6.45
calamine_pex_s3,period_ns,6.45
calamine_pex_s3,power_mw,75.36
calamine_pex_s3,setup_slack_ns,0.225376
calamine_pex_s3,synth_cells,44966
calamine_pex_s3,timed_endpoints,32516
calamine_pex_s3,wire_length_um,2.07938e+06
calamine_pex_s3_1,bench_cycles_per_sample,100
calamine_pex_s3_1,bench_latency_samples,9167
calamine_pex_s3_1,cell_area_um2,841584
calamine_pex_s3_1,core_area_um2,2.19631e+06
calamine_pex_s3_1,die_area_um2,2.26788e+06
calamine_pex_s3_1,excepted_endpoints,7468
calamine_pex_s3_1,exceptions,16
calamine_pex_s3_1,hold_slack_ns,0.072391
calamine_pex_s3_1,max_delays_ns,6.45
calamine_pex_s3_1,period_ns,6.45
calamine_pex_s3_1,power_mw,75.2375
calamine_pex_s3_1,setup_slack_ns,0.132018
calamine_pex_s3_1,synth_cells,45079
calamine_pex_s3_1,timed_endpoints,32528
calamine_pex_s3_1,wire_length_um,2.06376e+06
