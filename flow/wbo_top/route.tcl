source flow/wbo_top/setup.tcl

read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_top.func.sdc
set_kit_rc
set_kit_dont_use

# global route
# over a partition only M7 is free, which its abstract leaves open
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $build/route/congestion.rpt -verbose
save_stage $build/route 1_global

# repair on global routes
# timing alone, since the limits were met at the tree and a repair of limits here buffers every net into a block
# for sharper edges than any limit asks for (some 8,000 buffers)
global_route -start_incremental
estimate_parasitics -global_routing
# on failing paths alone: the repair's finish otherwise sizes all cells together, on paths that met too, and with
# the partition routed from M2 it added some 8,000 buffers on nets into the partitions and ended 50 to 76 ps
# short; changing the cells of failing paths alone ended at +16.8 ps on the same placement
source tools/pnr_repair.tcl
repair_timing -setup -setup_margin 5 {*}$pnr_setup_repair_failing_only
unset_case_analysis [get_ports scan_en]
report_hold_classes fast 15 $build/route/hold_classes_fast.rpt
report_hold_classes slow 15 $build/route/hold_classes_slow.rpt
# the repair pads ends that meet the margin narrowly against crosstalk, which no limit asks for
repair_timing -hold -hold_margin 5 -hold_missed_only
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_groups slow $build/route/global_clock_groups.txt
report_worst_slack -min -digits 1
save_stage $build/route 2_repair

# detailed route
detailed_route -output_drc [file normalize $build/route/drc.rpt] -verbose 1
check_antennas -report_file $build/route/antenna.rpt

save_stage $build route
