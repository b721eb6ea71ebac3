module wbo_top
  import wbo_pkg::*;
(
  input  logic                clk_link,
  input  logic                link_rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                scan_en,
  input  logic [35:0]         scan_in,
  output logic [35:0]         scan_out,

  // slice ports, north edge
  output logic                clk_slc0,
  input  logic                slc0_valid,
  output logic                slc0_ready,
  input  logic [HDR_W-1:0]    slc0_hdr,
  input  logic [LINE_W-1:0]   slc0_line,
  output logic                clk_slc1,
  input  logic                slc1_valid,
  output logic                slc1_ready,
  input  logic [HDR_W-1:0]    slc1_hdr,
  input  logic [LINE_W-1:0]   slc1_line,
  output logic                clk_slc2,
  input  logic                slc2_valid,
  output logic                slc2_ready,
  input  logic [HDR_W-1:0]    slc2_hdr,
  input  logic [LINE_W-1:0]   slc2_line,
  output logic                clk_slc3,
  input  logic                slc3_valid,
  output logic                slc3_ready,
  input  logic [HDR_W-1:0]    slc3_hdr,
  input  logic [LINE_W-1:0]   slc3_line,
  output logic                clk_slc4,
  input  logic                slc4_valid,
  output logic                slc4_ready,
  input  logic [HDR_W-1:0]    slc4_hdr,
  input  logic [LINE_W-1:0]   slc4_line,
  output logic                clk_slc5,
  input  logic                slc5_valid,
  output logic                slc5_ready,
  input  logic [HDR_W-1:0]    slc5_hdr,
  input  logic [LINE_W-1:0]   slc5_line,
  output logic                clk_slc6,
  input  logic                slc6_valid,
  output logic                slc6_ready,
  input  logic [HDR_W-1:0]    slc6_hdr,
  input  logic [LINE_W-1:0]   slc6_line,
  output logic                clk_slc7,
  input  logic                slc7_valid,
  output logic                slc7_ready,
  input  logic [HDR_W-1:0]    slc7_hdr,
  input  logic [LINE_W-1:0]   slc7_line,

  // D2H request
  output logic                d2h_req_valid,
  output logic [4:0]          d2h_req_opcode,
  output logic [CQID_W-1:0]   d2h_req_cqid,
  output logic [ADDR_W-1:0]   d2h_req_addr,
  input  logic                d2h_req_crd,

  // D2H data
  output logic                d2h_data_valid,
  output logic [UQID_W-1:0]   d2h_data_uqid,
  output logic                d2h_data_chunk,
  output logic                d2h_data_bogus,
  output logic                d2h_data_poison,
  output logic [HALF_W-1:0]   d2h_data_payload,
  input  logic                d2h_data_crd,

  // D2H response
  output logic                d2h_rsp_valid,
  output logic [4:0]          d2h_rsp_opcode,
  output logic [UQID_W-1:0]   d2h_rsp_uqid,
  input  logic                d2h_rsp_crd,

  // H2D response
  input  logic                h2d_rsp_valid,
  input  logic [3:0]          h2d_rsp_opcode,
  input  logic [UQID_W-1:0]   h2d_rsp_rspdata,
  input  logic [CQID_W-1:0]   h2d_rsp_cqid,
  output logic                h2d_rsp_crd,

  // H2D request (snoop)
  input  logic                h2d_req_valid,
  input  logic [2:0]          h2d_req_opcode,
  input  logic [UQID_W-1:0]   h2d_req_uqid,
  input  logic [ADDR_W-1:0]   h2d_req_addr,
  output logic                h2d_req_crd,

  // APB
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr
);

  logic                link_domain_rst_n;
  logic [PARTS-1:0]    part_rst_n;
  logic                port_open;
  logic                crd_open;
  logic [1:0]          phase_ref;
  logic [PARTS-1:0]    phase_mark;
  logic [PARTS-1:0]    req_enable_pclk;
  logic [PARTS-1:0]    req_enable;
  logic [PARTS-1:0]    go_err_parts;
  logic [PARTS-1:0]    req_allowed;

  logic [PARTS-1:0]    req_valid;
  logic [PARTS-1:0]    req_ready;
  logic [4:0]          req_opcode [PARTS];
  logic [ENTRY_W-1:0]  req_entry [PARTS];
  logic [ADDR_W-1:0]   req_addr [PARTS];

  logic [PARTS-1:0]    dsend_valid;
  logic [PARTS-1:0]    dsend_ready;
  logic [ENTRY_W-1:0]  dsend_entry [PARTS];
  logic [UQID_W-1:0]   dsend_uqid [PARTS];
  logic [PARTS-1:0]    dsend_bogus;
  logic [PARTS-1:0]    dsend_poison;
  logic [PARTS-1:0]    dgnt;

  logic [PARTS-1:0]    mem_ce;
  logic [PARTS-1:0]    mem_we;
  logic [5:0]          mem_addr [PARTS];
  logic [HALF_W-1:0]   mem_wdata [PARTS];
  logic [HALF_W-1:0]   ram_rdata [PARTS];

  logic [PARTS-1:0]    rsp_valid;
  logic [3:0]          rsp_opcode;
  logic [ENTRY_W-1:0]  rsp_entry;
  logic [UQID_W-1:0]   rsp_rspdata;
  logic                rsp_bad_opcode;

  logic                snp_valid;
  logic [2:0]          snp_opcode;
  logic [UQID_W-1:0]   snp_uqid;
  logic [ADDR_W-1:0]   snp_addr;
  logic [PARTS-1:0]    snpres_valid;
  logic [PARTS-1:0]    snpres_hit;
  logic [PARTS-1:0]    snpres_fwd;
  logic                snoop_received;
  logic                snp_bad_opcode;
  logic                multi_hit;
  logic [PARTS-1:0]    multi_hit_parts;

  logic [PARTS-1:0]    err_rsp;
  logic [SCAN_PART-1:0] part_scan_out [PARTS];
  logic [7:0]          req_credits;
  logic [7:0]          data_credits;
  logic [7:0]          rsp_credits;
  logic                read_req;
  logic [2:0]          read_sel;
  logic                read_ack;
  logic [31:0]         read_data;
  logic                error_any;
  logic                unused_inputs;

  // resets and phase
  wbo_top_reset u_reset (
    .clk_link   (clk_link),
    .link_rst_n (link_rst_n),
    .rst_n      (link_domain_rst_n),
    .part_rst_n (part_rst_n),
    .port_open  (port_open),
    .crd_open   (crd_open)
  );

  wbo_top_phase u_phase (
    .clk_link   (clk_link),
    .phase_ref  (phase_ref),
    .phase_mark (phase_mark)
  );

  // partitions and their srams
  wbo_part u_part0 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[0]),
    .phase_mark   (phase_mark[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (part_scan_out[0]),
    .clk_slc_out  (clk_slc0),
    .slc_valid    (slc0_valid),
    .slc_ready    (slc0_ready),
    .slc_hdr      (slc0_hdr),
    .slc_line     (slc0_line),
    .req_valid    (req_valid[0]),
    .req_ready    (req_ready[0]),
    .req_opcode   (req_opcode[0]),
    .req_entry    (req_entry[0]),
    .req_addr     (req_addr[0]),
    .dsend_valid  (dsend_valid[0]),
    .dsend_ready  (dsend_ready[0]),
    .dsend_entry  (dsend_entry[0]),
    .dsend_uqid   (dsend_uqid[0]),
    .dsend_bogus  (dsend_bogus[0]),
    .dsend_poison (dsend_poison[0]),
    .dgnt         (dgnt[0]),
    .mem_ce       (mem_ce[0]),
    .mem_we       (mem_we[0]),
    .mem_addr     (mem_addr[0]),
    .mem_wdata    (mem_wdata[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[0]),
    .snpres_hit   (snpres_hit[0]),
    .snpres_fwd   (snpres_fwd[0]),
    .err_rsp      (err_rsp[0])
  );

  wbo_line_ram u_ram0 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[0]),
    .we      (mem_we[0]),
    .addr    (mem_addr[0]),
    .wdata   (mem_wdata[0]),
    .rdata   (ram_rdata[0])
  );

  wbo_part u_part1 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[1]),
    .phase_mark   (phase_mark[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (part_scan_out[1]),
    .clk_slc_out  (clk_slc1),
    .slc_valid    (slc1_valid),
    .slc_ready    (slc1_ready),
    .slc_hdr      (slc1_hdr),
    .slc_line     (slc1_line),
    .req_valid    (req_valid[1]),
    .req_ready    (req_ready[1]),
    .req_opcode   (req_opcode[1]),
    .req_entry    (req_entry[1]),
    .req_addr     (req_addr[1]),
    .dsend_valid  (dsend_valid[1]),
    .dsend_ready  (dsend_ready[1]),
    .dsend_entry  (dsend_entry[1]),
    .dsend_uqid   (dsend_uqid[1]),
    .dsend_bogus  (dsend_bogus[1]),
    .dsend_poison (dsend_poison[1]),
    .dgnt         (dgnt[1]),
    .mem_ce       (mem_ce[1]),
    .mem_we       (mem_we[1]),
    .mem_addr     (mem_addr[1]),
    .mem_wdata    (mem_wdata[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[1]),
    .snpres_hit   (snpres_hit[1]),
    .snpres_fwd   (snpres_fwd[1]),
    .err_rsp      (err_rsp[1])
  );

  wbo_line_ram u_ram1 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[1]),
    .we      (mem_we[1]),
    .addr    (mem_addr[1]),
    .wdata   (mem_wdata[1]),
    .rdata   (ram_rdata[1])
  );

  wbo_part u_part2 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[2]),
    .phase_mark   (phase_mark[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (part_scan_out[2]),
    .clk_slc_out  (clk_slc2),
    .slc_valid    (slc2_valid),
    .slc_ready    (slc2_ready),
    .slc_hdr      (slc2_hdr),
    .slc_line     (slc2_line),
    .req_valid    (req_valid[2]),
    .req_ready    (req_ready[2]),
    .req_opcode   (req_opcode[2]),
    .req_entry    (req_entry[2]),
    .req_addr     (req_addr[2]),
    .dsend_valid  (dsend_valid[2]),
    .dsend_ready  (dsend_ready[2]),
    .dsend_entry  (dsend_entry[2]),
    .dsend_uqid   (dsend_uqid[2]),
    .dsend_bogus  (dsend_bogus[2]),
    .dsend_poison (dsend_poison[2]),
    .dgnt         (dgnt[2]),
    .mem_ce       (mem_ce[2]),
    .mem_we       (mem_we[2]),
    .mem_addr     (mem_addr[2]),
    .mem_wdata    (mem_wdata[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[2]),
    .snpres_hit   (snpres_hit[2]),
    .snpres_fwd   (snpres_fwd[2]),
    .err_rsp      (err_rsp[2])
  );

  wbo_line_ram u_ram2 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[2]),
    .we      (mem_we[2]),
    .addr    (mem_addr[2]),
    .wdata   (mem_wdata[2]),
    .rdata   (ram_rdata[2])
  );

  wbo_part u_part3 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[3]),
    .phase_mark   (phase_mark[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (part_scan_out[3]),
    .clk_slc_out  (clk_slc3),
    .slc_valid    (slc3_valid),
    .slc_ready    (slc3_ready),
    .slc_hdr      (slc3_hdr),
    .slc_line     (slc3_line),
    .req_valid    (req_valid[3]),
    .req_ready    (req_ready[3]),
    .req_opcode   (req_opcode[3]),
    .req_entry    (req_entry[3]),
    .req_addr     (req_addr[3]),
    .dsend_valid  (dsend_valid[3]),
    .dsend_ready  (dsend_ready[3]),
    .dsend_entry  (dsend_entry[3]),
    .dsend_uqid   (dsend_uqid[3]),
    .dsend_bogus  (dsend_bogus[3]),
    .dsend_poison (dsend_poison[3]),
    .dgnt         (dgnt[3]),
    .mem_ce       (mem_ce[3]),
    .mem_we       (mem_we[3]),
    .mem_addr     (mem_addr[3]),
    .mem_wdata    (mem_wdata[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[3]),
    .snpres_hit   (snpres_hit[3]),
    .snpres_fwd   (snpres_fwd[3]),
    .err_rsp      (err_rsp[3])
  );

  wbo_line_ram u_ram3 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[3]),
    .we      (mem_we[3]),
    .addr    (mem_addr[3]),
    .wdata   (mem_wdata[3]),
    .rdata   (ram_rdata[3])
  );

  wbo_part u_part4 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[4]),
    .phase_mark   (phase_mark[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (part_scan_out[4]),
    .clk_slc_out  (clk_slc4),
    .slc_valid    (slc4_valid),
    .slc_ready    (slc4_ready),
    .slc_hdr      (slc4_hdr),
    .slc_line     (slc4_line),
    .req_valid    (req_valid[4]),
    .req_ready    (req_ready[4]),
    .req_opcode   (req_opcode[4]),
    .req_entry    (req_entry[4]),
    .req_addr     (req_addr[4]),
    .dsend_valid  (dsend_valid[4]),
    .dsend_ready  (dsend_ready[4]),
    .dsend_entry  (dsend_entry[4]),
    .dsend_uqid   (dsend_uqid[4]),
    .dsend_bogus  (dsend_bogus[4]),
    .dsend_poison (dsend_poison[4]),
    .dgnt         (dgnt[4]),
    .mem_ce       (mem_ce[4]),
    .mem_we       (mem_we[4]),
    .mem_addr     (mem_addr[4]),
    .mem_wdata    (mem_wdata[4]),
    .rsp_valid    (rsp_valid[4]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[4]),
    .snpres_hit   (snpres_hit[4]),
    .snpres_fwd   (snpres_fwd[4]),
    .err_rsp      (err_rsp[4])
  );

  wbo_line_ram u_ram4 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[4]),
    .we      (mem_we[4]),
    .addr    (mem_addr[4]),
    .wdata   (mem_wdata[4]),
    .rdata   (ram_rdata[4])
  );

  wbo_part u_part5 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[5]),
    .phase_mark   (phase_mark[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (part_scan_out[5]),
    .clk_slc_out  (clk_slc5),
    .slc_valid    (slc5_valid),
    .slc_ready    (slc5_ready),
    .slc_hdr      (slc5_hdr),
    .slc_line     (slc5_line),
    .req_valid    (req_valid[5]),
    .req_ready    (req_ready[5]),
    .req_opcode   (req_opcode[5]),
    .req_entry    (req_entry[5]),
    .req_addr     (req_addr[5]),
    .dsend_valid  (dsend_valid[5]),
    .dsend_ready  (dsend_ready[5]),
    .dsend_entry  (dsend_entry[5]),
    .dsend_uqid   (dsend_uqid[5]),
    .dsend_bogus  (dsend_bogus[5]),
    .dsend_poison (dsend_poison[5]),
    .dgnt         (dgnt[5]),
    .mem_ce       (mem_ce[5]),
    .mem_we       (mem_we[5]),
    .mem_addr     (mem_addr[5]),
    .mem_wdata    (mem_wdata[5]),
    .rsp_valid    (rsp_valid[5]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[5]),
    .snpres_hit   (snpres_hit[5]),
    .snpres_fwd   (snpres_fwd[5]),
    .err_rsp      (err_rsp[5])
  );

  wbo_line_ram u_ram5 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[5]),
    .we      (mem_we[5]),
    .addr    (mem_addr[5]),
    .wdata   (mem_wdata[5]),
    .rdata   (ram_rdata[5])
  );

  wbo_part u_part6 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[6]),
    .phase_mark   (phase_mark[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (part_scan_out[6]),
    .clk_slc_out  (clk_slc6),
    .slc_valid    (slc6_valid),
    .slc_ready    (slc6_ready),
    .slc_hdr      (slc6_hdr),
    .slc_line     (slc6_line),
    .req_valid    (req_valid[6]),
    .req_ready    (req_ready[6]),
    .req_opcode   (req_opcode[6]),
    .req_entry    (req_entry[6]),
    .req_addr     (req_addr[6]),
    .dsend_valid  (dsend_valid[6]),
    .dsend_ready  (dsend_ready[6]),
    .dsend_entry  (dsend_entry[6]),
    .dsend_uqid   (dsend_uqid[6]),
    .dsend_bogus  (dsend_bogus[6]),
    .dsend_poison (dsend_poison[6]),
    .dgnt         (dgnt[6]),
    .mem_ce       (mem_ce[6]),
    .mem_we       (mem_we[6]),
    .mem_addr     (mem_addr[6]),
    .mem_wdata    (mem_wdata[6]),
    .rsp_valid    (rsp_valid[6]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[6]),
    .snpres_hit   (snpres_hit[6]),
    .snpres_fwd   (snpres_fwd[6]),
    .err_rsp      (err_rsp[6])
  );

  wbo_line_ram u_ram6 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[6]),
    .we      (mem_we[6]),
    .addr    (mem_addr[6]),
    .wdata   (mem_wdata[6]),
    .rdata   (ram_rdata[6])
  );

  wbo_part u_part7 (
    .clk_link     (clk_link),
    .rst_n        (part_rst_n[7]),
    .phase_mark   (phase_mark[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (part_scan_out[7]),
    .clk_slc_out  (clk_slc7),
    .slc_valid    (slc7_valid),
    .slc_ready    (slc7_ready),
    .slc_hdr      (slc7_hdr),
    .slc_line     (slc7_line),
    .req_valid    (req_valid[7]),
    .req_ready    (req_ready[7]),
    .req_opcode   (req_opcode[7]),
    .req_entry    (req_entry[7]),
    .req_addr     (req_addr[7]),
    .dsend_valid  (dsend_valid[7]),
    .dsend_ready  (dsend_ready[7]),
    .dsend_entry  (dsend_entry[7]),
    .dsend_uqid   (dsend_uqid[7]),
    .dsend_bogus  (dsend_bogus[7]),
    .dsend_poison (dsend_poison[7]),
    .dgnt         (dgnt[7]),
    .mem_ce       (mem_ce[7]),
    .mem_we       (mem_we[7]),
    .mem_addr     (mem_addr[7]),
    .mem_wdata    (mem_wdata[7]),
    .rsp_valid    (rsp_valid[7]),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid[7]),
    .snpres_hit   (snpres_hit[7]),
    .snpres_fwd   (snpres_fwd[7]),
    .err_rsp      (err_rsp[7])
  );

  wbo_line_ram u_ram7 (
    .clk     (clk_link),
    .scan_en (scan_en),
    .ce      (mem_ce[7]),
    .we      (mem_we[7]),
    .addr    (mem_addr[7]),
    .wdata   (mem_wdata[7]),
    .rdata   (ram_rdata[7])
  );

  // d2h request
  wbo_top_req_arb u_req_arb (
    .clk_link       (clk_link),
    .rst_n          (link_domain_rst_n),
    .port_open      (port_open),
    .scan_en        (scan_en),
    .req_enable     (req_allowed),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_opcode     (req_opcode),
    .req_entry      (req_entry),
    .req_addr       (req_addr),
    .d2h_req_valid  (d2h_req_valid),
    .d2h_req_opcode (d2h_req_opcode),
    .d2h_req_cqid   (d2h_req_cqid),
    .d2h_req_addr   (d2h_req_addr),
    .d2h_req_crd    (d2h_req_crd),
    .req_credits    (req_credits)
  );

  // d2h data
  wbo_top_data_arb u_data_arb (
    .clk_link         (clk_link),
    .rst_n            (link_domain_rst_n),
    .port_open        (port_open),
    .scan_en          (scan_en),
    .dsend_valid      (dsend_valid),
    .dsend_ready      (dsend_ready),
    .dsend_uqid       (dsend_uqid),
    .dsend_bogus      (dsend_bogus),
    .dsend_poison     (dsend_poison),
    .dgnt             (dgnt),
    .rd_data          (ram_rdata),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_uqid    (d2h_data_uqid),
    .d2h_data_chunk   (d2h_data_chunk),
    .d2h_data_bogus   (d2h_data_bogus),
    .d2h_data_poison  (d2h_data_poison),
    .d2h_data_payload (d2h_data_payload),
    .d2h_data_crd     (d2h_data_crd),
    .data_credits     (data_credits)
  );

  // h2d responses
  wbo_top_rsp_in u_rsp_in (
    .clk_link        (clk_link),
    .rst_n           (link_domain_rst_n),
    .crd_open        (crd_open),
    .h2d_rsp_valid   (h2d_rsp_valid),
    .h2d_rsp_opcode  (h2d_rsp_opcode),
    .h2d_rsp_rspdata (h2d_rsp_rspdata),
    .h2d_rsp_cqid    (h2d_rsp_cqid),
    .h2d_rsp_crd     (h2d_rsp_crd),
    .rsp_valid       (rsp_valid),
    .rsp_opcode      (rsp_opcode),
    .rsp_entry       (rsp_entry),
    .rsp_rspdata     (rsp_rspdata),
    .bad_opcode      (rsp_bad_opcode),
    .go_err_parts    (go_err_parts)
  );

  // a partition held after a GO_ERR_WritePull is treated as disabled
  assign req_allowed = req_enable & ~go_err_parts;

  // snoops and d2h responses
  wbo_top_snoop u_snoop (
    .clk_link        (clk_link),
    .rst_n           (link_domain_rst_n),
    .scan_en         (scan_en),
    .crd_open        (crd_open),
    .phase_ref       (phase_ref),
    .h2d_req_valid   (h2d_req_valid),
    .h2d_req_opcode  (h2d_req_opcode),
    .h2d_req_uqid    (h2d_req_uqid),
    .h2d_req_addr    (h2d_req_addr),
    .h2d_req_crd     (h2d_req_crd),
    .d2h_rsp_valid   (d2h_rsp_valid),
    .d2h_rsp_opcode  (d2h_rsp_opcode),
    .d2h_rsp_uqid    (d2h_rsp_uqid),
    .d2h_rsp_crd     (d2h_rsp_crd),
    .snp_valid       (snp_valid),
    .snp_opcode      (snp_opcode),
    .snp_uqid        (snp_uqid),
    .snp_addr        (snp_addr),
    .snpres_valid    (snpres_valid),
    .snpres_hit      (snpres_hit),
    .snpres_fwd      (snpres_fwd),
    .snoop_received  (snoop_received),
    .bad_opcode      (snp_bad_opcode),
    .multi_hit       (multi_hit),
    .multi_hit_parts (multi_hit_parts),
    .rsp_credits     (rsp_credits)
  );

  // link-domain registers
  wbo_top_status u_status (
    .clk_link        (clk_link),
    .rst_n           (link_domain_rst_n),
    .req_sent        (d2h_req_valid),
    .beat_sent       (d2h_data_valid),
    .snoop_received  (snoop_received),
    .multi_hit       (multi_hit),
    .multi_hit_parts (multi_hit_parts),
    .rsp_bad_opcode  (rsp_bad_opcode),
    .snp_bad_opcode  (snp_bad_opcode),
    .err_rsp         (err_rsp),
    .go_err_parts    (go_err_parts),
    .req_credits     (req_credits),
    .data_credits    (data_credits),
    .rsp_credits     (rsp_credits),
    .read_req        (read_req),
    .read_sel        (read_sel),
    .read_ack        (read_ack),
    .read_data       (read_data),
    .error_any       (error_any)
  );

  // apb registers
  wbo_top_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata[7:0]),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_enable  (req_enable_pclk),
    .link_rst_n  (link_domain_rst_n),
    .read_req    (read_req),
    .read_sel    (read_sel),
    .read_ack    (read_ack),
    .read_data   (read_data),
    .error_any   (error_any)
  );

  // static configuration into clk_link
  wbo_sync #(
    .WIDTH  (PARTS),
    .STAGES (2)
  ) u_config_sync (
    .clk (clk_link),
    .d   (req_enable_pclk),
    .q   (req_enable)
  );

  // the flow stitches the top's chains and joins the partitions' chains to
  // the pins, so the rtl leaves these open
  assign scan_out = '0;

  assign unused_inputs = ^{scan_in[35:32], apb_pwdata[31:8], dsend_entry[0], dsend_entry[1], dsend_entry[2], dsend_entry[3], dsend_entry[4], dsend_entry[5], dsend_entry[6], dsend_entry[7], part_scan_out[0], part_scan_out[1], part_scan_out[2], part_scan_out[3], part_scan_out[4], part_scan_out[5], part_scan_out[6], part_scan_out[7]};

endmodule
