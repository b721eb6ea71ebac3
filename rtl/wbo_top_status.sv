module wbo_top_status
  import wbo_pkg::*;
(
  input  logic             clk_link,
  input  logic             rst_n,

  // events
  input  logic             req_sent,
  input  logic             beat_sent,
  input  logic             snoop_received,
  input  logic             multi_hit,
  input  logic [PARTS-1:0] multi_hit_parts,
  input  logic             rsp_bad_opcode,
  input  logic             snp_bad_opcode,
  input  logic [PARTS-1:0] err_rsp,
  input  logic [PARTS-1:0] go_err_parts,
  input  logic [7:0]       req_credits,
  input  logic [7:0]       data_credits,
  input  logic [7:0]       rsp_credits,

  // read handshake with the apb side
  input  logic             read_req,
  input  logic [2:0]       read_sel,
  output logic             read_ack,
  output logic [31:0]      read_data,

  // any error bit set, for STATUS[1]
  output logic             error_any
);

  localparam logic [2:0] SEL_REQ_COUNT = 3'd0;
  localparam logic [2:0] SEL_DATA_COUNT = 3'd1;
  localparam logic [2:0] SEL_SNOOP_COUNT = 3'd2;
  localparam logic [2:0] SEL_ERROR = 3'd3;
  localparam logic [2:0] SEL_CREDITS = 3'd4;

  logic [31:0] req_count_q;
  logic [31:0] data_count_q;
  logic [31:0] snoop_count_q;
  logic        multi_hit_q;
  logic        bad_opcode_q;
  logic        unexpected_q;
  logic [7:0]  unexpected_parts_q;
  logic [7:0]  multi_hit_parts_q;
  logic [31:0] error_word;
  logic        error_any_q;
  logic [31:0] selected;
  logic        req_sync;
  logic        req_seen_q;
  logic        ack_q;
  logic [31:0] data_q;

  // counters
  logic [31:0] req_count_next;
  logic [31:0] data_count_next;
  logic [31:0] snoop_count_next;

  wbo_top_increment u_req_increment (.value(req_count_q), .enable(req_sent), .next(req_count_next));
  wbo_top_increment u_data_increment (.value(data_count_q), .enable(beat_sent), .next(data_count_next));
  wbo_top_increment u_snoop_increment (.value(snoop_count_q), .enable(snoop_received), .next(snoop_count_next));

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      req_count_q <= '0;
      data_count_q <= '0;
      snoop_count_q <= '0;
    end else begin
      req_count_q <= req_count_next;
      data_count_q <= data_count_next;
      snoop_count_q <= snoop_count_next;
    end
  end

  // sticky errors
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      multi_hit_q <= 1'b0;
      bad_opcode_q <= 1'b0;
      unexpected_q <= 1'b0;
      unexpected_parts_q <= '0;
      multi_hit_parts_q <= '0;
    end else begin
      multi_hit_q <= multi_hit_q || multi_hit;
      bad_opcode_q <= bad_opcode_q || rsp_bad_opcode || snp_bad_opcode;
      unexpected_q <= unexpected_q || (err_rsp != '0);
      unexpected_parts_q <= unexpected_parts_q | err_rsp;
      multi_hit_parts_q <= multi_hit_parts_q | multi_hit_parts;
    end
  end

  assign error_word = {go_err_parts, multi_hit_parts_q, unexpected_parts_q, 4'd0, |go_err_parts, unexpected_q, bad_opcode_q, multi_hit_q};

  // registered ahead of its synchronizer into pclk
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      error_any_q <= 1'b0;
    end else begin
      error_any_q <= |error_word;
    end
  end

  assign error_any = error_any_q;

  always_comb begin
    case (read_sel)
      SEL_REQ_COUNT: selected = req_count_q;
      SEL_DATA_COUNT: selected = data_count_q;
      SEL_SNOOP_COUNT: selected = snoop_count_q;
      SEL_ERROR: selected = error_word;
      SEL_CREDITS: selected = {8'd0, rsp_credits, data_credits, req_credits};
      default: selected = '0;
    endcase
  end

  // four-phase handshake: the value is taken on the rising request and the
  // acknowledge follows the request level. The edge detector resets to 1, so
  // a request still high from before a link reset is never answered with data
  // taken after it; the apb side has already ended that read with an error.
  wbo_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk (clk_link),
    .d   (read_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      req_seen_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      if (req_sync && !req_seen_q) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The value has no reset, because an acknowledge already in pclk's synchronizer when the link reset clears
  // ack_q still lets pclk take it. It changes only at the next rising request.
  always_ff @(posedge clk_link) begin
    if (rst_n && req_sync && !req_seen_q) begin
      data_q <= selected;
    end
  end

  assign read_ack = ack_q;
  assign read_data = data_q;

endmodule

// Each bit's carry is the AND of the enable and every lower bit, from a prefix tree of ANDs five levels deep.
// The levels are kept because synthesis otherwise builds the increment as a ripple of 22 gates, which met its own
// estimate and missed 800 ps after routing.
module wbo_top_increment (
  input  logic [31:0] value,
  input  logic        enable,
  output logic [31:0] next
);

  (* keep *) logic [31:0] level1;
  (* keep *) logic [31:0] level2;
  (* keep *) logic [31:0] level3;
  (* keep *) logic [31:0] level4;
  (* keep *) logic [31:0] level5;

  function automatic logic [31:0] prefix_step(input logic [31:0] carry, input int span);
    logic [31:0] result;
    result = carry;
    for (int index = 0; index < 32; index++) begin
      if ((index / span) % 2 == 1) begin
        result[index] = carry[index] & carry[(index / span) * span - 1];
      end
    end
    return result;
  endfunction

  assign level1 = prefix_step({value[30:0], enable}, 1);
  assign level2 = prefix_step(level1, 2);
  assign level3 = prefix_step(level2, 4);
  assign level4 = prefix_step(level3, 8);
  assign level5 = prefix_step(level4, 16);
  assign next = value ^ level5;

endmodule
