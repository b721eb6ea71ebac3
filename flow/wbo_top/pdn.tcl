source flow/wbo_top/setup.tcl

read_db $build/floorplan.odb
read_sdc constraints/wbo_top.func.sdc

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band and channel: rails with M5 and M6 straps; whole die: M7 straps, which are the top's supply pins
# Nine M7 pairs to a partition pitch, so that every partition meets the same straps.
set block [ord::get_db_block]
set first [[db_inst u_part0] getLocation]
set second [[db_inst u_part1] getLocation]
set m7_pitch [expr {[ord::dbu_to_microns [expr {[lindex $second 0] - [lindex $first 0]}]] / 9}]
set m7_offset [expr {[ord::dbu_to_microns [lindex $first 0]] + 1.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 arrays stand 34 nm apart, and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM supply pins run on M4 across the macro
define_pdn_grid -name ram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

# partition supply pins on M6, reached from the M7 straps alone
define_pdn_grid -name partition -macro -cells wbo_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build pdn
