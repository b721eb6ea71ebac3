set folder $::env(HANDOFF_FOLDER)
set design [file tail $folder]
source flow/lib/kit.tcl
source flow/handoff/readback.tcl
readback_open $folder/readback/power.txt

# the netlist with supplies, linked to the cells' and macros' abstracts
read_kit_lef
foreach file $::env(HANDOFF_MACRO_LEFS) {
  read_lef $file
}
read_verilog $folder/$design.pwr.v
link_design $design

# every supply pin of every instance on a supply port of the design
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
set supplies {}
set open {}
set count 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr count
    set net [$term getNet]
    if {$net eq "NULL"} {
      lappend open [$inst getName]/[[$term getMTerm] getName]
    } else {
      dict incr supplies [$net getName]
    }
  }
}
readback_note read "$design.pwr.v: [llength [$block getInsts]] instances, $count supply pins on [dict keys $supplies]"
if {[llength $open]} {
  readback_fail "[llength $open] supply pins are open: [lrange $open 0 9]"
}
foreach net [dict keys $supplies] {
  if {$net ni $ports} {
    readback_fail "supply net $net is no port of $design"
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
dict for {name number} $macros {
  readback_note read "$design.pwr.v: $number instances of $name with their supply pins connected"
}
readback_close
