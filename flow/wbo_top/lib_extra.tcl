# the net that a clock net hangs from, through clock gates
proc clock_source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

# stitch the scan flops on one clock net into as many chains as ports are given, each over an equal strip from the
# west; a chain starts at the end of its strip nearer the die's middle, runs out along the strip's lower half and
# back along its upper half, so both of its ends lie near the ports at the south center. The flops of each clock
# branch stay together along that path (scan_group_by_branch)
proc scan_stitch_clock {clock_net inputs outputs no_last} {
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] xCenter]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [clock_source_net [[$inst findITerm CLK] getNet]]
    if {$net eq "NULL" || [$net getName] ne $clock_net} continue
    lassign [inst_center $inst] x y
    lappend flops [list $x $y $inst]
  }
  require_found "a scan flop on $clock_net" $flops
  scan_no_last_found [lmap entry $flops { lindex $entry 2 }] $no_last
  set flops [lsort -integer -index 0 $flops]
  set chains [llength $inputs]
  set total [llength $flops]
  for {set c 0} {$c < $chains} {incr c} {
    set strip [lrange $flops [expr {$c * $total / $chains}] [expr {($c + 1) * $total / $chains - 1}]]
    set by_height [lsort -integer -index 1 $strip]
    set half [expr {[llength $strip] / 2}]
    set lower [lrange $by_height 0 [expr {$half - 1}]]
    set upper [lrange $by_height $half end]
    set strip_x [lindex $strip [expr {[llength $strip] / 2}] 0]
    if {$strip_x < $middle} {
      set order [concat [lsort -integer -decreasing -index 0 $lower] [lsort -integer -index 0 $upper]]
    } else {
      set order [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]]
    }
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
    puts "scan_stitch_clock: [lindex $inputs $c] -> [lindex $outputs $c]: [llength $chain] flops on $clock_net,\
      [scan_branch_runs $chain]"
  }
}

# rising clock arrival at a pin (ps), midway between early and late, at one corner
proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  expr {($early + $late) / 2.0}
}

# the clock tree delay that a block's Liberty view gives inside it from one clock pin (ps): the mean of its early and
# late rising tables at input slews up to 40 ps, where a tree's edges lie
proc view_insertion {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    set template [quoted_between $text "cell_rise(" ")" $at]
    set row [split [quoted_between $text "values(\"" "\")" $at] ,]
    if {$template eq "scalar"} {
      set index 0
    } else {
      set index [split [quoted_between $text "index_1(\"" "\")" [string first "lu_table_template($template)" $text]] ,]
    }
    foreach slew $index value $row {
      if {$slew <= 40} {
        lappend values $value
      }
    }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc quoted_between {text open close from} {
  set first [expr {[string first $open $text $from] + [string length $open]}]
  string range $text $first [expr {[string first $close $text $first] - 1}]
}

# hold WNS and TNS (ps) for each clock's path group at one corner, then the worst paths of each group in full
proc report_hold_groups {corner file} {
  set table [format "%-12s %9s %11s %9s" group hold_wns_ps hold_tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -corner $corner]
    if {![llength $ends]} continue
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    append table \n [format "%-12s %9.1f %11.1f %9d" $name [sta::time_sta_ui [[lindex $ends 0] slack]] $tns $failing]
  }
  puts $table
  set channel [open $file w]
  puts $channel $table
  close $channel
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap} -digits 1 >> $file
}
