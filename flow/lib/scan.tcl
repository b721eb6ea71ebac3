# swap each DFFHQN for the SDFH of the same drive and Vt in place, with its scan enable on the given net; the kit's
# scan flop has only QN as well, so the stored value keeps its polarity
proc scan_swap {enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
    }
  }
  foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [db_master $twin] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
  }
  require_found "a flop without scan" $flops
  puts "scan_swap: [expr {[llength $flops] / 2}] flops"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stitch the scan flops into as many chains as ports are given, by place: chain c takes the c-th strip from the
# west with an equal share of the flops, and runs north up the strip's west half and south down its east half,
# so both of its ends lie on the south edge. The flops of each clock branch stay together along that path
# (scan_group_by_branch). No chain ends on a flop whose name matches a pattern in no_last (a synchroniser's first
# stage), whose output may be metastable and would leave the block unsynchronised
proc scan_stitch {inputs outputs no_last} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  require_found "a scan flop" $flops
  scan_no_last_found [lmap entry $flops { lindex $entry 2 }] $no_last
  set flops [lsort -integer -index 0 $flops]
  set chains [llength $inputs]
  set total [llength $flops]
  set report {}
  for {set c 0} {$c < $chains} {incr c} {
    set strip [lrange $flops [expr {$c * $total / $chains}] [expr {($c + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
    set chain [scan_group_by_branch [lmap entry $order { lindex $entry 2 }]]

    set end [expr {[llength $chain] - 1}]
    set good $end
    while {$good > 0 && [scan_no_last [lindex $chain $good] $no_last]} {
      incr good -1
    }
    set tail [lindex $chain $good]
    lset chain $good [lindex $chain $end]
    lset chain $end $tail

    set previous [[db_bterm [lindex $inputs $c]] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst]
    }
    scan_drive_port $block [lindex $outputs $c] $previous
    lappend report "[lindex $inputs $c] -> [lindex $outputs $c]: [llength $chain] flops, [scan_branch_runs $chain]"
  }
  foreach line $report {
    puts "scan_stitch: $line"
  }
}

# the clock gate that drives a flop's clock net, or the net itself where no gate does; this runs before the clock
# tree, so no buffer stands between
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return "free [$net getName]"
}

# reorder a chain, given in path order, so that the flops of each clock branch are consecutive and a hop between
# branches comes about once per branch. Each branch keeps the path order among its own flops, and the branches
# follow one another by their mean position on the path. The branch of the first flop goes first and, of the
# others, the one that reaches furthest goes last, so the chain still starts and ends near the path's ends.
proc scan_group_by_branch {insts} {
  set members [dict create]
  set index 0
  foreach inst $insts {
    dict lappend members [scan_branch $inst] [list $index $inst]
    incr index
  }
  set first [scan_branch [lindex $insts 0]]
  set groups {}
  dict for {branch flops} $members {
    if {$branch eq $first} continue
    set sum 0
    foreach member $flops {
      incr sum [lindex $member 0]
    }
    lappend groups [list [expr {double($sum) / [llength $flops]}] [lindex $flops end 0] $branch]
  }
  set order [list $first]
  if {[llength $groups]} {
    set last [lindex [lsort -integer -index 1 $groups] end 2]
    foreach group [lsort -real -index 0 $groups] {
      if {[lindex $group 2] ne $last} {
        lappend order [lindex $group 2]
      }
    }
    lappend order $last
  }
  set chain {}
  foreach branch $order {
    foreach member [dict get $members $branch] {
      lappend chain [lindex $member 1]
    }
  }
  return $chain
}

# the branches of a chain and the runs of consecutive flops that they form, for the log
proc scan_branch_runs {chain} {
  set branches [dict create]
  set runs 0
  set previous ""
  foreach inst $chain {
    set branch [scan_branch $inst]
    if {$branch ne $previous} {
      incr runs
    }
    dict set branches $branch 1
    set previous $branch
  }
  return "[dict size $branches] clock branches in $runs runs"
}

proc scan_no_last {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# each pattern of no_last must name some flop, or it guards nothing
proc scan_no_last_found {insts patterns} {
  foreach pattern $patterns {
    set matched {}
    foreach inst $insts {
      if {[string match $pattern [$inst getName]]} {
        lappend matched $inst
        break
      }
    }
    require_found "the flop pattern $pattern" $matched
  }
}

proc scan_output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $term connect $net
  }
  return $net
}

# the RTL ties the scan outputs low, so the tie cell's net leaves the port and the chain's end drives it
proc scan_drive_port {block port net} {
  set bterm [db_bterm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach inst $drivers {
        if {[llength [$inst getITerms]] > 0 && [string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}
