source flow/wbo_part/setup.tcl

read_db $build/clock/2_repair.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_part.shift.sdc
set_kit_rc
set_kit_dont_use

# hold in shift mode
estimate_parasitics -placement
report_hold_classes fast 15 $build/clock/shift_classes_fast.rpt
report_hold_classes slow 15 $build/clock/shift_classes_slow.rpt
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
save_stage $build/clock 3_shift
report_clock_groups fast $build/clock/shift_hold.rpt min

# functional timing of the stage
read_sdc constraints/wbo_part.func.sdc
estimate_parasitics -placement
check_placement
check_constrained
report_clock_groups slow $build/clock/timing.rpt
report_clock_groups fast $build/clock/hold.rpt min
save_stage $build/clock $design
