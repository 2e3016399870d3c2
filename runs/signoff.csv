name,figure,value
bira_tile-shift,bench_cycles,2009
bira_tile-shift,bench_fails_per_ns,9.6038
bira_tile-shift,bench_latency_cycles,9
bira_tile-shift,bench_traffic_end_ns,2617.7
bira_tile-shift,bench_traffic_start_ns,117.036
bira_tile-shift,cell_area_um2,5395.85
bira_tile-shift,core_area_um2,8383.73
bira_tile-shift,die_area_um2,8787.54
bira_tile-shift,excepted_endpoints,0
bira_tile-shift,exceptions,9
bira_tile-shift,hold_slack_ns,-0.350068
bira_tile-shift,period_ns,0.833
bira_tile-shift,power_mw,8.39362
bira_tile-shift,setup_slack_ns,-0.161997
bira_tile-shift,synth_cells,34529
bira_tile-shift,timed_endpoints,32953
bira_tile-shift,wire_length_um,343158
bira_tile-workload,bench_cycles,5889
bira_tile-workload,bench_fails_per_ns,9.6038
bira_tile-workload,bench_latency_cycles,9
bira_tile-workload,bench_traffic_end_ns,2617.7
bira_tile-workload,bench_traffic_start_ns,117.036
bira_tile-workload,cell_area_um2,5395.85
bira_tile-workload,core_area_um2,8383.73
bira_tile-workload,die_area_um2,8787.54
bira_tile-workload,excepted_endpoints,0
bira_tile-workload,exceptions,9
bira_tile-workload,hold_slack_ns,-0.350068
bira_tile-workload,period_ns,0.833
bira_tile-workload,power_mw,3.4356
bira_tile-workload,setup_slack_ns,-0.161997
bira_tile-workload,synth_cells,34529
bira_tile-workload,timed_endpoints,32953
bira_tile-workload,wire_length_um,343158
