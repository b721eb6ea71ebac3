module wbo_part
  import wbo_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_DEFAULT
) (
  input  logic                clk_link,
  input  logic                rst_n,
  input  logic                phase_mark,
  input  logic                scan_en,
  input  logic [SCAN_PART-1:0] scan_in,
  output logic [SCAN_PART-1:0] scan_out,

  // slice port, north edge, clk_slc
  output logic                clk_slc_out,
  input  logic                slc_valid,
  output logic                slc_ready,
  input  logic [HDR_W-1:0]    slc_hdr,
  input  logic [LINE_W-1:0]   slc_line,

  // request channel
  output logic                req_valid,
  input  logic                req_ready,
  output logic [4:0]          req_opcode,
  output logic [ENTRY_W-1:0]  req_entry,
  output logic [ADDR_W-1:0]   req_addr,

  // data send channel
  output logic                dsend_valid,
  input  logic                dsend_ready,
  output logic [ENTRY_W-1:0]  dsend_entry,
  output logic [UQID_W-1:0]   dsend_uqid,
  output logic                dsend_bogus,
  output logic                dsend_poison,
  input  logic                dgnt,

  // SRAM command
  output logic                mem_ce,
  output logic                mem_we,
  output logic [5:0]          mem_addr,
  output logic [HALF_W-1:0]   mem_wdata,

  // host responses
  input  logic                rsp_valid,
  input  logic [3:0]          rsp_opcode,
  input  logic [ENTRY_W-1:0]  rsp_entry,
  input  logic [UQID_W-1:0]   rsp_rspdata,

  // snoops
  input  logic                snp_valid,
  input  logic [2:0]          snp_opcode,
  input  logic [UQID_W-1:0]   snp_uqid,
  input  logic [ADDR_W-1:0]   snp_addr,
  output logic                snpres_valid,
  output logic                snpres_hit,
  output logic                snpres_fwd,

  // protocol error pulse
  output logic                err_rsp
);

  localparam int DEPTH = 3;
  localparam int INDEX_W = 2;

  logic                              clk_trk;
  logic                              clk_slc;
  logic                              trk_edge;
  logic                              port_stop;
  logic                              link_reset;
  logic                              trk_reset;
  logic                              slc_reset;

  logic [DEPTH-1:0]                  fill_toggle;
  logic [DEPTH-1:0]                  alloc_toggle;
  logic [DEPTH-1:0]                  drain_toggle;
  logic [DEPTH-1:0][ADDR_W-1:0]      slot_addr;
  logic [DEPTH-1:0][1:0]             slot_kind;
  logic [DEPTH-1:0]                  slot_poison;
  logic [DEPTH-1:0][LINE_W-1:0]      slot_line;
  logic [DEPTH-1:0][ENTRY_W-1:0]     slot_entry;
  logic [ENTRY_W:0]                  free_count;

  logic                              alloc_valid;
  logic [ENTRIES-1:0]                alloc_select;
  logic [ADDR_W-1:0]                 head_addr;
  logic [1:0]                        head_kind;

  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                written;
  logic [ENTRIES-1:0]                offered;
  logic [ENTRIES-1:0]                cancelled;
  logic [ENTRIES-1:0]                hit;
  logic [ENTRIES-1:0]                go;
  logic [ENTRIES-1:0]                pulled;
  logic [ENTRIES-1:0][1:0]           kind;
  logic [ENTRIES-1:0]                poison;
  logic [ENTRIES-1:0][ADDR_W-1:0]    entry_addr;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0][ENTRIES-1:0]   same_line;

  logic [ENTRIES-1:0]                go_set;
  logic [ENTRIES-1:0]                pull_set;
  logic [ENTRIES-1:0]                drop_set;
  logic [ENTRIES-1:0]                pull_first;
  logic [UQID_W-1:0]                 first_uqid;
  logic [UQID_W-1:0]                 second_uqid;
  logic [ENTRIES-1:0]                offer_load;
  logic [ENTRIES-1:0]                hit_set;
  logic [ENTRIES-1:0]                cancel_set;
  logic [ENTRIES-1:0]                fwd_set;
  logic                              snoop_valid;
  logic [UQID_W-1:0]                 snoop_uqid;

  logic                              written_valid;
  logic [ENTRY_W-1:0]                written_entry;
  logic                              read_valid;
  logic [5:0]                        read_addr;
  logic                              read_done_valid;
  logic [ENTRY_W-1:0]                read_done_entry;
  logic                              read_done_pull;

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  assign clk_slc_out = clk_slc;

  wbo_part_clocks u_clocks (
    .clk_link   (clk_link),
    .rst_n      (rst_n),
    .phase_mark (phase_mark),
    .scan_en    (scan_en),
    .clk_trk    (clk_trk),
    .clk_slc    (clk_slc),
    .trk_edge   (trk_edge),
    .port_stop  (port_stop),
    .link_reset (link_reset),
    .trk_reset  (trk_reset),
    .slc_reset  (slc_reset)
  );

  wbo_part_ingress #(
    .DEPTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_ingress (
    .clk_slc      (clk_slc),
    .slc_reset    (slc_reset),
    .port_stop    (port_stop),
    .link_reset   (link_reset),
    .scan_en      (scan_en),
    .slc_valid    (slc_valid),
    .slc_ready    (slc_ready),
    .slc_hdr      (slc_hdr),
    .slc_line     (slc_line),
    .alloc_toggle (alloc_toggle),
    .drain_toggle (drain_toggle),
    .free_count   (free_count),
    .fill_toggle  (fill_toggle),
    .slot_addr    (slot_addr),
    .slot_kind    (slot_kind),
    .slot_poison  (slot_poison),
    .slot_line    (slot_line)
  );

  wbo_part_table #(
    .ENTRIES (ENTRIES),
    .DEPTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_table (
    .clk_trk         (clk_trk),
    .trk_reset       (trk_reset),
    .scan_en         (scan_en),
    .fill_toggle     (fill_toggle),
    .slot_addr       (slot_addr),
    .slot_kind       (slot_kind),
    .slot_poison     (slot_poison),
    .alloc_toggle    (alloc_toggle),
    .slot_entry      (slot_entry),
    .free_count      (free_count),
    .alloc_valid     (alloc_valid),
    .alloc_select    (alloc_select),
    .head_addr       (head_addr),
    .head_kind       (head_kind),
    .written_valid   (written_valid),
    .written_entry   (written_entry),
    .read_done_valid (read_done_valid),
    .read_done_entry (read_done_entry),
    .read_done_pull  (read_done_pull),
    .go_set          (go_set),
    .pull_set        (pull_set),
    .drop_set        (drop_set),
    .offer_load      (offer_load),
    .hit_set         (hit_set),
    .cancel_set      (cancel_set),
    .fwd_set         (fwd_set),
    .valid           (valid),
    .written         (written),
    .offered         (offered),
    .cancelled       (cancelled),
    .hit             (hit),
    .go              (go),
    .pulled          (pulled),
    .kind            (kind),
    .poison          (poison),
    .entry_addr      (entry_addr),
    .older           (older),
    .same_line       (same_line)
  );

  wbo_part_snoop #(
    .ENTRIES (ENTRIES)
  ) u_snoop (
    .clk_link     (clk_link),
    .clk_trk      (clk_trk),
    .link_reset   (link_reset),
    .trk_reset    (trk_reset),
    .trk_edge     (trk_edge),
    .scan_en      (scan_en),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid),
    .snpres_hit   (snpres_hit),
    .snpres_fwd   (snpres_fwd),
    .valid        (valid),
    .offered      (offered),
    .cancelled    (cancelled),
    .hit          (hit),
    .pulled       (pulled),
    .kind         (kind),
    .entry_addr   (entry_addr),
    .older        (older),
    .pull_set     (pull_set),
    .offer_load   (offer_load),
    .alloc_valid  (alloc_valid),
    .alloc_select (alloc_select),
    .head_addr    (head_addr),
    .head_kind    (head_kind),
    .hit_set      (hit_set),
    .cancel_set   (cancel_set),
    .fwd_set      (fwd_set),
    .snoop_valid  (snoop_valid),
    .snoop_uqid   (snoop_uqid)
  );

  wbo_part_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .clk_link   (clk_link),
    .clk_trk    (clk_trk),
    .link_reset (link_reset),
    .trk_reset  (trk_reset),
    .trk_edge   (trk_edge),
    .scan_en    (scan_en),
    .valid      (valid),
    .written    (written),
    .offered    (offered),
    .cancelled  (cancelled),
    .go         (go),
    .kind       (kind),
    .entry_addr (entry_addr),
    .older      (older),
    .same_line  (same_line),
    .offer_load (offer_load),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_opcode (req_opcode),
    .req_entry  (req_entry),
    .req_addr   (req_addr)
  );

  wbo_part_response #(
    .ENTRIES (ENTRIES)
  ) u_response (
    .clk_link    (clk_link),
    .clk_trk     (clk_trk),
    .link_reset  (link_reset),
    .trk_reset   (trk_reset),
    .trk_edge    (trk_edge),
    .rsp_valid   (rsp_valid),
    .rsp_opcode  (rsp_opcode),
    .rsp_entry   (rsp_entry),
    .rsp_rspdata (rsp_rspdata),
    .err_rsp     (err_rsp),
    .valid       (valid),
    .offered     (offered),
    .go          (go),
    .pulled      (pulled),
    .go_set      (go_set),
    .pull_set    (pull_set),
    .drop_set    (drop_set),
    .pull_first  (pull_first),
    .first_uqid  (first_uqid),
    .second_uqid (second_uqid)
  );

  wbo_part_send #(
    .ENTRIES (ENTRIES)
  ) u_send (
    .clk_link        (clk_link),
    .clk_trk         (clk_trk),
    .link_reset      (link_reset),
    .trk_reset       (trk_reset),
    .trk_edge        (trk_edge),
    .scan_en         (scan_en),
    .written         (written),
    .hit             (hit),
    .poison          (poison),
    .older           (older),
    .pull_set        (pull_set),
    .drop_set        (drop_set),
    .pull_first      (pull_first),
    .first_uqid      (first_uqid),
    .second_uqid     (second_uqid),
    .fwd_set         (fwd_set),
    .snoop_valid     (snoop_valid),
    .snoop_uqid      (snoop_uqid),
    .dsend_valid     (dsend_valid),
    .dsend_ready     (dsend_ready),
    .dsend_entry     (dsend_entry),
    .dsend_uqid      (dsend_uqid),
    .dsend_bogus     (dsend_bogus),
    .dsend_poison    (dsend_poison),
    .dgnt            (dgnt),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_done_valid (read_done_valid),
    .read_done_entry (read_done_entry),
    .read_done_pull  (read_done_pull)
  );

  wbo_part_writer #(
    .DEPTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_writer (
    .clk_link      (clk_link),
    .link_reset    (link_reset),
    .trk_edge      (trk_edge),
    .read_valid    (read_valid),
    .read_addr     (read_addr),
    .alloc_toggle  (alloc_toggle),
    .slot_entry    (slot_entry),
    .slot_line     (slot_line),
    .drain_toggle  (drain_toggle),
    .written_valid (written_valid),
    .written_entry (written_entry),
    .mem_ce        (mem_ce),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata)
  );

endmodule
