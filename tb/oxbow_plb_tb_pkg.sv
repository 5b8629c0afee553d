// ============================================================================
// oxbow_plb_tb_pkg.sv
// Bench constants and descriptor and status formats
// ============================================================================

package oxbow_plb_tb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLOT_COUNT     = 16;
  localparam int SLOT_LINES     = 32;
  localparam int SLOT_BYTES     = 2048;
  localparam int MAX_PAGES      = 264;
  localparam int MAX_PRP_PAGES  = 256;
  localparam int MAX_SGL_DESC   = 128;
  localparam int MAX_LENGTH     = 1048576;
  localparam int SWEEP_CYCLES   = 128;

  // ---------------------------------------------------------------- formats
  localparam int FORMAT_PRP        = 0;
  localparam int FORMAT_SGL        = 1;
  localparam int FORMAT_INVALIDATE = 2;
  localparam int FORMAT_RESERVED   = 3;

  // ---------------------------------------------------------------- completion codes
  localparam int CODE_OK               = 0;
  localparam int CODE_SLOT_BUSY        = 1;
  localparam int CODE_BAD_FORMAT       = 2;
  localparam int CODE_LENGTH_ERROR     = 3;
  localparam int CODE_LIST_FULL        = 4;
  localparam int CODE_PAGE_FAULT       = 5;
  localparam int CODE_TABLE_READ_ERROR = 6;

  // ---------------------------------------------------------------- AXI4
  localparam logic [1:0] AXI_OKAY   = 2'd0;
  localparam logic [1:0] AXI_SLVERR = 2'd2;
  localparam logic [1:0] AXI_FIXED  = 2'd0;
  localparam logic [1:0] AXI_INCR   = 2'd1;
  localparam logic [1:0] AXI_WRAP   = 2'd2;
  localparam logic [2:0] AXI_SIZE64 = 3'd6;

  // ---------------------------------------------------------------- ring flits
  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [1:0] RING_OK          = 2'd0;
  localparam logic [1:0] RING_RETRY       = 2'd1;
  localparam logic [1:0] RING_CORE_RESET  = 2'd2;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd3;

  // ---------------------------------------------------------------- registers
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
  localparam int         REG_LAST          = 6'h0A;

  localparam int HOLD_TIMEOUT_DEFAULT = 4096;

  // ---------------------------------------------------------------- case files
  localparam logic [15:0] CASE_MAGIC     = 16'h0CA5;
  localparam logic [15:0] CASE_VERSION   = 16'd1;
  localparam logic [7:0]  RECORD_TABLE   = 8'h01;
  localparam logic [7:0]  RECORD_COMMAND = 8'h02;
  localparam logic [7:0]  RECORD_ERRORS  = 8'h03;
  localparam logic [7:0]  RECORD_READS   = 8'h04;
  localparam logic [7:0]  RECORD_END     = 8'hFF;

  // ---------------------------------------------------------------- descriptor and status
  function automatic logic [127:0] make_command(logic [47:0] va, int length, logic [39:0] root,
                                                int slot, int format, int tag);
    logic [127:0] data;
    data          = '0;
    data[47:0]    = va;
    data[68:48]   = 21'(length);
    data[108:69]  = root;
    data[112:109] = 4'(slot);
    data[114:113] = 2'(format);
    data[127:115] = 13'(tag);
    return data;
  endfunction

  function automatic logic [63:0] make_status(int tag, int slot, int code, int bytes, int entries,
                                              int level, int pages);
    logic [63:0] data;
    data        = '0;
    data[12:0]  = 13'(tag);
    data[16:13] = 4'(slot);
    data[20:17] = 4'(code);
    data[32:21] = 12'(bytes);
    data[41:33] = 9'(entries);
    data[44:42] = 3'(level);
    data[53:45] = 9'(pages);
    return data;
  endfunction

  function automatic string status_text(logic [63:0] data);
    return $sformatf("tag %0d slot %0d code %0d bytes %0d entries %0d level %0d pages %0d top %0h",
                     data[12:0], data[16:13], data[20:17], data[32:21], data[41:33], data[44:42],
                     data[53:45], data[63:54]);
  endfunction

  function automatic int buffer_pages(logic [47:0] va, int length);
    longint last;
    if (length <= 0) begin
      return 0;
    end
    last = longint'(va[11:0]) + longint'(length) - 1;
    return int'(last >> 12) + 1;
  endfunction

  function automatic logic [47:0] ring_flit(logic [5:0] node, logic [1:0] kind, logic [1:0] status,
                                            logic [5:0] address, logic [31:0] data);
    return {node, kind, status, address, data};
  endfunction

endpackage
