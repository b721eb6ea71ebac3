source flow/wbo_part/setup.tcl

read_db $build/place/$design.odb
read_sdc constraints/wbo_part.func.sdc
set_kit_rc
set_kit_dont_use

# clock gates at the centroid of their registers
# the divider gates stay where placement put them, since they drive whole domains
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks == 0} {
    error "[$inst getName] drives no register"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($sum_x / $sinks - $width / 2)}] [expr {int($sum_y / $sinks - $height / 2)}]
  incr moved
}
detailed_placement
puts "clock gates: $moved moved to the centroid of their registers"

# clock tree
# the gated branches of clk_trk and clk_slc are balanced against the free clk_link registers, which exchange data with both.
# The tree is built for balance alone: at 800 ps the timing-driven tree took 309 buffers where 249 had served at
# 941 ps, 0.08 mW of workload power, for paths that have over 250 ps of slack.
source tools/pnr_tree.tcl
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$pnr_tree_options {*}$pnr_tree_balance_only

# forwarded clock
# the tree leaves clk_slc_out's port buffer on the gate's output, some 80 ps ahead of the registers that take the
# slice's data, so the buffer moves to the leaf of clk_slc nearest to the port and adds its own delay to their latency
set port [db_bterm clk_slc_out]
lassign [$port getFirstPinLocation] found port_x port_y
set gated [[[db_inst u_clocks.u_slc_gate.u_icg] findITerm GCLK] getNet]
set nearest ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_[$gated getName] [$inst getName]]} continue
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
require_found "a leaf buffer of clk_slc" $nearest
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set input [$port_buffer findITerm A]
$input disconnect
$input connect [[$nearest findITerm Y] getNet]
puts "clk_slc_out: [$port_buffer getName] from [$nearest getName], [expr {$best / 1000.0}] um from the port"
spare_freeze_flops
save_stage $build/clock 1_tree

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc constraints/wbo_part.func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# timing repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
# Power recovery: the partition's paths keep over 250 ps of slack at 800 ps, so cells off the critical paths are
# sized down and moved to a higher threshold voltage while 30 ps of setup margin stays. At release 1.2's outline
# the partition drew 4.051 mW, release 1.2's 3.44 mW scaled by 941/800 within 0.2%, against a goal of 4.05 mW.
repair_timing -recover_power 100 -setup_margin 30
# Recovery takes out buffers of nets under case analysis, which in the first layout of release 1.4 left one buffer
# driving 1,318 scan enables, so scan_en's tree is repaired again with the net free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# hold
# flat timing reads a partition's hold a few ps worse than a run of its own, which the margin of 5 ps covers
report_hold_classes fast 15 $build/clock/hold_classes_fast.rpt
report_hold_classes slow 15 $build/clock/hold_classes_slow.rpt
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
save_stage $build/clock 2_repair

# checks
check_placement
check_constrained
check_supplies {VDD VSS}
