source flow/wbo_top/setup.tcl

read_kit_lef
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $::env(PART_LEF)
read_verilog $build/synth/synth.v
link_design $design
read_sdc constraints/wbo_top.func.sdc
set_kit_rc
set_kit_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# partitions and SRAMs by index
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "wbo_part" && [regexp {^u_part(\d+)$} [$inst getName] -> index]} {
    set partition($index) $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_ram(\d+)} [$inst getName] -> index]} {
    set ram($index) $inst
  }
}
set count [array size partition]
if {$count != 8 || [array size ram] != 8} {
  error "floorplan: [array size partition] partitions and [array size ram] SRAMs, expected 8 of each"
}

set part_width [microns [[$partition(0) getMaster] getWidth]]
set part_height [microns [[$partition(0) getMaster] getHeight]]
set ram_width [microns [[$ram(0) getMaster] getWidth]]
set ram_height [microns [[$ram(0) getMaster] getHeight]]

# outline
# The partition pitch is a multiple of nine M7 pitches (0.576 um), so that every partition meets the same M7
# straps and its pins land on the same M5 tracks. It is rounded down, so the channels stay under 10 um.
set site [[db_master TAPCELL_ASAP7_75t_L] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set spacing 10.0
# a short margin at each end, and ten rows above the partitions for the slice ports' buffers
set end_margin 0.864
set north_margin [expr {10 * $row_height}]
set pitch [snap_down [expr {$part_width + $spacing}] 0.576]
set die_width [snap_up [expr {2 * $end_margin + ($count - 1) * $pitch + $part_width}] $site_width]
set part_y [expr {$ram_height + $spacing}]
set die_height [snap_up [expr {$part_y + $part_height + $north_margin}] $row_height]
puts [format "outline: die %.3f x %.3f um, partition pitch %.3f um" $die_width $die_height $pitch]

# the core stops a row short of the north and south edges, so that the grid's rails and straps end clear of the
# pins there
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# partitions in slice order along the north edge
for {set index 0} {$index < $count} {incr index} {
  set x($index) [expr {$end_margin + $index * $pitch}]
  place_macro -macro_name [$partition($index) getName] -location [list $x($index) $part_y] -orientation R0
}

# each SRAM under its partition with its pin edge toward the column logic: SRAMs 0 to 3 mirrored to face
# east, 4 to 7 facing west, so the column logic of partitions 3 and 4 meets at the center line
for {set index 0} {$index < $count} {incr index} {
  if {$index < $count / 2} {
    place_macro -macro_name [$ram($index) getName] -location [list $x($index) $row_height] -orientation MY
  } else {
    set ram_x [expr {$x($index) + $part_width - $ram_width}]
    place_macro -macro_name [$ram($index) getName] -location [list $ram_x $row_height] -orientation R0
  }
}

# cells only in the band, the channel and the strip above the partitions
set channel_top [ord::microns_to_dbu $part_y]
set strip_bottom [ord::microns_to_dbu [expr {$part_y + $part_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $channel_top && [$box yMin] < $strip_bottom} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# slice pins straight above the partition pins that they feed, on the same layer
set slice_ports 0
set slice_pins 0
foreach port [$block getBTerms] {
  if {![regexp {^(slc|clk_slc)\d} [$port getName]]} continue
  incr slice_ports
  foreach pin [[$port getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] ne "wbo_part"} continue
    incr slice_pins
    set box [$pin getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name [$port getName] -layer [[$shape getTechLayer] getName] \
      -location [list $pin_x $die_height] -force_to_die_boundary
  }
}
if {$slice_ports == 0 || $slice_pins != $slice_ports} {
  error "$slice_ports slice ports, $slice_pins of them straight on a partition pin"
}

# link, apb, test and clock pins at the south center, between the two center SRAMs
place_pin -pin_name clk_link -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set west_end [expr {[microns [[$ram([expr {$count / 2 - 1}]) getBBox] xMax]] + 1.0}]
set east_end [expr {[microns [[$ram([expr {$count / 2}]) getBBox] xMin]] - 1.0}]
set south {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(slc|clk_slc)\d} $name] && $name ne "clk_link"} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:$west_end-$east_end
foreach bus {d2h_data_payload d2h_req_addr h2d_req_addr apb_pwdata apb_prdata scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports_by_bit "$bus\[*\]"]
}
place_pins -hor_layers M4 -ver_layers {M3 M5}

# scan flops
scan_swap [db_net scan_en]

save_stage $build floorplan
