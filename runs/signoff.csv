name,figure,value
wbo_part,bench_far_host_slice_gbps,16.67
wbo_part,bench_link_gbps,40
wbo_part,bench_pull_to_data_cycles,12
wbo_part,bench_slice_gbps,20
wbo_part,cell_area_um2,3853.1
wbo_part,core_area_um2,5805.87
wbo_part,die_area_um2,6162.32
wbo_part,excepted_endpoints,0
wbo_part,exceptions,2
wbo_part,hold_slack_ns,0.005751
wbo_part,period_ns,0.8
wbo_part,power_mw,4.0153
wbo_part,setup_slack_ns,0.08606
wbo_part,synth_cells,23671
wbo_part,timed_endpoints,21094
wbo_part,wire_length_um,193474
wbo_part_e32,bench_far_host_slice_gbps,20
wbo_part_e32,bench_link_gbps,40
wbo_part_e32,bench_pull_to_data_cycles,12
wbo_part_e32,bench_slice_gbps,20
wbo_part_e32,cell_area_um2,4829.41
wbo_part_e32,core_area_um2,7325.37
wbo_part_e32,die_area_um2,7725.1
wbo_part_e32,excepted_endpoints,0
wbo_part_e32,exceptions,2
wbo_part_e32,hold_slack_ns,0.005192
wbo_part_e32,period_ns,0.8
wbo_part_e32,power_mw,4.37378
wbo_part_e32,setup_slack_ns,0.097422
wbo_part_e32,synth_cells,30392
wbo_part_e32,timed_endpoints,25056
wbo_part_e32,wire_length_um,264938
wbo_top,bench_far_host_slice_gbps,16.67
wbo_top,bench_link_gbps,40
wbo_top,bench_pull_to_data_cycles,12
wbo_top,bench_slice_gbps,20
wbo_top,cell_area_um2,1636.08
wbo_top,core_area_um2,87129.9
wbo_top,die_area_um2,87404.3
wbo_top,excepted_endpoints,9316
wbo_top,exceptions,18
wbo_top,hold_slack_ns,0.004779
wbo_top,max_delays_ns,0.8
wbo_top,multicycles,7
wbo_top,period_ns,0.8
wbo_top,power_mw,70.8998
wbo_top,setup_slack_ns,0.070741
wbo_top,synth_cells,6733
wbo_top,timed_endpoints,21096
wbo_top,wire_length_um,463269
wbo_top_e32,bench_far_host_slice_gbps,20
wbo_top_e32,bench_link_gbps,40
wbo_top_e32,bench_pull_to_data_cycles,12
wbo_top_e32,bench_slice_gbps,20
wbo_top_e32,cell_area_um2,1649.46
wbo_top_e32,core_area_um2,103399
wbo_top_e32,die_area_um2,103700
wbo_top_e32,excepted_endpoints,9316
wbo_top_e32,exceptions,18
wbo_top_e32,hold_slack_ns,0.005548
wbo_top_e32,max_delays_ns,0.8
wbo_top_e32,multicycles,7
wbo_top_e32,period_ns,0.8
wbo_top_e32,power_mw,74.0734
wbo_top_e32,setup_slack_ns,0.072849
wbo_top_e32,synth_cells,6755
wbo_top_e32,timed_endpoints,21096
wbo_top_e32,wire_length_um,484402
