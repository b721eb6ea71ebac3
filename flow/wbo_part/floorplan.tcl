source flow/wbo_part/setup.tcl

read_kit_lef
read_verilog $build/synth/wbo_part.v
link_design $design
read_sdc constraints/wbo_part.func.sdc
set_kit_rc
set_kit_dont_use

# outline
# the core holds the netlist and its spare cells at 62% with each flop counted as its scan twin, in the plan's 55 by
# 115 um shape
set utilization 0.62
set aspect [expr {115.0 / 55.0}]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [db_master SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site [[db_master TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set kept_sites 976
set kept_rows 408

# spare cells that placement adds, as many clusters as the grid over the core takes: first over release 1.2's core,
# then, where the netlist does not fill that core, over the core that it gives
set cells [llength [[ord::get_db_block] getInsts]]
set logic_area $area
proc outline_core {width height} {
  global cells logic_area utilization aspect row_height site_width spare_area area clusters
  set clusters [llength [spare_grid [list [list 0 0 $width $height]]]]
  set spare_area [spare_area $clusters $cells 0.011]
  set area [expr {$logic_area + $spare_area}]
  set rows [expr {int(round(sqrt($area / $utilization * $aspect) / $row_height))}]
  set sites [expr {int(round($area / $utilization / ($rows * $row_height) / $site_width))}]
  list $sites $rows
}
lassign [outline_core [expr {$kept_sites * $site_width}] [expr {$kept_rows * $row_height}]] sites rows

# release 1.2's core of 976 sites by 408 rows (52.704 by 110.16 um) stays while the netlist fills it at 62% within one point
set kept_fill [expr {$area / ($kept_sites * $site_width * $kept_rows * $row_height)}]
if {abs($kept_fill - $utilization) <= 0.01} {
  set sites $kept_sites
  set rows $kept_rows
  puts "outline: release 1.2's core kept at [format %.2f [expr {100 * $kept_fill}]]% utilization"
} else {
  lassign [outline_core [expr {$sites * $site_width}] [expr {$rows * $row_height}]] sites rows
}
puts "outline: [format %.1f $spare_area] um2 of spare cells in $clusters clusters"
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts "outline: cell area [format %.1f $area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

# a margin of four rows keeps the edge pins clear of the outer rows
set margin [expr {4 * $row_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# pins
# the slice port runs along the north edge in bit order, with its clock in the middle; everything else faces the top
# on the south edge, clk_link in the middle of it
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set middle [expr {$die_width / 2}]
set north [ports_by_bit {slc_*}]
set half [expr {[llength $north] / 2}]
set pitch [expr {($die_width - 4.0) / [llength $north]}]
place_edge_pins [lrange $north 0 [expr {$half - 1}]] top M3 2.0 [expr {$middle - $pitch}]
place_edge_pins [lrange $north $half end] top M3 [expr {$middle + $pitch}] [expr {$die_width - 2.0}]
place_edge_pins clk_slc_out top M3 $middle $middle
place_edge_pins clk_link bottom M3 $middle $middle
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 2.0 -exclude top:* -exclude left:* -exclude right:*

# taps and grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
source flow/wbo_part/pdn.tcl

# scan flops
scan_swap [db_net scan_en]
global_connect
check_supplies {VDD VSS}

save_stage $build/floorplan $design
