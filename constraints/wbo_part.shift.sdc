source /opt/signoff/sdc.tcl

# clk_link
create_clock -name clk_link -period 10000 [get_ports clk_link]
set_clock_uncertainty -setup 300 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# the open slice gate forwards clk_link itself to the slice port
create_generated_clock -name clk_slc_out -source [get_ports clk_link] -divide_by 1 [get_ports clk_slc_out]
set_clock_uncertainty -setup 300 [get_clocks clk_slc_out]
set_clock_uncertainty -hold 10 [get_clocks clk_slc_out]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en holds both clock gates open, so every flop shifts on clk_link and no divided clock exists
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# slice port, against the forwarded clock at its pin, since the slice launches and captures on it in shift too
set slice_inputs [get_ports {slc_valid slc_hdr[*] slc_line[*]}]
set_input_delay -clock clk_slc_out -max 3000 $slice_inputs
set_input_delay -clock clk_slc_out -min 0 $slice_inputs
set_output_delay -clock clk_slc_out -max 3000 [get_ports slc_ready]
set_output_delay -clock clk_slc_out -min 0 [get_ports slc_ready]

# every other port against clk_link, with the tester's share of 30% of the period outside
set outside [at_mean_arrival clk_link]
set data_inputs [get_ports {rst_n phase_mark req_ready dsend_ready dgnt rsp_* snp_* scan_in[*]}]
set data_outputs [get_ports {req_valid req_opcode[*] req_entry[*] req_addr[*] dsend_valid dsend_entry[*] dsend_uqid[*] dsend_bogus dsend_poison mem_* snpres_* err_rsp scan_out[*]}]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
