// ============================================================================
// plb_pkg.sv
// Shared constants of the page-list builder
// ============================================================================

package plb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLOTS      = 16;
  localparam int SLOT_BITS  = 4;
  localparam int LINE_BITS  = 5;
  localparam int FILL_BITS  = 12;
  localparam int USE_BITS   = 8;
  localparam int CTX_BITS   = 5;
  localparam int PAGE_BITS  = 9;
  localparam int COUNT_BITS = 9;

  // ---------------------------------------------------------------- command formats
  localparam logic [1:0] FORMAT_PRP        = 2'd0;
  localparam logic [1:0] FORMAT_SGL        = 2'd1;
  localparam logic [1:0] FORMAT_INVALIDATE = 2'd2;
  localparam logic [1:0] FORMAT_RESERVED   = 2'd3;

  // ---------------------------------------------------------------- completion codes
  localparam logic [3:0] CODE_OK               = 4'd0;
  localparam logic [3:0] CODE_SLOT_BUSY        = 4'd1;
  localparam logic [3:0] CODE_BAD_FORMAT       = 4'd2;
  localparam logic [3:0] CODE_LENGTH_ERROR     = 4'd3;
  localparam logic [3:0] CODE_LIST_FULL        = 4'd4;
  localparam logic [3:0] CODE_PAGE_FAULT       = 4'd5;
  localparam logic [3:0] CODE_TABLE_READ_ERROR = 4'd6;

  // ---------------------------------------------------------------- slot states
  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_DONE    = 2'd2;

  // ---------------------------------------------------------------- read check results
  localparam logic [1:0] CHECK_PROCEED = 2'd0;
  localparam logic [1:0] CHECK_HOLD    = 2'd1;
  localparam logic [1:0] CHECK_ERROR   = 2'd2;

  // ---------------------------------------------------------------- AXI4
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [2:0] SIZE_64B    = 3'd6;

  // ---------------------------------------------------------------- ring flits
  localparam logic [1:0] FLIT_READ     = 2'd0;
  localparam logic [1:0] FLIT_WRITE    = 2'd1;
  localparam logic [1:0] FLIT_RESPONSE = 2'd2;

  localparam logic [1:0] RING_OK          = 2'd0;
  localparam logic [1:0] RING_RETRY       = 2'd1;
  localparam logic [1:0] RING_CORE_RESET  = 2'd2;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd3;

  // ---------------------------------------------------------------- register map
  localparam logic [5:0] REG_BLOCK_ID      = 6'h00;
  localparam logic [5:0] REG_HOLD_TIMEOUT  = 6'h01;
  localparam logic [5:0] REG_STATUS        = 6'h02;
  localparam logic [5:0] REG_SLOT_STATE    = 6'h03;
  localparam logic [5:0] REG_COMMANDS      = 6'h04;
  localparam logic [5:0] REG_ERRORS        = 6'h05;
  localparam logic [5:0] REG_LAST_ERROR    = 6'h06;
  localparam logic [5:0] REG_LEAF_BEATS    = 6'h07;
  localparam logic [5:0] REG_READ_BEATS    = 6'h08;
  localparam logic [5:0] REG_READ_ERRORS   = 6'h09;
  localparam logic [5:0] REG_HOLD_TIMEOUTS = 6'h0A;

  localparam logic [15:0] HOLD_TIMEOUT_RESET = 16'd4096;
  localparam logic [15:0] BLOCK_CODE         = 16'h0B50;

endpackage
