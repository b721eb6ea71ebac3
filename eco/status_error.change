# STATUS[1] and ID revision 0x02, gate by gate on the spare cells; signals are qn:REGISTER (its output QN, the
# inverse of its value), d:REGISTER (the net on its D pin before the change), port:NAME (the net that the port's
# buffer drives) or a net of the change

# OR of ERROR's 27 sticky bits, registered in clk_link with the link reset
gate any_0 NAND3 {A qn:u_status.multi_hit_q B qn:u_status.bad_opcode_q C qn:u_status.unexpected_q}
gate any_1 NAND3 {A qn:u_status.unexpected_parts_q[0] B qn:u_status.unexpected_parts_q[1] C qn:u_status.unexpected_parts_q[2]}
gate any_2 NAND3 {A qn:u_status.unexpected_parts_q[3] B qn:u_status.unexpected_parts_q[4] C qn:u_status.unexpected_parts_q[5]}
gate any_3 NAND3 {A qn:u_status.unexpected_parts_q[6] B qn:u_status.unexpected_parts_q[7] C qn:u_status.multi_hit_parts_q[0]}
gate any_4 NAND3 {A qn:u_status.multi_hit_parts_q[1] B qn:u_status.multi_hit_parts_q[2] C qn:u_status.multi_hit_parts_q[3]}
gate any_5 NAND3 {A qn:u_status.multi_hit_parts_q[4] B qn:u_status.multi_hit_parts_q[5] C qn:u_status.multi_hit_parts_q[6]}
gate any_6 NAND3 {A qn:u_status.multi_hit_parts_q[7] B qn:u_rsp_in.go_err_parts_q[0] C qn:u_rsp_in.go_err_parts_q[1]}
gate any_7 NAND3 {A qn:u_rsp_in.go_err_parts_q[2] B qn:u_rsp_in.go_err_parts_q[3] C qn:u_rsp_in.go_err_parts_q[4]}
gate any_8 NAND3 {A qn:u_rsp_in.go_err_parts_q[5] B qn:u_rsp_in.go_err_parts_q[6] C qn:u_rsp_in.go_err_parts_q[7]}
gate none_0 NOR3 {A any_0 B any_1 C any_2}
gate none_1 NOR3 {A any_3 B any_4 C any_5}
gate none_2 NOR3 {A any_6 B any_7 C any_8}
gate any NAND3 {A none_0 B none_1 C none_2}
gate any_n INV {A any}
gate error_any_d NOR2 {A qn:u_reset.pipe_q B any_n}
flop error_any link u_status.error_any_q {D error_any_d}

# two-stage synchronizer into pclk
gate error_sync_d0 INV {A qn:error_any}
flop error_sync0 pclk u_apb.u_error_sync.stage[0] {D error_sync_d0}
gate error_sync_d1 INV {A qn:error_sync0}
flop error_sync1 pclk u_apb.u_error_sync.stage[1] {D error_sync_d1}

# STATUS[1] is the synchronized OR while STATUS[0] reads 0
gate status1 NOR2 {A qn:error_sync1 B qn:u_apb.u_link_rst_sync.stage[1]}
gate status1_n INV {A status1}

# a read of ID or STATUS in its setup cycle, out of reset: apb_paddr[11:4] and [2] low, apb_paddr[3] picks STATUS
gate local_0 NOR3 {A port:apb_penable B port:apb_pwrite C port:apb_paddr[2]}
gate local_1 NOR3 {A port:apb_paddr[4] B port:apb_paddr[5] C port:apb_paddr[6]}
gate local_2 NOR3 {A port:apb_paddr[7] B port:apb_paddr[8] C port:apb_paddr[9]}
gate local_3 NOR2 {A port:apb_paddr[10] B port:apb_paddr[11]}
gate read_n0 NAND3 {A local_0 B local_1 C local_2}
gate read_n1 NAND3 {A local_3 B port:apb_psel C port:presetn}
gate id_read NOR3 {A read_n0 B read_n1 C port:apb_paddr[3]}
gate status1_read NOR3 {A read_n0 B read_n1 C status1_n}

# prdata bit 0 loses the old ID bit, bit 1 takes the new ID bit and STATUS[1]
gate prdata0_old_n INV {A d:u_apb.prdata_q[0]}
gate prdata0_d NOR2 {A prdata0_old_n B id_read}
gate prdata1_n NOR3 {A d:u_apb.prdata_q[1] B id_read C status1_read}
gate prdata1_d INV {A prdata1_n}
rewire u_apb.prdata_q[0] D prdata0_d
rewire u_apb.prdata_q[1] D prdata1_d
