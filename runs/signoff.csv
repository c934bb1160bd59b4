name,figure,value
ibw_port,bench_commit_latency_cycles,9
ibw_port,bench_cycles,13854
ibw_port,bench_port_gbps,200.95
ibw_port,cell_area_um2,4318.42
ibw_port,core_area_um2,17843.4
ibw_port,die_area_um2,18428.2
ibw_port,excepted_endpoints,4
ibw_port,exceptions,5
ibw_port,hold_slack_ns,0.011053
ibw_port,max_delays_ns,0.8
ibw_port,period_ns,0.8
ibw_port,power_mw,66.7021
ibw_port,setup_slack_ns,0.000681
ibw_port,synth_cells,24649
ibw_port,timed_endpoints,29706
ibw_port,wire_length_um,229486
ibw_top,bench_commit_latency_cycles,9
ibw_top,bench_cycles,13854
ibw_top,bench_port_gbps,200.95
ibw_top,cell_area_um2,3432.92
ibw_top,core_area_um2,186721
ibw_top,die_area_um2,188740
ibw_top,excepted_endpoints,13938
ibw_top,exceptions,15
ibw_top,hold_slack_ns,0.010828
ibw_top,max_delays_ns,10.8
ibw_top,period_ns,0.8
ibw_top,power_mw,541.596
ibw_top,setup_slack_ns,0.00108
ibw_top,synth_cells,12907
ibw_top,timed_endpoints,31832
ibw_top,wire_length_um,309095
