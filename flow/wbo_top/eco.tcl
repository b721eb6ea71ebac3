source flow/wbo_top/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_top.func.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
file mkdir $build/eco

# limits on extracted wires
# the route stage repairs timing alone after global routing, so a long wire that its rebuffering made can break a
# slew or load limit that only extraction shows
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/routed.spef
}
# the timer reports no slew on a net under case analysis, so scan_en's tree is freed to be seen as sign-off sees it
unset_case_analysis [get_ports scan_en]
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
set_case_analysis 0 [get_ports scan_en]
puts $limits
set nets {}
set section ""
foreach line [split $limits \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set net [get_name [get_nets -of_objects [get_pins $name]]]
  if {$net ni $nets} {
    lappend nets $net
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# buffers on the violating nets
# the loads are split by place into groups of at most 16, and each group gets a buffer halfway between the driver
# and the group's centroid; a single buffer for all loads moved a 93-load violation of scan_en's tree onto the
# buffer's own output
global_route -start_incremental
set touched {}
set added {}
set group_size 16
foreach name $nets {
  set net [db_net $name]
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lassign [$term getAvgXY] -> x y
      lappend loads [list $x $y $term]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    puts "eco: $name skipped, no driver or no load"
    continue
  }
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  lassign [$driver getAvgXY] -> driver_x driver_y
  set by_x [lsort -integer -index 0 $loads]
  set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
  lappend touched $name
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 1 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $strip]} {incr first $group_size} {
      set group [lrange $strip $first [expr {$first + $group_size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load x y term
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta::db_to_sta_pin $term]
      }
      set count [llength $group]
      set location [list [ord::dbu_to_microns [expr {($driver_x + $sum_x / $count) / 2}]] \
        [ord::dbu_to_microns [expr {($driver_y + $sum_y / $count) / 2}]]]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name eco_buffer -net_name eco_net]
      set output [get_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
      puts "eco: $name from [[$driver getInst] getName], [get_name $buffer] at $location drives $count loads on $output"
      lappend added [get_name $buffer]
      lappend touched $output
    }
  }
}

# legalise the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $added {
  set inst [db_inst $name]
  puts "eco: $name placed at [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]"
}
global_connect
check_placement

# reroute the touched nets
foreach name $touched {
  set wire [[db_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file normalize $build/eco/drc.rpt] -verbose 1
check_antennas -report_file $build/eco/antenna.rpt

save_stage $build eco
