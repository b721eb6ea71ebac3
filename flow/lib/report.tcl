# setup (or, with min, hold) WNS and TNS (ps) for each clock's path group at one corner, then the worst paths of
# each group in full
proc report_clock_groups {corner file {delay max}} {
  set table [format "%-12s %9s %11s %9s %9s" group wns_ps tns_ps failing endpoints]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -corner $corner]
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
    set wns [sta::time_sta_ui [[lindex $ends 0] slack]]
    append table \n [format "%-12s %9.1f %11.1f %9d %9d" $name $wns $tns $failing [llength $ends]]
  }
  puts $table
  set channel [open $file w]
  puts $channel $table
  close $channel
  foreach clock [all_clocks] {
    report_checks -path_group [get_name $clock] -path_delay $delay -corner $corner -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 >> $file
  }
}

# hold endpoints under a slack bound at one corner, by class: the port group that starts or ends the path, a scan
# hop (the capture pin is a scan input), or register to register; with the worst slack and the count of each
proc hold_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set end_pin [lindex [split $end /] end]
  if {[llength [get_ports -quiet $start]]} {
    regsub {\[[0-9]+\]$} $start {} start
    regsub {^slc[0-9]+_} $start {slc_} start
    return "from port [lindex [split $start _] 0]_*"
  }
  if {[llength [get_ports -quiet $end]]} {
    regsub {^slc[0-9]+_} $end {slc_} end
    return "to port [lindex [split $end _] 0]_*"
  }
  if {$end_pin eq "SI"} {
    return "scan hop"
  }
  set start_pins [get_pins -quiet $start]
  if {[llength $start_pins] && [string match wbo_part* [get_property [get_cells -of_objects $start_pins] ref_name]]} {
    return "from partition"
  }
  set cell [get_property [get_cells -of_objects [get_pins $end]] ref_name]
  if {[string match fakeram* $cell]} {
    return "to sram"
  }
  if {[string match wbo_part* $cell]} {
    regsub {\[[0-9]+\]$} $end_pin {} end_pin
    return "to partition [lindex [split $end_pin _] 0]_*"
  }
  return "register to register"
}

proc report_hold_classes {corner bound file} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -corner $corner \
    -slack_max $bound]
  set steps {0 5 10}
  set count [dict create]
  set worst [dict create]
  foreach path $paths {
    set class [hold_class $path]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $count $class]} {
      dict set count $class [lrepeat [expr {[llength $steps] + 1}] 0]
      dict set worst $class $slack
    }
    set row [dict get $count $class]
    set column 0
    foreach step $steps {
      if {$slack < $step} break
      incr column
    }
    for {} {$column <= [llength $steps]} {incr column} {
      lset row $column [expr {[lindex $row $column] + 1}]
    }
    dict set count $class $row
    if {$slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  set table [format "%-24s" class]
  foreach step [concat $steps $bound] {
    append table [format " %8s" "<$step"]
  }
  append table [format " %9s" worst_ps]
  foreach class [lsort [dict keys $count]] {
    append table \n [format "%-24s" $class]
    foreach number [dict get $count $class] {
      append table [format " %8d" $number]
    }
    append table [format " %9.1f" [dict get $worst $class]]
  }
  puts "hold endpoints by slack (ps) at $corner"
  puts $table
  set channel [open $file w]
  puts $channel "hold endpoints by slack (ps) at $corner\n$table"
  close $channel
}

# hold buffers by the class of the path they pad: the port, partition or SRAM that starts it, else what its
# fan-out reaches through logic (a port, a partition, an SRAM, scan inputs alone, or registers)
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc hold_buffer_source {inst} {
  set net [[$inst findITerm A] getNet]
  for {set step 0} {$step < 50} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} name
        regsub {^slc[0-9]+_} $name {slc_} name
        return "from port [lindex [split $name _] 0]_*"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return [expr {[string match fakeram* [$master getName]] ? "from sram" : "from partition"}]
    }
    if {![buffer_like $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc hold_buffer_sinks {inst} {
  set kinds [dict create]
  set visited [dict create]
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] && [dict size $visited] < 400} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      regsub {\[[0-9]+\]$} $name {} name
      regsub {^slc[0-9]+_} $name {slc_} name
      dict set kinds "to port [lindex [split $name _] 0]_*" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
          dict set kinds "to sram" 1
        } else {
          regsub {\[[0-9]+\]$} $pin {} pin
          dict set kinds "to partition [lindex [split $pin _] 0]_*" 1
        }
      } elseif {[$sink findITerm CLK] ne "NULL"} {
        dict set kinds [expr {$pin eq "SI" ? "scan hop" : "register to register"}] 1
      } else {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $kinds]
}

proc hold_buffer_class {inst} {
  set source [hold_buffer_source $inst]
  if {$source ne ""} {
    return $source
  }
  set sinks [hold_buffer_sinks $inst]
  foreach prefix {"to port" "to sram" "to partition" "register to register" "scan hop"} {
    foreach kind $sinks {
      if {[string match "$prefix*" $kind]} {
        return $kind
      }
    }
  }
  return "unknown"
}

proc report_hold_buffers {file} {
  set count [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict incr count [hold_buffer_class $inst]
    incr total
  }
  set table [format "%-24s %8s" class buffers]
  foreach class [lsort [dict keys $count]] {
    append table \n [format "%-24s %8d" $class [dict get $count $class]]
  }
  append table \n [format "%-24s %8d" total $total]
  puts "hold buffers by class"
  puts $table
  set channel [open $file w]
  puts $channel "hold buffers by class\n$table"
  close $channel
}
