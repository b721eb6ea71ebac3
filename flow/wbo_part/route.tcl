source flow/wbo_part/setup.tcl

read_db $build/clock/$design.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_part.func.sdc
set_kit_rc
set_kit_dont_use

# global route
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose -congestion_report_file $build/route/congestion.rpt
save_stage $build/route 1_global

# timing at global route
estimate_parasitics -global_routing
report_clock_groups slow $build/route/global.rpt
repair_timing -setup -setup_margin 5
report_hold_classes fast 15 $build/route/hold_classes_fast.rpt
report_hold_classes slow 15 $build/route/hold_classes_slow.rpt
# the repair pads ends that meet the margin narrowly against crosstalk, which no limit asks for
repair_timing -hold -hold_margin 5 -hold_missed_only
# scan_en's tree again at the wires of global route, with room for extraction: placement estimates left 208 scan
# enables at 0.40 ns against the limit of 0.32 ns
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_groups slow $build/route/global_repaired.rpt
report_clock_groups fast $build/route/global_hold.rpt min

# the detailed route takes most of the stage, so it starts only from global routes that meet timing within a few ps
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -10} {
  error "setup slack at global route is $worst ps"
}
save_stage $build/route 2_repair

# antennas
check_antennas -report_file $build/route/antenna_global.rpt

# detailed route, from M2 up as at the top: wiring on M1 brought the router's M1 patches beside cell pins, which made
# M1 wider than V0 there (the deck's V0.M1.AUX.3), on AOI21x1 and AO21x1 pins
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_antennas -report_file $build/route/antenna.rpt
save_stage $build/route $design
