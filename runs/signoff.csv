name,figure,value
drumfish_chan,bench_cycles,2112
drumfish_chan,bench_rd_gbps,153.6
drumfish_chan,bench_workload_end_ns,2213.9
drumfish_chan,bench_workload_start_ns,233.9
drumfish_chan,bench_wr_gbps,153.6
drumfish_chan,cell_area_um2,4545.78
drumfish_chan,core_area_um2,13283.4
drumfish_chan,die_area_um2,13843.6
drumfish_chan,excepted_endpoints,484
drumfish_chan,exceptions,18
drumfish_chan,hold_slack_ns,0.002713
drumfish_chan,max_delays_ns,4.8125
drumfish_chan,period_ns,0.9375
drumfish_chan,power_mw,32.1557
drumfish_chan,setup_slack_ns,0.047342
drumfish_chan,synth_cells,21761
drumfish_chan,timed_endpoints,32760
drumfish_chan,wire_length_um,221253
