name,figure,value
dir_slice,bench_latency_cycles,7
dir_slice,bench_lookups_per_kcycle,1000
dir_slice,bench_request_lookups_per_kcycle,1000
dir_slice,cell_area_um2,7631.9
dir_slice,core_area_um2,20369.5
dir_slice,die_area_um2,22861.4
dir_slice,excepted_endpoints,256
dir_slice,exceptions,14
dir_slice,hold_slack_ns,0.005322
dir_slice,max_delays_ns,11.25
dir_slice,period_ns,1.25
dir_slice,power_mw,22.7816
dir_slice,setup_slack_ns,0.024614
dir_slice,synth_cells,49696
dir_slice,timed_endpoints,36222
dir_slice,wire_length_um,466696
