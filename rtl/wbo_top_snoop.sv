module wbo_top_snoop
  import wbo_pkg::*;
(
  input  logic              clk_link,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              crd_open,
  input  logic [1:0]        phase_ref,

  // host snoop pins
  input  logic              h2d_req_valid,
  input  logic [2:0]        h2d_req_opcode,
  input  logic [UQID_W-1:0] h2d_req_uqid,
  input  logic [ADDR_W-1:0] h2d_req_addr,
  output logic              h2d_req_crd,

  // host response pins
  output logic              d2h_rsp_valid,
  output logic [4:0]        d2h_rsp_opcode,
  output logic [UQID_W-1:0] d2h_rsp_uqid,
  input  logic              d2h_rsp_crd,

  // to and from the partitions
  output logic              snp_valid,
  output logic [2:0]        snp_opcode,
  output logic [UQID_W-1:0] snp_uqid,
  output logic [ADDR_W-1:0] snp_addr,
  input  logic [PARTS-1:0]  snpres_valid,
  input  logic [PARTS-1:0]  snpres_hit,
  input  logic [PARTS-1:0]  snpres_fwd,

  // status
  output logic              snoop_received,
  output logic              bad_opcode,
  output logic              multi_hit,
  output logic [PARTS-1:0]  multi_hit_parts,
  output logic [7:0]        rsp_credits
);

  localparam int DEPTH = H2D_REQ_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LAT = SNP_RESULT_LATENCY;

  typedef struct packed {
    logic [2:0]        opcode;
    logic [UQID_W-1:0] uqid;
    logic [ADDR_W-1:0] addr;
  } snoop_t;

  logic              in_valid_q;
  snoop_t            in_q;
  logic              opcode_ok;
  logic              push;
  logic              pop;
  snoop_t            queue_q [DEPTH];
  logic [PTR_W-1:0]  wr_ptr_q;
  logic [PTR_W-1:0]  rd_ptr_q;
  logic [PTR_W:0]    count_q;
  logic              rsp_crd_in_q;
  logic [7:0]        rsp_crd_q;
  logic              snp_valid_q;
  snoop_t            snp_q;
  logic              track_valid_q [LAT];
  logic [UQID_W-1:0] track_uqid_q [LAT];
  logic [PARTS-1:0]  hits;
  logic              any_fwd;
  logic              many_hits;
  logic              out_valid_q;
  logic              out_fwd_q;
  logic [UQID_W-1:0] out_uqid_q;
  logic              bad_opcode_q;
  logic              multi_hit_q;
  logic [PARTS-1:0]  multi_hit_parts_q;

  // input registers at the pins
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_q <= '0;
      rsp_crd_in_q <= 1'b0;
    end else begin
      in_valid_q <= h2d_req_valid;
      in_q.opcode <= h2d_req_opcode;
      in_q.uqid <= h2d_req_uqid;
      in_q.addr <= h2d_req_addr;
      rsp_crd_in_q <= d2h_rsp_crd;
    end
  end

  // opcode check, an unknown snoop is dropped like an unknown response
  always_comb begin
    case (in_q.opcode)
      H2D_SNP_DATA: opcode_ok = 1'b1;
      H2D_SNP_INV: opcode_ok = 1'b1;
      H2D_SNP_CUR: opcode_ok = 1'b1;
      default: opcode_ok = 1'b0;
    endcase
  end

  assign push = in_valid_q && opcode_ok;

  // issue in the first clk_link cycle of a clk_trk cycle (phase 0 or 2),
  // one per clk_trk cycle, reserving a response credit
  assign pop = (count_q != '0) && (rsp_crd_q != '0) && ((phase_ref == 2'd1) || (phase_ref == 2'd3));

  // queue entries, one gated clock each, open in reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic   entry_clk;
    snoop_t entry_q;

    wbo_clock_gate u_entry_gate (
      .clk         (clk_link),
      .enable      (!rst_n || (push && wr_ptr_q == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= in_q;
      end
    end

    assign queue_q[i] = entry_q;
  end

  // snoop queue
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_q + 1'b1;
      end
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 1'b1;
      end
      count_q <= count_q + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  // response credits, net of those reserved by issued snoops
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      rsp_crd_q <= '0;
    end else begin
      rsp_crd_q <= rsp_crd_q + 8'(rsp_crd_in_q) - 8'(pop);
    end
  end

  assign rsp_credits = rsp_crd_q;

  // broadcast to all partitions
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      snp_valid_q <= 1'b0;
      snp_q <= '0;
    end else begin
      snp_valid_q <= pop;
      if (pop) begin
        snp_q <= queue_q[rd_ptr_q];
      end
    end
  end

  assign snp_valid = snp_valid_q;
  assign snp_opcode = snp_q.opcode;
  assign snp_uqid = snp_q.uqid;
  assign snp_addr = snp_q.addr;

  // snoops in flight, aligned with the partitions' fixed result latency
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      for (int i = 0; i < LAT; i++) begin
        track_valid_q[i] <= 1'b0;
        track_uqid_q[i] <= '0;
      end
    end else begin
      track_valid_q[0] <= snp_valid_q;
      track_uqid_q[0] <= snp_q.uqid;
      for (int i = 1; i < LAT; i++) begin
        track_valid_q[i] <= track_valid_q[i-1];
        track_uqid_q[i] <= track_uqid_q[i-1];
      end
    end
  end

  // result merge
  assign hits = snpres_valid & snpres_hit;
  assign any_fwd = (snpres_valid & snpres_fwd) != '0;
  assign many_hits = (hits & (hits - 1'b1)) != '0;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_fwd_q <= 1'b0;
      out_uqid_q <= '0;
      multi_hit_q <= 1'b0;
      multi_hit_parts_q <= '0;
    end else begin
      out_valid_q <= track_valid_q[LAT-1];
      if (track_valid_q[LAT-1]) begin
        out_fwd_q <= any_fwd;
        out_uqid_q <= track_uqid_q[LAT-1];
      end
      multi_hit_q <= track_valid_q[LAT-1] && many_hits;
      multi_hit_parts_q <= (track_valid_q[LAT-1] && many_hits) ? hits : '0;
    end
  end

  assign d2h_rsp_valid = out_valid_q;
  // the two opcodes differ only in bits the forward flag drives directly
  assign d2h_rsp_opcode = out_fwd_q ? D2H_RSP_IFWDM : D2H_RSP_IHITI;
  assign d2h_rsp_uqid = out_uqid_q;
  assign multi_hit = multi_hit_q;
  assign multi_hit_parts = multi_hit_parts_q;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      bad_opcode_q <= 1'b0;
    end else begin
      bad_opcode_q <= in_valid_q && !opcode_ok;
    end
  end

  assign bad_opcode = bad_opcode_q;
  assign snoop_received = in_valid_q;

  // a snoop frees its queue slot when issued, or at once when dropped
  wbo_top_crd_return #(
    .DEPTH (H2D_REQ_CREDITS)
  ) u_crd_return (
    .clk_link (clk_link),
    .rst_n    (rst_n),
    .crd_open (crd_open),
    .consumed ({1'b0, pop} + {1'b0, in_valid_q && !opcode_ok}),
    .crd      (h2d_req_crd)
  );

  // A random start or a scan shift leaves every register unknown, so the checks begin after the
  // first link reset of seven cycles out of shift.
  bit [2:0] reset_cycles = '0;

  always_ff @(posedge clk_link) begin
    if (scan_en !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= !rst_n ? reset_cycles + 3'd1 : 3'd0;
    end
  end

  // partitions answer exactly when expected, and the queue never overflows
  always_ff @(posedge clk_link) begin
    if (scan_en === 1'b0 && rst_n && reset_cycles == 3'd7) begin
      for (int p = 0; p < PARTS; p++) begin
        assert (snpres_valid[p] == track_valid_q[LAT-1]);
      end
      assert (!(push && !pop && (count_q == (PTR_W+1)'(DEPTH))));
    end
  end

endmodule
