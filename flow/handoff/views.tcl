set folder $::env(HANDOFF_FOLDER)
set design [file tail $folder]
set corner $::env(HANDOFF_CORNER)
set work $folder/work
source flow/lib/kit.tcl

# one corner in the session, so that each view gets its own corner's clock-to-output
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt [kit_vts] {
  foreach file [kit_liberty $vt $tag] {
    read_liberty $file
  }
}
foreach file $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $file
}
read_db $folder/$design.odb

# the views' constraints leave out the driving cell, which would be counted into every arc
set ::clock_tree_built 1
read_sdc $work/$design.views.sdc
set_kit_rc
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $work/${design}_$corner.router.spef
read_spef $work/${design}_$corner.router.spef

# timing model of this corner; abstract and netlists once
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef

  # cells with supply pins alone (taps, fillers) are left out of the timing netlist and kept in the one for LVS
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    set signal 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical $master
    }
  }
  puts "cells with supply pins alone: $physical"
  write_verilog -remove_cells $physical $folder/$design.v
  write_verilog -include_pwr_gnd $folder/$design.pwr.v
}
