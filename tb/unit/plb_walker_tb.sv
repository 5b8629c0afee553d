// ============================================================================
// plb_walker_tb.sv
// Unit testbench of intake, walker and walk cache
// ============================================================================

`timescale 1ns/1ps

module plb_walker_tb;
  import plb_pkg::*;

  localparam int N = 16;

  // ------------------------------------------------------------------ clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------ wires
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         sts_valid;
  logic         sts_ready = 1'b0;
  logic [63:0]  sts_data;

  logic         tbl_arvalid;
  logic         tbl_arready = 1'b0;
  logic [51:0]  tbl_araddr;
  logic [5:0]   tbl_arid;
  logic [7:0]   tbl_arlen;
  logic [2:0]   tbl_arsize;
  logic [1:0]   tbl_arburst;
  logic         tbl_rvalid = 1'b0;
  logic         tbl_rready;
  logic [511:0] tbl_rdata = '0;
  logic [5:0]   tbl_rid = '0;
  logic [1:0]   tbl_rresp = '0;
  logic         tbl_rlast = 1'b0;

  logic [15:0]  slot_filling = '0;
  logic         slot_open_valid;
  logic [3:0]   slot_open_slot;
  logic [15:0]  slot_done = '0;

  logic         walk_start_valid;
  logic [4:0]   walk_start_ctx;
  logic [127:0] walk_start_cmd;
  logic         walk_start_length_error;
  logic [N-1:0] ctx_busy;

  logic         walk_end_valid = 1'b0;
  logic [3:0]   walk_end_slot  = '0;
  logic [3:0]   walk_end_code  = '0;
  logic [11:0]  walk_end_bytes = '0;
  logic [8:0]   walk_end_count = '0;
  logic [2:0]   walk_end_level = '0;
  logic [8:0]   walk_end_pages = '0;

  logic         inval_req;
  logic         sweep_active;
  logic         sweep_start;
  logic         sweep_done;
  logic         count_command;
  logic         count_error;
  logic [31:0]  last_error;

  logic         lookup_valid;
  logic         lookup_ready;
  logic [2:0]   lookup_level;
  logic [26:0]  lookup_prefix;
  logic [39:0]  lookup_root;
  logic [4:0]   lookup_ctx;
  logic         result_valid;
  logic         result_hit;
  logic [4:0]   result_ctx;
  logic [2:0]   result_level;
  logic [63:0]  result_entry;
  logic         fill_valid;
  logic [2:0]   fill_level;
  logic [26:0]  fill_prefix;
  logic [39:0]  fill_root;
  logic [63:0]  fill_entry;

  logic         leaf_start_valid;
  logic [4:0]   leaf_start_ctx;
  logic [3:0]   leaf_start_slot;
  logic         leaf_start_sgl;
  logic [11:0]  leaf_start_offset;
  logic [8:0]   leaf_start_pages;
  logic [20:0]  leaf_start_length;
  logic         leaf_stop_valid;
  logic [4:0]   leaf_stop_ctx;
  logic [8:0]   leaf_stop_pages;
  logic [3:0]   leaf_stop_code;
  logic [2:0]   leaf_stop_level;
  logic         leaf_beat_valid;
  logic         leaf_beat_ready = 1'b0;
  logic [4:0]   leaf_beat_ctx;
  logic [511:0] leaf_beat_data;
  logic         leaf_beat_error;
  logic         leaf_done_valid = 1'b0;
  logic [4:0]   leaf_done_ctx   = '0;
  logic         count_leaf_beat;

  // ------------------------------------------------------------------ units
  plb_intake #(.WALK_CONTEXTS(N)) u_intake (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
    .sts_valid(sts_valid), .sts_ready(sts_ready), .sts_data(sts_data),
    .slot_filling(slot_filling), .slot_open_valid(slot_open_valid),
    .slot_open_slot(slot_open_slot), .slot_done(slot_done),
    .walk_start_valid(walk_start_valid), .walk_start_ctx(walk_start_ctx),
    .walk_start_cmd(walk_start_cmd), .walk_start_length_error(walk_start_length_error),
    .ctx_busy(ctx_busy),
    .walk_end_valid(walk_end_valid), .walk_end_slot(walk_end_slot),
    .walk_end_code(walk_end_code), .walk_end_bytes(walk_end_bytes),
    .walk_end_count(walk_end_count), .walk_end_level(walk_end_level),
    .walk_end_pages(walk_end_pages),
    .inval_req(inval_req), .sweep_active(sweep_active), .sweep_done(sweep_done),
    .count_command(count_command), .count_error(count_error), .last_error(last_error)
  );

  plb_walker #(.WALK_CONTEXTS(N)) u_walker (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .tbl_arvalid(tbl_arvalid), .tbl_arready(tbl_arready), .tbl_araddr(tbl_araddr),
    .tbl_arid(tbl_arid), .tbl_arlen(tbl_arlen), .tbl_arsize(tbl_arsize),
    .tbl_arburst(tbl_arburst), .tbl_rvalid(tbl_rvalid), .tbl_rready(tbl_rready),
    .tbl_rdata(tbl_rdata), .tbl_rid(tbl_rid), .tbl_rresp(tbl_rresp), .tbl_rlast(tbl_rlast),
    .walk_start_valid(walk_start_valid), .walk_start_ctx(walk_start_ctx),
    .walk_start_cmd(walk_start_cmd), .walk_start_length_error(walk_start_length_error),
    .ctx_busy(ctx_busy), .sweep_start(sweep_start),
    .lookup_valid(lookup_valid), .lookup_ready(lookup_ready), .lookup_level(lookup_level),
    .lookup_prefix(lookup_prefix), .lookup_root(lookup_root), .lookup_ctx(lookup_ctx),
    .result_valid(result_valid), .result_hit(result_hit), .result_ctx(result_ctx),
    .result_level(result_level), .result_entry(result_entry),
    .fill_valid(fill_valid), .fill_level(fill_level), .fill_prefix(fill_prefix),
    .fill_root(fill_root), .fill_entry(fill_entry),
    .leaf_start_valid(leaf_start_valid), .leaf_start_ctx(leaf_start_ctx),
    .leaf_start_slot(leaf_start_slot), .leaf_start_sgl(leaf_start_sgl),
    .leaf_start_offset(leaf_start_offset), .leaf_start_pages(leaf_start_pages),
    .leaf_start_length(leaf_start_length),
    .leaf_stop_valid(leaf_stop_valid), .leaf_stop_ctx(leaf_stop_ctx),
    .leaf_stop_pages(leaf_stop_pages), .leaf_stop_code(leaf_stop_code),
    .leaf_stop_level(leaf_stop_level),
    .leaf_beat_valid(leaf_beat_valid), .leaf_beat_ready(leaf_beat_ready),
    .leaf_beat_ctx(leaf_beat_ctx), .leaf_beat_data(leaf_beat_data),
    .leaf_beat_error(leaf_beat_error),
    .leaf_done_valid(leaf_done_valid), .leaf_done_ctx(leaf_done_ctx),
    .count_leaf_beat(count_leaf_beat)
  );

  plb_walk_cache u_walk_cache (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .lookup_valid(lookup_valid), .lookup_ready(lookup_ready), .lookup_level(lookup_level),
    .lookup_prefix(lookup_prefix), .lookup_root(lookup_root), .lookup_ctx(lookup_ctx),
    .result_valid(result_valid), .result_hit(result_hit), .result_ctx(result_ctx),
    .result_level(result_level), .result_entry(result_entry),
    .fill_valid(fill_valid), .fill_level(fill_level), .fill_prefix(fill_prefix),
    .fill_root(fill_root), .fill_entry(fill_entry),
    .inval_req(inval_req), .sweep_active(sweep_active), .sweep_start(sweep_start),
    .sweep_done(sweep_done)
  );

  // ------------------------------------------------------------------ error count
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------ page tables
  logic [63:0] table_mem  [logic [48:0]];
  bit          error_line [logic [45:0]];
  int          slow_line  [logic [45:0]];
  logic [39:0] next_frame = 40'h00100;

  function automatic logic [8:0] level_index(input int level, input logic [47:0] va);
    return va[12 + 9 * (level - 1) +: 9];
  endfunction

  function automatic logic [51:0] entry_address(input logic [39:0] table_frame, input int level,
                                                input logic [47:0] va);
    return {table_frame, level_index(level, va), 3'b000};
  endfunction

  function automatic logic [63:0] read_entry(input logic [51:0] address);
    if (table_mem.exists(address[51:3])) begin
      return table_mem[address[51:3]];
    end
    return 64'd0;
  endfunction

  function automatic logic [39:0] new_frame();
    next_frame = next_frame + 40'd1;
    return next_frame;
  endfunction

  // Builds the directories down to the leaf table of va and returns it.
  function automatic logic [39:0] leaf_table(input logic [39:0] root, input logic [47:0] va);
    logic [39:0] table_frame;
    logic [51:0] address;
    logic [63:0] entry;
    table_frame = root;
    for (int level = 4; level >= 2; level--) begin
      address = entry_address(table_frame, level, va);
      entry   = read_entry(address);
      if (!entry[0]) begin
        entry = {12'd0, new_frame(), 12'h001};
        table_mem[address[51:3]] = entry;
      end
      table_frame = entry[51:12];
    end
    return table_frame;
  endfunction

  function automatic void map_range(input logic [39:0] root, input logic [47:0] va, input int pages,
                                    input logic [39:0] first_frame);
    logic [47:0] page_va;
    logic [51:0] address;
    for (int i = 0; i < pages; i++) begin
      page_va = {va[47:12] + 36'(i), 12'd0};
      address = entry_address(leaf_table(root, page_va), 1, page_va);
      table_mem[address[51:3]] = {12'd0, first_frame + 40'(i), 12'h001};
    end
  endfunction

  function automatic logic [51:0] entry_of(input logic [39:0] root, input logic [47:0] va, input int level);
    logic [39:0] table_frame;
    table_frame = root;
    for (int l = 4; l > level; l--) begin
      table_frame = read_entry(entry_address(table_frame, l, va))[51:12];
    end
    return entry_address(table_frame, level, va);
  endfunction

  // ------------------------------------------------------------------ reference walk
  typedef struct {
    int          code;
    int          level;
    int          pages;
    logic [63:0] entries [$];
  } outcome_t;

  function automatic int page_count(input logic [47:0] va, input int length);
    return ((int'(va[11:0]) + length - 1) >> 12) + 1;
  endfunction

  function automatic outcome_t reference_walk(input logic [39:0] root, input logic [47:0] va,
                                              input int length);
    outcome_t    outcome;
    int          total;
    logic [47:0] page_va;
    logic [39:0] table_frame;
    logic [51:0] address;
    logic [63:0] entry;
    outcome.code  = CODE_OK;
    outcome.level = 0;
    total = page_count(va, length);
    outcome.pages = total;
    for (int i = 0; i < total; i++) begin
      page_va = {va[47:12] + 36'(i), 12'd0};
      if (i == 0 || page_va[20:12] == 9'd0) begin
        table_frame = root;
        for (int level = 4; level >= 2; level--) begin
          address = entry_address(table_frame, level, page_va);
          entry   = read_entry(address);
          if (error_line.exists(address[51:6]) || !entry[0] || entry[7]) begin
            outcome.code  = error_line.exists(address[51:6]) ? CODE_TABLE_READ_ERROR : CODE_PAGE_FAULT;
            outcome.level = level;
            outcome.pages = i;
            return outcome;
          end
          table_frame = entry[51:12];
        end
      end
      address = entry_address(table_frame, 1, page_va);
      entry   = read_entry(address);
      if (error_line.exists(address[51:6]) || !entry[0]) begin
        outcome.code  = error_line.exists(address[51:6]) ? CODE_TABLE_READ_ERROR : CODE_PAGE_FAULT;
        outcome.level = 1;
        outcome.pages = i;
        return outcome;
      end
      outcome.entries.push_back(entry);
    end
    return outcome;
  endfunction

  // ------------------------------------------------------------------ expected status
  typedef struct {
    bit          walk;
    int          slot;
    int          code;
    int          level;
    int          pages;
  } expect_t;

  expect_t     expected   [int];
  logic [63:0] slot_entry [int];
  int          slot_pages [int];
  bit          slot_busy  [int];
  int          next_tag   = 1;
  int          accepted   = 0;
  int          statuses   = 0;
  bit          sts_hold   = 1'b0;

  // ------------------------------------------------------------------ command driver
  // Commands are driven and their handshakes seen in one clocked process, so
  // every simulator agrees on the edge at which a command is taken.
  typedef struct {
    int          format;
    int          slot;
    logic [47:0] va;
    int          length;
    logic [39:0] root;
    int          tag;
  } command_t;

  command_t command_queue [$];
  int       commands_queued = 0;
  int       commands_taken  = 0;

  function automatic void record_command(input command_t command);
    expect_t  record;
    outcome_t outcome;
    bit       length_bad;
    record.walk  = 1'b0;
    record.slot  = command.slot;
    record.level = 0;
    record.pages = 0;
    length_bad = (command.length == 0) || (command.length > 1048576)
               || (command.format == 0 && (int'(command.va[11:0]) + command.length) > 1048576);
    if (command.format == 3) begin
      record.code = CODE_BAD_FORMAT;
    end else if (command.format == 2) begin
      record.code = CODE_OK;
    end else if (slot_busy.exists(command.slot)) begin
      record.code = CODE_SLOT_BUSY;
    end else if (length_bad) begin
      record.code = CODE_LENGTH_ERROR;
      record.walk = 1'b1;
      slot_busy[command.slot]  = 1'b1;
      slot_pages[command.slot] = 0;
    end else begin
      outcome = reference_walk(command.root, command.va, command.length);
      record.walk  = 1'b1;
      record.code  = outcome.code;
      record.level = outcome.level;
      record.pages = outcome.pages;
      slot_busy[command.slot]  = 1'b1;
      slot_pages[command.slot] = outcome.entries.size();
      for (int i = 0; i < outcome.entries.size(); i++) begin
        slot_entry[1024 * command.slot + i] = outcome.entries[i];
      end
    end
    expected[command.tag] = record;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        record_command(command_queue.pop_front());
        accepted++;
        commands_taken++;
      end
      if (command_queue.size() != 0) begin
        cmd_valid <= 1'b1;
        cmd_data  <= {13'(command_queue[0].tag), 2'(command_queue[0].format), 4'(command_queue[0].slot),
                      command_queue[0].root, 21'(command_queue[0].length), command_queue[0].va};
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  task automatic send_command(input int format, input int slot, input logic [47:0] va,
                              input int length, input logic [39:0] root, output int tag);
    command_t command;
    int       number;
    tag = next_tag;
    next_tag++;
    command.format = format;
    command.slot   = slot;
    command.va     = va;
    command.length = length;
    command.root   = root;
    command.tag    = tag;
    command_queue.push_back(command);
    commands_queued++;
    number = commands_queued;
    while (commands_taken < number) begin
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------ status check
  always @(posedge clk) begin
    if (!rst) begin
      sts_ready <= !sts_hold && ($urandom_range(0, 3) != 0);
    end
    if (!rst && sts_valid && sts_ready) begin
      int tag;
      tag = int'(sts_data[12:0]);
      statuses++;
      if (!expected.exists(tag)) begin
        fail($sformatf("status for unknown tag %0d", tag));
      end else begin
        expect_t record;
        logic [63:0] want;
        record = expected[tag];
        want = '0;
        want[12:0]  = 13'(tag);
        want[16:13] = 4'(record.slot);
        want[20:17] = 4'(record.code);
        if (record.walk) begin
          want[32:21] = 12'(8 * record.pages);
          want[41:33] = 9'(record.pages);
          want[44:42] = 3'(record.level);
          want[53:45] = 9'(record.pages);
        end
        if (sts_data !== want) begin
          fail($sformatf("tag %0d status %h, expected %h", tag, sts_data, want));
        end
        expected.delete(tag);
      end
    end
  end

  // ------------------------------------------------------------------ scoreboard model
  always @(posedge clk) begin
    slot_done <= '0;
    if (rst) begin
      slot_filling <= '0;
    end else begin
      if (slot_open_valid) begin
        slot_filling[slot_open_slot] <= 1'b1;
      end
      if (walk_end_valid) begin
        slot_filling[walk_end_slot] <= 1'b0;
        slot_done[walk_end_slot]    <= 1'b1;
        slot_busy.delete(int'(walk_end_slot));
      end
    end
  end

  // ------------------------------------------------------------------ leaf and formatter model
  typedef struct {
    bit          active;
    bit          ended;
    int          slot;
    int          total;
    int          done;
    int          stop_pages;
    int          stop_code;
    int          stop_level;
    int          code;
    int          level;
    longint      end_at;
    bit          end_sent;
    longint      release_at;
  } leaf_ctx_t;

  bit          full_rate = 1'b0;
  leaf_ctx_t   leaf [N];
  int          leaf_beats = 0;
  int          fabric_leaf_beats = 0;
  int          counted_leaf_beats = 0;

  // LEAF_BEATS counts every leaf beat taken from the fabric, also one that
  // the walker discards after its walk has ended.
  always @(posedge clk) begin
    if (!rst && tbl_rvalid && tbl_rready && tbl_rid[5]) begin
      fabric_leaf_beats++;
    end
    if (!rst && count_leaf_beat) begin
      counted_leaf_beats++;
    end
  end
  logic [47:0] walk_va [N];

  always @(posedge clk) begin
    if (walk_start_valid) begin
      walk_va[walk_start_ctx] <= walk_start_cmd[47:0];
    end
  end

  function automatic void leaf_end(input int c, input int code, input int level);
    leaf[c].ended  = 1'b1;
    leaf[c].code   = code;
    leaf[c].level  = level;
    leaf[c].end_at = cycle + longint'($urandom_range(1, 4));
  endfunction

  function automatic void leaf_stop_check(input int c);
    if (!leaf[c].ended && leaf[c].stop_pages >= 0 && leaf[c].done >= leaf[c].stop_pages) begin
      leaf_end(c, leaf[c].stop_code, leaf[c].stop_level);
    end
  endfunction

  always @(posedge clk) begin
    leaf_beat_ready <= full_rate || ($urandom_range(0, 7) != 0);
    if (rst) begin
      for (int c = 0; c < N; c++) begin
        leaf[c].active = 1'b0;
      end
    end else begin
      if (leaf_start_valid) begin
        int c;
        c = int'(leaf_start_ctx);
        if (leaf[c].active) begin
          fail($sformatf("leaf_start for active context %0d", c));
        end
        leaf[c].active     = 1'b1;
        leaf[c].ended      = 1'b0;
        leaf[c].end_sent   = 1'b0;
        leaf[c].slot       = int'(leaf_start_slot);
        leaf[c].total      = int'(leaf_start_pages);
        leaf[c].done       = 0;
        leaf[c].stop_pages = -1;
        leaf[c].release_at = 0;
      end
      if (leaf_stop_valid) begin
        int c;
        c = int'(leaf_stop_ctx);
        if (!leaf[c].active) begin
          fail($sformatf("leaf_stop for idle context %0d", c));
        end
        leaf[c].stop_pages = int'(leaf_stop_pages);
        leaf[c].stop_code  = int'(leaf_stop_code);
        leaf[c].stop_level = int'(leaf_stop_level);
        leaf_stop_check(c);
      end
      if (leaf_beat_valid && leaf_beat_ready) begin
        int      c;
        int      first_lane;
        int      slot;
        c = int'(leaf_beat_ctx);
        leaf_beats++;
        if (!leaf[c].active) begin
          fail($sformatf("leaf beat for idle context %0d", c));
        end else if (!leaf[c].ended) begin
          slot       = leaf[c].slot;
          first_lane = (leaf[c].done == 0) ? int'(walk_va[c][14:12]) : 0;
          if (leaf[c].done >= leaf[c].total) begin
            fail($sformatf("extra leaf beat for context %0d", c));
          end
          if (leaf_beat_error) begin
            leaf_end(c, CODE_TABLE_READ_ERROR, 1);
          end else begin
            for (int lane = first_lane; lane < 8; lane++) begin
              logic [63:0] entry;
              entry = leaf_beat_data[64 * lane +: 64];
              leaf_stop_check(c);
              if (leaf[c].ended || leaf[c].done >= leaf[c].total) begin
                break;
              end
              if (!entry[0]) begin
                leaf_end(c, CODE_PAGE_FAULT, 1);
                break;
              end
              if (leaf[c].done >= slot_pages[slot] || entry !== slot_entry[1024 * slot + leaf[c].done]) begin
                fail($sformatf("context %0d page %0d entry %h", c, leaf[c].done, entry));
              end
              leaf[c].done++;
            end
          end
          leaf_stop_check(c);
          if (!leaf[c].ended && leaf[c].done >= leaf[c].total) begin
            leaf_end(c, CODE_OK, 0);
          end
        end
      end
    end
  end

  // walk end and leaf done, one a cycle
  always @(posedge clk) begin
    walk_end_valid  <= 1'b0;
    leaf_done_valid <= 1'b0;
    if (!rst) begin
      bit end_taken;
      bit done_taken;
      end_taken  = 1'b0;
      done_taken = 1'b0;
      for (int c = 0; c < N; c++) begin
        if (leaf[c].active && leaf[c].ended && !leaf[c].end_sent && cycle >= leaf[c].end_at && !end_taken) begin
          end_taken          = 1'b1;
          leaf[c].end_sent   = 1'b1;
          leaf[c].release_at = cycle + longint'($urandom_range(2, 6));
          walk_end_valid <= 1'b1;
          walk_end_slot  <= 4'(leaf[c].slot);
          walk_end_code  <= 4'(leaf[c].code);
          walk_end_bytes <= 12'(8 * leaf[c].done);
          walk_end_count <= 9'(leaf[c].done);
          walk_end_level <= 3'(leaf[c].level);
          walk_end_pages <= 9'(leaf[c].done);
        end else if (leaf[c].active && leaf[c].end_sent && cycle >= leaf[c].release_at && !done_taken) begin
          done_taken      = 1'b1;
          leaf[c].active  = 1'b0;
          leaf_done_valid <= 1'b1;
          leaf_done_ctx   <= 5'(c);
        end
      end
    end
  end

  // ------------------------------------------------------------------ fabric model
  typedef struct {
    logic [511:0] data;
    logic [1:0]   resp;
    bit           last;
    longint       ready_at;
  } beat_t;

  beat_t  fabric_queue [64][$];
  int     dir_outstanding  [N];
  int     leaf_outstanding [N];
  int     fabric_latency = 20;
  int     arready_percent = 80;
  int     overlap_bursts = 0;
  int     two_table_bursts = 0;
  longint dir_issue_time [N];
  longint inval_time = -1;
  bit     slow_seen = 1'b0;

  always @(posedge clk) begin
    tbl_arready <= !rst && ($urandom_range(1, 100) <= arready_percent);
    if (rst) begin
      for (int c = 0; c < N; c++) begin
        dir_outstanding[c]  = 0;
        leaf_outstanding[c] = 0;
      end
    end else if (tbl_arvalid && tbl_arready) begin
      int     c;
      longint ready_at;
      c = int'(tbl_arid[4:0]);
      if (tbl_arsize != SIZE_64B || tbl_arburst != BURST_INCR) begin
        fail("AR size or burst type");
      end
      if (int'(tbl_araddr[11:6]) + int'(tbl_arlen) > 63) begin
        fail($sformatf("burst at %h length %0d leaves its 4 KB table", tbl_araddr, tbl_arlen));
      end
      if (tbl_arid[5]) begin
        if (leaf_outstanding[c] >= 1) begin
          overlap_bursts++;
        end
        if (tbl_araddr[11:6] == 6'd0 && walk_va[c][20:15] != 6'd0) begin
          two_table_bursts++;
        end
        leaf_outstanding[c]++;
        if (leaf_outstanding[c] > 2) begin
          fail($sformatf("context %0d has three leaf bursts", c));
        end
      end else begin
        if (tbl_arlen != 8'd0) begin
          fail("directory read longer than one beat");
        end
        dir_outstanding[c]++;
        dir_issue_time[c] = cycle;
        if (dir_outstanding[c] > 1) begin
          fail($sformatf("context %0d has two directory reads", c));
        end
      end
      ready_at = cycle + longint'(fabric_latency) + longint'($urandom_range(0, fabric_latency));
      if (slow_line.exists(tbl_araddr[51:6])) begin
        slow_seen = 1'b1;
        ready_at  = ready_at + longint'(slow_line[tbl_araddr[51:6]]);
      end
      for (int b = 0; b <= int'(tbl_arlen); b++) begin
        beat_t       beat;
        logic [51:0] line;
        line = {tbl_araddr[51:12], tbl_araddr[11:6] + 6'(b), 6'd0};
        for (int k = 0; k < 8; k++) begin
          beat.data[64 * k +: 64] = read_entry(line + 52'(8 * k));
        end
        beat.resp     = error_line.exists(line[51:6]) ? RESP_SLVERR : RESP_OKAY;
        beat.last     = (b == int'(tbl_arlen));
        beat.ready_at = ready_at;
        fabric_queue[tbl_arid].push_back(beat);
      end
    end
  end

  // One beat is offered at a time, taken from a random ID whose next beat is due.
  always @(posedge clk) begin
    if (rst) begin
      tbl_rvalid <= 1'b0;
    end else begin
      bit offer;
      offer = !tbl_rvalid || tbl_rready;
      if (tbl_rvalid && tbl_rready) begin
        int c;
        c = int'(tbl_rid[4:0]);
        void'(fabric_queue[tbl_rid].pop_front());
        if (tbl_rlast) begin
          if (tbl_rid[5]) begin
            leaf_outstanding[c]--;
          end else begin
            dir_outstanding[c]--;
          end
        end
      end
      if (offer) begin
        int due [$];
        due.delete();
        for (int id = 0; id < 64; id++) begin
          if (fabric_queue[id].size() != 0 && fabric_queue[id][0].ready_at <= cycle) begin
            due.push_back(id);
          end
        end
        if (due.size() != 0 && (full_rate || $urandom_range(0, 9) != 0)) begin
          int id;
          id = due[$urandom_range(0, due.size() - 1)];
          tbl_rvalid <= 1'b1;
          tbl_rid    <= 6'(id);
          tbl_rdata  <= fabric_queue[id][0].data;
          tbl_rresp  <= fabric_queue[id][0].resp;
          tbl_rlast  <= fabric_queue[id][0].last;
        end else begin
          tbl_rvalid <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------ monitors
  int     hits [5];
  int     misses = 0;
  int     busy_peak = 0;
  int     stale_fills_blocked = 0;
  bit     fill_due = 1'b0;
  int     fill_ctx = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (cmd_ready && (sweep_active || u_intake.sweep_pending)) begin
        fail("cmd_ready high during a sweep");
      end
      if (result_valid && result_hit) begin
        hits[result_level]++;
      end
      if (fill_valid && (!fill_entry[0] || fill_entry[7])) begin
        fail($sformatf("level-%0d entry %h installed in the walk cache", fill_level, fill_entry));
      end
      if (result_valid && !result_hit && result_level == 3'd4) begin
        misses++;
      end
      if ($countones(ctx_busy) > busy_peak) begin
        busy_peak = $countones(ctx_busy);
      end
      if (inval_req) begin
        inval_time = cycle;
      end
      if (fill_due && u_walk_cache.fill_take && dir_issue_time[fill_ctx] < inval_time) begin
        fail($sformatf("context %0d filled from a read issued before the invalidate", fill_ctx));
      end
      if (u_walker.dir_valid && !u_walker.dir_fault && !u_walker.permit[u_walker.dir_ctx]
          && dir_issue_time[u_walker.dir_ctx] < inval_time) begin
        stale_fills_blocked++;
      end
      fill_due = u_walker.dir_fill;
      fill_ctx = int'(u_walker.dir_ctx);
    end
  end

  // ------------------------------------------------------------------ test helpers
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || ctx_busy != '0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0 || ctx_busy != '0) begin
      fail($sformatf("%0d statuses missing, contexts %b busy", expected.size(), ctx_busy));
      expected.delete();
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic walk(input int format, input int slot, input logic [47:0] va, input int length,
                      input logic [39:0] root);
    int tag;
    send_command(format, slot, va, length, root, tag);
  endtask

  // ------------------------------------------------------------------ tests
  localparam logic [39:0] ROOT_A = 40'h0000A;
  localparam logic [39:0] ROOT_B = 40'h0000B;

  initial begin
    int          tag;
    int          mark;
    int          slot;
    logic [47:0] va;
    logic [51:0] line;
    logic [39:0] old_table;
    logic [47:0] large_va [5];
    longint      start_cycle;
    int          rate;
    int          fault_fabric;
    int          fault_counted;

    for (int l = 0; l < 5; l++) begin
      hits[l] = 0;
    end

    // regions of root A: hits at each level reuse them
    map_range(ROOT_A, 48'h0000_4000_0000, 600, 40'h10_0000);
    map_range(ROOT_A, 48'h0000_4080_0000, 16, 40'h20_0000);
    map_range(ROOT_A, 48'h0000_8000_0000, 16, 40'h30_0000);
    map_range(ROOT_A, 48'h0100_0000_0000, 16, 40'h40_0000);
    map_range(ROOT_B, 48'h0000_4000_0000, 16, 40'h50_0000);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (cmd_ready) begin
      fail("cmd_ready high during the reset sweep");
    end
    while (!cmd_ready) begin
      @(posedge clk);
    end

    // cold walk, then hits at levels 2, 3 and 4
    walk(0, 0, 48'h0000_4000_0123, 5000, ROOT_A);
    wait_idle(3000);
    mark = hits[2];
    walk(0, 1, 48'h0000_4000_8000, 4096 * 20, ROOT_A);
    wait_idle(3000);
    if (hits[2] == mark) fail("no level-2 hit");
    mark = hits[3];
    walk(1, 2, 48'h0000_4080_0040, 4096 * 8, ROOT_A);
    wait_idle(3000);
    if (hits[3] == mark) fail("no level-3 hit");
    mark = hits[4];
    walk(0, 3, 48'h0000_8000_0000, 4096 * 16, ROOT_A);
    wait_idle(3000);
    if (hits[4] == mark) fail("no level-4 hit");
    mark = misses;
    walk(0, 4, 48'h0000_4000_0000, 4096 * 4, ROOT_B);
    wait_idle(3000);
    if (misses == mark) fail("no full miss");

    // two leaf tables, PRP and the largest SGL buffer
    mark = overlap_bursts;
    fabric_latency = 60;
    walk(0, 5, 48'h0000_401f_0010, 4096 * 40, ROOT_A);
    wait_idle(3000);
    walk(1, 6, 48'h0000_4010_0800, 1048576, ROOT_A);
    wait_idle(6000);
    if (overlap_bursts == mark) fail("second leaf burst never overlapped the first");
    fabric_latency = 20;

    // faults at each level on fresh regions
    table_mem.delete(entry_of(ROOT_A, 48'h0200_0000_0000, 4) >> 3);
    walk(0, 0, 48'h0200_0000_0000, 4096, ROOT_A);
    map_range(ROOT_A, 48'h0300_0000_0000, 8, 40'h61_0000);
    table_mem.delete(entry_of(ROOT_A, 48'h0300_4000_0000, 3) >> 3);
    walk(0, 1, 48'h0300_4000_0000, 4096, ROOT_A);
    map_range(ROOT_A, 48'h0000_c01f_e000, 2, 40'h62_0000);
    table_mem.delete(entry_of(ROOT_A, 48'h0000_c020_0000, 2) >> 3);
    walk(0, 2, 48'h0000_c01f_e000, 4096 * 6, ROOT_A);
    map_range(ROOT_A, 48'h0000_c100_0000, 32, 40'h63_0000);
    table_mem.delete(entry_of(ROOT_A, 48'h0000_c100_b000, 1) >> 3);
    walk(1, 3, 48'h0000_c100_0000, 4096 * 32, ROOT_A);
    wait_idle(4000);

    // a 256-page walk that faults on its first leaf entry: every beat of the
    // 32-beat burst is counted, although the walk ends before most arrive
    map_range(ROOT_A, 48'h0800_0000_0000, 256, 40'h70_0000);
    table_mem.delete(entry_of(ROOT_A, 48'h0800_0000_0000, 1) >> 3);
    fabric_latency = 8;
    mark = leaf_beats;
    fault_fabric = fabric_leaf_beats;
    fault_counted = counted_leaf_beats;
    walk(0, 12, 48'h0800_0000_0000, 1048576, ROOT_A);
    wait_idle(4000);
    fabric_latency = 20;
    $display("RESULT faulted walk: %0d leaf beats taken, %0d counted, %0d handed on",
             fabric_leaf_beats - fault_fabric, counted_leaf_beats - fault_counted, leaf_beats - mark);
    if (fabric_leaf_beats - fault_fabric != 32 || counted_leaf_beats - fault_counted != 32) begin
      fail($sformatf("faulted walk: %0d leaf beats taken and %0d counted, 32 expected",
                     fabric_leaf_beats - fault_fabric, counted_leaf_beats - fault_counted));
    end
    if (leaf_beats - mark >= 32) begin
      fail("faulted walk: no leaf beat was discarded");
    end

    // directory entries with bit 7 set fault and are never installed
    map_range(ROOT_A, 48'h0600_0000_0000, 8, 40'h68_0000);
    map_range(ROOT_A, 48'h0600_0020_0000, 4, 40'h69_0000);
    map_range(ROOT_A, 48'h0600_4000_0000, 4, 40'h6a_0000);
    map_range(ROOT_A, 48'h0700_0000_0000, 4, 40'h6b_0000);
    map_range(ROOT_A, 48'h0600_801f_e000, 6, 40'h6c_0000);
    large_va[2] = 48'h0600_0020_0000;
    large_va[3] = 48'h0600_4000_0000;
    large_va[4] = 48'h0700_0000_0000;
    for (int level = 2; level <= 4; level++) begin
      line = entry_of(ROOT_A, large_va[level], level);
      table_mem[line[51:3]] = table_mem[line[51:3]] | 64'h80;
    end
    line = entry_of(ROOT_A, 48'h0600_8020_0000, 2);
    table_mem[line[51:3]] = table_mem[line[51:3]] | 64'h80;
    walk(0, 0, 48'h0600_0000_0000, 4096 * 8, ROOT_A);
    wait_idle(3000);
    for (int level = 2; level <= 4; level++) begin
      walk(1, 1, large_va[level], 4096 * 4, ROOT_A);
      wait_idle(3000);
      mark = hits[level];
      walk(0, 2, large_va[level], 4096 * 4, ROOT_A);
      wait_idle(3000);
      if (hits[level] != mark) fail($sformatf("level-%0d entry with bit 7 set served by the walk cache", level));
    end
    mark = hits[2];
    walk(1, 3, 48'h0600_0000_0000, 4096 * 8, ROOT_A);
    wait_idle(3000);
    if (hits[2] == mark) fail("no level-2 hit beside an entry with bit 7 set");
    walk(0, 4, 48'h0600_801f_e000, 4096 * 6, ROOT_A);
    wait_idle(3000);

    // error responses on a directory read and on a leaf beat
    map_range(ROOT_A, 48'h0400_0000_0000, 8, 40'h64_0000);
    line = entry_of(ROOT_A, 48'h0400_0000_0000, 3);
    error_line[line[51:6]] = 1'b1;
    walk(0, 4, 48'h0400_0000_0000, 4096 * 8, ROOT_A);
    map_range(ROOT_A, 48'h0000_c200_0000, 64, 40'h65_0000);
    line = entry_of(ROOT_A, 48'h0000_c201_8000, 1);
    error_line[line[51:6]] = 1'b1;
    walk(0, 5, 48'h0000_c200_3000, 4096 * 40, ROOT_A);
    wait_idle(4000);

    // length errors, bad format and a busy slot
    walk(0, 7, 48'h0000_4000_0000, 0, ROOT_A);
    walk(1, 8, 48'h0000_4000_0000, 1048577, ROOT_A);
    walk(0, 9, 48'h0000_4000_0800, 1048576, ROOT_A);
    walk(3, 10, 48'h0000_4000_0000, 4096, ROOT_A);
    slow_line[entry_of(ROOT_A, 48'h0000_4000_0000, 1) >> 6] = 400;
    walk(0, 11, 48'h0000_4000_0000, 4096, ROOT_A);
    walk(0, 11, 48'h0000_4000_0000, 4096, ROOT_A);
    wait_idle(4000);
    slow_line.delete();
    if (last_error[31] !== 1'b1 || last_error[3:0] == 4'(CODE_OK)) begin
      fail($sformatf("last_error %h after the error commands", last_error));
    end

    // invalidate while a directory read is outstanding, then remap its region
    map_range(ROOT_A, 48'h0500_0000_0000, 8, 40'h66_0000);
    line = entry_of(ROOT_A, 48'h0500_0000_0000, 2);
    slow_line[line[51:6]] = 600;
    slow_seen = 1'b0;
    walk(0, 0, 48'h0500_0000_0000, 4096 * 8, ROOT_A);
    while (!slow_seen) begin
      @(posedge clk);
    end
    walk(2, 0, 48'h0, 0, 40'h0);
    old_table = read_entry(line)[51:12];
    table_mem[line[51:3]] = {12'd0, new_frame(), 12'h001};
    map_range(ROOT_A, 48'h0500_0000_0000, 8, 40'h67_0000);
    wait_idle(4000);
    slow_line.delete();
    walk(0, 1, 48'h0500_0000_0000, 4096 * 8, ROOT_A);
    wait_idle(3000);
    if (stale_fills_blocked == 0) fail("no directory read crossed the invalidate");

    // tickets with sts_ready held low
    sts_hold = 1'b1;
    mark = accepted;
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          send_command(3, i % 16, 48'h0, 4096, ROOT_A, tag);
        end
      end
      begin
        repeat (300) @(posedge clk);
        if (accepted - mark != N) begin
          fail($sformatf("%0d commands taken with sts_ready low", accepted - mark));
        end
        sts_hold = 1'b0;
      end
    join
    wait_idle(3000);

    // random walks, sixteen in flight
    fabric_latency = 80;
    for (int i = 0; i < 200; i++) begin
      slot = $urandom_range(0, 15);
      while (slot_busy.exists(slot)) begin
        @(posedge clk);
        slot = $urandom_range(0, 15);
      end
      case ($urandom_range(0, 2))
        0:       va = 48'h0000_4000_0000 + 48'($urandom_range(0, 500 * 4096));
        1:       va = 48'h0000_4080_0000 + 48'($urandom_range(0, 8 * 4096));
        default: va = 48'h0000_8000_0000 + 48'($urandom_range(0, 8 * 4096));
      endcase
      walk($urandom_range(0, 1), slot, va, $urandom_range(1, 7 * 4096), ROOT_A);
    end
    wait_idle(20000);

    // sustained rate: 128-page walks on cached tables, no back-pressure
    full_rate = 1'b1;
    arready_percent = 100;
    mark = leaf_beats;
    for (int i = 0; i < 64; i++) begin
      while (slot_busy.size() == 16) begin
        @(posedge clk);
      end
      slot = 0;
      while (slot_busy.exists(slot)) begin
        slot++;
      end
      walk(0, slot, 48'h0000_4000_0000 + 48'(4096 * $urandom_range(0, 400)), 4096 * 128, ROOT_A);
      if (i == 0) begin
        while (leaf_beats == mark) begin
          @(posedge clk);
        end
        mark = leaf_beats;
        start_cycle = cycle;
      end
    end
    while (slot_busy.size() > 8) begin
      @(posedge clk);
    end
    rate = 1000 * (leaf_beats - mark) / int'(cycle - start_cycle);
    $display("RESULT leaf beats per kcycle %0d over %0d cycles", rate, cycle - start_cycle);
    wait_idle(20000);
    if (rate < 800) fail($sformatf("leaf beat rate %0d per kcycle", rate));

    $display("RESULT hits L2 %0d L3 %0d L4 %0d misses %0d overlap %0d two-table %0d peak busy %0d",
             hits[2], hits[3], hits[4], misses, overlap_bursts, two_table_bursts, busy_peak);
    $display("RESULT commands %0d statuses %0d leaf beats %0d stale fills blocked %0d",
             accepted, statuses, leaf_beats, stale_fills_blocked);
    $display("RESULT leaf beats taken %0d counted %0d", fabric_leaf_beats, counted_leaf_beats);
    if (counted_leaf_beats != fabric_leaf_beats) begin
      fail($sformatf("%0d leaf beats counted, %0d taken from the fabric", counted_leaf_beats, fabric_leaf_beats));
    end
    if (busy_peak != N) fail($sformatf("only %0d walks in flight", busy_peak));
    if (errors != 0 || statuses != accepted) begin
      $fatal(1, "FAIL %0d errors, %0d of %0d statuses", errors, statuses, accepted);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL timeout");
  end

endmodule
