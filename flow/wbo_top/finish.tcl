source flow/wbo_top/setup.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_top.func.sdc
set_kit_rc

# fill
# plain fillers only, since decap cells beside routed wires can break spacing
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
check_supplies {VDD VSS}

# final database, written before extraction, which drops the router's patches
file mkdir $build/final
write_db $build/finish.odb
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL} $build/final/$design.v

# checks
check_antennas -report_file $build/final/antenna.rpt

# timing on extracted wires
# the kit has one set of rules, so both corners read the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$design.spef
}
foreach corner {slow fast} {
  report_clock_groups $corner $build/final/setup_$corner.rpt
  report_hold_groups $corner $build/final/hold_$corner.rpt
}
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/electrical.rpt
report_design_area

# hold buffers
report_hold_buffers $build/final/hold_buffers.rpt
