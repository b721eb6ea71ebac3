set folder $::env(HANDOFF_FOLDER)
set design [file tail $folder]
set corner $::env(HANDOFF_CORNER)
source flow/lib/kit.tcl
source flow/handoff/readback.tcl
readback_open $folder/readback/spef_$corner.txt

# the netlist with this corner's cells and macros, then its parasitics
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt [kit_vts] {
  foreach file [kit_liberty $vt $tag] {
    read_liberty $file
  }
}
foreach file $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $file
}
read_verilog $folder/$design.v
link_design $design
set nets [llength [get_nets -hierarchical *]]
readback_note read "$design.v: [llength [get_cells -hierarchical *]] instances, $nets nets, [llength [get_ports *]] ports"
read_spef $folder/${design}_$corner.spef
set sections 0
set channel [open $folder/${design}_$corner.spef]
while {[gets $channel line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr sections
  }
}
close $channel
readback_note read "${design}_$corner.spef: $sections nets with parasitics"

# every driver annotated, or listed here when its net reaches no input pin and no output port
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set listed {}
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found|:$} $name]} {
    if {$name ne ""} {
      readback_note figure "report_parasitic_annotation: $name"
    }
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter direction==input]] +
      [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
  }
  if {$loads} {
    lappend missing $name
  } else {
    lappend listed $name
  }
}
if {[llength $listed]} {
  readback_note unread "[llength $listed] drivers without parasitics and without a load: [lsort $listed]"
}
if {[llength $missing]} {
  readback_fail "[llength $missing] drivers with loads have no parasitics: [lrange [lsort $missing] 0 9]"
} else {
  readback_note read "${design}_$corner.spef: every driver with a load is annotated"
}
readback_close
