// one partition with the top's phase reference and a link reset of at least 40 cycles, as the interface gives them
module wbo_part_env
  import wbo_pkg::*;
(
  input  logic                clk_link,
  input  logic                reset_request,
  input  logic                scan_en,
  input  logic [SCAN_PART-1:0] scan_in,
  output logic [SCAN_PART-1:0] scan_out,
  output logic                clk_slc_out,
  input  logic                slc_valid,
  output logic                slc_ready,
  input  logic [HDR_W-1:0]    slc_hdr,
  input  logic [LINE_W-1:0]   slc_line,
  output logic                req_valid,
  input  logic                req_ready,
  output logic [4:0]          req_opcode,
  output logic [4:0]          req_entry,
  output logic [ADDR_W-1:0]   req_addr,
  output logic                dsend_valid,
  input  logic                dsend_ready,
  output logic [4:0]          dsend_entry,
  output logic [UQID_W-1:0]   dsend_uqid,
  output logic                dsend_bogus,
  output logic                dsend_poison,
  input  logic                dgnt,
  output logic                mem_ce,
  output logic                mem_we,
  output logic [5:0]          mem_addr,
  output logic [HALF_W-1:0]   mem_wdata,
  input  logic                rsp_valid,
  input  logic [3:0]          rsp_opcode,
  input  logic [4:0]          rsp_entry,
  input  logic [UQID_W-1:0]   rsp_rspdata,
  input  logic                snp_valid,
  input  logic [2:0]          snp_opcode,
  input  logic [UQID_W-1:0]   snp_uqid,
  input  logic [ADDR_W-1:0]   snp_addr,
  output logic                snpres_valid,
  output logic                snpres_hit,
  output logic                snpres_fwd,
  output logic                err_rsp
);

  logic [1:0] phase;
  logic [5:0] hold;

  always_ff @(posedge clk_link) begin
    phase <= phase + 2'd1;
    if (reset_request) begin
      hold <= 6'd40;
    end else if (hold != 6'd0) begin
      hold <= hold - 6'd1;
    end
  end

  wbo_part u_part (
    .clk_link, .rst_n(hold == 6'd0 && !reset_request), .phase_mark(phase == 2'd3), .scan_en, .scan_in, .scan_out,
    .clk_slc_out, .slc_valid, .slc_ready, .slc_hdr, .slc_line,
    .req_valid, .req_ready, .req_opcode, .req_entry, .req_addr,
    .dsend_valid, .dsend_ready, .dsend_entry, .dsend_uqid, .dsend_bogus, .dsend_poison, .dgnt,
    .mem_ce, .mem_we, .mem_addr, .mem_wdata,
    .rsp_valid, .rsp_opcode, .rsp_entry, .rsp_rspdata,
    .snp_valid, .snp_opcode, .snp_uqid, .snp_addr, .snpres_valid, .snpres_hit, .snpres_fwd,
    .err_rsp
  );

endmodule
