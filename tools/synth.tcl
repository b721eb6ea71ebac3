set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# slow corner, LVT with SLVT logic beside it
set nldm $kit/lib/NLDM
read_liberty [list \
  $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $nldm/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
read_lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
source $kit/setRC.tcl

# flops are held to DFFHQN, whose scan twin SDFH takes its place after the floorplan; the thin xp cells crowd
# the pins, as in the kit's own flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# sources, with the configuration's defines (NAME=VALUE each)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines $::env(SYNTH_RTL)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_results > $out/results.rpt
