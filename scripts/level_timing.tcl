set level $::env(LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
source $::env(FLAT_INPUTS)

source flow/lib/kit.tcl
source scripts/exception_cover.tcl
suppress_msg 1212 1010

# cells at one corner, the SRAM's typical view and, at the top, the partition's view of the same corner
set tag [dict get {slow SS fast FF} $corner]
foreach vt [kit_vts] {
  foreach file [kit_liberty $vt $tag] {
    read_liberty $file
  }
}
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
if {$level eq "wbo_top"} {
  read_liberty $::env(PART_VIEWS)/wbo_part_$corner.lib
}

read_verilog [dict get $flat_inputs $level netlist]
link_design $level
read_spef [dict get $flat_inputs $level $corner]

set ::clock_tree_built 1
exception_cover::install
read_sdc constraints/$level.$mode.sdc
set exceptions [exception_cover::cover]
exception_cover::apply

# worst slack of every clock's group, for reference beside the exceptions
set groups {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fields {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "null"}]
    lappend fields $check $worst
  }
  lappend groups $name [json::write object {*}$fields]
}

set record [open $out/level.json w]
puts $record [json::write object level [json::write string $level] mode [json::write string $mode] \
  corner [json::write string $corner] sdc [json::write string constraints/$level.$mode.sdc] \
  groups [json::write object {*}$groups] exceptions $exceptions]
close $record

# the speed-grade record's near-failing paths and port-register windows, when asked for
if {[info exists ::env(NEAR_SLACK_PS)]} {
  source scripts/near_paths.tcl
}
