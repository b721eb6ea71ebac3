source flow/wbo_part/setup.tcl

read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_part.func.sdc
set_kit_rc

# fill
# plain fillers only, since decap cells put in after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_supplies {VDD VSS}

# final database and netlist
# extraction drops the router's patches, so the database and the DEF are written ahead of it
save_stage $build/final $design
write_verilog $build/final/$design.v

# timing on extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$design.spef
}
report_clock_groups slow $build/final/setup_slow.rpt
report_clock_groups fast $build/final/setup_fast.rpt
report_clock_groups fast $build/final/hold_fast.rpt min
report_clock_groups slow $build/final/hold_slow.rpt min
report_clock_skew -corner slow -digits 1
report_clock_skew -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1

# hold buffers
report_hold_buffers $build/final/hold_buffers.rpt
