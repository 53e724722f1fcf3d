// ==========================================================================
// rob_pkg.sv : sizes and field positions, revision A1
// ==========================================================================

package rob_pkg;

  // Sizes
  localparam int SLICES            = 4;
  localparam int QPS               = 1024;
  localparam int FLOWS             = 256;
  localparam int FLOW_BITS         = 8;
  localparam int ENTRIES           = 256;
  localparam int ENTRY_BITS        = 8;
  localparam int SEQ_BITS          = 16;
  localparam int AGE_BITS          = 16;
  localparam int AGE_CLAMP         = 16384;

  // Credits between slice and top
  localparam int REL_CREDITS       = 6;
  localparam int ERR_CREDITS       = 2;
  localparam int TAG_LATENCY       = 4;

  // Translation request queue
  // A request holds its slot for 11 cycles at full rate, from acceptance to
  // the pop into the output buffer with the slices' tag latency, and two
  // slots are spare.
  localparam int XLT_QUEUE_DEPTH   = 13;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_CLK_CHAINS    = 22;
  localparam int TOP_RING_CHAINS   = 1;
  localparam int TOP_SCAN_CHAINS   = SLICES * SLICE_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_RING_CHAINS;

  // Interface widths
  localparam int WR_WIDTH          = 128;
  localparam int XLT_REQ_WIDTH     = 96;
  localparam int XLT_RSP_WIDTH     = 128;
  localparam int DMA_WIDTH         = 128;
  localparam int ERR_WIDTH         = 64;
  localparam int ERR_LAST_BIT      = 28;
  localparam int REL_LAST_BIT      = 0;
  localparam int RING_WIDTH        = 48;
  localparam int FIELDS_WIDTH      = 64;
  localparam int ADDR_WIDTH        = 64;

  // Error completion status
  localparam logic [1:0] STATUS_FAULT   = 2'd1;
  localparam logic [1:0] STATUS_FLUSHED = 2'd2;

  // Ring frame status
  localparam logic [1:0] RING_NEW      = 2'd0;
  localparam logic [1:0] RING_DONE     = 2'd1;
  localparam logic [1:0] RING_RETRY    = 2'd2;
  localparam logic [1:0] RING_NO_REG   = 2'd3;

  // Ring registers
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h01;
  localparam logic [7:0] REG_FLOW_CLEAR    = 8'h02;
  localparam logic [7:0] REG_RSP_DROPPED   = 8'h03;
  localparam logic [7:0] REG_CLEAR_IGNORED = 8'h04;
  localparam logic [7:0] REG_FAULTS        = 8'h05;
  localparam logic [31:0] BLOCK_ID         = 32'h524F_4202;
  localparam logic [3:0] NODE_ID           = 4'd0;

endpackage
