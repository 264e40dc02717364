name,figure,value
drumfish_chan,bench_cycles,2112
drumfish_chan,bench_rd_gbps,153.6
drumfish_chan,bench_workload_end_ns,2224.2
drumfish_chan,bench_workload_start_ns,244.2
drumfish_chan,bench_wr_gbps,153.6
drumfish_chan,cell_area_um2,4555.61
drumfish_chan,core_area_um2,13310.4
drumfish_chan,die_area_um2,13871.5
drumfish_chan,excepted_endpoints,484
drumfish_chan,exceptions,18
drumfish_chan,hold_slack_ns,0.005344
drumfish_chan,max_delays_ns,4.8125
drumfish_chan,period_ns,0.9375
drumfish_chan,power_mw,20.039
drumfish_chan,setup_slack_ns,0.037421
drumfish_chan,synth_cells,21928
drumfish_chan,timed_endpoints,32968
drumfish_chan,wire_length_um,223719
drumfish_chan_9600,bench_cycles,2112
drumfish_chan_9600,bench_rd_gbps,172.807
drumfish_chan_9600,bench_workload_end_ns,1977
drumfish_chan_9600,bench_workload_start_ns,217.1
drumfish_chan_9600,bench_wr_gbps,172.807
drumfish_chan_9600,cell_area_um2,4858.76
drumfish_chan_9600,core_area_um2,13310.4
drumfish_chan_9600,die_area_um2,13871.5
drumfish_chan_9600,excepted_endpoints,484
drumfish_chan_9600,exceptions,18
drumfish_chan_9600,hold_slack_ns,0.005376
drumfish_chan_9600,max_delays_ns,4.6883
drumfish_chan_9600,period_ns,0.8333
drumfish_chan_9600,power_mw,22.8756
drumfish_chan_9600,setup_slack_ns,0.00291
drumfish_chan_9600,synth_cells,23095
drumfish_chan_9600,timed_endpoints,34418
drumfish_chan_9600,wire_length_um,237473
drumfish_chan_eco,bench_cycles,2112
drumfish_chan_eco,bench_rd_gbps,153.6
drumfish_chan_eco,bench_workload_end_ns,2224.2
drumfish_chan_eco,bench_workload_start_ns,244.2
drumfish_chan_eco,bench_wr_gbps,153.6
drumfish_chan_eco,cell_area_um2,4826.88
drumfish_chan_eco,core_area_um2,13310.4
drumfish_chan_eco,die_area_um2,13871.5
drumfish_chan_eco,excepted_endpoints,484
drumfish_chan_eco,exceptions,18
drumfish_chan_eco,hold_slack_ns,0.005344
drumfish_chan_eco,max_delays_ns,4.8125
drumfish_chan_eco,period_ns,0.9375
drumfish_chan_eco,power_mw,20.1169
drumfish_chan_eco,setup_slack_ns,0.030198
drumfish_chan_eco,synth_cells,23044
drumfish_chan_eco,timed_endpoints,34418
drumfish_chan_eco,wire_length_um,243273
drumfish_top,bench_cycles,4954
drumfish_top,bench_rd_gbps,153.5
drumfish_top,bench_wr_gbps,153.5
drumfish_top,cell_area_um2,2750.72
drumfish_top,core_area_um2,131572
drumfish_top,die_area_um2,133420
drumfish_top,excepted_endpoints,340
drumfish_top,exceptions,18
drumfish_top,hold_slack_ns,0.005534
drumfish_top,max_delays_ns,16.8125
drumfish_top,period_ns,0.9375
drumfish_top,power_mw,166.716
drumfish_top,setup_slack_ns,0.05577
drumfish_top,synth_cells,5099
drumfish_top,timed_endpoints,26712
drumfish_top,wire_length_um,357043
drumfish_top_9600,bench_cycles,4984
drumfish_top_9600,bench_rd_gbps,172.7
drumfish_top_9600,bench_wr_gbps,172.7
drumfish_top_9600,cell_area_um2,2825.62
drumfish_top_9600,core_area_um2,131572
drumfish_top_9600,die_area_um2,133420
drumfish_top_9600,excepted_endpoints,340
drumfish_top_9600,exceptions,18
drumfish_top_9600,hold_slack_ns,0.00557
drumfish_top_9600,max_delays_ns,16.4999
drumfish_top_9600,period_ns,0.8333
drumfish_top_9600,power_mw,190.183
drumfish_top_9600,setup_slack_ns,0.009638
drumfish_top_9600,synth_cells,5095
drumfish_top_9600,timed_endpoints,26712
drumfish_top_9600,wire_length_um,354664
drumfish_top_eco,bench_cycles,4954
drumfish_top_eco,bench_rd_gbps,153.5
drumfish_top_eco,bench_wr_gbps,153.5
drumfish_top_eco,cell_area_um2,2750.72
drumfish_top_eco,core_area_um2,131572
drumfish_top_eco,die_area_um2,133420
drumfish_top_eco,excepted_endpoints,340
drumfish_top_eco,exceptions,18
drumfish_top_eco,hold_slack_ns,0.005534
drumfish_top_eco,max_delays_ns,16.8125
drumfish_top_eco,period_ns,0.9375
drumfish_top_eco,power_mw,167.341
drumfish_top_eco,setup_slack_ns,0.023465
drumfish_top_eco,synth_cells,5099
drumfish_top_eco,timed_endpoints,26712
drumfish_top_eco,wire_length_um,357043
