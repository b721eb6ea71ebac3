source flow/wbo_top/setup.tcl
set eco $::env(ECO_BUILD)

read_db $eco/functional_eco.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_top.func.sdc
set_kit_rc

# refill the gaps that the new cells left, with the same plain fillers as the released top
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
check_supplies {VDD VSS}

file mkdir $eco/final
write_db $eco/finish.odb
write_db $eco/final/$design.odb
write_def $eco/final/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL} $eco/final/$design.v

check_antennas -report_file $eco/final/antenna.rpt

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/final/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/final/$design.spef
}
foreach corner {slow fast} {
  report_clock_groups $corner $eco/final/setup_$corner.rpt
  report_hold_groups $corner $eco/final/hold_$corner.rpt
}
report_clock_skew -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/final/electrical.rpt
report_design_area

# paths through the new cells
foreach corner {slow fast} {
  report_checks -through [get_pins eco_*/Y] -corner $corner -path_delay max -digits 1 -format end \
    -group_path_count 20 > $eco/final/new_setup_$corner.rpt
  report_checks -through [get_pins eco_*/Y] -corner $corner -path_delay min -digits 1 -format end \
    -group_path_count 20 > $eco/final/new_hold_$corner.rpt
}
