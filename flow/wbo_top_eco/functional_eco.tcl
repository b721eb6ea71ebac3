source flow/wbo_top/setup.tcl
set eco $::env(ECO_BUILD)

# the released top, routed and filled
read_db $build/final/wbo_top.odb
set ::clock_tree_built 1
read_sdc constraints/wbo_top.func.sdc
set_kit_rc
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
file mkdir $eco/functional_eco

set added {}
set touched {}

# the router tracks every net changed from here to -end_incremental
global_route -start_incremental

# lookups
# a register keeps its RTL name with the suffix that synthesis gave its kind
# names in the database escape the brackets of a bus bit
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# the inverted value of a register: the kit's flops have only QN
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc touch {net} {
  global touched
  if {[$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

# a new cell whose output drives a new net named after it; pins are given as {PIN net ...}
proc gate {master name pins} {
  global block added
  set inst [odb::dbInst_create $block [db_master $master] eco_$name]
  lappend added [$inst getName]
  set output [odb::dbNet_create $block eco_${name}_out]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  touch $output
  return $output
}

# put a gate between a register's next-state logic and its D pin; the old value goes to pin A (or B, A1)
proc next_state {name master pin pins} {
  set d [[register $name] findITerm D]
  set old [$d getNet]
  $d disconnect
  set new [gate $master [string map {. _ [ _ ] _} $name]_d [concat $pin $old $pins]]
  $d connect $new
  touch $old
  return $new
}

# existing signals
set valid_n [inverted u_rsp_in.in_valid_q]
foreach bit {0 1 2 3} {
  set opcode_n($bit) [inverted u_rsp_in.in_opcode_q\[$bit\]]
}
foreach bit {0 1 2} {
  set cqid_n($bit) [inverted u_rsp_in.in_cqid_q\[[expr {5 + $bit}]\]]
}
set reset [inverted u_reset.pipe_q]
set request_n [inverted u_status.u_req_sync.stage\[1\]]
set seen_n [inverted u_status.req_seen_q]
foreach bit {0 1 2} {
  set select_n($bit) [inverted u_apb.sel_q\[$bit\]]
}

# GO_ERR_WritePull accepted at the fan-out register: in_valid_q, opcode 1111 and out of reset
set run [gate INVx1_ASAP7_75t_L run [list A $reset]]
set accept_low [gate NOR3x1_ASAP7_75t_L accept_low [list A $valid_n B $opcode_n(0) C $opcode_n(1)]]
set accept_high [gate NOR3x1_ASAP7_75t_L accept_high [list A $opcode_n(2) B $opcode_n(3) C $reset]]
set go_err [gate AND2x2_ASAP7_75t_L go_err [list A $accept_low B $accept_high]]
set go_err_n [gate NAND2x1_ASAP7_75t_L go_err_n [list A $accept_low B $accept_high]]
foreach bit {0 1 2} {
  set cqid($bit) [gate INVx1_ASAP7_75t_L part_$bit [list A $cqid_n($bit)]]
}

# it goes to the partition as GO_WritePull (0101) and is not a bad opcode
next_state u_rsp_in.opcode_q\[1\] AND2x2_ASAP7_75t_L A [list B $go_err_n]
next_state u_rsp_in.opcode_q\[3\] AND2x2_ASAP7_75t_L A [list B $go_err_n]
next_state u_rsp_in.bad_opcode_q AND2x2_ASAP7_75t_L A [list B $go_err_n]

# status read of ERROR: the read strobe of the handshake with select 3, out of reset
set seen [gate INVx1_ASAP7_75t_L seen [list A $seen_n]]
set select(2) [gate INVx1_ASAP7_75t_L select_2 [list A $select_n(2)]]
set read_low [gate NOR3x1_ASAP7_75t_L read_low [list A $reset B $request_n C $seen]]
set read_high [gate NOR3x1_ASAP7_75t_L read_high [list A $select(2) B $select_n(1) C $select_n(0)]]
set read_error [gate AND2x2_ASAP7_75t_L read_error [list A $read_low B $read_high]]

# hold registers, one per partition, new scan flops like every other
set holds {}
for {set p 0} {$p < 8} {incr p} {
  set name "u_rsp_in.go_err_parts_q\\\[$p\\\]\$_SDFF_PP0_"
  set flop [odb::dbInst_create $block [db_master SDFHx1_ASAP7_75t_L] $name]
  lappend added $name
  lappend holds $flop
  set hold_n [odb::dbNet_create $block eco_go_err_parts_n_$p]
  [$flop findITerm QN] connect $hold_n
  touch $hold_n
  set hold($p) [gate INVx1_ASAP7_75t_L go_err_parts_$p [list A $hold_n]]

  set literals [list $go_err]
  foreach bit {2 1 0} {
    lappend literals [expr {($p >> $bit) & 1 ? $cqid($bit) : $cqid_n($bit)}]
  }
  set take [gate AND4x1_ASAP7_75t_L take_$p [list A [lindex $literals 0] B [lindex $literals 1] \
    C [lindex $literals 2] D [lindex $literals 3]]]
  set next [gate AO21x1_ASAP7_75t_L go_err_parts_d_$p [list A1 $run A2 $hold($p) B $take]]
  [$flop findITerm D] connect $next

  # the accepted response is valid for the partition
  next_state u_rsp_in.valid_q\[$p\] OR2x2_ASAP7_75t_L A [list B $take]

  # no request grant while held: the synchronized enable reads 0
  set enable_n [inverted u_config_sync.stage\[1\]\[$p\]]
  set loads {}
  foreach term [$enable_n getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI"} {
      lappend loads $term
    }
  }
  require_found "logic on the enable of partition $p" $loads
  set allowed_n [gate OR2x2_ASAP7_75t_L allowed_n_$p [list A $enable_n B $hold($p)]]
  foreach term $loads {
    $term disconnect
    $term connect $allowed_n
  }

  # ERROR[31:24]
  next_state u_status.data_q\[[expr {24 + $p}]\] AO21x1_ASAP7_75t_L B [list A1 $read_error A2 $hold($p)]
}

# ERROR[3], any partition held
set any_low [gate OR4x1_ASAP7_75t_L any_low [list A $hold(0) B $hold(1) C $hold(2) D $hold(3)]]
set any_high [gate OR4x1_ASAP7_75t_L any_high [list A $hold(4) B $hold(5) C $hold(6) D $hold(7)]]
set any [gate OR2x2_ASAP7_75t_L any [list A $any_low B $any_high]]
next_state u_status.data_q\[3\] AO21x1_ASAP7_75t_L B [list A1 $read_error A2 $any]
puts "functional eco: [llength $added] cells added"

# places
# each new cell goes near the pins it joins: existing pins stay where they are, new cells settle at the mean of
# their neighbours. A net with many pins pulls only from its driver.
proc pin_xy {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc neighbours {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  set others [lsearch -all -inline -not -exact [$net getITerms] $term]
  if {[llength $others] <= 12} {
    return $others
  }
  set drivers {}
  foreach other $others {
    if {[$other isOutputSignal]} {
      lappend drivers $other
    }
  }
  return $drivers
}

set new_insts [lmap name $added { db_inst $name }]
set xs {}
set ys {}
foreach inst $new_insts {
  foreach term [$inst getITerms] {
    foreach other [neighbours $term] {
      if {[[$other getInst] getName] ni $added} {
        lassign [pin_xy $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
}
foreach inst $new_insts {
  set place([$inst getName]) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      foreach other [neighbours $term] {
        set name [[$other getInst] getName]
        if {[info exists place($name)]} {
          lassign $place($name) x y
        } else {
          lassign [pin_xy $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set place([$inst getName]) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# free space is where fillers stand; a row's runs of abutting fillers are its free intervals
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
require_found "a filler" $fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set free {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $fillers] {
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  lappend row_fillers($y) $inst
  if {[info exists free($y)] && [lindex $free($y) end 1] == $x0} {
    lset free($y) end 1 $x1
  } else {
    lappend free($y) [list $x0 $x1]
  }
}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

# the free spot nearest to a target, searched over the rows within reach
proc nearest_spot {target width} {
  global free site_width row_height
  lassign $target tx ty
  set best {}
  set best_cost inf
  foreach y [array names free] {
    set dy [expr {abs($y + $row_height / 2.0 - $ty)}]
    if {$dy >= $best_cost} continue
    set index 0
    foreach interval $free($y) {
      lassign $interval x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {$x0 + round(($tx - $width / 2.0 - $x0) / $site_width) * $site_width}]
        set x [expr {min(max($x, $x0), $x0 + (($x1 - $x0 - $width) / $site_width) * $site_width)}]
        set cost [expr {$dy + abs($x + $width / 2.0 - $tx)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $index $x]
        }
      }
      incr index
    }
  }
  return $best
}

set removed {}
set order [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $new_insts]
foreach inst $order {
  set width [[$inst getMaster] getWidth]
  set spot [nearest_spot $place([$inst getName]) $width]
  if {![llength $spot]} {
    error "no free spot for [$inst getName]"
  }
  lassign $spot y index x
  lassign [lindex $free($y) $index] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1]
  }
  set free($y) [lreplace $free($y) $index $index {*}$pieces]
  set keep {}
  foreach filler $row_fillers($y) {
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed "[$filler getName] [[$filler getMaster] getName]"
      odb::dbInst_destroy $filler
    } else {
      lappend keep $filler
    }
  }
  set row_fillers($y) $keep
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "functional eco: [llength $removed] fillers removed"

# clock, scan enable and chain of the hold registers
# they join the leaf of a clk_link flop near them, and go into its chain right after it, so that every shift hop
# among them stays on one leaf. That flop is no synchronizer's first stage, and its successor is on the same leaf.
set center_x 0.0
set center_y 0.0
foreach flop $holds {
  lassign [pin_xy [$flop findITerm CLK]] x y
  set center_x [expr {$center_x + $x / [llength $holds]}]
  set center_y [expr {$center_y + $y / [llength $holds]}]
}
set best {}
set best_distance inf
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $added} continue
  if {[string match *sync.stage\\\[0\\\]* [string map {\\ {}} [$inst getName]]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![string match *clk_link* [$clock getName]]} continue
  set output [[$inst findITerm QN] getNet]
  set next {}
  foreach term [$output getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      set next [$term getInst]
    }
  }
  if {$next eq "" || [[$next findITerm CLK] getNet] ne $clock} continue
  lassign [pin_xy [$inst findITerm CLK]] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best [list $inst $next]
  }
}
require_found "a clk_link flop with a successor on its leaf" $best
lassign $best before after
set clock [[$before findITerm CLK] getNet]
set enable [[$before findITerm SE] getNet]
touch $clock
touch $enable

# the chain runs from the flop before, through the hold registers nearest first, to its old successor
set previous [[$before findITerm QN] getNet]
set at [pin_xy [$before findITerm CLK]]
set left $holds
set chain {}
while {[llength $left]} {
  set nearest [lindex [lsort -real -index 0 [lmap flop $left {
    lassign [pin_xy [$flop findITerm CLK]] x y
    list [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}] $flop
  }]] 0 1]
  set left [lsearch -all -inline -not -exact $left $nearest]
  lappend chain $nearest
  set at [pin_xy [$nearest findITerm CLK]]
}
[$after findITerm SI] disconnect
foreach flop $chain {
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect $previous
  touch $previous
  set previous [[$flop findITerm QN] getNet]
}
[$after findITerm SI] connect $previous
puts "functional eco: chain [$before getName] -> [join [lmap flop $chain { $flop getName }] { -> }] -> [$after getName], clock [$clock getName]"

global_connect
check_placement -verbose

# new cells and the nets that were changed
set report [open $eco/functional_eco/changes.txt w]
puts $report "cells added: [llength $added]"
foreach name $added {
  set inst [db_inst $name]
  puts $report "  $name [[$inst getMaster] getName] at [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]"
}
puts $report "fillers removed: [llength $removed]"
foreach line $removed {
  puts $report "  $line"
}
puts $report "nets touched: [llength $touched]"
foreach name $touched {
  puts $report "  $name"
}
close $report

# reroute the changed nets only
foreach name $touched {
  set wire [[db_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file normalize $eco/functional_eco/drc.rpt] -verbose 1
check_antennas -report_file $eco/functional_eco/antenna.rpt

save_stage $eco functional_eco
