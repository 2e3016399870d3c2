name,figure,value
bira_tile-shift,bench_cycles,2009
bira_tile-shift,bench_fails_per_ns,9.6038
bira_tile-shift,bench_latency_cycles,11
bira_tile-shift,bench_traffic_end_ns,2617.7
bira_tile-shift,bench_traffic_start_ns,117.036
bira_tile-shift,cell_area_um2,5697.21
bira_tile-shift,core_area_um2,8871.57
bira_tile-shift,die_area_um2,9286.8
bira_tile-shift,excepted_endpoints,0
bira_tile-shift,exceptions,9
bira_tile-shift,hold_slack_ns,0.009402
bira_tile-shift,period_ns,0.833
bira_tile-shift,power_mw,9.03106
bira_tile-shift,setup_slack_ns,0.013755
bira_tile-shift,synth_cells,35682
bira_tile-shift,timed_endpoints,34825
bira_tile-shift,wire_length_um,349635
bira_tile-workload,bench_cycles,5889
bira_tile-workload,bench_fails_per_ns,9.6038
bira_tile-workload,bench_latency_cycles,11
bira_tile-workload,bench_traffic_end_ns,2617.7
bira_tile-workload,bench_traffic_start_ns,117.036
bira_tile-workload,cell_area_um2,5697.21
bira_tile-workload,core_area_um2,8871.57
bira_tile-workload,die_area_um2,9286.8
bira_tile-workload,excepted_endpoints,0
bira_tile-workload,exceptions,9
bira_tile-workload,hold_slack_ns,0.009402
bira_tile-workload,period_ns,0.833
bira_tile-workload,power_mw,3.81557
bira_tile-workload,setup_slack_ns,0.013755
bira_tile-workload,synth_cells,35682
bira_tile-workload,timed_endpoints,34825
bira_tile-workload,wire_length_um,349635
bira_top-shift,bench_cycles,2009
bira_top-shift,bench_fails_per_ns,9.6038
bira_top-shift,bench_latency_cycles,11
bira_top-shift,bench_traffic_end_ns,2617.7
bira_top-shift,bench_traffic_start_ns,117.036
bira_top-shift,cell_area_um2,3268.12
bira_top-shift,core_area_um2,90940.6
bira_top-shift,die_area_um2,92384
bira_top-shift,excepted_endpoints,309
bira_top-shift,exceptions,18
bira_top-shift,hold_slack_ns,0.01483
bira_top-shift,max_delays_ns,2.899
bira_top-shift,period_ns,0.833
bira_top-shift,power_mw,78.4502
bira_top-shift,setup_slack_ns,0.007462
bira_top-shift,synth_cells,10746
bira_top-shift,timed_endpoints,20443
bira_top-shift,wire_length_um,320847
bira_top-workload,bench_cycles,5889
bira_top-workload,bench_fails_per_ns,9.6038
bira_top-workload,bench_latency_cycles,11
bira_top-workload,bench_traffic_end_ns,2617.7
bira_top-workload,bench_traffic_start_ns,117.036
bira_top-workload,cell_area_um2,3268.12
bira_top-workload,core_area_um2,90940.6
bira_top-workload,die_area_um2,92384
bira_top-workload,excepted_endpoints,309
bira_top-workload,exceptions,18
bira_top-workload,hold_slack_ns,0.01483
bira_top-workload,max_delays_ns,2.899
bira_top-workload,period_ns,0.833
bira_top-workload,power_mw,40.5674
bira_top-workload,setup_slack_ns,0.007462
bira_top-workload,synth_cells,10746
bira_top-workload,timed_endpoints,20443
bira_top-workload,wire_length_um,320847
