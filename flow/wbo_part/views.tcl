set design wbo_part
set build $::env(PART_BUILD)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
source flow/lib/kit.tcl
source flow/lib/db.tcl

# one corner in the session, so that each view gets its own corner's clock-to-output
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt [kit_vts] {
  foreach file [kit_liberty $vt $tag] {
    read_liberty $file
  }
}
read_db $stage

# a placed database has clk_link on every register, a built tree on a root buffer alone; the views' constraints
# leave out the driving cell, which would be counted into every arc
set block [ord::get_db_block]
set tree [expr {[llength [[[db_bterm clk_link] getNet] getITerms]] < 4}]
set routed [$block designIsRouted]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $build/views/$design.sdc
set_kit_rc
if {$routed} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/views/${design}_$corner.spef
  read_spef $build/views/${design}_$corner.spef
  file delete $build/views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
