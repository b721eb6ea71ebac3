name,figure,value
wbo_part,bench_link_gbps,40
wbo_part,bench_pull_to_data_cycles,12
wbo_part,bench_slice_gbps,20
wbo_part,cell_area_um2,3940.3
wbo_part,core_area_um2,5805.87
wbo_part,die_area_um2,6162.32
wbo_part,excepted_endpoints,0
wbo_part,exceptions,2
wbo_part,hold_slack_ns,0.004933
wbo_part,period_ns,0.8
wbo_part,power_mw,4.04252
wbo_part,setup_slack_ns,0.160336
wbo_part,synth_cells,23911
wbo_part,timed_endpoints,21086
wbo_part,wire_length_um,193819
wbo_top,bench_link_gbps,40
wbo_top,bench_pull_to_data_cycles,12
wbo_top,bench_slice_gbps,20
wbo_top,cell_area_um2,1576.52
wbo_top,core_area_um2,87129.9
wbo_top,die_area_um2,87404.3
wbo_top,excepted_endpoints,9312
wbo_top,exceptions,18
wbo_top,hold_slack_ns,0.005105
wbo_top,max_delays_ns,0.8
wbo_top,multicycles,7
wbo_top,period_ns,0.8
wbo_top,power_mw,71.0111
wbo_top,setup_slack_ns,0.034899
wbo_top,synth_cells,6539
wbo_top,timed_endpoints,21052
wbo_top,wire_length_um,438935
wbo_top_eco,bench_link_gbps,34.01
wbo_top_eco,bench_pull_to_data_cycles,12
wbo_top_eco,bench_slice_gbps,17
wbo_top_eco,cell_area_um2,1607.47
wbo_top_eco,core_area_um2,89653.5
wbo_top_eco,die_area_um2,89932.8
wbo_top_eco,excepted_endpoints,9312
wbo_top_eco,exceptions,18
wbo_top_eco,hold_slack_ns,0.003104
wbo_top_eco,max_delays_ns,0.941
wbo_top_eco,multicycles,7
wbo_top_eco,period_ns,0.941
wbo_top_eco,power_mw,96.3675
wbo_top_eco,setup_slack_ns,0.079988
wbo_top_eco,synth_cells,6677
wbo_top_eco,timed_endpoints,21028
wbo_top_eco,wire_length_um,441281
