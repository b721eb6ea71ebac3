module wbo_top_req_arb
  import wbo_pkg::*;
(
  input  logic               clk_link,
  input  logic               rst_n,
  input  logic               port_open,
  input  logic               scan_en,
  input  logic [PARTS-1:0]   req_enable,

  // requests from the partitions
  input  logic [PARTS-1:0]   req_valid,
  output logic [PARTS-1:0]   req_ready,
  input  logic [4:0]         req_opcode [PARTS],
  input  logic [ENTRY_W-1:0] req_entry [PARTS],
  input  logic [ADDR_W-1:0]  req_addr [PARTS],

  // host request pins
  output logic               d2h_req_valid,
  output logic [4:0]         d2h_req_opcode,
  output logic [CQID_W-1:0]  d2h_req_cqid,
  output logic [ADDR_W-1:0]  d2h_req_addr,
  input  logic               d2h_req_crd,

  output logic [7:0]         req_credits
);

  logic [PARTS-1:0]   request;
  logic               crd_ok;
  logic [PARTS-1:0]   winner;
  logic [PARTS-1:0]   ready_q;
  logic [PARTS-1:0]   taken;
  logic [4:0]         taken_opcode;
  logic [PART_W-1:0]  taken_part;
  logic [ENTRY_W-1:0] taken_entry;
  logic [ADDR_W-1:0]  taken_addr;
  logic               crd_in_q;
  logic [7:0]         crd_q;
  logic               out_valid_q;
  logic [4:0]         out_opcode_q;
  logic [CQID_W-1:0]  out_cqid_q;
  logic [ADDR_W-1:0]  out_addr_q;

  // ready is registered, so it is given one cycle ahead to a partition whose
  // valid is high and not completing now; valid then still holds in the
  // ready cycle. The credit is taken when ready is given.
  assign request = req_valid & ~ready_q & req_enable;
  assign crd_ok = crd_q != '0;

  wbo_top_rr_arb #(
    .N (PARTS)
  ) u_rr (
    .clk     (clk_link),
    .rst_n   (rst_n),
    .request (request),
    .enable  (crd_ok),
    .grant   (winner)
  );

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      ready_q <= '0;
      crd_in_q <= 1'b0;
      crd_q <= '0;
    end else begin
      ready_q <= winner & {PARTS{port_open}};
      crd_in_q <= d2h_req_crd;
      crd_q <= crd_q + 8'(crd_in_q) - 8'(winner != '0);
    end
  end

  assign req_ready = ready_q;
  assign req_credits = crd_q;

  // handshake mux
  assign taken = ready_q & req_valid;

  always_comb begin
    taken_opcode = '0;
    taken_part = '0;
    taken_entry = '0;
    taken_addr = '0;
    for (int p = 0; p < PARTS; p++) begin
      taken_opcode = taken_opcode | (taken[p] ? req_opcode[p] : '0);
      taken_part = taken_part | (taken[p] ? PART_W'(p) : '0);
      taken_entry = taken_entry | (taken[p] ? req_entry[p] : '0);
      taken_addr = taken_addr | (taken[p] ? req_addr[p] : '0);
    end
  end

  // output registers at the pins, cqid = {partition, entry}
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_opcode_q <= '0;
      out_cqid_q <= '0;
      out_addr_q <= '0;
    end else begin
      out_valid_q <= taken != '0;
      if (taken != '0) begin
        out_opcode_q <= taken_opcode;
        out_cqid_q <= {taken_part, taken_entry};
        out_addr_q <= taken_addr;
      end
    end
  end

  assign d2h_req_valid = out_valid_q;
  assign d2h_req_opcode = out_opcode_q;
  assign d2h_req_cqid = out_cqid_q;
  assign d2h_req_addr = out_addr_q;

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

  // nothing is taken from a partition at an edge at which the top is in reset
  always_ff @(posedge clk_link) begin
    if (scan_en === 1'b0 && !rst_n && reset_cycles == 3'd7) begin
      assert (taken == '0);
    end
  end

  // a partition holds valid through its ready cycle
  always_ff @(posedge clk_link) begin
    if (scan_en === 1'b0 && rst_n && reset_cycles == 3'd7) begin
      assert ((ready_q & ~req_valid) == '0);
    end
  end

endmodule
