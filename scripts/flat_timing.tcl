set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
source $::env(FLAT_INPUTS)

source flow/lib/kit.tcl
source scripts/exception_cover.tcl
source scripts/pair_skew.tcl
suppress_msg 1212 1010

# cells at one corner, and the SRAM's typical view, derated in the constraints
set tag [dict get {slow SS fast FF} $corner]
foreach vt [kit_vts] {
  foreach file [kit_liberty $vt $tag] {
    read_liberty $file
  }
}
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib

# both levels' netlists, the partitions as their own netlist
read_verilog [dict get $flat_inputs wbo_part netlist]
read_verilog [dict get $flat_inputs wbo_top netlist]
link_design wbo_top

# parasitics, the top's own and each partition's under its instance
read_spef [dict get $flat_inputs wbo_top $corner]
foreach part {0 1 2 3 4 5 6 7} {
  read_spef -path u_part$part [dict get $flat_inputs wbo_part $corner]
}

# every driver with a load must be annotated; dangling outputs and unread inputs have no wire
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter direction==input]]} continue
  lappend missing $name
}
if {[llength $missing]} {
  error "[llength $missing] drivers have no parasitics: [lrange $missing 0 9]"
}

# a copy of the constraints can stand in for the committed ones
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/wbo_flat.$mode.sdc"}]
set ::clock_tree_built 1
exception_cover::install
read_sdc $sdc
set exceptions [exception_cover::cover]
exception_cover::apply

set clocks [lmap clock [all_clocks] { get_name $clock }]
set record [open $out/flat.json w]
puts $record "\{\"corner\": \"$corner\", \"mode\": \"$mode\","
flush $record

# worst slack, total negative slack, failing and all endpoints of a list of path ends, in ps
proc summary {ends} {
  set tns 0.0
  set failing 0
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} { set worst null }
  format {{"wns": %s, "tns": %.1f, "failing": %d, "endpoints": %d}} $worst $tns $failing [llength $ends]
}

# path groups, one for each clock, and all endpoints together, which also holds the path delay and clock gating
# checks
set many 10000000
set groups {}
foreach group [concat $clocks all] {
  set fields {}
  foreach {check delay} {setup max hold min} {
    set only [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set ends [find_timing_paths {*}$only -path_delay $delay -group_path_count $many -endpoint_path_count 1 -sort_by_slack]
    lappend fields "\"$check\": [summary $ends]"
  }
  lappend groups "\"$group\": {[join $fields {, }]}"
}
puts $record "\"groups\": {[join $groups ",\n  "]},"
flush $record

# insertion from the clk_link pin to the rising clock pin of every register, early and late
set domains [lmap clock {clk_link clk_trk clk_slc} { if {$clock in $clocks} { set clock } else continue }]
proc latency {pin clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { lappend times [sta::time_sta_ui $time] }
    }
  }
  return $times
}
set insertion {}
foreach clock $domains {
  set early ""
  set late ""
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set times [latency $pin $clock]
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$early eq "" || $low < $early} { set early $low }
    if {$late eq "" || $high > $late} { set late $high }
    incr count
  }
  lappend insertion [format {"%s": {"min": %.1f, "max": %.1f, "registers": %d}} $clock $early $late $count]
}
puts $record "\"insertion\": {[join $insertion {, }]},"
flush $record

# every ordered pair of clocks, with the forwarded slice clocks taken together as clk_slcN
set sets {}
foreach clock $clocks {
  dict lappend sets [regsub {^clk_slc[0-9]+$} $clock clk_slcN] $clock
}
set pairs {}
foreach from [dict keys $sets] {
  foreach to [dict keys $sets] {
    set fields {}
    set launch [get_clocks [dict get $sets $from]]
    set capture [get_clocks [dict get $sets $to]]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count $many \
        -endpoint_path_count 1 -sort_by_slack]
      lappend fields "\"$check\": [summary $ends]"
      if {[llength $ends]} {
        report_checks -from $launch -to $capture -path_delay $delay -group_path_count 1 -fields {slew cap fanout} \
          -digits 1 >> $out/pairs.rpt
      }
    }
    lappend pairs "\"$from>$to\": {[join $fields {, }]}"
  }
}
puts $record "\"pairs\": {[join $pairs ",\n  "]},"
flush $record

# skew over every pair of registers that exchange data, each pair's worst read again off the timer's paths
lassign [pair_skew] registers skew_domains skews order_errors
set fields {}
dict for {domain figures} $skew_domains {
  lassign $figures clock count low high early late
  lappend fields $domain [json::write object clock [json::write string $clock] registers $count \
    min [format %.1f $low] max [format %.1f $high] spread [format %.1f [expr {$high - $low}]] \
    early [format %.1f $early] late [format %.1f $late]]
}
set domains_json [json::write object {*}$fields]
set fields {}
dict for {pair figures} $skews {
  lassign $figures count most least skew launch capture data
  lappend fields $pair [json::write object endpoints $count skew [format %.1f $skew] most [format %.1f $most] \
    least [format %.1f $least] launch [json::write string $launch] capture [json::write string $capture] \
    data [json::write string $data] path_skew [path_skew $launch $capture $data]]
}
puts $record "\"skew\": [json::write object registers $registers order_errors $order_errors \
  domains $domains_json pairs [json::write object {*}$fields]],"
flush $record

puts $record "\"exceptions\": $exceptions\}"
flush $record
close $record

# worst paths of each group in full
foreach group $clocks {
  report_checks -path_group $group -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/setup.rpt
  report_checks -path_group $group -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/hold.rpt
}
report_clock_skew -setup -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt

# the speed-grade record's near-failing paths and port-register windows, when asked for
if {[info exists ::env(NEAR_SLACK_PS)]} {
  source scripts/near_paths.tcl
}
