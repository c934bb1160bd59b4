name,figure,value
ibw_port,bench_commit_latency_cycles,9
ibw_port,bench_cycles,13423
ibw_port,bench_port_gbps,200.96
ibw_port,cell_area_um2,3901.86
ibw_port,core_area_um2,17843.4
ibw_port,die_area_um2,18428.2
ibw_port,excepted_endpoints,4
ibw_port,exceptions,5
ibw_port,hold_slack_ns,0.01158
ibw_port,max_delays_ns,0.889
ibw_port,period_ns,0.889
ibw_port,power_mw,62.1841
ibw_port,setup_slack_ns,0.020078
ibw_port,synth_cells,22292
ibw_port,timed_endpoints,27527
ibw_port,wire_length_um,213579
ibw_top,bench_commit_latency_cycles,9
ibw_top,bench_cycles,13423
ibw_top,bench_port_gbps,200.96
ibw_top,cell_area_um2,3295.3
ibw_top,core_area_um2,186721
ibw_top,die_area_um2,188740
ibw_top,excepted_endpoints,13740
ibw_top,exceptions,15
ibw_top,hold_slack_ns,0.013838
ibw_top,max_delays_ns,10.889
ibw_top,period_ns,0.889
ibw_top,power_mw,503.476
ibw_top,setup_slack_ns,0.023765
ibw_top,synth_cells,12401
ibw_top,timed_endpoints,31658
ibw_top,wire_length_um,301401
