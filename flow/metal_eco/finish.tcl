source flow/lib/db.tcl

set design wbo_top
set out $::env(ECO_OUT)

# technology and cell libraries from the start database, layout from the spliced DEF
read_db $::env(ECO_START)
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $out/spliced.def

# checks
set file [open $out/changed.txt]
set changed [regexp -all -inline {\S+} [read $file]]
close $file
set open {}
foreach name $changed {
  set net [db_net $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "changed nets without wiring: $open"
}
file mkdir $out/final
set antenna [check_antennas -report_file $out/final/antenna.rpt]
if {$antenna} {
  error "$antenna nets break the antenna rules, see $out/final/antenna.rpt"
}

# design rules on the whole layout, with every net an ordinary one again
drt::check_drc -output_file [file normalize $out/final/check_drc.rpt]
set file [open $out/final/check_drc.rpt]
set report [read $file]
close $file
if {[string trim $report] ne ""} {
  error "[regexp -all -line {^\s*violation type:} $report] design rule violations, see $out/final/check_drc.rpt"
}

# views
file copy -force $out/drc.rpt $out/final/drc.rpt
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL} $out/final/$design.v
