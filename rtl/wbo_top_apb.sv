module wbo_top_apb
  import wbo_pkg::*;
(
  input  logic             pclk,
  input  logic             presetn,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [7:0]       apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // configuration, static towards clk_link
  output logic [PARTS-1:0] req_enable,

  // link domain
  input  logic             link_rst_n,
  output logic             read_req,
  output logic [2:0]       read_sel,
  input  logic             read_ack,
  input  logic [31:0]      read_data,
  input  logic             error_any
);

  localparam logic [31:0] ID_VALUE = 32'h5742_4F03;
  // the table's depth of this configuration, for firmware and test to tell the configurations apart
  localparam logic [31:0] PARAMS_VALUE = {26'd0, 6'(ENTRIES_DEFAULT)};

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_PARAMS = 10'h003;
  localparam logic [9:0] ADDR_REQ_COUNT = 10'h004;
  localparam logic [9:0] ADDR_CREDITS = 10'h008;

  logic [9:0]       word;
  logic             setup;
  logic             done;
  logic             is_link;
  logic             link_rst_sync_n;
  logic             link_in_reset;
  logic             ack_sync;
  logic             error_any_sync;
  logic [PARTS-1:0] config_q;
  logic             pready_q;
  logic             pslverr_q;
  logic [31:0]      prdata_q;
  logic             busy_q;
  logic             req_q;
  logic [2:0]       sel_q;
  logic             unused_byte_lanes;

  assign word = apb_paddr[11:2];
  assign unused_byte_lanes = ^apb_paddr[1:0];
  assign setup = apb_psel && !apb_penable;
  assign done = apb_psel && apb_penable && pready_q;
  assign is_link = (word >= ADDR_REQ_COUNT) && (word <= ADDR_CREDITS);

  // crossings into pclk
  wbo_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_link_rst_sync (
    .clk (pclk),
    .d   (link_rst_n),
    .q   (link_rst_sync_n)
  );

  wbo_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (pclk),
    .d   (read_ack),
    .q   (ack_sync)
  );

  wbo_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_error_sync (
    .clk (pclk),
    .d   (error_any),
    .q   (error_any_sync)
  );

  assign link_in_reset = !link_rst_sync_n;

  // config
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      config_q <= '1;
    end else if (done && apb_pwrite && (word == ADDR_CONFIG)) begin
      config_q <= apb_pwdata[PARTS-1:0];
    end
  end

  assign req_enable = config_q;

  // transfer control: local registers answer in the first access cycle,
  // link registers once their value is back or the link is seen in reset
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      busy_q <= 1'b0;
      req_q <= 1'b0;
      sel_q <= '0;
    end else if (done) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else if (setup) begin
      sel_q <= 3'(word - ADDR_REQ_COUNT);
      if (is_link && !apb_pwrite && !link_in_reset) begin
        busy_q <= 1'b1;
      end else begin
        pready_q <= 1'b1;
        case (word)
          ADDR_ID: begin
            prdata_q <= apb_pwrite ? 32'd0 : ID_VALUE;
            pslverr_q <= apb_pwrite;
          end
          ADDR_CONFIG: begin
            prdata_q <= apb_pwrite ? 32'd0 : 32'(config_q);
            pslverr_q <= 1'b0;
          end
          // The link reset can reach link_in_reset while error_any_sync still holds the OR from before it,
          // so bit 1 is masked while bit 0 reads 1.
          ADDR_STATUS: begin
            prdata_q <= apb_pwrite ? 32'd0 : {30'd0, error_any_sync && !link_in_reset, link_in_reset};
            pslverr_q <= apb_pwrite;
          end
          ADDR_PARAMS: begin
            prdata_q <= apb_pwrite ? 32'd0 : PARAMS_VALUE;
            pslverr_q <= apb_pwrite;
          end
          default: begin
            prdata_q <= '0;
            pslverr_q <= 1'b1;
          end
        endcase
      end
    end else if (busy_q) begin
      if (link_in_reset) begin
        busy_q <= 1'b0;
        req_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else if (req_q && ack_sync) begin
        busy_q <= 1'b0;
        req_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b0;
        prdata_q <= read_data;
      end else if (!req_q && !ack_sync) begin
        req_q <= 1'b1;
      end
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;
  assign read_req = req_q;
  assign read_sel = sel_q;

endmodule
