source /opt/signoff/sdc.tcl

# The clk_link period of this mode in ps, written once here. Every figure below that follows from the period is
# derived from it: the divided clocks' periods and the setup uncertainty of 3% of each period.
set link_period 800

set trk_gate u_clocks.u_trk_gate.u_icg
set slc_gate u_clocks.u_slc_gate.u_icg

# clk_link
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# clk_trk is clk_link behind the phase gate that opens in phases 1 and 3, so it pulses on every second edge
create_generated_clock -name clk_trk -source [get_ports clk_link] -edges {1 2 5} [get_pins $trk_gate/GCLK]
set_clock_uncertainty -setup [expr {0.03 * 2 * $link_period}] [get_clocks clk_trk]
set_clock_uncertainty -hold 10 [get_clocks clk_trk]

# clk_slc is clk_link behind the phase gate that opens in phase 3 only, so it pulses on every fourth edge
create_generated_clock -name clk_slc -source [get_ports clk_link] -edges {1 2 9} [get_pins $slc_gate/GCLK]
set_clock_uncertainty -setup [expr {0.03 * 4 * $link_period}] [get_clocks clk_slc]
set_clock_uncertainty -hold 10 [get_clocks clk_slc]

# clk_slc_out forwards clk_slc to the slice, and the slice port is timed at this pin
create_generated_clock -name clk_slc_out -source [get_pins $slc_gate/GCLK] -master_clock clk_slc -divide_by 1 [get_ports clk_slc_out]
set_clock_uncertainty -setup [expr {0.03 * 4 * $link_period}] [get_clocks clk_slc_out]
set_clock_uncertainty -hold 10 [get_clocks clk_slc_out]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is low in functional operation, so each gate follows its phase enable alone
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# slice port, against the forwarded clock
set slice_inputs [get_ports {slc_valid slc_hdr[*] slc_line[*]}]
set_input_delay -clock clk_slc_out -max 1500 $slice_inputs
set_input_delay -clock clk_slc_out -min 0 $slice_inputs
set_output_delay -clock clk_slc_out -max 1500 [get_ports slc_ready]
set_output_delay -clock clk_slc_out -min 0 [get_ports slc_ready]

# top channels, reset, phase mark and scan ports
# the top registers that face these ports stand in the partition's column, within about 60 um of wire and one buffer (80 ps)
# in: their clock-to-output 55 + wire 80 + tree skew allowed between them and the partition's registers 100 = 235 ps
# out: wire 80 + SRAM setup 50 + SRAM clock up to 80 ps ahead of the partition's registers = 210 ps, rounded up to 235 ps
set outside [at_mean_arrival clk_link]
set south_inputs [get_ports {rst_n phase_mark req_ready dsend_ready dgnt rsp_* snp_* scan_in[*]}]
set south_outputs [get_ports {req_valid req_opcode[*] req_entry[*] req_addr[*] dsend_valid dsend_entry[*] dsend_uqid[*] dsend_bogus dsend_poison mem_* snpres_* err_rsp scan_out[*]}]
set_input_delay {*}$outside -max 235 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 235 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
