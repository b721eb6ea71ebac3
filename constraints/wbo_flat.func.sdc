source /opt/signoff/sdc.tcl

# The clk_link period of this mode in ps, written once here. Every figure below that follows from the period is
# derived from it: the divided clocks' periods, the setup uncertainty of 3% of each period, and the one-period
# maximum delays on the link reset and the pclk crossings.
set link_period 800

# clk_link and pclk
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name pclk -period 10000 [get_ports pclk]

# divided clocks, one clock over the eight partitions' gates
# clk_trk is clk_link behind the phase gate that opens in phases 1 and 3, so it pulses on every second edge
set trk_gates [get_pins {u_part*/u_clocks.u_trk_gate.u_icg/GCLK}]
create_generated_clock -name clk_trk -source [get_ports clk_link] -edges {1 2 5} $trk_gates

# clk_slc is clk_link behind the phase gate that opens in phase 3 only, so it pulses on every fourth edge
set slc_gates [get_pins {u_part*/u_clocks.u_slc_gate.u_icg/GCLK}]
create_generated_clock -name clk_slc -source [get_ports clk_link] -edges {1 2 9} $slc_gates

# forwarded slice clocks
foreach slice {0 1 2 3 4 5 6 7} {
    create_generated_clock -name clk_slc$slice -source [get_pins u_part$slice/u_clocks.u_slc_gate.u_icg/GCLK] \
        -master_clock clk_slc -divide_by 1 [get_ports clk_slc$slice]
}

set_propagated_clock [all_clocks]

# uncertainty
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks clk_link]
set_clock_uncertainty -setup [expr {0.03 * 2 * $link_period}] [get_clocks clk_trk]
set_clock_uncertainty -setup [expr {0.03 * 4 * $link_period}] [get_clocks {clk_slc clk_slc?}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is low in functional operation, so each gate follows its phase enable alone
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

# port budgets count from the top's own port registers, as at the top level, and not from the partition leaves
proc at_top_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [lindex [dict values $means] 0]
    set best {}
    dict for {pin corners} $pins {
        set label [get_full_name $pin]
        if {[string first / [get_full_name [$pin instance]]] >= 0} continue
        set off [expr {abs([lindex [dict values $corners] 0] - $mean)}]
        lappend best [list $off $label $pin]
    }
    set top [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0]
    return [list -clock $name -reference_pin [lindex $top 2]]
}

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
set outside [at_top_mean_arrival clk_link]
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
# the slice registers are seen on clk_slc here, so the four-cycle allowance of the top's constraints is not needed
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
set outside [at_top_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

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
