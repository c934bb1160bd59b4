name,figure,value
ibw_port,bench_commit_latency_cycles,9
ibw_port,bench_cycles,13423
ibw_port,bench_port_gbps,200.96
ibw_port,cell_area_um2,4123.41
ibw_port,core_area_um2,18027.9
ibw_port,die_area_um2,18615.7
ibw_port,excepted_endpoints,4
ibw_port,exceptions,6
ibw_port,hold_slack_ns,0.006073
ibw_port,max_delays_ns,0.889
ibw_port,period_ns,0.889
ibw_port,power_mw,62.3194
ibw_port,setup_slack_ns,0.040494
ibw_port,synth_cells,23980
ibw_port,timed_endpoints,22409
ibw_port,wire_length_um,212685
ibw_port_eco,bench_commit_latency_cycles,9
ibw_port_eco,bench_cycles,13423
ibw_port_eco,bench_port_gbps,200.96
ibw_port_eco,cell_area_um2,4123.41
ibw_port_eco,core_area_um2,18027.9
ibw_port_eco,die_area_um2,18615.7
ibw_port_eco,excepted_endpoints,4
ibw_port_eco,exceptions,6
ibw_port_eco,hold_slack_ns,0.00612
ibw_port_eco,max_delays_ns,0.889
ibw_port_eco,period_ns,0.889
ibw_port_eco,power_mw,62.3212
ibw_port_eco,setup_slack_ns,0.041057
ibw_port_eco,synth_cells,23912
ibw_port_eco,timed_endpoints,22409
ibw_port_eco,wire_length_um,212824
ibw_top,bench_commit_latency_cycles,9
ibw_top,bench_cycles,13423
ibw_top,bench_port_gbps,200.96
ibw_top,cell_area_um2,3794.63
ibw_top,core_area_um2,188423
ibw_top,die_area_um2,190452
ibw_top,excepted_endpoints,624
ibw_top,exceptions,14
ibw_top,hold_slack_ns,0.00924
ibw_top,max_delays_ns,0.889
ibw_top,period_ns,0.889
ibw_top,power_mw,504.013
ibw_top,setup_slack_ns,0.034599
ibw_top,synth_cells,18565
ibw_top,timed_endpoints,27286
ibw_top,wire_length_um,311753
ibw_top_eco,bench_commit_latency_cycles,9
ibw_top_eco,bench_cycles,13423
ibw_top_eco,bench_port_gbps,200.96
ibw_top_eco,cell_area_um2,3794.63
ibw_top_eco,core_area_um2,188423
ibw_top_eco,die_area_um2,190452
ibw_top_eco,excepted_endpoints,624
ibw_top_eco,exceptions,14
ibw_top_eco,hold_slack_ns,0.009097
ibw_top_eco,max_delays_ns,0.889
ibw_top_eco,period_ns,0.889
ibw_top_eco,power_mw,504.027
ibw_top_eco,setup_slack_ns,0.034611
ibw_top_eco,synth_cells,18671
ibw_top_eco,timed_endpoints,27286
ibw_top_eco,wire_length_um,311775
