# The clk_link period of this mode in ps, written once here. Every figure below that follows from the period is
# derived from it: the divided clocks' periods, the setup uncertainty of 3% of each period, and the one-period
# maximum delays on the link reset and the pclk crossings.
set link_period 800

# clocks
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name pclk -period 10000 [get_ports pclk]

# each partition gates clk_link down to one pulse in four and drives it straight out as its slice clock
foreach slice {0 1 2 3 4 5 6 7} {
    create_generated_clock -name clk_slc$slice -source [get_ports clk_link] -edges {1 2 9} \
        [get_ports clk_slc$slice]
}

set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks clk_link]
set_clock_uncertainty -setup [expr {0.03 * 4 * $link_period}] [get_clocks clk_slc*]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held low in functional operation and selects the functional input of every scan mux
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only and gets twice the usual margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl

# cxl channels
set link_inputs [get_ports {
    h2d_rsp_valid h2d_rsp_opcode[*] h2d_rsp_rspdata[*] h2d_rsp_cqid[*]
    h2d_req_valid h2d_req_opcode[*] h2d_req_uqid[*] h2d_req_addr[*]
    d2h_req_crd d2h_data_crd d2h_rsp_crd
}]
set link_outputs [get_ports {
    d2h_req_valid d2h_req_opcode[*] d2h_req_cqid[*] d2h_req_addr[*]
    d2h_data_valid d2h_data_uqid[*] d2h_data_chunk d2h_data_bogus d2h_data_poison d2h_data_payload[*]
    d2h_rsp_valid d2h_rsp_opcode[*] d2h_rsp_uqid[*]
    h2d_rsp_crd h2d_req_crd
}]
set outside [at_mean_arrival clk_link]
set_input_delay {*}$outside -max 425 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 470 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan ports
# In this mode scan_en is low and every scan flop takes its functional input. The tester changes scan_in and
# strobes scan_out only while it shifts, in the shift mode at 100 MHz, and holds scan_in steady through the
# functional cycles of a capture, so neither port carries data at the clk_link rate in this mode. They keep a
# one-cycle check against clk_link with 100 ps outside each way, which the tester's steady levels meet by far: that
# bounds them, and keeps the hold check that the shift mode needs on the same wires. Releases up to 1.2 gave them
# 470 ps outside, the CXL output figure, a budget that the requirements do not set and that the tester does not use.
set link_scan_in {}
set link_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
    lappend link_scan_in [get_ports "scan_in\[$bit\]"]
    lappend link_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$outside -max 100 $link_scan_in
set_input_delay {*}$outside -min 0 $link_scan_in
set_output_delay {*}$outside -max 100 $link_scan_out
set_output_delay {*}$outside -min 0 $link_scan_out

# slice ports, against the forwarded clock at its pin
foreach slice {0 1 2 3 4 5 6 7} {
    set inputs [get_ports "slc${slice}_valid slc${slice}_hdr\[*\] slc${slice}_line\[*\]"]
    set_input_delay -clock clk_slc$slice -max 1500 $inputs
    set_input_delay -clock clk_slc$slice -min 0 $inputs
    set_output_delay -clock clk_slc$slice -max 1500 [get_ports slc${slice}_ready]
    set_output_delay -clock clk_slc$slice -min 0 [get_ports slc${slice}_ready]
}

# apb and the pclk scan chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[35]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[35]}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# The slice registers in a partition capture and launch only at clk_slc edges, every fourth clk_link edge.
# The partition's timing view presents them on clk_link, so the slice ports are given four clk_link cycles.
foreach slice {0 1 2 3 4 5 6 7} {
    set_multicycle_path -setup 4 -end -from [get_clocks clk_slc$slice] -to [get_clocks clk_link]
    set_multicycle_path -hold 3 -end -from [get_clocks clk_slc$slice] -to [get_clocks clk_link]
    set_multicycle_path -setup 4 -start -from [get_clocks clk_link] -to [get_clocks clk_slc$slice]
    set_multicycle_path -hold 3 -start -from [get_clocks clk_link] -to [get_clocks clk_slc$slice]
}

# link_rst_n is asynchronous at the pin and enters a two-stage synchronizer. Its wire to the first stage
# is bounded and has no hold check.
set_max_delay $link_period -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# pclk and clk_link are asynchronous, and every crossing passes a synchronizer or a request and acknowledge
# handshake. Its data is bounded to one clk_link period and has no hold check.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks pclk]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_link]
