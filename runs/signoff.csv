name,figure,value
drumfish_chan,bench_cycles,2112
drumfish_chan,bench_rd_gbps,153.6
drumfish_chan,bench_workload_end_ns,2224.2
drumfish_chan,bench_workload_start_ns,244.2
drumfish_chan,bench_wr_gbps,153.6
drumfish_chan,cell_area_um2,4575.35
drumfish_chan,core_area_um2,13310.4
drumfish_chan,die_area_um2,13871.5
drumfish_chan,excepted_endpoints,484
drumfish_chan,exceptions,18
drumfish_chan,hold_slack_ns,0.004872
drumfish_chan,max_delays_ns,4.8125
drumfish_chan,period_ns,0.9375
drumfish_chan,power_mw,20.3
drumfish_chan,setup_slack_ns,0.029113
drumfish_chan,synth_cells,22002
drumfish_chan,timed_endpoints,32916
drumfish_chan,wire_length_um,223326
drumfish_chan_9600,bench_cycles,2112
drumfish_chan_9600,bench_rd_gbps,172.807
drumfish_chan_9600,bench_workload_end_ns,1977
drumfish_chan_9600,bench_workload_start_ns,217.1
drumfish_chan_9600,bench_wr_gbps,172.807
drumfish_chan_9600,cell_area_um2,4856.26
drumfish_chan_9600,core_area_um2,13310.4
drumfish_chan_9600,die_area_um2,13871.5
drumfish_chan_9600,excepted_endpoints,484
drumfish_chan_9600,exceptions,18
drumfish_chan_9600,hold_slack_ns,0.005158
drumfish_chan_9600,max_delays_ns,4.6883
drumfish_chan_9600,period_ns,0.8333
drumfish_chan_9600,power_mw,23.3893
drumfish_chan_9600,setup_slack_ns,0.020254
drumfish_chan_9600,synth_cells,23031
drumfish_chan_9600,timed_endpoints,34366
drumfish_chan_9600,wire_length_um,232527
drumfish_chan_eco,bench_cycles,2112
drumfish_chan_eco,bench_rd_gbps,153.6
drumfish_chan_eco,bench_workload_end_ns,2224.2
drumfish_chan_eco,bench_workload_start_ns,244.2
drumfish_chan_eco,bench_wr_gbps,153.6
drumfish_chan_eco,cell_area_um2,4842.02
drumfish_chan_eco,core_area_um2,13310.4
drumfish_chan_eco,die_area_um2,13871.5
drumfish_chan_eco,excepted_endpoints,484
drumfish_chan_eco,exceptions,18
drumfish_chan_eco,hold_slack_ns,0.004872
drumfish_chan_eco,max_delays_ns,4.8125
drumfish_chan_eco,period_ns,0.9375
drumfish_chan_eco,power_mw,20.3856
drumfish_chan_eco,setup_slack_ns,0.010699
drumfish_chan_eco,synth_cells,23020
drumfish_chan_eco,timed_endpoints,34366
drumfish_chan_eco,wire_length_um,243816
drumfish_top,bench_cycles,4698
drumfish_top,bench_rd_gbps,153.5
drumfish_top,bench_wr_gbps,153.5
drumfish_top,cell_area_um2,2752.6
drumfish_top,core_area_um2,131572
drumfish_top,die_area_um2,133420
drumfish_top,excepted_endpoints,340
drumfish_top,exceptions,18
drumfish_top,hold_slack_ns,0.003325
drumfish_top,max_delays_ns,16.8125
drumfish_top,period_ns,0.9375
drumfish_top,power_mw,168.964
drumfish_top,setup_slack_ns,0.032326
drumfish_top,synth_cells,5074
drumfish_top,timed_endpoints,26708
drumfish_top,wire_length_um,354928
drumfish_top_9600,bench_cycles,4984
drumfish_top_9600,bench_rd_gbps,172.7
drumfish_top_9600,bench_wr_gbps,172.7
drumfish_top_9600,cell_area_um2,2788.59
drumfish_top_9600,core_area_um2,131572
drumfish_top_9600,die_area_um2,133420
drumfish_top_9600,excepted_endpoints,340
drumfish_top_9600,exceptions,18
drumfish_top_9600,hold_slack_ns,0.004107
drumfish_top_9600,max_delays_ns,16.4999
drumfish_top_9600,period_ns,0.8333
drumfish_top_9600,power_mw,194.148
drumfish_top_9600,setup_slack_ns,0.003306
drumfish_top_9600,synth_cells,5077
drumfish_top_9600,timed_endpoints,26708
drumfish_top_9600,wire_length_um,353245
drumfish_top_eco,bench_cycles,4698
drumfish_top_eco,bench_rd_gbps,153.5
drumfish_top_eco,bench_wr_gbps,153.5
drumfish_top_eco,cell_area_um2,2752.6
drumfish_top_eco,core_area_um2,131572
drumfish_top_eco,die_area_um2,133420
drumfish_top_eco,excepted_endpoints,340
drumfish_top_eco,exceptions,18
drumfish_top_eco,hold_slack_ns,0.003325
drumfish_top_eco,max_delays_ns,16.8125
drumfish_top_eco,period_ns,0.9375
drumfish_top_eco,power_mw,169.653
drumfish_top_eco,setup_slack_ns,0.025182
drumfish_top_eco,synth_cells,5074
drumfish_top_eco,timed_endpoints,26708
drumfish_top_eco,wire_length_um,354928
