// The table's depth: 25 entries in the base configuration, and the value of the define WBO_ENTRIES where a
// configuration's design description sets it (32 in the derivative). The command ID stays {partition, entry[4:0]},
// so the depth may not pass 32.
`ifndef WBO_ENTRIES
`define WBO_ENTRIES 25
`endif

package wbo_pkg;

  // sizes
  localparam int ADDR_W = 46;
  localparam int LINE_W = 512;
  localparam int HALF_W = 256;
  localparam int HDR_W = 64;
  localparam int UQID_W = 12;
  localparam int CQID_W = 8;
  localparam int ENTRY_W = 5;
  localparam int ENTRIES_DEFAULT = `WBO_ENTRIES;
  localparam int PARTS = 8;
  localparam int PART_W = 3;
  localparam int SCAN_PART = 4;
  localparam int SCAN_TOP = 4;

  // snoop result returns this many clk_link cycles after snp_valid
  localparam int SNP_RESULT_LATENCY = 5;

  // top: reset pipeline and host credits
  localparam int RST_PIPE = 2;
  localparam int CRD_START = 24;
  localparam int H2D_RSP_CREDITS = 4;
  localparam int H2D_REQ_CREDITS = 4;

  // slice header fields
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_KIND_LSB = 46;
  localparam int HDR_POISON = 48;

  typedef enum logic [1:0] {
    KIND_DIRTY_EVICT = 2'd0,
    KIND_CLEAN_EVICT = 2'd1,
    KIND_DATA_WRITE = 2'd2,
    KIND_FLAG_WRITE = 2'd3
  } kind_t;

  // D2H request opcodes (CXL.cache D2H request channel)
  localparam logic [4:0] D2H_REQ_ITOMWR = 5'b00110;
  localparam logic [4:0] D2H_REQ_CLEAN_EVICT = 5'b01001;
  localparam logic [4:0] D2H_REQ_DIRTY_EVICT = 5'b01010;

  // H2D response opcodes
  localparam logic [3:0] H2D_RSP_WRITE_PULL = 4'b0001;
  localparam logic [3:0] H2D_RSP_GO = 4'b0100;
  localparam logic [3:0] H2D_RSP_GO_WRITE_PULL = 4'b0101;
  localparam logic [3:0] H2D_RSP_GO_WRITE_PULL_DROP = 4'b1000;

  // H2D request (snoop) opcodes
  localparam logic [2:0] H2D_SNP_DATA = 3'b001;
  localparam logic [2:0] H2D_SNP_INV = 3'b010;
  localparam logic [2:0] H2D_SNP_CUR = 3'b011;

  // D2H response opcodes
  localparam logic [4:0] D2H_RSP_IHITI = 5'b00100;
  localparam logic [4:0] D2H_RSP_IFWDM = 5'b01111;

endpackage
