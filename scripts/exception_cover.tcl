package require json::write
json::write indented 0
json::write aligned 0

namespace eval exception_cover {
  variable commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_case_analysis set_disable_timing}
  variable deferred {set_false_path set_clock_groups}
  variable calls {}
  variable starts
  variable many 10000000
}

# read_sdc runs a file one complete command at a time and keeps only its last line, so the first lines are found the
# same way here; a line in a loop body counts from the first line of its loop
proc exception_cover::first_lines {file} {
  variable starts
  if {[info exists starts($file)]} { return $starts($file) }
  set channel [open $file]
  set number 0
  set first 1
  set command ""
  set found {}
  while {[gets $channel line] >= 0} {
    incr number
    if {$command eq ""} { set first $number }
    append command $line \n
    if {[string index $line end] ne "\\" && [info complete $command]} {
      dict set found $number $first
      set command ""
    }
  }
  close $channel
  set starts($file) $found
}

proc exception_cover::record {command arguments frame} {
  variable calls
  set file [info script]
  set line 0
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set file [dict get $frame file]
    set line [dict get $frame line]
  } elseif {[info exists ::sta::include_line] && [file exists $file]} {
    set last $::sta::include_line
    set first [dict get [first_lines $file] $last]
    set line [expr {$first + ([dict exists $frame line] ? [dict get $frame line] - 1 : 0)}]
  }
  set file [file normalize $file]
  if {[string first [pwd]/ $file] == 0} { set file [string range $file [string length [pwd]/] end] }
  set text [string trim [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : "$command $arguments"}]]
  lappend calls [list $command $file $line $text $arguments]
}

# each exception records its line and objects and then runs; false paths and clock groups wait until their paths
# are counted, because the timer drops the paths that they cut
proc exception_cover::install {} {
  variable commands
  variable deferred
  foreach command $commands {
    if {[info commands ::$command] ne ""} { rename ::$command {} }
    if {$command in $deferred} {
      proc ::$command {args} [string map [list COMMAND $command] {
        exception_cover::record COMMAND $args [info frame -1]
      }]
      continue
    }
    # the timer reads its caller's command as a list, so the call is built first
    proc ::$command {args} [string map [list COMMAND $command] {
      exception_cover::record COMMAND $args [info frame -1]
      set call [linsert $args 0 ::sta::COMMAND]
      uplevel 1 $call
    }]
  }
}

proc exception_cover::apply {} {
  variable calls
  variable deferred
  foreach call $calls {
    lassign $call command file line text arguments
    if {$command in $deferred} {
      set run [linsert $arguments 0 ::sta::$command]
      uplevel #0 $run
    }
  }
}

# clock names of the register that a pin belongs to, or port for a top-level pin
proc exception_cover::end_group {pin} {
  variable groups
  if {[$pin is_top_level_port]} { return port }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![info exists groups($name)]} {
    set clocks {}
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      foreach clock [get_property $input clocks] { lappend clocks [get_name $clock] }
    }
    set groups($name) [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "none"}]
  }
  return $groups($name)
}

proc exception_cover::start_group {end} {
  if {[regexp {^\d+ \S+ [v^](?:min|max) (\S+) [v^]} [[$end path] tag] -> clock]} { return $clock }
  return none
}

# endpoints, clock pairs and worst slack of the paths that a from, through and to list selects, one path per endpoint
proc exception_cover::paths {spec delay} {
  variable many
  set ends [find_timing_paths {*}$spec -path_delay $delay -unconstrained -group_path_count $many -endpoint_path_count 1]
  set count 0
  set untimed 0
  set worst null
  set pairs {}
  foreach end $ends {
    incr count
    if {[$end is_unconstrained]} {
      incr untimed
      set capture [end_group [$end pin]]
    } else {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "null" || $slack < $worst} { set worst $slack }
      set target [$end target_clk]
      set capture [expr {$target eq "NULL" ? [end_group [$end pin]] : [get_name $target]}]
    }
    dict incr pairs "[start_group $end]>$capture"
  }
  json::write object endpoints $count untimed $untimed wns [expr {$worst eq "null" ? "null" : [format %.1f $worst]}] \
    groups [json::write object {*}$pairs]
}

# endpoints in the fan-out of pins that a constant or a disabled arc takes out of timing
proc exception_cover::fanout {pins} {
  set pairs {}
  set count 0
  if {[llength $pins]} {
    foreach end [get_fanout -from $pins -endpoints_only -flat -trace_arcs all] {
      incr count
      dict incr pairs [end_group $end]
    }
  }
  json::write object pins [llength $pins] endpoints $count groups [json::write object {*}$pairs]
}

proc exception_cover::pins_of {objects} {
  set pins {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Pin { lappend pins $object }
      Port { lappend pins [sta::get_port_pin $object] }
      Instance { lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == output"] }
      Net { lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == output"] }
    }
  }
  return $pins
}

proc exception_cover::cover {} {
  variable calls
  set entries {}
  foreach call $calls {
    lassign $call command file line text arguments
    set fields [list file [json::write string $file] line $line command [json::write string $text] \
      kind [json::write string [string range $command 4 end]]]
    switch $command {
      set_case_analysis {
        lappend fields cover [fanout [pins_of [lindex $arguments end]]]
      }
      set_disable_timing {
        set objects {}
        foreach word $arguments {
          if {![string match -* $word]} { lappend objects {*}$word }
        }
        lappend fields cover [fanout [pins_of $objects]]
      }
      set_clock_groups {
        set groups {}
        foreach {key value} $arguments {
          if {$key eq "-group"} { lappend groups $value }
        }
        set cover {}
        foreach from $groups {
          foreach to $groups {
            if {$from eq $to} continue
            foreach {check delay} {setup max hold min} {
              lappend cover "[join [lmap c $from { get_name $c }] ,]>[join [lmap c $to { get_name $c }] ,] $check" \
                [paths [list -from $from -to $to] $delay]
            }
          }
        }
        lappend fields cover [json::write object {*}$cover]
      }
      default {
        set spec {}
        set sides {}
        set index 0
        while {$index < [llength $arguments]} {
          set word [lindex $arguments $index]
          if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend spec $word [lindex $arguments [incr index]]
          } elseif {$word in {-setup -hold}} {
            lappend sides [string range $word 1 end]
          } elseif {$word eq "-comment"} {
            incr index
          }
          incr index
        }
        if {$command eq "set_max_delay"} {
          set sides setup
        } elseif {$command eq "set_min_delay"} {
          set sides hold
        } elseif {![llength $sides]} {
          set sides {setup hold}
        }
        set cover {}
        foreach side $sides {
          lappend cover $side [paths $spec [dict get {setup max hold min} $side]]
        }
        lappend fields cover [json::write object {*}$cover]
      }
    }
    lappend entries [json::write object {*}$fields]
  }
  json::write array {*}$entries
}
