module wbo_top_rsp_in
  import wbo_pkg::*;
(
  input  logic               clk_link,
  input  logic               rst_n,
  input  logic               crd_open,

  // host pins
  input  logic               h2d_rsp_valid,
  input  logic [3:0]         h2d_rsp_opcode,
  input  logic [UQID_W-1:0]  h2d_rsp_rspdata,
  input  logic [CQID_W-1:0]  h2d_rsp_cqid,
  output logic               h2d_rsp_crd,

  // to the partitions
  output logic [PARTS-1:0]   rsp_valid,
  output logic [3:0]         rsp_opcode,
  output logic [ENTRY_W-1:0] rsp_entry,
  output logic [UQID_W-1:0]  rsp_rspdata,

  output logic               bad_opcode,
  output logic [PARTS-1:0]   go_err_parts
);

  // the partition's package lists the four opcodes it applies, so this one stays here
  localparam logic [3:0] H2D_RSP_GO_ERR_WRITE_PULL = 4'b1111;

  logic               in_valid_q;
  logic [3:0]         in_opcode_q;
  logic [UQID_W-1:0]  in_rspdata_q;
  logic [CQID_W-1:0]  in_cqid_q;
  logic               opcode_ok;
  logic               go_err;
  logic [PART_W-1:0]  in_part;
  logic [PARTS-1:0]   valid_q;
  logic [3:0]         opcode_q;
  logic [ENTRY_W-1:0] entry_q;
  logic [UQID_W-1:0]  rspdata_q;
  logic               bad_opcode_q;
  logic [PARTS-1:0]   go_err_parts_q;

  // input register at the pins
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_opcode_q <= '0;
      in_rspdata_q <= '0;
      in_cqid_q <= '0;
    end else begin
      in_valid_q <= h2d_rsp_valid;
      in_opcode_q <= h2d_rsp_opcode;
      in_rspdata_q <= h2d_rsp_rspdata;
      in_cqid_q <= h2d_rsp_cqid;
    end
  end

  // opcode check
  always_comb begin
    case (in_opcode_q)
      H2D_RSP_GO: opcode_ok = 1'b1;
      H2D_RSP_WRITE_PULL: opcode_ok = 1'b1;
      H2D_RSP_GO_WRITE_PULL: opcode_ok = 1'b1;
      H2D_RSP_GO_WRITE_PULL_DROP: opcode_ok = 1'b1;
      H2D_RSP_GO_ERR_WRITE_PULL: opcode_ok = 1'b1;
      default: opcode_ok = 1'b0;
    endcase
  end

  assign go_err = in_opcode_q == H2D_RSP_GO_ERR_WRITE_PULL;
  assign in_part = in_cqid_q[CQID_W-1 -: PART_W];

  // fan-out, valid per partition and the fields shared
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      valid_q <= '0;
      opcode_q <= '0;
      entry_q <= '0;
      rspdata_q <= '0;
      bad_opcode_q <= 1'b0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        valid_q[p] <= in_valid_q && opcode_ok && (in_part == PART_W'(p));
      end
      if (in_valid_q) begin
        opcode_q <= go_err ? H2D_RSP_GO_WRITE_PULL : in_opcode_q;
        entry_q <= in_cqid_q[ENTRY_W-1:0];
        rspdata_q <= in_rspdata_q;
      end
      bad_opcode_q <= in_valid_q && !opcode_ok;
    end
  end

  // A GO_ERR_WritePull holds its partition's requests until the link reset. Its GO would
  // otherwise release a flag write behind the failed write.
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      go_err_parts_q <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        go_err_parts_q[p] <= go_err_parts_q[p] || (in_valid_q && go_err && in_part == PART_W'(p));
      end
    end
  end

  assign rsp_valid = valid_q;
  assign rsp_opcode = opcode_q;
  assign rsp_entry = entry_q;
  assign rsp_rspdata = rspdata_q;
  assign bad_opcode = bad_opcode_q;
  assign go_err_parts = go_err_parts_q;

  // every response frees its buffer slot when fanned out or dropped
  wbo_top_crd_return #(
    .DEPTH (H2D_RSP_CREDITS)
  ) u_crd_return (
    .clk_link (clk_link),
    .rst_n    (rst_n),
    .crd_open (crd_open),
    .consumed ({1'b0, in_valid_q}),
    .crd      (h2d_rsp_crd)
  );

endmodule
