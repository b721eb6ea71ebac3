# spare cells for metal-only changes
# Each cluster holds the gate set below in the kit's lowest-leakage flavour, its inputs on the cluster's own
# tie-low cell and its outputs open, and one spare flop for each clock domain whose registers stand around it.
set spare_flavour SRAM
set spare_gate_set {
  INVx1 2 BUFx2 1 NAND2x1 2 NAND3x1 2 NOR2x1 2 NOR3x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 AOI22x1 1
  TIEHIx1 1 TIELOx1 1
}
set spare_flop DFFHQNx1
set spare_tie TIELOx1
# a cluster serves every cell within this Manhattan distance of its centre, 3 um short of the 30 um allowed,
# since cells that repair adds later land up to a few um from the placed ones
set spare_reach 27.0

proc spare_master {cell} {
  global spare_flavour
  db_master ${cell}_ASAP7_75t_$spare_flavour
}

# cluster centres in um: a grid over each region {x0 y0 x1 y1} whose farthest point lies within the reach
proc spare_grid {regions} {
  global spare_reach
  set points {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set best {}
    for {set rows 1} {$rows <= 8} {incr rows} {
      set pitch_y [expr {($y1 - $y0) / $rows}]
      set pitch_x [expr {2.0 * ($spare_reach - $pitch_y / 2.0)}]
      if {$pitch_x <= 0} continue
      set columns [expr {int(ceil(($x1 - $x0) / $pitch_x))}]
      if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
        set best [list $rows $columns]
      }
    }
    lassign $best rows columns
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
      }
    }
  }
  return $points
}

# the area in um2 of the clusters that spare_insert places at the given number of points for a level of the given
# number of cells, with one flop each
proc spare_area {clusters cells share} {
  global spare_gate_set spare_flop spare_tie
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set copies [spare_copies $clusters $cells $share]
  set area 0.0
  foreach {cell count} [concat $spare_gate_set [list $spare_flop [expr {1.0 / $copies}] $spare_tie [expr {1.0 / $copies}]]] {
    set master [spare_master $cell]
    set area [expr {$area + $copies * $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  expr {$clusters * $area}
}

proc spare_copies {clusters cells share} {
  global spare_gate_set
  set set_size 1
  foreach {cell count} $spare_gate_set {
    incr set_size $count
  }
  expr {max(1, int(ceil($share * $cells / double($clusters * $set_size))))}
}

# the root clock net of a register's clock net, up through clock gates other than those named in stops
proc spare_clock_root {net stops} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $stops} break
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

proc spare_is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc spare_microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# registers within reach of each point, counted by the domain of their root clock net; roots maps a root net's
# name to its domain, and a domain with at least a fifth of the registers around a point gets a flop there
proc spare_domains {points roots stops} {
  global spare_reach
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![spare_is_flop $inst] || [string match spare_* [$inst getName]]} continue
    set root [spare_clock_root [$clock getNet] $stops]
    if {$root eq "NULL" || ![dict exists $roots [$root getName]]} continue
    lassign [inst_center $inst] x y
    lappend registers [list [spare_microns $x] [spare_microns $y] [dict get $roots [$root getName]]]
  }
  set result {}
  foreach point $points {
    lassign $point px py
    set counts {}
    set total 0
    foreach register $registers {
      lassign $register x y domain
      if {abs($x - $px) + abs($y - $py) <= $spare_reach} {
        dict incr counts $domain
        incr total
      }
    }
    set chosen {}
    foreach {domain count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
      if {[llength $chosen] < 2 && $count >= 0.2 * $total} {
        lappend chosen $domain
      }
    }
    puts [format "spares: registers around %.1f %.1f: %s" $px $py $counts]
    lappend result $chosen
  }
  return $result
}

