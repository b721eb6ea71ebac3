# a readback's result file: one line each of what was read, what was not, figures and failures
proc readback_open {file} {
  set ::readback_file $file
  file mkdir [file dirname $file]
  set ::readback_channel [open $file w]
}

proc readback_note {kind text} {
  puts $::readback_channel "$kind $text"
  flush $::readback_channel
  puts "readback: $kind $text"
}

proc readback_fail {text} {
  readback_note fail $text
}

proc readback_close {} {
  readback_note done [file tail $::readback_file]
  close $::readback_channel
}

# names of the first list that the second lacks
proc readback_missing {names other} {
  set missing {}
  foreach name $names {
    if {$name ni $other} {
      lappend missing $name
    }
  }
  lsort $missing
}

# two name lists that must hold the same names
proc readback_compare {what names other_what other_names} {
  set only [readback_missing $names $other_names]
  set missing [readback_missing $other_names $names]
  if {[llength $only]} {
    readback_fail "$what: [llength $only] not among $other_what: [lrange $only 0 9]"
  }
  if {[llength $missing]} {
    readback_fail "$what: [llength $missing] of $other_what missing: [lrange $missing 0 9]"
  }
  if {![llength $only] && ![llength $missing]} {
    readback_note read "$what match $other_what ([llength $names])"
  }
}

# what the constraints leave untimed, inputs that start no timed path, and the timed endpoints with their worst slack
proc readback_timing {paths} {
  with_output_to_variable text { check_setup -verbose }
  foreach line [split [string trim $text] \n] {
    if {[string trim $line] ne ""} {
      readback_note untimed "check_setup: [string trim $line]"
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set idle {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    if {![llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]]} {
      lappend idle [get_name $port]
    }
  }
  if {[llength $idle]} {
    readback_note untimed "[llength $idle] inputs start no timed path: [lsort $idle]"
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      readback_fail "no $check path was timed"
      continue
    }
    set worst ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set pin [get_full_name [get_property $end endpoint]]
      }
    }
    readback_note figure "$check endpoints [llength $ends], worst slack [format %.1f $worst] ps at $pin"
  }
  report_checks -path_delay min_max -group_path_count 3 -fields {slew cap} -digits 1 > $paths
}
