source flow/wbo_top/setup.tcl

read_db $build/pdn.odb
read_sdc constraints/wbo_top.func.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# global placement
# The band is sparse, and a low target density keeps each column's logic beside its own SRAM and pins.
set density 0.6
global_placement -routability_driven -density $density
save_stage $build/place 1_global

# scan chains
# three clk_link chains and the pclk chain from the top's own flops; each partition's four chains reach their ports
# straight from its pins
set block [ord::get_db_block]
# database names keep the netlist's escaped brackets, so the pattern matches a backslash before each
set first_stages {{*sync*.stage\\\[0\\\]*}}
scan_stitch_clock clk_link {scan_in[32] scan_in[33] scan_in[34]} {scan_out[32] scan_out[33] scan_out[34]} $first_stages
scan_stitch_clock pclk {scan_in[35]} {scan_out[35]} $first_stages
for {set part 0} {$part < 8} {incr part} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set pin [[db_inst u_part$part] findITerm "scan_out\[$chain\]"]
    if {[$pin getNet] eq "NULL"} {
      $pin connect [odb::dbNet_create $block "u_part${part}_scan_out_$chain"]
    }
    scan_drive_port $block "scan_out\[[expr {4 * $part + $chain}]\]" [$pin getNet]
  }
}
save_stage $build/place 2_scan

# port buffers
# every port that switches gets a buffer of its own; the slice ports' buffers stand in the strip above the
# partitions
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# timing-driven placement
global_placement -timing_driven -routability_driven -skip_initial_place -density $density
save_stage $build/place 3_timing

# spare cells
# A grid of clusters over the band and the strip, where a point on a macro moves to the channel above it, with more
# where a cell is still out of reach. Two richer clusters stand at the APB and status registers, whose
# software-visible logic changes most often after the base layers.
set core [$block getCoreArea]
set part_box [[db_inst u_part0] getBBox]
set band [list [spare_microns [$core xMin]] [spare_microns [$core yMin]] [spare_microns [$core xMax]] \
  [spare_microns [$part_box yMin]]]
set strip [list [spare_microns [$core xMin]] [spare_microns [$part_box yMax]] [spare_microns [$core xMax]] \
  [spare_microns [$core yMax]]]
set points {}
foreach point [spare_grid [list $band $strip]] {
  lassign $point x y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {$x > [spare_microns [$box xMin]] - 1 && $x < [spare_microns [$box xMax]] + 1 &&
        $y > [spare_microns [$box yMin]] - 1 && $y < [spare_microns [$box yMax]] + 1} {
      set y [expr {[spare_microns [$box yMax]] + 4}]
    }
  }
  if {[lsearch -exact $points [list $x $y]] < 0} {
    lappend points [list $x $y]
  }
}
set points [concat $points [spare_cover $points]]
proc register_centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![spare_is_flop $inst]} continue
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + [spare_microns $x]}]
    set sum_y [expr {$sum_y + [spare_microns $y]}]
    incr count
  }
  require_found "a register $pattern" [expr {$count ? $count : ""}]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set rich [list \
  [concat [register_centroid u_apb.*] 2 [list {pclk 3 link 1}]] \
  [concat [register_centroid u_status.*] 2 [list {link 2}]]]
set roots [dict create clk_link link pclk pclk]
set domain_nets [dict create link [db_net clk_link] pclk [db_net pclk]]
spare_insert $rich $points $roots {} $domain_nets 0.011
detailed_placement
spare_freeze
save_stage $build/place 3_spares

# repair and legal rows
# repair leaves nets under case analysis alone, so scan_en is freed for it to get its buffer tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
detailed_placement
global_connect
check_placement -verbose

# checks and report
check_supplies {VDD VSS}
estimate_parasitics -placement
report_clock_groups slow $build/place_clock_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt
report_design_area

save_stage $build place
