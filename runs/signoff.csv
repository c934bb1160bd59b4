name,figure,value
ibw_port,bench_commit_latency_cycles,9
ibw_port,bench_cycles,13378
ibw_port,bench_port_gbps,200.96
ibw_port,cell_area_um2,3786.98
ibw_port,core_area_um2,17895.4
ibw_port,die_area_um2,18481.1
ibw_port,excepted_endpoints,4
ibw_port,exceptions,6
ibw_port,hold_slack_ns,0.008454
ibw_port,max_delays_ns,0.889
ibw_port,period_ns,0.889
ibw_port,power_mw,69.2691
ibw_port,setup_slack_ns,0.055862
ibw_port,synth_cells,23320
ibw_port,timed_endpoints,22077
ibw_port,wire_length_um,201956
ibw_top,bench_commit_latency_cycles,9
ibw_top,bench_cycles,13378
ibw_top,bench_port_gbps,200.96
ibw_top,cell_area_um2,3736.71
ibw_top,core_area_um2,187224
ibw_top,die_area_um2,189247
ibw_top,excepted_endpoints,588
ibw_top,exceptions,14
ibw_top,hold_slack_ns,0.003098
ibw_top,max_delays_ns,0.889
ibw_top,period_ns,0.889
ibw_top,power_mw,565.678
ibw_top,setup_slack_ns,0.003317
ibw_top,synth_cells,18465
ibw_top,timed_endpoints,27084
ibw_top,wire_length_um,310441