# one cluster at x y (um): copies of the gate set, the flops given as {domain count ...} on the domains' root
# nets, packed in rows around the point; the cells stay movable until legalized
proc spare_cluster {index x y copies flops domain_nets} {
  global spare_gate_set spare_flop spare_tie
  set block [ord::get_db_block]
  set prefix spare_c$index
  set tie [odb::dbInst_create $block [spare_master $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {cell count} $spare_gate_set {
    for {set k 0} {$k < $count * $copies} {incr k} {
      lappend cells [odb::dbInst_create $block [spare_master $cell] ${prefix}_[string tolower $cell]_$k]
    }
  }
  foreach {domain count} $flops {
    for {set k 0} {$k < $count} {incr k} {
      set flop [odb::dbInst_create $block [spare_master $spare_flop] ${prefix}_flop_${domain}_$k]
      [$flop findITerm CLK] connect [dict get $domain_nets $domain]
      lappend cells $flop
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect $tie_net
      }
    }
  }
  spare_pack $cells $x $y
  return $cells
}

# rows of about 4 um centred on the point, snapped to sites and rows
proc spare_pack {cells x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {4 * $dbu}]
  set rows [expr {max(1, int(ceil(double($width) / $row_width)))}]
  set left [expr {int($x * $dbu - $row_width / 2)}]
  set left [expr {$left - $left % $site_width}]
  set cursor_x $left
  set cursor_y [expr {int($y * $dbu) - $rows * $row_height / 2}]
  set cursor_y [expr {$cursor_y - $cursor_y % $row_height}]
  foreach inst $cells {
    if {$cursor_x - $left + [[$inst getMaster] getWidth] > $row_width && $cursor_x > $left} {
      set cursor_x $left
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x [[$inst getMaster] getWidth]
  }
}

# after legalization: clusters stay where they are, and no repair or sizing step touches a spare gate or a tie
# net; spare flops are left free until the clock tree is built, since the tree builder stops on a fixed sink
proc spare_freeze {} {
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    if {![spare_is_flop $inst]} {
      $inst setDoNotTouch 1
      incr gates
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  require_found "a spare cell" [expr {$gates ? $gates : ""}]
}

proc spare_freeze_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_is_flop $inst]} {
      $inst setDoNotTouch 1
    }
  }
}

proc spare_logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# cell centres in um that no point reaches; each uncovered place then gets a cluster of its own, at the cell that
# brings the most of the rest within reach
proc spare_cover {points} {
  global spare_reach
  # Global placement leaves some cells over a macro, and legalization moves them to its nearest edge; a cluster
  # centred there would be legalized to either side, so each such cell counts at the nearest point beside the macro.
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macros [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
      [spare_microns [$box yMax]]]
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [spare_microns [$core xMin]]
  set core_y0 [spare_microns [$core yMin]]
  set core_x1 [spare_microns [$core xMax]]
  set core_y1 [spare_microns [$core yMax]]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [inst_center $inst] x y
    set x [spare_microns $x]
    set y [spare_microns $y]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set sides {}
      foreach side [list [list [expr {$x - $x0}] [expr {$x0 - 1.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1.0}] $y] \
          [list [expr {$y - $y0}] $x [expr {$y0 - 1.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1.0}]]] {
        lassign $side distance side_x side_y
        if {$side_x > $core_x0 && $side_x < $core_x1 && $side_y > $core_y0 && $side_y < $core_y1} {
          lappend sides $side
        }
      }
      if {[llength $sides]} {
        lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
      }
    }
    lappend cells [list $x $y]
  }
  set open {}
  foreach cell $cells {
    lassign $cell x y
    set reached 0
    foreach point $points {
      if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $spare_reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend open $cell
    }
  }
  set added {}
  while {[llength $open]} {
    set candidates {}
    foreach cell $open {
      dict set candidates "[expr {int([lindex $cell 0] / 5)}] [expr {int([lindex $cell 1] / 5)}]" $cell
    }
    set best ""
    set best_count -1
    dict for {key candidate} $candidates {
      lassign $candidate cx cy
      set count 0
      foreach cell $open {
        if {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy) <= $spare_reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend added $best
    set rest {}
    foreach cell $open {
      if {abs([lindex $cell 0] - [lindex $best 0]) + abs([lindex $cell 1] - [lindex $best 1]) > $spare_reach} {
        lappend rest $cell
      }
    }
    set open $rest
  }
  return $added
}

# every cluster: rich ones first, each {x y copies {domain count ...}}, then one at each point with the gate set
# repeated so that the spares come to share of the level's cells, and a flop of each domain around it
proc spare_insert {rich points roots stops domain_nets share} {
  set logic [spare_logic_cells]
  set copies [spare_copies [llength $points] $logic $share]
  set domains [spare_domains $points $roots $stops]
  set index 0
  set spares 0
  foreach cluster $rich {
    lassign $cluster x y rich_copies flops
    incr spares [llength [spare_cluster $index $x $y $rich_copies $flops $domain_nets]]
    puts [format "spares: cluster %d at %.1f %.1f, gate set x%d, flops %s" $index $x $y $rich_copies $flops]
    incr index
  }
  foreach point $points domain_list $domains {
    lassign $point x y
    set flops {}
    foreach domain $domain_list {
      lappend flops $domain 1
    }
    incr spares [llength [spare_cluster $index $x $y $copies $flops $domain_nets]]
    puts [format "spares: cluster %d at %.1f %.1f, gate set x%d, flops %s" $index $x $y $copies $flops]
    incr index
  }
  puts [format "spares: %d cells in %d clusters, %.2f%% of %d cells" $spares $index [expr {100.0 * $spares / $logic}] $logic]
}
