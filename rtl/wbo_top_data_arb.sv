module wbo_top_data_arb
  import wbo_pkg::*;
(
  input  logic              clk_link,
  input  logic              rst_n,
  input  logic              port_open,
  input  logic              scan_en,

  // descriptors from the partitions
  input  logic [PARTS-1:0]  dsend_valid,
  output logic [PARTS-1:0]  dsend_ready,
  input  logic [UQID_W-1:0] dsend_uqid [PARTS],
  input  logic [PARTS-1:0]  dsend_bogus,
  input  logic [PARTS-1:0]  dsend_poison,
  output logic [PARTS-1:0]  dgnt,

  // sram read data
  input  logic [HALF_W-1:0] rd_data [PARTS],

  // host data pins
  output logic              d2h_data_valid,
  output logic [UQID_W-1:0] d2h_data_uqid,
  output logic              d2h_data_chunk,
  output logic              d2h_data_bogus,
  output logic              d2h_data_poison,
  output logic [HALF_W-1:0] d2h_data_payload,
  input  logic              d2h_data_crd,

  output logic [7:0]        data_credits
);

  // stage k of the grant pipeline holds the grant made k cycles ago;
  // stage 0 is the dgnt cycle g, the partition reads in g+1 and g+2 and the
  // sram holds half 0 in g+2 and half 1 in g+3
  localparam int STAGES = 4;

  typedef struct packed {
    logic [UQID_W-1:0] uqid;
    logic              bogus;
    logic              poison;
  } meta_t;

  logic [PARTS-1:0]  slot_free_q;
  logic [PARTS-1:0]  slot_free_next;
  logic [PARTS-1:0]  ready_q;
  logic [PARTS-1:0]  taken;
  meta_t             slot_q [PARTS];
  logic [PARTS-1:0]  request;
  logic              line_ok;
  logic [PARTS-1:0]  winner;
  meta_t             winner_meta;
  logic [PARTS-1:0]  gnt_q [STAGES];
  meta_t             meta_q [STAGES];
  logic              crd_in_q;
  logic [7:0]        crd_q;
  logic [PARTS-1:0]  rd_sel_q;
  // kept as separate stages, so that each column's read data joins the chain beside its own SRAM
  // instead of being merged into wide gates at the center
  (* keep *) logic [HALF_W-1:0] chain_west [PARTS/2];
  (* keep *) logic [HALF_W-1:0] chain_east [PARTS/2];
  logic [HALF_W-1:0] read_data;
  logic              beat0;
  logic              beat1;
  logic              out_valid_q;
  logic              out_chunk_q;
  meta_t             out_meta_q;
  logic [HALF_W-1:0] out_payload_q;

  // One held descriptor per partition. Ready is a register of its own, low in the reset and from the edge
  // before it, while the slot reads free through the reset.
  assign taken = dsend_valid & ready_q;
  assign slot_free_next = (slot_free_q & ~taken) | winner;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      slot_free_q <= '1;
      ready_q <= '0;
      for (int p = 0; p < PARTS; p++) begin
        slot_q[p] <= '0;
      end
    end else begin
      slot_free_q <= slot_free_next;
      ready_q <= slot_free_next & {PARTS{port_open}};
      for (int p = 0; p < PARTS; p++) begin
        if (taken[p]) begin
          slot_q[p].uqid <= dsend_uqid[p];
          slot_q[p].bogus <= dsend_bogus[p];
          slot_q[p].poison <= dsend_poison[p];
        end
      end
    end
  end

  assign dsend_ready = ready_q;

  // a partition waits four cycles between grants so that its line writer
  // keeps two of every four sram cycles; a line takes two beats, so no grant
  // follows a grant in the next cycle; two data credits per line
  assign request = ~slot_free_q & ~(gnt_q[0] | gnt_q[1] | gnt_q[2]);
  assign line_ok = (gnt_q[0] == '0) && (crd_q >= 8'd2);

  wbo_top_rr_arb #(
    .N (PARTS)
  ) u_rr (
    .clk     (clk_link),
    .rst_n   (rst_n),
    .request (request),
    .enable  (line_ok),
    .grant   (winner)
  );

  always_comb begin
    winner_meta = '0;
    for (int p = 0; p < PARTS; p++) begin
      winner_meta = winner_meta | (winner[p] ? slot_q[p] : '0);
    end
  end

  // grant pipeline
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        gnt_q[i] <= '0;
        meta_q[i] <= '0;
      end
    end else begin
      gnt_q[0] <= winner;
      meta_q[0] <= winner_meta;
      for (int i = 1; i < STAGES; i++) begin
        gnt_q[i] <= gnt_q[i-1];
        meta_q[i] <= meta_q[i-1];
      end
    end
  end

  assign dgnt = gnt_q[0];

  // data credits
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      crd_in_q <= 1'b0;
      crd_q <= '0;
    end else begin
      crd_in_q <= d2h_data_crd;
      crd_q <= crd_q + 8'(crd_in_q) - ((winner != '0) ? 8'd2 : 8'd0);
    end
  end

  assign data_credits = crd_q;

  // read select for the cycles in which the sram holds half 0 or half 1
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      rd_sel_q <= '0;
    end else begin
      rd_sel_q <= gnt_q[1] | gnt_q[2];
    end
  end

  // read data and-or chains, west half from partition 0 and east half from
  // partition 7, meeting at the center
  always_comb begin
    chain_west[0] = rd_data[0] & {HALF_W{rd_sel_q[0]}};
    chain_east[0] = rd_data[PARTS-1] & {HALF_W{rd_sel_q[PARTS-1]}};
    for (int i = 1; i < PARTS / 2; i++) begin
      chain_west[i] = chain_west[i-1] | (rd_data[i] & {HALF_W{rd_sel_q[i]}});
      chain_east[i] = chain_east[i-1] | (rd_data[PARTS-1-i] & {HALF_W{rd_sel_q[PARTS-1-i]}});
    end
  end

  assign read_data = chain_west[PARTS/2-1] | chain_east[PARTS/2-1];

  // output registers at the pins: beat 0 in g+3, beat 1 in g+4
  assign beat0 = gnt_q[2] != '0;
  assign beat1 = gnt_q[3] != '0;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_chunk_q <= 1'b0;
      out_meta_q <= '0;
      out_payload_q <= '0;
    end else begin
      out_valid_q <= beat0 || beat1;
      out_chunk_q <= beat1;
      out_meta_q <= beat1 ? meta_q[3] : meta_q[2];
      out_payload_q <= read_data;
    end
  end

  assign d2h_data_valid = out_valid_q;
  assign d2h_data_chunk = out_chunk_q;
  assign d2h_data_uqid = out_meta_q.uqid;
  assign d2h_data_bogus = out_meta_q.bogus;
  assign d2h_data_poison = out_meta_q.poison;
  assign d2h_data_payload = out_payload_q;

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

  // beats never overlap, and a line is only granted with two credits
  always_ff @(posedge clk_link) begin
    if (scan_en === 1'b0 && rst_n && reset_cycles == 3'd7) begin
      assert (!(beat0 && beat1));
      assert (!((winner != '0) && (crd_q < 8'd2)));
      assert ((rd_sel_q & (rd_sel_q - 1'b1)) == '0);
    end
  end

endmodule
