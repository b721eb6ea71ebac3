# the top synthesized with every module kept, for its cell count by module; the flow's netlist is flat
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

read_rtl -top $top $::env(SYNTH_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize
report_cell_usage > $out/cells_by_module.rpt
