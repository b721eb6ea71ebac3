source flow/wbo_top/setup.tcl

read_db $build/place.odb
read_sdc constraints/wbo_top.func.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# SRAM clock gates off the tree
# the tree builder would balance the SRAMs with the registers, which leaves no room for their hold
set block [ord::get_db_block]
set rams {}
set ram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {^u_ram(\d+)} [$inst getName] -> index]} {
    dict set rams $index $inst
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]: clock from [$gate getName], expected its clock gate"
    }
    dict set ram_gates $index $gate
    [$gate findITerm CLK] disconnect
  }
}
if {[dict size $rams] != 8} {
  error "[dict size $rams] SRAMs, expected 8"
}

# clock tree
# the partitions' own tree delay comes from their views, and the top registers are balanced against it
source tools/pnr_tree.tcl
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$pnr_tree_options {*}$pnr_tree_balance_only
spare_freeze_flops
set ::clock_tree_built 1
read_sdc constraints/wbo_top.func.sdc
estimate_parasitics -placement

# SRAM clocks
# each SRAM's clock gate stands beside the SRAM's clock pin, so that its short output wire meets the slew limit
# without a repair after routing, which once put a buffer there, clocked one SRAM 60 ps earlier and broke the
# 100 ps skew limit against its partition's registers. The gate takes its partition's clock net, and a chain of
# small buffers ahead of it holds the SRAM at most 40 ps ahead of the partition's registers here, near the 22 to
# 26 ps of the layouts of release 1.2, whose partition writes met the SRAM's 50 ps hold with over 100 ps to spare
set insertion [view_insertion $::env(PART_SLOW_LIB) clk_link]
dict for {index ram} $rams {
  set name [$ram getName]
  set gate [dict get $ram_gates $index]
  set gate_pin [$gate findITerm CLK]
  $gate_pin connect [[[db_inst u_part$index] findITerm clk_link] getNet]
  set partition_arrival [expr {[clock_arrival u_part$index/clk_link slow clk_link] + $insertion}]
  set box [[$ram findITerm clk] getBBox]
  set side [expr {$index < 4 ? 2.0 : -2.0}]
  set location [list [expr {[ord::dbu_to_microns [$box xCenter]] + $side}] [ord::dbu_to_microns [$box yCenter]]]
  $gate setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  for {set stage 0} {$stage < 16} {incr stage} {
    estimate_parasitics -placement
    set arrival [clock_arrival $name/clk slow clk_link]
    if {$arrival >= $partition_arrival - 40} break
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
      -location $location -buffer_name ram${index}_clock -net_name ram${index}_clock]
  }
  puts [format "u_ram%d: %d buffers, clock at %.1f ps, %.1f ps ahead of its partition's registers" \
    $index $stage $arrival [expr {$partition_arrival - $arrival}]]
}
detailed_placement
estimate_parasitics -placement
save_stage $build/clock 1_tree
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1

# timing repair at both corners
# repair leaves nets under case analysis alone, and scan_en is freed so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
report_hold_classes fast 15 $build/clock_hold_classes_fast.rpt
report_hold_classes slow 15 $build/clock_hold_classes_slow.rpt
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
check_placement -verbose

# checks and report
check_supplies {VDD VSS}
estimate_parasitics -placement
report_clock_groups slow $build/clock_clock_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/clock_electrical.txt
report_clock_skew -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage $build clock
