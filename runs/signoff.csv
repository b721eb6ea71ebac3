name,figure,value
wbo_part,bench_far_host_slice_gbps,16.67
wbo_part,bench_link_gbps,40
wbo_part,bench_pull_to_data_cycles,12
wbo_part,bench_slice_gbps,20
wbo_part,cell_area_um2,3874.1
wbo_part,core_area_um2,5805.87
wbo_part,die_area_um2,6162.32
wbo_part,excepted_endpoints,0
wbo_part,exceptions,2
wbo_part,hold_slack_ns,0.006194
wbo_part,period_ns,0.8
wbo_part,power_mw,4.06527
wbo_part,setup_slack_ns,0.093082
wbo_part,synth_cells,23911
wbo_part,timed_endpoints,21086
wbo_part,wire_length_um,197655
wbo_part_e32,bench_far_host_slice_gbps,20
wbo_part_e32,bench_link_gbps,40
wbo_part_e32,bench_pull_to_data_cycles,12
wbo_part_e32,bench_slice_gbps,20
wbo_part_e32,cell_area_um2,4835.94
wbo_part_e32,core_area_um2,7289.39
wbo_part_e32,die_area_um2,7688.18
wbo_part_e32,excepted_endpoints,0
wbo_part_e32,exceptions,2
wbo_part_e32,hold_slack_ns,0.004978
wbo_part_e32,period_ns,0.8
wbo_part_e32,power_mw,4.42322
wbo_part_e32,setup_slack_ns,0.095297
wbo_part_e32,synth_cells,30021
wbo_part_e32,timed_endpoints,25048
wbo_part_e32,wire_length_um,277243
wbo_top,bench_far_host_slice_gbps,16.67
wbo_top,bench_link_gbps,40
wbo_top,bench_pull_to_data_cycles,12
wbo_top,bench_slice_gbps,20
wbo_top,cell_area_um2,1629.34
wbo_top,core_area_um2,87129.9
wbo_top,die_area_um2,87404.3
wbo_top,excepted_endpoints,9316
wbo_top,exceptions,18
wbo_top,hold_slack_ns,0.006041
wbo_top,max_delays_ns,0.8
wbo_top,multicycles,7
wbo_top,period_ns,0.8
wbo_top,power_mw,70.8998
wbo_top,setup_slack_ns,0.059174
wbo_top,synth_cells,6797
wbo_top,timed_endpoints,21064
wbo_top,wire_length_um,462449
wbo_top_e32,bench_far_host_slice_gbps,20
wbo_top_e32,bench_link_gbps,40
wbo_top_e32,bench_pull_to_data_cycles,12
wbo_top_e32,bench_slice_gbps,20
wbo_top_e32,cell_area_um2,1667.25
wbo_top_e32,core_area_um2,103218
wbo_top_e32,die_area_um2,103519
wbo_top_e32,excepted_endpoints,9316
wbo_top_e32,exceptions,18
wbo_top_e32,hold_slack_ns,0.004082
wbo_top_e32,max_delays_ns,0.8
wbo_top_e32,multicycles,7
wbo_top_e32,period_ns,0.8
wbo_top_e32,power_mw,74.0734
wbo_top_e32,setup_slack_ns,0.058037
wbo_top_e32,synth_cells,6803
wbo_top_e32,timed_endpoints,21064
wbo_top_e32,wire_length_um,502092
