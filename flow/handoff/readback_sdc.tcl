set folder $::env(HANDOFF_FOLDER)
set design [file tail $folder]
set mode $::env(HANDOFF_MODE)
source flow/lib/kit.tcl
source flow/handoff/readback.tcl
readback_open $folder/readback/sdc_$mode.txt

# the netlist at both corners with their parasitics, then the resolved constraints without the sign-off helper
read_kit_liberty
foreach corner {slow fast} {
  foreach file $::env(HANDOFF_MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_verilog $folder/$design.v
link_design $design
foreach corner {slow fast} {
  read_spef -corner $corner $folder/${design}_$corner.spef
}
read_sdc $folder/$design.$mode.sdc
if {[llength [info commands ::clock_arrival::*]]} {
  readback_fail "$design.$mode.sdc reads the sign-off helper"
}
readback_note read "$design.$mode.sdc: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
dict for {clock pin} $reference_pins {
  if {$pin eq ""} {
    readback_note read "$design.$mode.sdc: $clock budgets against the clock edge (no register on it)"
  } elseif {[llength [get_pins -quiet $pin]] != 1} {
    readback_fail "$design.$mode.sdc: reference pin $pin of $clock is not one pin of the netlist"
  } else {
    readback_note read "$design.$mode.sdc: $clock budgets against $pin"
  }
}
readback_timing $folder/readback/sdc_$mode.paths
readback_close
