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
