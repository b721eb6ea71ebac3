# worst setup paths of a placed level by the units that hold their start and end, and the register count of each clock
# RISK_LEVEL is part or top, RISK_DB the placed database, RISK_OUT the report
source flow/wbo_$::env(RISK_LEVEL)/setup.tcl

read_db $::env(RISK_DB)
read_sdc constraints/wbo_$::env(RISK_LEVEL).func.sdc
set_kit_rc
estimate_parasitics -placement

# endpoints by unit: the first part of the register's name, or the port
proc unit_of {pin} {
  if {[$pin is_top_level_port]} { return "ports" }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} { return $unit }
  return "other"
}

set out [open $::env(RISK_OUT) w]
puts $out [format "%-12s %-26s %9s %9s %8s  %s" clock "from > to" worst_ps near_50ps paths "worst path"]
foreach clock [all_clocks] {
  set group [get_name $clock]
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 200]
  array unset worst
  array unset count
  array unset near
  array unset example
  foreach end $ends {
    set pins [[$end path] pins]
    set start [get_property $end startpoint]
    set unit "[unit_of $start] > [unit_of [lindex $pins 0]]"
    set slack [sta::time_sta_ui [$end slack]]
    incr count($unit)
    if {$slack < 50.0} { incr near($unit) }
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
      set worst($unit) $slack
      set example($unit) "[get_full_name $start] -> [get_full_name [lindex $pins 0]]"
    }
  }
  foreach unit [lsort [array names worst]] {
    puts $out [format "%-12s %-26s %9.1f %9d %8d  %s" $group $unit $worst($unit) \
      [expr {[info exists near($unit)] ? $near($unit) : 0}] $count($unit) $example($unit)]
  }
}

# registers and macro clock pins by clock
puts $out ""
foreach clock [all_clocks] {
  set sinks [all_registers -clock $clock -clock_pins]
  puts $out [format "sinks %-12s %6d" [get_name $clock] [llength $sinks]]
}
close $out
puts "wrote $::env(RISK_OUT)"
