# rising clock arrival at a register clock pin for each clock that reaches it, early and late, in ps
proc rising_arrivals {vertex} {
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ \^(?:min|max) (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set edge [[sta::find_clock $clock] time rise]
      dict lappend times $clock [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    $paths finish
  }
  dict map {clock values} $times { list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] }
}

proc enabled {edge} {
  expr {![$edge is_disabled_loop] && ![$edge is_disabled_constraint] && ![$edge is_disabled_constant]
        && ![$edge is_disabled_cond_default] && ![$edge is_disabled_bidirect_inst_path]}
}

# the launch marks of one domain: earliest and latest launch arrival with their clock pins
proc merge_marks {to marks} {
  upvar #0 skew_state state
  if {![info exists state($to)]} {
    set state($to) $marks
    return
  }
  set merged $state($to)
  dict for {domain mark} $marks {
    if {![dict exists $merged $domain]} {
      dict set merged $domain $mark
      continue
    }
    lassign [dict get $merged $domain] low low_pin high high_pin
    lassign $mark other_low other_low_pin other_high other_high_pin
    if {$other_low < $low} { set low $other_low; set low_pin $other_low_pin }
    if {$other_high > $high} { set high $other_high; set high_pin $other_high_pin }
    dict set merged $domain [list $low $low_pin $high $high_pin]
  }
  set state($to) $merged
}

# skew of every register pair with a timed path, capture less launch, each arrival midway between early and late so
# that the symmetric derates cancel and no CRPR is due. each pin carries the earliest and latest launch arrival of
# every domain in its fan-in, pushed in level order through the arcs that no loop, constant or exception disables.
# SRAMs count as registers; clock gates drive a clock and are left out, as they stand at the root of their branch
proc pair_skew {} {
  global skew_state
  array unset skew_state

  # registers, their domains and clock arrivals
  set pins [all_registers -clock_pins]
  set macros [get_cells -quiet -hierarchical -filter "is_macro == 1"]
  if {[llength $macros]} {
    set pins [concat $pins [get_pins -quiet -of_objects $macros -filter "direction == input"]]
  }
  set domains {}
  set seen {}
  array set captures {}
  set registers 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    set vertex [lindex [$pin vertices] 0]
    set arrivals [rising_arrivals $vertex]
    if {![dict size $arrivals]} continue

    set outputs {}
    set inputs {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {![enabled $edge]} continue
      set role [$edge role]
      if {$role eq "Reg Clk to Q"} {
        lappend outputs [$edge to]
      } elseif {$role in {setup hold}} {
        lappend inputs [$edge to]
      }
    }
    $edges finish
    if {![llength $outputs] && ![llength $inputs]} continue
    incr registers

    set instance [get_full_name $cell]
    dict for {clock times} $arrivals {
      lassign $times early late
      set middle [expr {($early + $late) / 2.0}]
      set domain $clock
      set sources [[sta::find_clock $clock] sources]
      if {[llength $sources] > 1 && [regexp {^([^/]+)/} $instance -> block]
          && [llength [lsearch -all -glob [lmap source $sources { get_full_name $source }] $block/*]]} {
        set domain "$clock $block"
      }
      if {![dict exists $domains $domain]} {
        dict set domains $domain [list $clock 0 $middle $middle $early $late]
      }
      lassign [dict get $domains $domain] clock count low high first last
      dict set domains $domain [list $clock [incr count] [expr {min($low, $middle)}] [expr {max($high, $middle)}] \
        [expr {min($first, $early)}] [expr {max($last, $late)}]]
      foreach output [lsort -unique $outputs] {
        merge_marks $output [dict create $domain [list $middle $name $middle $name]]
        lappend queue([$output level]) $output
      }
      foreach input [lsort -unique $inputs] {
        lappend captures($input) [list $domain $middle $name]
      }
    }
  }
  set order_errors 0

  # launch marks in level order
  while {[array size queue]} {
    set level [tcl::mathfunc::min {*}[array names queue]]
    set vertices [lsort -unique $queue($level)]
    unset queue($level)
    foreach vertex $vertices {
      set marks $skew_state($vertex)
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational "tristate enable" "tristate disable"} || ![enabled $edge]} continue
        set to [$edge to]
        set next [$to level]
        if {$next <= $level} {
          incr order_errors
          continue
        }
        merge_marks $to $marks
        lappend queue($next) $to
      }
      $edges finish
    }
  }

  # each capture pin against the launch domains that reach it
  set pairs {}
  foreach input [array names captures] {
    if {![info exists skew_state($input)]} continue
    set data [get_full_name [$input pin]]
    foreach capture [lsort -unique $captures($input)] {
      lassign $capture to middle capture_pin
      dict for {from mark} $skew_state($input) {
        lassign $mark low low_pin high high_pin
        set key "$from>$to"
        set late [expr {$middle - $low}]
        set early [expr {$middle - $high}]
        if {![dict exists $pairs $key]} {
          dict set pairs $key [list 0 $late $early 0.0 {} {} {}]
        }
        lassign [dict get $pairs $key] count most least skew launch captured data_pin
        if {abs($late) > abs($skew) || $launch eq ""} {
          set skew $late
          set launch $low_pin
          set captured $capture_pin
          set data_pin $data
        }
        if {abs($early) > abs($skew)} {
          set skew $early
          set launch $high_pin
          set captured $capture_pin
          set data_pin $data
        }
        dict set pairs $key [list [incr count] [expr {max($most, $late)}] [expr {min($least, $early)}] $skew $launch \
          $captured $data_pin]
      }
    }
  }
  array unset skew_state
  return [list $registers $domains $pairs $order_errors]
}

# the same figure read off the timer's own setup and hold paths between the two registers, from the clock pin lines
# of the launch and the capture clock, each less its clock edge
proc path_skew {launch capture data} {
  set times {}
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -from [get_pins $launch] -to [get_pins $data] -path_delay $delay \
      -format full_clock_expanded -digits 3]
    set split [string first "data arrival time" $text]
    if {$split < 0} { return null }
    set found {}
    foreach part [list [string range $text 0 $split] [string range $text $split end]] pin [list $launch $capture] {
      set edge ""
      set at ""
      foreach line [split $part \n] {
        if {$edge eq "" && [regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
          set edge $time
        } elseif {$edge ne "" && $at eq "" && [string first " $pin (" $line] >= 0 && [regexp {^\s*\S+\s+(-?[0-9.]+)\s} $line -> time]} {
          set at $time
        }
      }
      if {$edge eq "" || $at eq ""} { return null }
      lappend found [expr {$at - $edge}]
    }
    dict set times $delay $found
  }
  lassign [dict get $times max] launch_late capture_early
  lassign [dict get $times min] launch_early capture_late
  set skew [expr {($capture_early + $capture_late) / 2.0 - ($launch_early + $launch_late) / 2.0}]
  json::write object skew [format %.1f $skew] launch_early $launch_early launch_late $launch_late \
    capture_early $capture_early capture_late $capture_late
}
