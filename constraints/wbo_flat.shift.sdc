source /opt/signoff/sdc.tcl

# The functional clk_link period in ps, written once here. It bounds the link reset and the pclk crossings, which
# keep the bound of the functional mode in shift.
set link_period 800

# clk_link and pclk
create_clock -name clk_link -period 10000 [get_ports clk_link]
create_clock -name pclk -period 10000 [get_ports pclk]

# forwarded slice clocks
# scan_en holds every partition clock gate open, and each slice port then sees clk_link itself
foreach slice {0 1 2 3 4 5 6 7} {
    create_generated_clock -name clk_slc$slice -source [get_ports clk_link] -divide_by 1 \
        [get_ports clk_slc$slice]
}

set_propagated_clock [all_clocks]

# uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held high while the chains shift, which also holds every partition clock gate open.
# It is held at the flops' scan enables and not at the port, because OpenSTA passes no rising edge through a
# clock gate whose test enable is tied high and would leave every register behind the gates untimed. Left free,
# the gates pass clk_link as they do in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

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

# scan chains and every other clk_link port, half a shift cycle each way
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
for {set bit 0} {$bit < 35} {incr bit} {
    lappend link_inputs [get_ports "scan_in\[$bit\]"]
    lappend link_outputs [get_ports "scan_out\[$bit\]"]
}
set outside [at_top_mean_arrival clk_link]
set_input_delay {*}$outside -max 5000 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 5000 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# slice ports, against the forwarded clock at its pin
foreach slice {0 1 2 3 4 5 6 7} {
    set outside [list -clock clk_slc$slice]
    set inputs [get_ports "slc${slice}_valid slc${slice}_hdr\[*\] slc${slice}_line\[*\]"]
    set_input_delay {*}$outside -max 5000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 5000 [get_ports slc${slice}_ready]
    set_output_delay {*}$outside -min 0 [get_ports slc${slice}_ready]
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

# pclk and clk_link stay asynchronous in shift, and no chain mixes them. The crossings keep the bound of the
# functional mode and have no hold check.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks pclk]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_link]
