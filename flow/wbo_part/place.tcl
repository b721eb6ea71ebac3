source flow/wbo_part/setup.tcl

read_db $build/floorplan/$design.odb
read_sdc constraints/wbo_part.func.sdc
set_kit_rc
set_kit_dont_use

# global placement
set density 0.68
global_placement -density $density
save_stage $build/place 1_global

# scan chains
scan_stitch [ports_by_bit {scan_in*}] [ports_by_bit {scan_out*}] {}
save_stage $build/place 2_scan

# port buffers
# sign-off wants a buffer at every port; scan_en is freed from case analysis for it, as for repair below
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

# timing-driven placement
# it starts from the places that the chains were stitched by, so the chains stay short
global_placement -timing_driven -skip_initial_place -density $density
save_stage $build/place 3_timing

# spare cells
# clusters on a grid over the core, with flops of clk_slc along the north edge, clk_trk in the middle and clk_link
# along the south edge, as the registers around each cluster stand
set core [[ord::get_db_block] getCoreArea]
set points [spare_grid [list [list [spare_microns [$core xMin]] [spare_microns [$core yMin]] \
  [spare_microns [$core xMax]] [spare_microns [$core yMax]]]]]
set dividers {u_clocks.u_trk_gate.u_icg u_clocks.u_slc_gate.u_icg}
set trk_net [[[db_inst u_clocks.u_trk_gate.u_icg] findITerm GCLK] getNet]
set slc_net [[[db_inst u_clocks.u_slc_gate.u_icg] findITerm GCLK] getNet]
set roots [dict create clk_link link [$trk_net getName] trk [$slc_net getName] slc]
set domain_nets [dict create link [db_net clk_link] trk $trk_net slc $slc_net]
spare_insert {} $points $roots $dividers $domain_nets 0.011
detailed_placement
spare_freeze
save_stage $build/place 3_spares

# repair
# repair leaves nets under case analysis alone, so scan_en is freed for it to get its buffer tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
save_stage $build/place 4_repair

# checks and report
check_constrained
check_supplies {VDD VSS}
estimate_parasitics -placement
report_clock_groups slow $build/place/timing.rpt
save_stage $build/place $design
write_verilog $build/place/$design.v
