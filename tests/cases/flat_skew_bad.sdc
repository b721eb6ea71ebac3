# partition 3's clock buffers are twice as slow as extracted, which delays its registers by about their tree delay
set_timing_derate -cell_delay -early 2.0 [get_cells {u_part3/clkbuf_*}]
set_timing_derate -cell_delay -late 2.0 [get_cells {u_part3/clkbuf_*}]
