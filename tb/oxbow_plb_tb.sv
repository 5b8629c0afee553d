// ============================================================================
// oxbow_plb_tb.sv
// Self-checking top-level testbench of the page-list builder
// ============================================================================

`timescale 1ns/1ps

module oxbow_plb_tb;

  import oxbow_plb_tb_pkg::*;

  // ==========================================================================
  // Clocks, run options and watchdog
  // ==========================================================================

  real    core_period_ns = 1.1428;
  real    ring_period_ns = 8.0;
  string  test_name      = "workload";
  int     seed           = 1;
  longint watchdog_cycles = 400000;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.7;
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  // Every bench variable that several processes read is written with a
  // nonblocking assignment at the clock edge, so all of them see the value
  // from before the edge.
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  logic         lst_arvalid = 1'b0;
  logic         lst_arready;
  logic [14:0]  lst_araddr = '0;
  logic [7:0]   lst_arid = '0;
  logic [7:0]   lst_arlen = '0;
  logic [2:0]   lst_arsize = '0;
  logic [1:0]   lst_arburst = '0;
  logic         lst_rvalid;
  logic         lst_rready = 1'b0;
  logic [511:0] lst_rdata;
  logic [7:0]   lst_rid;
  logic [1:0]   lst_rresp;
  logic         lst_rlast;

  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [5:0]   ring_node_id = 6'h15;

  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  oxbow_plb dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .sts_valid      (sts_valid),
    .sts_ready      (sts_ready),
    .sts_data       (sts_data),
    .tbl_arvalid    (tbl_arvalid),
    .tbl_arready    (tbl_arready),
    .tbl_araddr     (tbl_araddr),
    .tbl_arid       (tbl_arid),
    .tbl_arlen      (tbl_arlen),
    .tbl_arsize     (tbl_arsize),
    .tbl_arburst    (tbl_arburst),
    .tbl_rvalid     (tbl_rvalid),
    .tbl_rready     (tbl_rready),
    .tbl_rdata      (tbl_rdata),
    .tbl_rid        (tbl_rid),
    .tbl_rresp      (tbl_rresp),
    .tbl_rlast      (tbl_rlast),
    .lst_arvalid    (lst_arvalid),
    .lst_arready    (lst_arready),
    .lst_araddr     (lst_araddr),
    .lst_arid       (lst_arid),
    .lst_arlen      (lst_arlen),
    .lst_arsize     (lst_arsize),
    .lst_arburst    (lst_arburst),
    .lst_rvalid     (lst_rvalid),
    .lst_rready     (lst_rready),
    .lst_rdata      (lst_rdata),
    .lst_rid        (lst_rid),
    .lst_rresp      (lst_rresp),
    .lst_rlast      (lst_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failures, counts and random numbers
  // ==========================================================================

  int errors = 0;
  int checked_statuses = 0;
  int checked_read_beats = 0;
  int checked_slverr_beats = 0;
  int checked_leaf_beats = 0;
  int checked_table_reads = 0;
  int checked_ring_responses = 0;
  int checked_forwards = 0;
  int checked_registers = 0;
  int checked_reset_cycles = 0;
  int checked_case_commands = 0;
  int timed_reads = 0;
  int max_first_data = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL [%s] core cycle %0d, %0t: %s", test_name, cycle, $realtime, message);
    end
  endfunction

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Page-table memory of the fabric
  // ==========================================================================

  // Entries are kept by physical address / 8, and an absent entry reads as zero.
  // Error and extra-latency marks are kept by 64-byte line.
  logic [63:0] table_memory [longint];
  bit          table_error  [longint];
  int          table_delay  [longint];
  longint      next_table_frame = 64'h0_0010_0000;
  longint      next_data_frame  = 64'h0_0400_0000;
  longint      next_region      = 64'd1024;

  // Leaf entry address / 8 -> generation * 512 + page, for the time at which
  // the fabric delivered each page of a walk.
  int          leaf_owner [longint];

  function automatic logic [63:0] table_read(longint address);
    longint key;
    key = address >> 3;
    if (table_memory.exists(key)) begin
      return table_memory[key];
    end
    return '0;
  endfunction

  function automatic void table_write(longint address, logic [63:0] value);
    table_memory[address >> 3] = value;
  endfunction

  function automatic logic [511:0] table_line(longint address);
    logic [511:0] line;
    for (int entry = 0; entry < 8; entry++) begin
      line[64*entry +: 64] = table_read((address & ~64'h3F) + 8 * entry);
    end
    return line;
  endfunction

  function automatic bit line_has_error(longint address);
    return table_error.exists(address >> 6);
  endfunction

  function automatic longint new_table();
    next_table_frame++;
    return next_table_frame;
  endfunction

  function automatic longint new_root();
    return new_table();
  endfunction

  function automatic longint entry_address(longint frame, longint vpn, int level);
    longint index;
    index = (vpn >> (9 * (level - 1))) & 511;
    return (frame << 12) | (index << 3);
  endfunction

  // Directory entries are made present on the way down. Returns the leaf table.
  function automatic longint leaf_table(longint root, longint vpn);
    longint frame;
    longint address;
    logic [63:0] entry;
    frame = root;
    for (int level = 4; level >= 2; level--) begin
      address = entry_address(frame, vpn, level);
      entry = table_read(address);
      if (!entry[0]) begin
        entry = {12'h0, 40'(new_table()), 12'h001};
        table_write(address, entry);
      end
      frame = longint'(entry[51:12]);
    end
    return frame;
  endfunction

  function automatic longint directory_address(longint root, longint vpn, int level);
    longint frame;
    logic [63:0] entry;
    frame = root;
    for (int step = 4; step > level; step--) begin
      entry = table_read(entry_address(frame, vpn, step));
      frame = longint'(entry[51:12]);
    end
    return entry_address(frame, vpn, level);
  endfunction

  function automatic longint random_frame();
    next_data_frame = next_data_frame + 8 + (random32() % 64);
    return next_data_frame;
  endfunction

  // Frames follow each other with the given percentage, so SGL runs merge.
  function automatic void map_buffer(longint root, logic [47:0] va, int pages, int merge_percent);
    longint vpn;
    longint frame;
    longint leaf;
    frame = random_frame();
    for (int page = 0; page < pages; page++) begin
      vpn = longint'(va[47:12]) + page;
      if (page > 0) begin
        frame = chance(merge_percent) ? frame + 1 : random_frame();
      end
      leaf = leaf_table(root, vpn);
      table_write(entry_address(leaf, vpn, 1), {12'h0, 40'(frame), 12'h001});
    end
  endfunction

  function automatic void unmap_buffer(longint root, logic [47:0] va, int pages);
    longint vpn;
    longint address;
    for (int page = 0; page < pages; page++) begin
      vpn = longint'(va[47:12]) + page;
      address = directory_address(root, vpn, 1);
      table_memory.delete(address >> 3);
      leaf_owner.delete(address >> 3);
    end
  endfunction

  function automatic logic [47:0] fresh_va(int page, int offset);
    logic [47:0] va;
    va = 48'(next_region << 21) | 48'(page << 12) | 48'(offset);
    next_region = next_region + 2;
    return va;
  endfunction

  // ==========================================================================
  // Expected lists (one generation per opening of a slot)
  // ==========================================================================

  localparam int GENERATIONS = 2048;

  int           generation_count = 0;
  int           gen_slot      [GENERATIONS];
  int           gen_final     [GENERATIONS];
  bit           gen_done      [GENERATIONS];
  bit           gen_tracked   [GENERATIONS];
  int           gen_end_need  [GENERATIONS];
  int           gen_need      [GENERATIONS][SLOT_LINES];
  int           gen_seen      [GENERATIONS][MAX_PAGES];
  logic [511:0] gen_line      [GENERATIONS][SLOT_LINES];
  int           gen_owner     [GENERATIONS];

  function automatic int gi(int generation);
    return generation % GENERATIONS;
  endfunction

  function automatic int new_generation(int slot);
    int index;
    generation_count++;
    index = gi(generation_count);
    gen_slot[index] = slot;
    gen_final[index] = 0;
    gen_done[index] = 1'b0;
    gen_tracked[index] = 1'b1;
    gen_end_need[index] = -1;
    gen_owner[index] = -1;
    for (int line = 0; line < SLOT_LINES; line++) begin
      gen_line[index][line] = '0;
      gen_need[index][line] = -1;
    end
    for (int page = 0; page < MAX_PAGES; page++) begin
      gen_seen[index][page] = 0;
    end
    return generation_count;
  endfunction

  function automatic void own_leaf_entry(int generation, longint address, int page);
    longint key;
    int previous;
    key = address >> 3;
    if (leaf_owner.exists(key)) begin
      previous = leaf_owner[key] / 512;
      if (previous != generation && !gen_done[gi(previous)]) begin
        gen_tracked[gi(previous)] = 1'b0;
      end
    end
    leaf_owner[key] = generation * 512 + page;
  endfunction

  // Walks the table as the interface specification describes and fills the
  // generation's lines. Returns the expected status record.
  function automatic logic [63:0] reference_walk(int generation, logic [127:0] command);
    logic [47:0] va;
    int          length;
    longint      root;
    int          slot;
    int          format;
    int          tag;
    int          pages;
    int          code;
    int          level;
    int          listed;
    int          count;
    int          end_need;
    int          bytes;
    int          index;
    longint      vpn;
    longint      frame;
    longint      previous_frame;
    longint      table_frame;
    longint      address;
    longint      page_start;
    longint      page_end;
    longint      buffer_end;
    logic [63:0] entry;
    logic [63:0] words [2 * MAX_SGL_DESC];
    int          desc_page [MAX_SGL_DESC + 1];
    bit          stop;

    va     = command[47:0];
    length = int'(command[68:48]);
    root   = longint'(command[108:69]);
    slot   = int'(command[112:109]);
    format = int'(command[114:113]);
    tag    = int'(command[127:115]);
    index  = gi(generation);

    pages = buffer_pages(va, length);
    if (length == 0 || length > MAX_LENGTH || (format == FORMAT_PRP && pages > MAX_PRP_PAGES)) begin
      gen_final[index] = 0;
      return make_status(tag, slot, CODE_LENGTH_ERROR, 0, 0, 0, 0);
    end

    for (int word = 0; word < 2 * MAX_SGL_DESC; word++) begin
      words[word] = '0;
    end
    code = CODE_OK;
    level = 0;
    listed = pages;
    count = 0;
    end_need = pages - 1;
    stop = 1'b0;
    previous_frame = -2;
    table_frame = 0;
    buffer_end = longint'(va) + length;

    // every leaf entry of the buffer, read or not, belongs to this walk
    for (int page = 0; page < pages; page++) begin
      vpn = longint'(va[47:12]) + page;
      if (page == 0 || vpn[8:0] == 0) begin
        table_frame = root;
        for (int step = 4; step >= 2; step--) begin
          entry = table_read(entry_address(table_frame, vpn, step));
          table_frame = entry[0] ? longint'(entry[51:12]) : -1;
          if (table_frame < 0) begin
            break;
          end
        end
      end
      if (table_frame >= 0) begin
        own_leaf_entry(generation, entry_address(table_frame, vpn, 1), page);
      end
    end
    table_frame = 0;

    for (int page = 0; page < pages && !stop; page++) begin
      vpn = longint'(va[47:12]) + page;

      // directory levels of each leaf table
      if (page == 0 || vpn[8:0] == 0) begin
        table_frame = root;
        for (int step = 4; step >= 2 && !stop; step--) begin
          address = entry_address(table_frame, vpn, step);
          entry = table_read(address);
          if (line_has_error(address)) begin
            code = CODE_TABLE_READ_ERROR;
            level = step;
            stop = 1'b1;
          end else if (!entry[0]) begin
            code = CODE_PAGE_FAULT;
            level = step;
            stop = 1'b1;
          end
          table_frame = longint'(entry[51:12]);
        end
        if (stop) begin
          listed = page;
          end_need = page - 1;
          break;
        end
      end

      // leaf entry
      address = entry_address(table_frame, vpn, 1);
      if ((page == 0 || vpn[2:0] == 0) && line_has_error(address)) begin
        code = CODE_TABLE_READ_ERROR;
        level = 1;
        listed = page;
        end_need = page;
        break;
      end
      entry = table_read(address);
      if (!entry[0]) begin
        code = CODE_PAGE_FAULT;
        level = 1;
        listed = page;
        end_need = page;
        break;
      end
      frame = longint'(entry[51:12]);
      page_start = (vpn << 12) > longint'(va) ? (vpn << 12) : longint'(va);
      page_end = ((vpn + 1) << 12) < buffer_end ? ((vpn + 1) << 12) : buffer_end;

      if (format == FORMAT_PRP) begin
        words[count] = 64'(frame << 12) | (page == 0 ? 64'(va[11:0]) : 64'h0);
        count++;
      end else if (page == 0 || frame != previous_frame + 1) begin
        if (count == MAX_SGL_DESC) begin
          code = CODE_LIST_FULL;
          listed = page;
          end_need = page;
          break;
        end
        words[2 * count] = 64'(frame << 12) | (page == 0 ? 64'(va[11:0]) : 64'h0);
        words[2 * count + 1] = 64'(page_end - page_start);
        desc_page[count] = page;
        count++;
      end else begin
        words[2 * count - 1] = words[2 * count - 1] + 64'(page_end - page_start);
      end
      previous_frame = frame;
    end

    bytes = (format == FORMAT_PRP) ? 8 * count : 16 * count;
    gen_final[index] = bytes;
    gen_end_need[index] = end_need;
    for (int line = 0; line * 64 < bytes; line++) begin
      for (int word = 0; word < 8; word++) begin
        if (8 * line + word < bytes / 8) begin
          gen_line[index][line][64*word +: 64] = words[8 * line + word];
        end
      end
      if ((line + 1) * 64 >= bytes) begin
        gen_need[index][line] = end_need;
      end else if (format == FORMAT_PRP) begin
        gen_need[index][line] = 8 * line + 7;
      end else begin
        gen_need[index][line] = desc_page[4 * line + 4];
      end
    end
    return make_status(tag, slot, code, bytes, count, level, listed);
  endfunction

  // ==========================================================================
  // Slot shadow
  // ==========================================================================

  // A read whose AR handshake is at or after open_cycle sees the slot's
  // current generation, and an earlier one sees the previous generation.
  int     slot_generation     [SLOT_COUNT];
  int     slot_old_generation [SLOT_COUNT];
  longint slot_open_cycle     [SLOT_COUNT];
  bit     slot_walking        [SLOT_COUNT];

  function automatic logic [31:0] expected_slot_state();
    logic [31:0] state;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      state[2*slot +: 2] = slot_generation[slot] == 0 ? 2'd0 : slot_walking[slot] ? 2'd1 : 2'd2;
    end
    return state;
  endfunction

  function automatic int generation_at(int slot, longint when);
    return when >= slot_open_cycle[slot] ? slot_generation[slot] : slot_old_generation[slot];
  endfunction

  // ==========================================================================
  // Command processor
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    logic [63:0]  status;
    int           generation;
    int           early_reads;
  } command_t;

  command_t    command_queue [$];
  command_t    command_current;
  logic [63:0] status_expected   [int];
  logic [63:0] status_either     [int];
  int          status_generation [int];
  int          next_tag = 1;
  int          command_percent = 100;
  int          status_percent = 100;
  longint      commands_accepted = 0;
  longint      statuses_seen = 0;
  int          either_seen = 0;
  logic [63:0] last_status = '0;

  // register mirrors
  longint      mirror_commands = 0;
  longint      mirror_errors = 0;
  logic [31:0] mirror_last_error = '0;
  longint      mirror_leaf_beats = 0;
  longint      mirror_read_beats = 0;
  longint      mirror_read_errors = 0;
  longint      mirror_hold_timeouts = 0;
  int          hold_timeout_value = HOLD_TIMEOUT_DEFAULT;

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag % 8191) + 1;
    return tag;
  endfunction

  // Queues a command whose outcome the bench computes. busy says that the
  // slot is certainly FILLING when the command is taken.
  function automatic int send_command(int format, logic [47:0] va, int length, longint root, int slot,
                                      bit busy = 1'b0, int early_reads = 0);
    command_t command;
    int tag;
    tag = take_tag();
    command.data = make_command(va, length, 40'(root), slot, format, tag);
    command.generation = 0;
    command.early_reads = early_reads;
    if (format == FORMAT_RESERVED) begin
      command.status = make_status(tag, slot, CODE_BAD_FORMAT, 0, 0, 0, 0);
    end else if (format == FORMAT_INVALIDATE) begin
      command.status = make_status(tag, slot, CODE_OK, 0, 0, 0, 0);
    end else if (busy) begin
      command.status = make_status(tag, slot, CODE_SLOT_BUSY, 0, 0, 0, 0);
    end else begin
      command.generation = new_generation(slot);
      command.status = reference_walk(command.generation, command.data);
    end
    status_expected[tag] = command.status;
    status_generation[tag] = command.generation;
    command_queue.push_back(command);
    return tag;
  endfunction

  // A zero-length PRP command sent before the status of the slot's last walk
  // has been taken. It may get SLOT_BUSY or open the slot, and either way the
  // slot ends DONE with fill 0, so the bench keeps the last walk's list.
  function automatic int send_racing(int slot, longint root);
    command_t command;
    int tag;
    tag = take_tag();
    command.data = make_command(fresh_va(0, 0), 0, 40'(root), slot, FORMAT_PRP, tag);
    command.generation = 0;
    command.early_reads = 0;
    command.status = make_status(tag, slot, CODE_LENGTH_ERROR, 0, 0, 0, 0);
    status_expected[tag] = command.status;
    status_either[tag] = make_status(tag, slot, CODE_SLOT_BUSY, 0, 0, 0, 0);
    status_generation[tag] = 0;
    command_queue.push_back(command);
    return tag;
  endfunction

  // ==========================================================================
  // Fabric AXI4 read slave (tbl_)
  // ==========================================================================

  typedef struct {
    longint       address;
    int           length;
    int           beat;
    longint       ready;
    bit           directory;
    logic [511:0] snapshot;
    bit           snapshot_error;
  } table_burst_t;

  table_burst_t fabric_queue [64][$];
  int  fabric_latency = 12;
  int  fabric_jitter = 4;
  int  fabric_arready_percent = 100;
  int  fabric_rvalid_percent = 100;
  bit  fabric_interleave = 1'b1;
  bit  fabric_hold_leaf = 1'b0;
  bit  fabric_hold_all = 1'b0;
  int  fabric_last_id = 0;
  int  walk_contexts = 16;
  int  max_contexts_in_flight = 0;
  longint fabric_leaf_beats = 0;
  longint directory_reads = 0;

  // ==========================================================================
  // Drive masters (lst_)
  // ==========================================================================

  typedef struct {
    int           id;
    int           slot;
    int           line;
    int           length;
    logic [2:0]   size;
    logic [1:0]   burst;
    int           generation;
    longint       ar_cycle;
    int           beat;
    int           owner;
    int           hold_timeout;
    bit           errored;
  } read_t;

  read_t  read_queue [$];
  read_t  read_current;
  read_t  read_outstanding [256][$];
  int     reads_outstanding = 0;
  int     max_reads_outstanding = 0;
  longint reads_issued = 0;
  longint reads_completed = 0;
  int     read_ar_percent = 100;
  int     read_ready_percent = 100;
  longint read_beats = 0;
  bit     timed_active = 1'b0;
  int     stale_errors = 0;
  longint reader_beats = 0;
  int     timed_id = 0;
  longint timed_start = 0;

  function automatic void send_read(int slot, int line, int beats, int id, int owner = -1,
                                    logic [2:0] size = AXI_SIZE64, logic [1:0] burst = AXI_INCR);
    read_t read;
    read.id = id;
    read.slot = slot;
    read.line = line;
    read.length = beats - 1;
    read.size = size;
    read.burst = burst;
    read.generation = 0;
    read.ar_cycle = 0;
    read.beat = 0;
    read.owner = owner;
    read.hold_timeout = hold_timeout_value;
    read.errored = 1'b0;
    read_queue.push_back(read);
    reads_issued++;
  endfunction

  // ==========================================================================
  // Traffic engine: each slot walks, is read back and is used again
  // ==========================================================================

  localparam int TRAFFIC_PRP_FULL     = 0;
  localparam int TRAFFIC_SGL_UNMERGED = 1;
  localparam int TRAFFIC_MIXED        = 2;

  bit          engine_on = 1'b0;
  int          engine_kind = TRAFFIC_PRP_FULL;
  bit          engine_read = 1'b1;
  bit          engine_early = 1'b0;
  logic [15:0] engine_mask = 16'hFFFF;
  longint      engine_root = 0;
  int          engine_busy       [SLOT_COUNT];
  int          engine_pending    [SLOT_COUNT];
  logic [47:0] engine_va         [SLOT_COUNT];
  int          engine_pages      [SLOT_COUNT];
  longint      engine_commands = 0;

  function automatic void engine_start(int slot);
    logic [47:0] va;
    int          format;
    int          pages;
    int          offset;
    int          length;
    int          merge;
    int          tag;
    case (engine_kind)
      TRAFFIC_PRP_FULL: begin
        format = FORMAT_PRP;
        offset = 0;
        pages = MAX_PRP_PAGES;
        length = MAX_LENGTH;
        merge = 0;
        va = fresh_va(0, 0);
      end
      TRAFFIC_SGL_UNMERGED: begin
        format = FORMAT_SGL;
        offset = 0;
        pages = MAX_SGL_DESC;
        length = MAX_SGL_DESC * 4096;
        merge = 0;
        va = fresh_va(random_range(0, 383), 0);
      end
      default: begin
        format = chance(50) ? FORMAT_PRP : FORMAT_SGL;
        offset = chance(50) ? 0 : random_range(0, 4095) & ~7;
        case (random_range(0, 3))
          0: length = random_range(1, 9 * 4096);
          1: length = random_range(1, 64 * 4096);
          2: length = random_range(200 * 4096, 256 * 4096 - offset);
          default: length = random_range(1, 40000);
        endcase
        merge = format == FORMAT_SGL ? random_range(0, 95) : random_range(0, 50);
        va = fresh_va(random_range(0, 511), offset);
        pages = buffer_pages(va, length);
      end
    endcase
    map_buffer(engine_root, va, pages, merge);
    engine_va[slot] = va;
    engine_pages[slot] = pages;
    engine_busy[slot] = 1;
    engine_pending[slot] = 1;
    tag = send_command(format, va, length, engine_root, slot, 1'b0, engine_early ? 1 : 0);
    gen_owner[gi(status_generation[tag])] = slot;
    engine_commands++;
  endfunction

  function automatic void engine_reads(int slot, int generation, bit early);
    int lines;
    int line;
    int beats;
    int id;
    lines = (gen_final[gi(generation)] + 63) / 64;
    if (early) begin
      lines = lines > 0 ? lines : 1;
    end
    line = 0;
    while (line < lines) begin
      if (engine_kind == TRAFFIC_MIXED) begin
        beats = random_range(1, lines - line);
        if (chance(10)) begin
          beats = beats + random_range(1, 3);
        end
      end else begin
        beats = lines - line;
      end
      id = early ? (8'h80 | slot) : (((slot % 4) << 4) | slot);
      send_read(slot, line, beats, id, slot);
      engine_pending[slot]++;
      line = line + beats;
    end
  endfunction

  function automatic void engine_finish_item(int slot);
    if (slot < 0 || slot >= SLOT_COUNT || engine_busy[slot] == 0) begin
      return;
    end
    engine_pending[slot]--;
    if (engine_pending[slot] <= 0) begin
      engine_busy[slot] = 0;
      unmap_buffer(engine_root, engine_va[slot], engine_pages[slot]);
    end
  endfunction

  // ==========================================================================
  // Core-domain models and checks
  // ==========================================================================

  bit     checks_on = 1'b0;
  bit     garbage_mode = 1'b0;
  int     core_reset_edges = 0;
  int     core_release_edges = 100;
  bit     ready_awaited = 1'b0;

  // previous-edge copies for the protocol rules
  logic         previous_sts_valid = 1'b0;
  logic         previous_sts_ready = 1'b0;
  logic [63:0]  previous_sts_data = '0;
  logic         previous_ar_valid = 1'b0;
  logic         previous_ar_ready = 1'b0;
  logic [71:0]  previous_ar_payload = '0;
  logic         previous_r_valid = 1'b0;
  logic         previous_r_ready = 1'b0;
  logic [522:0] previous_r_payload = '0;

  // next values of the bench's outputs
  logic         next_cmd_valid;
  logic [127:0] next_cmd_data;
  logic         next_sts_ready;
  logic         next_tbl_arready;
  logic         next_tbl_rvalid;
  logic [511:0] next_tbl_rdata;
  logic [5:0]   next_tbl_rid;
  logic [1:0]   next_tbl_rresp;
  logic         next_tbl_rlast;
  logic         next_lst_arvalid;
  logic [14:0]  next_lst_araddr;
  logic [7:0]   next_lst_arid;
  logic [7:0]   next_lst_arlen;
  logic [2:0]   next_lst_arsize;
  logic [1:0]   next_lst_arburst;
  logic         next_lst_rready;

  function automatic void flush_core_models();
    command_queue.delete();
    status_expected.delete();
    status_either.delete();
    status_generation.delete();
    read_queue.delete();
    for (int id = 0; id < 256; id++) begin
      read_outstanding[id].delete();
    end
    for (int id = 0; id < 64; id++) begin
      fabric_queue[id].delete();
    end
    reads_outstanding = 0;
    reads_completed = reads_issued;
    timed_active = 1'b0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_generation[slot] = 0;
      slot_old_generation[slot] = 0;
      slot_open_cycle[slot] = 0;
      slot_walking[slot] = 1'b0;
      engine_busy[slot] = 0;
      engine_pending[slot] = 0;
    end
    mirror_commands = 0;
    mirror_errors = 0;
    mirror_last_error = '0;
    mirror_leaf_beats = 0;
    mirror_read_beats = 0;
    mirror_read_errors = 0;
    mirror_hold_timeouts = 0;
    hold_timeout_value = HOLD_TIMEOUT_DEFAULT;
  endfunction

  // ---------------------------------------------------------------- reset rule
  function automatic void check_core_reset_ports();
    if (core_reset_edges >= 5) begin
      checked_reset_cycles++;
      if (cmd_ready !== 1'b0 || tbl_rready !== 1'b0 || lst_arready !== 1'b0) begin
        fail($sformatf("a ready is not low in core reset (cmd_ready %b tbl_rready %b lst_arready %b)",
                       cmd_ready, tbl_rready, lst_arready));
      end
      if (sts_valid !== 1'b0 || tbl_arvalid !== 1'b0 || lst_rvalid !== 1'b0) begin
        fail($sformatf("a valid is not low in core reset (sts_valid %b tbl_arvalid %b lst_rvalid %b)",
                       sts_valid, tbl_arvalid, lst_rvalid));
      end
    end
  endfunction

  // ---------------------------------------------------------------- protocol rules
  function automatic void check_protocols();
    logic [71:0]  ar_payload;
    logic [522:0] r_payload;

    if ($isunknown({cmd_ready, sts_valid, tbl_arvalid, tbl_rready, lst_arready, lst_rvalid})) begin
      fail($sformatf("unknown control output (cmd_ready %b sts_valid %b tbl_arvalid %b tbl_rready %b lst_arready %b lst_rvalid %b)",
                     cmd_ready, sts_valid, tbl_arvalid, tbl_rready, lst_arready, lst_rvalid));
    end

    ar_payload = {tbl_araddr, tbl_arid, tbl_arlen, tbl_arsize, tbl_arburst, 1'b0};
    r_payload = {lst_rdata, lst_rid, lst_rresp, lst_rlast};

    if (sts_valid === 1'b1 && $isunknown(sts_data)) begin
      fail("sts_data unknown while sts_valid");
    end
    if (tbl_arvalid === 1'b1 && $isunknown(ar_payload)) begin
      fail("tbl_ AR payload unknown while tbl_arvalid");
    end
    if (lst_rvalid === 1'b1 && $isunknown({lst_rid, lst_rresp, lst_rlast})) begin
      fail("lst_ R control unknown while lst_rvalid");
    end

    if (previous_sts_valid && !previous_sts_ready) begin
      if (sts_valid !== 1'b1) begin
        fail("sts_valid dropped before sts_ready");
      end else if (sts_data !== previous_sts_data) begin
        fail("sts_data changed while waiting for sts_ready");
      end
    end
    if (previous_ar_valid && !previous_ar_ready) begin
      if (tbl_arvalid !== 1'b1) begin
        fail("tbl_arvalid dropped before tbl_arready");
      end else if (ar_payload !== previous_ar_payload) begin
        fail("tbl_ AR payload changed while waiting for tbl_arready");
      end
    end
    if (previous_r_valid && !previous_r_ready) begin
      if (lst_rvalid !== 1'b1) begin
        fail("lst_rvalid dropped before lst_rready");
      end else if (r_payload !== previous_r_payload) begin
        fail("lst_ R payload changed while waiting for lst_rready");
      end
    end
    previous_sts_valid = sts_valid === 1'b1;
    previous_sts_ready = sts_ready;
    previous_sts_data = sts_data;
    previous_ar_valid = tbl_arvalid === 1'b1;
    previous_ar_ready = tbl_arready;
    previous_ar_payload = ar_payload;
    previous_r_valid = lst_rvalid === 1'b1;
    previous_r_ready = lst_rready;
    previous_r_payload = r_payload;
  endfunction

  // ---------------------------------------------------------------- commands and statuses
  function automatic void on_command_taken();
    int slot;
    int generation;
    int index;
    commands_accepted++;
    mirror_commands++;
    generation = command_current.generation;
    if (generation != 0) begin
      slot = gen_slot[gi(generation)];
      slot_old_generation[slot] = slot_generation[slot];
      slot_generation[slot] = generation;
      slot_open_cycle[slot] = cycle + 1;
      slot_walking[slot] = 1'b1;
      index = gi(generation);
      if (command_current.early_reads > 0 && gen_owner[index] >= 0) begin
        engine_reads(gen_owner[index], generation, 1'b1);
      end
    end
  endfunction

  function automatic void on_status();
    int tag;
    int generation;
    int slot;
    tag = int'(sts_data[12:0]);
    statuses_seen++;
    last_status = sts_data;
    if (sts_data[20:17] != CODE_OK) begin
      mirror_errors++;
      mirror_last_error = {1'b1, 10'h0, sts_data[12:0], sts_data[16:13], sts_data[20:17]};
    end
    if (!status_expected.exists(tag)) begin
      fail($sformatf("status with no command waiting for it: %s", status_text(sts_data)));
      return;
    end
    checked_statuses++;
    if (status_either.exists(tag) && sts_data === status_either[tag]) begin
      either_seen++;
    end else if (sts_data !== status_expected[tag]) begin
      fail($sformatf("status differs: got %s, expected %s", status_text(sts_data),
                     status_text(status_expected[tag])));
    end
    generation = status_generation[tag];
    status_expected.delete(tag);
    status_either.delete(tag);
    status_generation.delete(tag);
    if (generation != 0) begin
      slot = gen_slot[gi(generation)];
      gen_done[gi(generation)] = 1'b1;
      if (slot_generation[slot] == generation) begin
        slot_walking[slot] = 1'b0;
      end
      if (gen_owner[gi(generation)] >= 0) begin
        if (engine_read) begin
          engine_reads(gen_owner[gi(generation)], generation, 1'b0);
        end
        engine_finish_item(gen_owner[gi(generation)]);
      end
    end
  endfunction

  // ---------------------------------------------------------------- fabric side
  // Generation whose walk needs an entry of the 64-byte beat, or -1.
  function automatic int beat_owned(longint address);
    longint key;
    for (int entry = 0; entry < 8; entry++) begin
      key = ((address & ~64'h3F) >> 3) + entry;
      if (leaf_owner.exists(key)) begin
        return leaf_owner[key] / 512;
      end
    end
    return -1;
  endfunction

  function automatic void on_table_ar();
    table_burst_t burst;
    int owner;
    int id;
    int context_number;
    int in_flight;
    id = int'(tbl_arid);
    context_number = int'(tbl_arid[4:0]);
    checked_table_reads++;
    if (!tbl_arid[5]) begin
      directory_reads++;
    end
    if (tbl_arsize != AXI_SIZE64 || tbl_arburst != AXI_INCR || tbl_araddr[5:0] != 0) begin
      fail($sformatf("table read with arsize %0d arburst %0d address %h", tbl_arsize, tbl_arburst, tbl_araddr));
    end
    if (int'(tbl_araddr[11:6]) + int'(tbl_arlen) > 63) begin
      fail($sformatf("table read at %h, arlen %0d, crosses a 4 KB table", tbl_araddr, tbl_arlen));
    end
    if (!tbl_arid[5] && tbl_arlen != 0) begin
      fail($sformatf("directory read with arlen %0d", tbl_arlen));
    end
    if (context_number >= walk_contexts || context_number >= SLOT_COUNT) begin
      fail($sformatf("table read from context %0d, above the %0d contexts", context_number, walk_contexts));
    end
    if (tbl_arid[5] ? fabric_queue[id].size() >= 2 : fabric_queue[id].size() >= 1) begin
      fail($sformatf("context %0d has too many %s reads outstanding", context_number,
                     tbl_arid[5] ? "leaf" : "directory"));
    end
    if (tbl_arid[5] && beat_owned(longint'(tbl_araddr)) >= 0) begin
      owner = beat_owned(longint'(tbl_araddr));
      if (beat_owned(longint'(tbl_araddr) + 64 * int'(tbl_arlen)) != owner) begin
        fail($sformatf("leaf burst at %h of %0d beats runs past the entries of its walk", tbl_araddr, tbl_arlen + 1));
      end
    end
    burst.address = longint'(tbl_araddr);
    burst.length = int'(tbl_arlen);
    burst.beat = 0;
    burst.ready = cycle + fabric_latency + random_range(0, fabric_jitter);
    if (table_delay.exists(burst.address >> 6)) begin
      burst.ready = burst.ready + table_delay[burst.address >> 6];
    end
    burst.directory = !tbl_arid[5];
    burst.snapshot = table_line(burst.address);
    burst.snapshot_error = line_has_error(burst.address);
    fabric_queue[id].push_back(burst);
    in_flight = 0;
    for (int number = 0; number < 32; number++) begin
      if (fabric_queue[number].size() > 0 || fabric_queue[32 + number].size() > 0) begin
        in_flight++;
      end
    end
    if (in_flight > max_contexts_in_flight) begin
      max_contexts_in_flight = in_flight;
    end
  endfunction

  function automatic void on_table_r();
    int id;
    longint address;
    longint key;
    int owner;
    id = int'(tbl_rid);
    if (fabric_queue[id].size() == 0) begin
      return;
    end
    address = fabric_queue[id][0].address + 64 * fabric_queue[id][0].beat;
    if (tbl_rid[5]) begin
      fabric_leaf_beats++;
      mirror_leaf_beats++;
      checked_leaf_beats++;
      for (int entry = 0; entry < 8; entry++) begin
        key = (address >> 3) + entry;
        if (leaf_owner.exists(key)) begin
          owner = leaf_owner[key];
          if (gen_seen[gi(owner / 512)][owner % 512] == 0) begin
            gen_seen[gi(owner / 512)][owner % 512] = int'(cycle);
          end
        end
      end
    end
    fabric_queue[id][0].beat++;
    if (fabric_queue[id][0].beat > fabric_queue[id][0].length) begin
      void'(fabric_queue[id].pop_front());
    end
  endfunction

  function automatic void fabric_next_beat();
    int candidates [$];
    int id;
    longint address;
    table_burst_t burst;
    next_tbl_rvalid = 1'b0;
    if (fabric_hold_all || !chance(fabric_rvalid_percent)) begin
      return;
    end
    for (int number = 0; number < 64; number++) begin
      if (fabric_queue[number].size() > 0 && fabric_queue[number][0].ready <= cycle
          && !(fabric_hold_leaf && number >= 32)) begin
        candidates.push_back(number);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    id = candidates[random_range(0, candidates.size() - 1)];
    if (!fabric_interleave) begin
      foreach (candidates[index]) begin
        if (candidates[index] == fabric_last_id && fabric_queue[fabric_last_id][0].beat > 0) begin
          id = fabric_last_id;
        end
      end
    end
    fabric_last_id = id;
    burst = fabric_queue[id][0];
    address = burst.address + 64 * burst.beat;
    next_tbl_rvalid = 1'b1;
    next_tbl_rid = 6'(id);
    next_tbl_rlast = burst.beat == burst.length;
    if (burst.directory) begin
      next_tbl_rdata = burst.snapshot;
      next_tbl_rresp = burst.snapshot_error ? AXI_SLVERR : AXI_OKAY;
    end else begin
      next_tbl_rdata = table_line(address);
      next_tbl_rresp = line_has_error(address) ? AXI_SLVERR : AXI_OKAY;
    end
  endfunction

  // ---------------------------------------------------------------- drive side
  function automatic void on_list_ar();
    read_t read;
    int generation;
    int index;
    read = read_current;
    read.ar_cycle = cycle;
    read.generation = generation_at(read.slot, cycle);
    read.hold_timeout = hold_timeout_value;
    generation = read.generation;
    index = gi(generation);
    if (reads_outstanding == 0 && !timed_active && generation != 0 && lst_rready
        && generation == slot_generation[read.slot] && gen_done[index]
        && read.line * 64 < gen_final[index] && read.size == AXI_SIZE64 && read.burst == AXI_INCR) begin
      timed_active = 1'b1;
      timed_id = read.id;
      timed_start = cycle;
    end
    read_outstanding[read.id].push_back(read);
    reads_outstanding++;
    if (reads_outstanding > max_reads_outstanding) begin
      max_reads_outstanding = reads_outstanding;
    end
  endfunction

  function automatic void on_list_r();
    read_t read;
    int id;
    int line;
    int index;
    int need;
    bit last;
    bit expect_error;
    id = int'(lst_rid);
    read_beats++;
    mirror_read_beats++;
    if (lst_rresp == AXI_SLVERR) begin
      mirror_read_errors++;
    end
    if (read_outstanding[id].size() == 0) begin
      fail($sformatf("R beat on lst_ with ID %0d and no read outstanding", id));
      return;
    end
    read = read_outstanding[id][0];
    line = read.line + read.beat;
    last = read.beat == read.length;
    index = gi(read.generation);
    checked_read_beats++;
    if (id == 8'h3F) begin
      reader_beats++;
    end
    if (lst_rresp == AXI_SLVERR && read.generation != 0 && read.generation != slot_generation[read.slot]) begin
      stale_errors++;
    end

    if (timed_active && timed_id == id && read.beat == 0) begin
      timed_reads++;
      if (int'(cycle - timed_start) > max_first_data) begin
        max_first_data = int'(cycle - timed_start);
      end
      if (cycle - timed_start > 5) begin
        fail($sformatf("first data %0d edges after the AR handshake of a read to a filled line (ID %0d slot %0d line %0d)",
                       cycle - timed_start, id, read.slot, read.line));
      end
      timed_active = 1'b0;
    end

    if (lst_rlast !== last) begin
      fail($sformatf("rlast %b on beat %0d of a %0d-beat read (ID %0d)", lst_rlast, read.beat, read.length + 1, id));
    end

    expect_error = read.size != AXI_SIZE64 || read.burst != AXI_INCR || line >= SLOT_LINES
                   || read.generation == 0;
    if (lst_rresp != AXI_OKAY && lst_rresp != AXI_SLVERR) begin
      fail($sformatf("rresp %0d on lst_ (ID %0d)", lst_rresp, id));
    end else if (lst_rresp == AXI_SLVERR) begin
      checked_slverr_beats++;
      if (lst_rdata !== '0) begin
        fail($sformatf("SLVERR beat with nonzero data (ID %0d slot %0d line %0d)", id, read.slot, line));
      end
      if (!expect_error) begin
        if (read.generation == slot_generation[read.slot] && line * 64 < gen_final[index]) begin
          fail($sformatf("SLVERR on line %0d of slot %0d, which its list fills (%0d bytes, ID %0d)",
                         line, read.slot, gen_final[index], id));
        end else if (read.generation == slot_generation[read.slot] && gen_tracked[index] && gen_end_need[index] >= 0
                     && (gen_seen[index][gen_end_need[index]] == 0 || cycle <= gen_seen[index][gen_end_need[index]])) begin
          fail($sformatf("SLVERR past the list end of slot %0d before its walk ended (ID %0d line %0d)",
                         read.slot, id, line));
        end
      end else if (read.generation == 0 && line < SLOT_LINES && read.size == AXI_SIZE64
                   && read.burst == AXI_INCR && slot_generation[read.slot] == 0 && read.beat == 0
                   && cycle - read.ar_cycle < read.hold_timeout) begin
        fail($sformatf("read of FREE slot %0d ended after %0d cycles, before the hold time-out of %0d",
                       read.slot, cycle - read.ar_cycle, read.hold_timeout));
      end else if (read.generation == 0 && line < SLOT_LINES && read.size == AXI_SIZE64
                   && read.burst == AXI_INCR && slot_generation[read.slot] == 0 && read.beat == 0
                   && cycle - read.ar_cycle > read.hold_timeout + 300) begin
        fail($sformatf("read of FREE slot %0d ended %0d cycles after its AR, long after the hold time-out of %0d",
                       read.slot, cycle - read.ar_cycle, read.hold_timeout));
      end
      if (read.generation == 0 && read.beat == 0 && line < SLOT_LINES && read.size == AXI_SIZE64
          && read.burst == AXI_INCR && slot_generation[read.slot] == 0) begin
        mirror_hold_timeouts++;
      end
    end else begin
      if (read.errored) begin
        fail($sformatf("OKAY beat after an SLVERR beat of the same burst (ID %0d slot %0d line %0d)", id, read.slot, line));
      end
      if (expect_error) begin
        fail($sformatf("OKAY beat where SLVERR is due (ID %0d slot %0d line %0d size %0d burst %0d generation %0d)",
                       id, read.slot, line, read.size, read.burst, read.generation));
      end else if (line * 64 >= gen_final[index]) begin
        fail($sformatf("OKAY beat for line %0d of slot %0d past its list of %0d bytes (ID %0d)",
                       line, read.slot, gen_final[index], id));
      end else begin
        if (lst_rdata !== gen_line[index][line]) begin
          fail($sformatf("data of slot %0d line %0d differs (ID %0d%s): got %h expected %h", read.slot, line, id,
                         read.generation == slot_generation[read.slot] ? "" : ", old list",
                         lst_rdata[127:0], gen_line[index][line][127:0]));
        end
        need = gen_need[index][line];
        if (gen_tracked[index] && need >= 0
            && (gen_seen[index][need] == 0 || cycle - gen_seen[index][need] < 4)) begin
          fail($sformatf("slot %0d line %0d returned before the leaf beat of page %0d that completes it (ID %0d)",
                         read.slot, line, need, id));
        end
      end
    end

    read_outstanding[id][0].beat++;
    if (lst_rresp == AXI_SLVERR) begin
      read_outstanding[id][0].errored = 1'b1;
    end
    if (last) begin
      void'(read_outstanding[id].pop_front());
      reads_outstanding--;
      reads_completed++;
      engine_finish_item(read.owner);
    end
  endfunction

  // ---------------------------------------------------------------- edge process
  always @(posedge clk_core) begin
    next_cmd_valid   = cmd_valid;
    next_cmd_data    = cmd_data;
    next_sts_ready   = sts_ready;
    next_tbl_arready = tbl_arready;
    next_tbl_rvalid  = tbl_rvalid;
    next_tbl_rdata   = tbl_rdata;
    next_tbl_rid     = tbl_rid;
    next_tbl_rresp   = tbl_rresp;
    next_tbl_rlast   = tbl_rlast;
    next_lst_arvalid = lst_arvalid;
    next_lst_araddr  = lst_araddr;
    next_lst_arid    = lst_arid;
    next_lst_arlen   = lst_arlen;
    next_lst_arsize  = lst_arsize;
    next_lst_arburst = lst_arburst;
    next_lst_rready  = lst_rready;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      $error("watchdog");
      $finish;
    end

    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (checks_on) begin
        check_core_reset_ports();
      end
      flush_core_models();
      previous_sts_valid = 1'b0;
      previous_ar_valid = 1'b0;
      previous_r_valid = 1'b0;
      next_cmd_valid = 1'b0;
      next_sts_ready = 1'b0;
      next_tbl_arready = 1'b0;
      next_tbl_rvalid = 1'b0;
      next_lst_arvalid = 1'b0;
      next_lst_rready = 1'b0;
    end else if (garbage_mode) begin
      core_reset_edges = 0;
      next_cmd_valid   = chance(50);
      next_cmd_data    = {random32(), random32(), random32(), random32()};
      next_sts_ready   = chance(50);
      next_tbl_arready = chance(50);
      next_tbl_rvalid  = chance(50);
      next_tbl_rdata   = {16{random32()}};
      next_tbl_rid     = 6'(random32());
      next_tbl_rresp   = 2'(random32());
      next_tbl_rlast   = chance(50);
      next_lst_arvalid = chance(50);
      next_lst_araddr  = 15'(random32());
      next_lst_arid    = 8'(random32());
      next_lst_arlen   = 8'(random32());
      next_lst_arsize  = 3'(random32());
      next_lst_arburst = 2'(random32());
      next_lst_rready  = chance(50);
    end else begin
      if (core_reset_edges >= 5) begin
        ready_awaited = 1'b1;
      end
      core_reset_edges = 0;
      if (core_release_edges < 1000) begin
        core_release_edges++;
      end
      if (ready_awaited && checks_on && cmd_ready === 1'b1) begin
        ready_awaited = 1'b0;
        if (core_release_edges < 128 || core_release_edges > 142) begin
          fail($sformatf("cmd_ready rose %0d cycles after the core reset, outside 128 to 140", core_release_edges));
        end
      end
      if (checks_on) begin
        check_protocols();
      end

      // command handshake
      if (cmd_valid && cmd_ready === 1'b1) begin
        on_command_taken();
        next_cmd_valid = 1'b0;
      end
      if (!cmd_valid || cmd_ready === 1'b1) begin
        if (command_queue.size() > 0 && chance(command_percent)) begin
          command_current = command_queue.pop_front();
          next_cmd_valid = 1'b1;
          next_cmd_data = command_current.data;
        end else begin
          next_cmd_valid = 1'b0;
        end
      end

      // status handshake
      if (sts_valid === 1'b1 && sts_ready) begin
        on_status();
      end
      next_sts_ready = chance(status_percent);

      // fabric
      if (tbl_arvalid === 1'b1 && tbl_arready) begin
        on_table_ar();
      end
      if (tbl_rvalid && tbl_rready === 1'b1) begin
        on_table_r();
        next_tbl_rvalid = 1'b0;
      end
      if (!tbl_rvalid || tbl_rready === 1'b1) begin
        fabric_next_beat();
      end
      next_tbl_arready = chance(fabric_arready_percent);

      // drives
      if (timed_active && !lst_rready) begin
        timed_active = 1'b0;
      end
      if (lst_rvalid === 1'b1 && lst_rready) begin
        on_list_r();
      end
      if (lst_arvalid && lst_arready === 1'b1) begin
        on_list_ar();
        next_lst_arvalid = 1'b0;
      end
      if (!lst_arvalid || lst_arready === 1'b1) begin
        if (read_queue.size() > 0 && chance(read_ar_percent)) begin
          read_current = read_queue.pop_front();
          next_lst_arvalid = 1'b1;
          next_lst_araddr = {4'(read_current.slot), 5'(read_current.line), 6'h0};
          next_lst_arid = 8'(read_current.id);
          next_lst_arlen = 8'(read_current.length);
          next_lst_arsize = read_current.size;
          next_lst_arburst = read_current.burst;
        end else begin
          next_lst_arvalid = 1'b0;
        end
      end
      next_lst_rready = chance(read_ready_percent);

      // traffic engine
      if (engine_on) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (engine_mask[slot] && engine_busy[slot] == 0 && !slot_walking[slot]) begin
            engine_start(slot);
          end
        end
      end
    end

    cmd_valid   <= next_cmd_valid;
    cmd_data    <= next_cmd_data;
    sts_ready   <= next_sts_ready;
    tbl_arready <= next_tbl_arready;
    tbl_rvalid  <= next_tbl_rvalid;
    tbl_rdata   <= next_tbl_rdata;
    tbl_rid     <= next_tbl_rid;
    tbl_rresp   <= next_tbl_rresp;
    tbl_rlast   <= next_tbl_rlast;
    lst_arvalid <= next_lst_arvalid;
    lst_araddr  <= next_lst_araddr;
    lst_arid    <= next_lst_arid;
    lst_arlen   <= next_lst_arlen;
    lst_arsize  <= next_lst_arsize;
    lst_arburst <= next_lst_arburst;
    lst_rready  <= next_lst_rready;
  end

  // ==========================================================================
  // Ring master and monitor (clk_ring)
  // ==========================================================================

  typedef struct {
    logic [47:0] flit;
    int          serial;
    bit          droppable;
    longint      sent;
  } ring_request_t;

  ring_request_t ring_send_queue [$];
  ring_request_t ring_pending    [$];
  ring_request_t ring_on_bus;
  ring_request_t ring_sampled;
  bit            ring_on_bus_request = 1'b0;
  bit            ring_sampled_request = 1'b0;
  logic          ring_sampled_valid = 1'b0;
  bit            ring_sampled_relaxed = 1'b0;
  logic [47:0]   ring_sampled_data = '0;
  logic [47:0]   ring_result  [int];
  bit            ring_dropped [int];
  int            ring_serial = 0;
  int            ring_foreign_percent = 0;
  int            ring_reset_edges = 0;
  int            ring_release_edges = 100;
  int            ring_core_low_edges = 0;
  int            ring_core_high_edges = 100;
  logic          next_ring_valid;
  logic [47:0]   next_ring_data;

  function automatic bit ring_is_ours(logic [47:0] flit);
    return flit[47:42] == ring_node_id && (flit[41:40] == KIND_READ || flit[41:40] == KIND_WRITE);
  endfunction

  function automatic logic [47:0] ring_foreign_flit();
    logic [47:0] flit;
    flit = {16'(random32()), random32()};
    if (chance(70)) begin
      while (flit[47:42] == ring_node_id) begin
        flit[47:42] = 6'(random32());
      end
    end else begin
      flit[47:42] = ring_node_id;
      flit[41:40] = chance(50) ? KIND_RESPONSE : KIND_RESERVED;
    end
    return flit;
  endfunction

  function automatic void ring_finish(ring_request_t request, logic [47:0] response, bit dropped);
    ring_result[request.serial] = response;
    ring_dropped[request.serial] = dropped;
  endfunction

  always @(posedge clk_ring) begin
    bit relaxed;
    bit core_strict;
    bit core_relaxed;
    bit answered;
    ring_request_t request;

    next_ring_valid = 1'b0;
    next_ring_data = ring_in_data;

    if (rst_core_n) begin
      ring_core_low_edges = 0;
      if (ring_core_high_edges < 1000) begin
        ring_core_high_edges++;
      end
    end else begin
      ring_core_high_edges = 0;
      if (ring_core_low_edges < 1000) begin
        ring_core_low_edges++;
      end
    end
    core_strict = !rst_core_n && ring_core_low_edges >= 4;
    core_relaxed = (!rst_core_n && ring_core_low_edges < 4) || (rst_core_n && ring_core_high_edges < 4);

    if (!rst_ring_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
      if (checks_on && ring_reset_edges >= 5) begin
        checked_reset_cycles++;
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid is not low in ring reset");
        end
      end
      foreach (ring_pending[index]) begin
        ring_finish(ring_pending[index], '0, 1'b1);
      end
      ring_pending.delete();
      if (ring_in_valid && ring_on_bus_request) begin
        ring_finish(ring_on_bus, '0, 1'b1);
      end
      ring_sampled_valid = 1'b0;
      ring_sampled_request = 1'b0;
    end else begin
      ring_reset_edges = 0;
      if (ring_release_edges < 1000) begin
        ring_release_edges++;
      end
      relaxed = ring_release_edges < 4;

      // output of the flit sampled at the previous edge
      if (checks_on && $isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      answered = 1'b0;
      if (ring_sampled_valid && !ring_is_ours(ring_sampled_data)) begin
        if (!relaxed && !ring_sampled_relaxed) begin
          checked_forwards++;
          if (ring_out_valid !== 1'b1 || ring_out_data !== ring_sampled_data) begin
            fail($sformatf("flit %h not forwarded unchanged one cycle later (out valid %b data %h)",
                           ring_sampled_data, ring_out_valid, ring_out_data));
          end
        end
      end else if (ring_out_valid === 1'b1) begin
        if (ring_out_data[47:42] != ring_node_id || ring_out_data[41:40] != KIND_RESPONSE) begin
          if (!relaxed) begin
            fail($sformatf("ring_out carries %h, which is neither a forward nor a response of this node", ring_out_data));
          end
        end else if (ring_out_data[39:38] == RING_RETRY) begin
          if (ring_sampled_request && ring_pending.size() >= 2
              && ring_pending[ring_pending.size() - 1].serial == ring_sampled.serial) begin
            request = ring_pending.pop_back();
            ring_finish(request, ring_out_data, 1'b0);
            checked_ring_responses++;
            answered = 1'b1;
          end else if (!relaxed && !core_relaxed) begin
            fail($sformatf("RETRY response %h without a request that arrived while one was outstanding", ring_out_data));
          end
        end else if (ring_pending.size() == 0) begin
          if (!relaxed && !core_relaxed) begin
            fail($sformatf("ring response %h with no request outstanding", ring_out_data));
          end
        end else begin
          request = ring_pending.pop_front();
          checked_ring_responses++;
          if ((request.flit[41:40] == KIND_WRITE || ring_out_data[39:38] != RING_OK) && ring_out_data[31:0] != 0) begin
            fail($sformatf("ring response %h to %h carries data", ring_out_data, request.flit));
          end
          if (ring_out_data[37:32] != request.flit[37:32]) begin
            fail($sformatf("ring response %h carries another address than its request %h", ring_out_data, request.flit));
          end
          if (ring_sampled_request && request.serial == ring_sampled.serial) begin
            answered = 1'b1;
          end
          ring_finish(request, ring_out_data, 1'b0);
        end
      end

      // a request that met an outstanding one, or the core in reset, is answered at once
      if (ring_pending.size() >= 2 && !relaxed && !core_relaxed) begin
        fail($sformatf("request %h arrived while one was outstanding and got no RETRY at once",
                       ring_pending[ring_pending.size() - 1].flit));
        request = ring_pending.pop_back();
        ring_finish(request, '0, 1'b1);
      end
      if (core_strict && ring_sampled_request && !answered) begin
        foreach (ring_pending[index]) begin
          if (ring_pending[index].serial == ring_sampled.serial) begin
            fail($sformatf("request %h in core reset got no CORE_RESET at once", ring_sampled.flit));
            ring_finish(ring_pending[index], '0, 1'b1);
            ring_pending.delete(index);
            break;
          end
        end
      end

      // requests taken just after the ring reset may be lost
      for (int index = ring_pending.size() - 1; index >= 0; index--) begin
        if (ring_pending[index].droppable && ring_cycle - ring_pending[index].sent > 40) begin
          ring_finish(ring_pending[index], '0, 1'b1);
          ring_pending.delete(index);
        end else if (ring_cycle - ring_pending[index].sent > 400) begin
          fail($sformatf("ring request %h got no response in 400 ring cycles", ring_pending[index].flit));
          ring_finish(ring_pending[index], '0, 1'b1);
          ring_pending.delete(index);
        end
      end

      // flit that the node samples at this edge
      ring_sampled_valid = ring_in_valid;
      ring_sampled_data = ring_in_data;
      ring_sampled_relaxed = relaxed;
      ring_sampled_request = ring_in_valid && ring_on_bus_request && ring_is_ours(ring_in_data);
      if (ring_sampled_request) begin
        ring_sampled = ring_on_bus;
        ring_sampled.droppable = relaxed;
        ring_sampled.sent = ring_cycle;
        ring_pending.push_back(ring_sampled);
      end else if (ring_in_valid && ring_on_bus_request) begin
        ring_finish(ring_on_bus, '0, 1'b1);
      end
    end

    // next flit on ring_in
    ring_on_bus_request = 1'b0;
    if (ring_send_queue.size() > 0 && rst_ring_n) begin
      ring_on_bus = ring_send_queue.pop_front();
      ring_on_bus_request = 1'b1;
      next_ring_valid = 1'b1;
      next_ring_data = ring_on_bus.flit;
    end else if (ring_foreign_percent > 0 && chance(ring_foreign_percent)) begin
      next_ring_valid = 1'b1;
      next_ring_data = ring_foreign_flit();
    end
    ring_in_valid <= next_ring_valid;
    ring_in_data <= next_ring_data;
  end

  // ---------------------------------------------------------------- ring tasks
  task automatic ring_send(input logic [1:0] kind, input logic [5:0] address, input logic [31:0] data,
                           output int serial);
    ring_request_t request;
    ring_serial++;
    request.flit = ring_flit(ring_node_id, kind, 2'b00, address, data);
    request.serial = ring_serial;
    request.droppable = 1'b0;
    request.sent = 0;
    serial = ring_serial;
    ring_send_queue.push_back(request);
  endtask

  task automatic ring_wait(input int serial, output logic [47:0] response, output bit dropped);
    int waited;
    waited = 0;
    while (!ring_result.exists(serial) && waited < 600) begin
      @(posedge clk_ring);
      waited++;
    end
    if (!ring_result.exists(serial)) begin
      fail($sformatf("ring request %0d never finished", serial));
      response = '0;
      dropped = 1'b1;
      return;
    end
    response = ring_result[serial];
    dropped = ring_dropped[serial];
    ring_result.delete(serial);
    ring_dropped.delete(serial);
  endtask

  // Retries after RETRY or a lost request, and returns the final response.
  task automatic ring_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    int serial;
    logic [47:0] response;
    bit dropped;
    status = RING_RETRY;
    value = '0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_send(write ? KIND_WRITE : KIND_READ, address, data, serial);
      ring_wait(serial, response, dropped);
      if (!dropped && response[39:38] != RING_RETRY) begin
        status = response[39:38];
        value = response[31:0];
        return;
      end
      repeat (2) @(posedge clk_ring);
    end
    fail($sformatf("ring access to %h retried 20 times", address));
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, '0, status, value);
    if (status != RING_OK) begin
      fail($sformatf("ring read of register %h answered with status %0d", address, status));
    end
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != RING_OK) begin
      fail($sformatf("ring write of register %h answered with status %0d", address, status));
    end
    if (address == REG_HOLD_TIMEOUT && status == RING_OK) begin
      hold_timeout_value = int'(data[15:0]);
    end
  endtask

  task automatic ring_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    checked_registers++;
    if (value !== expected) begin
      fail($sformatf("register %s reads %h, expected %h", what, value, expected));
    end
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (cmd_ready !== 1'b1) begin
      fail($sformatf("cmd_ready not high 2000 cycles after %s", what));
    end
  endtask

  task automatic wait_taken(input longint count);
    int waited;
    waited = 0;
    while (commands_accepted < count && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (commands_accepted < count) begin
      fail($sformatf("only %0d of %0d commands taken", commands_accepted, count));
    end
  endtask

  task automatic wait_tag(input int tag, input int limit = 40000);
    int waited;
    waited = 0;
    while (status_expected.exists(tag) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (status_expected.exists(tag)) begin
      fail($sformatf("no status for tag %0d after %0d cycles (expected %s)", tag, limit,
                     status_text(status_expected[tag])));
    end
  endtask

  task automatic wait_statuses(input int limit = 60000);
    int waited;
    waited = 0;
    while ((status_expected.num() > 0 || command_queue.size() > 0 || cmd_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (status_expected.num() > 0 || command_queue.size() > 0) begin
      fail($sformatf("%0d statuses still missing, %0d commands not taken, after %0d cycles",
                     status_expected.num(), command_queue.size(), limit));
      foreach (status_expected[tag]) begin
        $display("  missing: %s", status_text(status_expected[tag]));
      end
    end
  endtask

  task automatic wait_reads(input int limit = 60000);
    int waited;
    waited = 0;
    while ((read_queue.size() > 0 || lst_arvalid || reads_outstanding > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (read_queue.size() > 0 || reads_outstanding > 0) begin
      fail($sformatf("%0d reads not issued and %0d outstanding after %0d cycles", read_queue.size(),
                     reads_outstanding, limit));
      for (int id = 0; id < 256; id++) begin
        if (read_outstanding[id].size() > 0) begin
          $display("  ID %0d: slot %0d line %0d beat %0d of %0d", id, read_outstanding[id][0].slot,
                   read_outstanding[id][0].line, read_outstanding[id][0].beat, read_outstanding[id][0].length + 1);
        end
      end
    end
  endtask

  function automatic bit id_busy(int id);
    foreach (read_queue[index]) begin
      if (read_queue[index].id == id) begin
        return 1'b1;
      end
    end
    return read_outstanding[id].size() > 0 || (lst_arvalid && lst_arid == 8'(id));
  endfunction

  task automatic wait_id(input int id, input int limit = 20000);
    int waited;
    waited = 0;
    while (id_busy(id) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (id_busy(id)) begin
      fail($sformatf("reads of ID %0d still outstanding after %0d cycles", id, limit));
    end
  endtask

  task automatic drain(input int limit = 60000);
    int waited;
    bit busy;
    engine_on = 1'b0;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        busy |= engine_busy[slot] != 0;
      end
      if (busy) begin
        @(posedge clk_core);
        waited++;
      end
    end while (busy && waited < limit);
    wait_statuses(limit);
    wait_reads(limit);
  endtask

  task automatic core_reset(input real low_ns = 32.0);
    rst_core_n = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input real low_ns = 32.0);
    rst_ring_n = 1'b0;
    #(low_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic read_block_id();
    logic [31:0] value;
    ring_read(REG_BLOCK_ID, value);
    checked_registers++;
    if (value[31:16] != 16'h0B50 || value[15:8] != 8'd16 || value[7:0] < 8 || value[7:0] > 16) begin
      fail($sformatf("BLOCK_ID reads %h", value));
    end else begin
      walk_contexts = int'(value[7:0]);
    end
  endtask

  task automatic start_run();
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(random32());
    ring_node_id = 6'(random_range(1, 62));
    #5;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #36;
    checks_on = 1'b1;
    #4;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_ready("the first reset");
    read_block_id();
    ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after reset");
    engine_root = new_root();
  endtask

  // Command and status for a buffer mapped on the spot, by tag.
  function automatic int map_and_send(int format, int pages, int offset, int length, int merge, int slot,
                                      longint root = -1, int first_page = -1);
    logic [47:0] va;
    longint      table_root;
    table_root = root < 0 ? engine_root : root;
    va = fresh_va(first_page < 0 ? random_range(0, 500) : first_page, offset);
    map_buffer(table_root, va, pages, merge);
    return send_command(format, va, length, table_root, slot);
  endfunction

  function automatic int lines_of(int tag_generation);
    return (gen_final[gi(tag_generation)] + 63) / 64;
  endfunction

  // A slot that holds a finished list, filled if none is left.
  task automatic done_slot(output int slot);
    int tag;
    slot = -1;
    for (int index = SLOT_COUNT - 1; index >= 0; index--) begin
      if (slot < 0 && slot_generation[index] != 0 && gen_done[gi(slot_generation[index])] && !slot_walking[index]
          && gen_final[gi(slot_generation[index])] > 0 && engine_busy[index] == 0) begin
        slot = index;
      end
    end
    if (slot < 0) begin
      for (int index = SLOT_COUNT - 1; index >= 0; index--) begin
        if (slot < 0 && !slot_walking[index] && engine_busy[index] == 0) begin
          slot = index;
        end
      end
      tag = map_and_send(FORMAT_PRP, 24, 0, 24 * 4096, 0, slot);
      wait_tag(tag);
    end
  endtask

  // A short read to a finished list with the inbound idle and rready high.
  task automatic probe_read();
    int slot;
    int keep_ready;
    int keep_ar;
    done_slot(slot);
    wait_reads();
    keep_ready = read_ready_percent;
    keep_ar = read_ar_percent;
    read_ready_percent = 100;
    read_ar_percent = 100;
    wait_core(3);
    for (int probe = 0; probe < 3; probe++) begin
      send_read(slot, 0, 2, 8'h7E);
      wait_reads();
      wait_core(2);
    end
    read_ready_percent = keep_ready;
    read_ar_percent = keep_ar;
  endtask

  // Every counter against the bench's own count, with the walks quiet.
  task automatic check_counters(input bit with_leaf_beats);
    wait_core(20);
    ring_expect(REG_COMMANDS, 32'(mirror_commands), "COMMANDS");
    ring_expect(REG_ERRORS, 32'(mirror_errors), "ERRORS");
    ring_expect(REG_LAST_ERROR, mirror_last_error, "LAST_ERROR");
    if (with_leaf_beats) begin
      ring_expect(REG_LEAF_BEATS, 32'(mirror_leaf_beats), "LEAF_BEATS");
    end
    ring_expect(REG_READ_BEATS, 32'(mirror_read_beats), "READ_BEATS");
    ring_expect(REG_READ_ERRORS, 32'(mirror_read_errors), "READ_ERRORS");
    ring_expect(REG_HOLD_TIMEOUTS, 32'(mirror_hold_timeouts), "HOLD_TIMEOUTS");
  endtask

  function automatic void traffic_defaults();
    fabric_latency = 12;
    fabric_jitter = 4;
    fabric_arready_percent = 100;
    fabric_rvalid_percent = 100;
    fabric_interleave = 1'b1;
    fabric_hold_leaf = 1'b0;
    fabric_hold_all = 1'b0;
    command_percent = 100;
    status_percent = 100;
    read_ar_percent = 100;
    read_ready_percent = 100;
    engine_kind = TRAFFIC_MIXED;
    engine_read = 1'b1;
    engine_early = 1'b0;
    engine_mask = 16'hFFFF;
  endfunction

  // After a core reset the bench must hand the design an access on every
  // port in the first cycle: a command, a read and a ring request.
  task automatic access_after_core_reset(input int slot, output int tag, output int ring_serial_number);
    tag = map_and_send(FORMAT_PRP, 9, 8, 9 * 4096 - 8, 0, slot);
    send_read(slot, 0, 2, 8'h21);
    ring_send(KIND_READ, REG_HOLD_TIMEOUT, '0, ring_serial_number);
  endtask

  task automatic finish_access_after_core_reset(input int tag, input int serial);
    logic [47:0] response;
    bit dropped;
    ring_wait(serial, response, dropped);
    if (!dropped && response[39:38] == RING_OK && response[31:0] != HOLD_TIMEOUT_DEFAULT) begin
      fail($sformatf("HOLD_TIMEOUT reads %h in the first access after a core reset", response[31:0]));
    end
    wait_tag(tag);
    wait_id(8'h21);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic run_workload();
    longint leaf_start;
    longint read_start;
    longint cycle_start;
    longint leaf_count;
    longint read_count;
    longint span;
    traffic_defaults();
    fabric_latency = 16;
    fabric_jitter = 8;
    engine_kind = TRAFFIC_PRP_FULL;
    engine_on = 1'b1;
    wait_core(1500);

    leaf_start = fabric_leaf_beats;
    read_start = read_beats;
    cycle_start = cycle;
    max_reads_outstanding = 0;
    wait_core(20000);
    span = cycle - cycle_start;
    leaf_count = fabric_leaf_beats - leaf_start;
    read_count = read_beats - read_start;
    $display("FIGURE leaf_beats_per_kcycle %0d", leaf_count * 1000 / span);
    $display("FIGURE read_beats_per_kcycle %0d", read_count * 1000 / span);
    $display("workload: %0d PRP commands, %0d leaf beats and %0d read beats in %0d cycles, %0d contexts and %0d drive bursts at once",
             engine_commands, leaf_count, read_count, span, max_contexts_in_flight, max_reads_outstanding);
    if (max_reads_outstanding < 2) begin
      fail("the workload never had two drive bursts outstanding at once");
    end

    engine_kind = TRAFFIC_SGL_UNMERGED;
    wait_core(1500);
    leaf_start = fabric_leaf_beats;
    cycle_start = cycle;
    wait_core(4000);
    span = cycle - cycle_start;
    leaf_count = fabric_leaf_beats - leaf_start;
    $display("FIGURE sgl_leaf_beats_per_kcycle %0d", leaf_count * 1000 / span);
    drain();
  endtask

  // ---------------------------------------------------------------- cases
  localparam int CASE_WORDS = 65536;
  logic [63:0] case_words [CASE_WORDS];

  // Queues the command of the record at position and returns its tag.
  function automatic int case_issue(int position, output int generation);
    logic [127:0] data;
    logic [63:0]  status;
    int           words;
    int           slot;
    int           format;
    int           code;
    int           tag;
    int           index;
    command_t     command;
    data = {case_words[position + 2], case_words[position + 1]};
    status = case_words[position + 3];
    words = int'(case_words[position][31:0]);
    slot = int'(data[112:109]);
    format = int'(data[114:113]);
    code = int'(status[20:17]);
    tag = int'(data[127:115]);
    generation = 0;
    if ((format == FORMAT_PRP || format == FORMAT_SGL) && code != CODE_SLOT_BUSY) begin
      generation = new_generation(slot);
      index = gi(generation);
      gen_tracked[index] = 1'b0;
      gen_final[index] = 8 * words;
      if (int'(status[32:21]) != 8 * words) begin
        fail($sformatf("case record at word %0d lists %0d words but its status gives %0d bytes", position,
                       words, status[32:21]));
      end
      for (int word = 0; word < words && word < 256; word++) begin
        gen_line[index][word / 8][64*(word % 8) +: 64] = case_words[position + 4 + word];
      end
    end
    command.data = data;
    command.status = status;
    command.generation = generation;
    command.early_reads = 0;
    status_expected[tag] = status;
    status_generation[tag] = generation;
    command_queue.push_back(command);
    checked_case_commands++;
    return tag;
  endfunction

  // Waits for the status and reads the list back, one line past its end too.
  task automatic case_finish(input int position, input int tag, input int generation);
    int words;
    int slot;
    words = int'(case_words[position][31:0]);
    slot = int'(case_words[position + 2][112 - 64:109 - 64]);
    wait_tag(tag);
    if (generation != 0) begin
      if (words > 0) begin
        send_read(slot, 0, (words + 7) / 8, 8'h31);
      end
      if ((words + 7) / 8 < SLOT_LINES) begin
        send_read(slot, (words + 7) / 8, 1, 8'h32);
      end
      wait_reads();
    end
  endtask

  task automatic run_case_file(input string name);
    string  path;
    int     handle;
    int     records;
    int     position;
    int     kind;
    int     count;
    int     next;
    int     seen;
    bit     walked;
    bit     dirty;
    bit     busy_next;
    int     tag;
    int     second;
    int     generation;
    int     second_generation;
    longint taken;
    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int word = 0; word < CASE_WORDS; word++) begin
      case_words[word] = 64'hDEAD_0BAD_DEAD_0BAD;
    end
    $readmemh(path, case_words);
    if (case_words[0][63:48] != CASE_MAGIC || case_words[0][47:32] != CASE_VERSION) begin
      fail($sformatf("case file %s starts with %h, not a version-1 case header", path, case_words[0]));
      return;
    end
    records = int'(case_words[0][31:0]);

    core_reset();
    wait_ready("the reset before a case file");
    table_memory.delete();
    table_error.delete();
    table_delay.delete();
    leaf_owner.delete();

    position = 1;
    seen = 0;
    walked = 1'b0;
    dirty = 1'b0;
    while (1) begin
      if (position >= CASE_WORDS - 4 || case_words[position] === 64'hDEAD_0BAD_DEAD_0BAD) begin
        fail($sformatf("case file %s ends without an END record", path));
        return;
      end
      kind = int'(case_words[position][63:56]);
      count = int'(case_words[position][31:0]);
      if (kind == RECORD_END) begin
        break;
      end
      seen++;
      case (kind)
        RECORD_TABLE: begin
          for (int pair = 0; pair < count; pair++) begin
            table_write(longint'(case_words[position + 1 + 2 * pair]), case_words[position + 2 + 2 * pair]);
          end
          dirty = walked;
          position = position + 1 + 2 * count;
        end
        RECORD_ERRORS: begin
          for (int entry = 0; entry < count; entry++) begin
            table_error[longint'(case_words[position + 1 + entry]) >> 6] = 1'b1;
          end
          dirty = walked;
          position = position + 1 + count;
        end
        RECORD_COMMAND: begin
          if (dirty) begin
            tag = send_command(FORMAT_INVALIDATE, '0, 0, 0, 0);
            wait_tag(tag);
            dirty = 1'b0;
          end
          next = position + 4 + count;
          busy_next = case_words[next][63:56] == RECORD_COMMAND && case_words[next + 3][20:17] == CODE_SLOT_BUSY;
          taken = commands_accepted;
          fabric_hold_all = busy_next;
          tag = case_issue(position, generation);
          if (busy_next) begin
            wait_taken(taken + 1);
            second = case_issue(next, second_generation);
            wait_tag(second, 2000);
            fabric_hold_all = 1'b0;
            seen++;
          end
          case_finish(position, tag, generation);
          walked = 1'b1;
          position = next;
          if (busy_next) begin
            position = position + 4 + int'(case_words[position][31:0]);
          end
        end
        default: begin
          fail($sformatf("case file %s has record type %h at word %0d", path, kind, position));
          return;
        end
      endcase
    end
    if (seen != records && seen + 1 != records) begin
      fail($sformatf("case file %s holds %0d records, its header says %0d", path, seen, records));
    end
    $display("case %s: %0d records", name, seen);
  endtask

  task automatic run_cases();
    string names [8];
    traffic_defaults();
    names = '{"prp_basic", "sgl_merge", "faults", "lengths", "list_full", "short_lists", "bad_format", "read_errors"};
    foreach (names[index]) begin
      run_case_file(names[index]);
    end
    if (checked_case_commands == 0) begin
      fail("no case command was run");
    end
    core_reset();
    wait_ready("the reset after the case files");
    table_memory.delete();
    table_error.delete();
    engine_root = new_root();
  endtask

  // ---------------------------------------------------------------- errors
  // A walk on a new root, with one entry made absent or one read failed.
  task automatic walk_fault(input int format, input int level, input bit read_error, input int slot,
                            input int first_page, input int pages, input int fault_page);
    longint      root;
    logic [47:0] va;
    longint      vpn;
    longint      address;
    logic [63:0] entry;
    int          tag;
    root = new_root();
    if (fault_page > 0 && level >= 2) begin
      next_region = next_region | 7;
    end
    va = fresh_va(first_page, 0);
    map_buffer(root, va, pages, format == FORMAT_SGL ? 60 : 0);
    vpn = longint'(va[47:12]) + fault_page;
    address = directory_address(root, vpn, level);
    if (read_error) begin
      table_error[address >> 6] = 1'b1;
    end else begin
      entry = table_read(address);
      entry[0] = 1'b0;
      table_write(address, entry);
    end
    tag = send_command(format, va, pages * 4096, root, slot);
    wait_tag(tag);
    table_error.delete(address >> 6);
    send_read(slot, 0, SLOT_LINES, 8'h41);
    wait_reads();
  endtask

  task automatic run_errors();
    int slot;
    int tag;
    int first;
    int held;
    int timeouts_before;
    int race_tags [2][8];
    longint root;
    traffic_defaults();

    // FREE slots time out in every hold entry, with two bursts at the queue head
    for (int even = 0; even < SLOT_COUNT - 2; even += 2) begin
      void'(send_command(FORMAT_PRP, fresh_va(0, 0), 0, engine_root, even));
    end
    wait_statuses();
    ring_write(REG_HOLD_TIMEOUT, 32'd100);
    timeouts_before = int'(mirror_hold_timeouts);
    for (int burst = 0; burst < 18; burst++) begin
      send_read(2 * (burst % 8) + 1, 5 * (burst / 8), 2, 8'h20 + burst);
    end
    wait_reads(3000);
    if (int'(mirror_hold_timeouts) - timeouts_before != 18) begin
      fail($sformatf("%0d of 18 reads held on FREE slots at once timed out",
                     int'(mirror_hold_timeouts) - timeouts_before));
    end
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);

    // absent entries and failed reads at every level, first and second leaf table
    for (int level = 4; level >= 1; level--) begin
      walk_fault(FORMAT_PRP, level, 1'b0, 0, 10, 16, level == 1 ? 5 : 0);
      walk_fault(FORMAT_SGL, level, 1'b0, 1, 10, 16, level == 1 ? 9 : 0);
      walk_fault(FORMAT_PRP, level, 1'b1, 2, 10, 16, level == 1 ? 6 : 0);
      walk_fault(FORMAT_SGL, level, 1'b1, 3, 500, 40, level == 1 ? 20 : 0);
    end
    walk_fault(FORMAT_PRP, 2, 1'b0, 4, 500, 30, 12);
    walk_fault(FORMAT_PRP, 2, 1'b1, 5, 500, 30, 12);
    walk_fault(FORMAT_SGL, 1, 1'b0, 6, 500, 30, 12);
    walk_fault(FORMAT_PRP, 1, 1'b1, 7, 0, 64, 63);

    // reserved format
    tag = send_command(FORMAT_RESERVED, fresh_va(0, 0), 4096, engine_root, 8);
    wait_tag(tag);

    // command to a slot that is filling
    fabric_hold_all = 1'b1;
    tag = map_and_send(FORMAT_PRP, 40, 0, 40 * 4096, 0, 9);
    wait_taken(commands_accepted + 1);
    first = send_command(FORMAT_SGL, fresh_va(0, 0), 4096, engine_root, 9, 1'b1);
    wait_tag(first, 2000);
    fabric_hold_all = 1'b0;
    wait_tag(tag);

    // list limits
    tag = map_and_send(FORMAT_SGL, 140, 0, 140 * 4096, 0, 10);
    wait_tag(tag);
    send_read(10, 0, SLOT_LINES, 8'h42);
    tag = map_and_send(FORMAT_SGL, 257, 16'h800, MAX_LENGTH, 100, 11, -1, 400);
    wait_tag(tag);
    send_read(11, 0, 1, 8'h43);
    tag = map_and_send(FORMAT_PRP, 256, 16'h800, MAX_LENGTH - 2048, 0, 12, -1, 300);
    wait_tag(tag);
    send_read(12, 0, SLOT_LINES, 8'h44);
    wait_reads();
    tag = map_and_send(FORMAT_PRP, 257, 16'h800, MAX_LENGTH, 0, 12);
    wait_tag(tag);
    tag = map_and_send(FORMAT_PRP, 1, 0, 0, 0, 13);
    wait_tag(tag);
    tag = map_and_send(FORMAT_SGL, 1, 0, MAX_LENGTH + 1, 0, 13);
    wait_tag(tag);
    tag = map_and_send(FORMAT_PRP, 1, 100, 1, 0, 8);
    wait_tag(tag);
    send_read(12, 0, 1, 8'h45);
    send_read(13, 0, 1, 8'h46);
    send_read(8, 0, 2, 8'h47);
    wait_reads();

    // reads past the slot end and with illegal size or burst
    tag = map_and_send(FORMAT_PRP, 256, 0, MAX_LENGTH, 0, 0, -1, 0);
    wait_tag(tag);
    send_read(0, 30, 4, 8'h48);
    send_read(0, 31, 16, 8'h49);
    send_read(0, 0, 2, 8'h4A, -1, 3'd5, AXI_INCR);
    send_read(0, 0, 2, 8'h4B, -1, AXI_SIZE64, AXI_FIXED);
    send_read(0, 0, 2, 8'h4C, -1, AXI_SIZE64, AXI_WRAP);
    send_read(0, 4, 1, 8'h4D, -1, 3'd7, AXI_INCR);
    wait_reads();

    // FREE slots time out after HOLD_TIMEOUT cycles
    ring_write(REG_HOLD_TIMEOUT, 32'd40);
    ring_expect(REG_HOLD_TIMEOUT, 32'd40, "HOLD_TIMEOUT");
    send_read(15, 0, 3, 8'h4E);
    wait_reads(2000);
    ring_write(REG_HOLD_TIMEOUT, 32'd0);
    send_read(14, 2, 2, 8'h4F);
    wait_reads(2000);
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);
    held = int'(mirror_hold_timeouts);
    if (held != 20) begin
      fail($sformatf("%0d reads of FREE slots timed out, expected 20", held));
    end

    // directory faults and length errors that end in the same cycles
    root = new_root();
    fabric_jitter = 6;
    foreach (race_tags[set, index]) begin
      race_tags[set][index] = 0;
    end
    for (int round = 0; round < 8; round++) begin
      for (int index = 0; index < 8; index++) begin
        wait_tag(race_tags[round % 2][index]);
      end
      for (int index = 0; index < 8; index++) begin
        slot = 8 * (round % 2) + index;
        if (index % 2) begin
          race_tags[round % 2][index] = send_command(FORMAT_PRP, fresh_va(index, 0), 0, engine_root, slot);
        end else begin
          race_tags[round % 2][index] = send_command(index % 4 ? FORMAT_SGL : FORMAT_PRP, fresh_va(index, 0),
                                                     4096, root, slot);
        end
      end
    end
    wait_statuses();
    fabric_jitter = 4;

    // commands that race the end of a walk on their own slot
    for (int round = 0; round < 8; round++) begin
      command_percent = round < 4 ? 100 : 40;
      void'(send_command(FORMAT_PRP, fresh_va(0, 0), 0, engine_root, 9));
      for (int racer = 0; racer < 6; racer++) begin
        if (racer == round % 3) begin
          void'(send_command(FORMAT_RESERVED, fresh_va(0, 0), 4096, engine_root, 9));
        end
        void'(send_racing(9, engine_root));
      end
      wait_statuses();
    end
    command_percent = 100;
    $display("errors: %0d racing commands got SLOT_BUSY", either_seen);
    check_counters(1'b0);
  endtask

  // ---------------------------------------------------------------- reuse
  task automatic run_reuse();
    int tag;
    int old_generation;
    longint taken;
    longint received;
    traffic_defaults();

    // slot reused under read back-pressure
    for (int round = 0; round < 3; round++) begin
      tag = map_and_send(FORMAT_PRP, 256, 0, MAX_LENGTH, 0, 3, -1, 0);
      wait_tag(tag);
      old_generation = slot_generation[3];
      read_ready_percent = 4;
      send_read(3, 0, SLOT_LINES, 8'h51);
      send_read(3, 8, 8, 8'h52);
      received = read_beats;
      while (read_beats < received + 3) begin
        @(posedge clk_core);
      end
      tag = map_and_send(round == 1 ? FORMAT_SGL : FORMAT_PRP, 256, 0, MAX_LENGTH, 0, 3, -1, 0);
      wait_taken(commands_accepted + 1);
      wait_reads(40000);
      read_ready_percent = 100;
      wait_tag(tag);
      send_read(3, 0, SLOT_LINES, 8'h53);
      wait_reads();
    end
    if (stale_errors == 0) begin
      fail("no beat of a reused slot's old read was answered SLVERR");
    end

    // a command waits behind a sweep while reads to its slot race it
    for (int round = 0; round < 2; round++) begin
      tag = map_and_send(FORMAT_PRP, 64, 0, 64 * 4096, 0, 4);
      wait_tag(tag);
      tag = send_command(FORMAT_INVALIDATE, '0, 0, 0, 4);
      taken = commands_accepted;
      tag = map_and_send(FORMAT_PRP, 64, 0, 64 * 4096, 0, 4);
      while (commands_accepted < taken + 2) begin
        send_read(4, round, 1, 8'h54 + (cycle % 3));
        @(posedge clk_core);
      end
      repeat (20) begin
        send_read(4, round, 1, 8'h54 + (cycle % 3));
        @(posedge clk_core);
      end
      wait_tag(tag);
      wait_reads();
    end
  endtask

  // ---------------------------------------------------------------- holds
  task automatic run_holds();
    int tags [SLOT_COUNT];
    int tag;
    int walks;
    longint root;
    longint start;
    longint span;
    longint beats;
    logic [47:0] va;
    longint address;
    traffic_defaults();

    // a finished list on slot 15 for the full-rate reader
    tag = map_and_send(FORMAT_PRP, 256, 0, MAX_LENGTH, 0, 15, -1, 0);
    wait_tag(tag);

    // 16 early reads on cold walks while slot 15 is read at full rate
    fabric_latency = 400;
    root = new_root();
    walks = walk_contexts < 15 ? walk_contexts : 15;
    for (int slot = 0; slot < walks; slot++) begin
      tags[slot] = map_and_send(FORMAT_PRP, 32, 0, 32 * 4096, 0, slot, root);
    end
    wait_taken(commands_accepted + walks);
    for (int held = 0; held < 16; held++) begin
      send_read(held % walks, 2 * (held / walks), 2, 8'h80 | held);
    end
    wait_core(60);
    start = cycle;
    beats = reader_beats;
    while (cycle < start + 600) begin
      if (read_outstanding[8'h3F].size() < 2 && read_queue.size() == 0 && !lst_arvalid) begin
        send_read(15, 0, SLOT_LINES, 8'h3F);
      end
      @(posedge clk_core);
    end
    span = cycle - start;
    $display("holds: reader took %0d beats in %0d cycles beside 16 held reads", reader_beats - beats, span);
    if ((reader_beats - beats) * 1000 / span < 700) begin
      fail($sformatf("reads of a finished slot slowed to %0d beats per kcycle behind held reads",
                     (reader_beats - beats) * 1000 / span));
    end
    fabric_latency = 12;
    wait_statuses();
    wait_reads();

    // the last line read just behind the writer, with reads taking the groups
    foreach (tags[index]) begin
      tags[index] = 0;
    end
    for (int entries = 7; entries <= 25; entries += 6) begin
      fabric_rvalid_percent = 30;
      tag = map_and_send(FORMAT_PRP, entries, 0, entries * 4096, 0, 2);
      wait_taken(commands_accepted + 1);
      send_read(2, (entries - 1) / 8, 1, 8'h60);
      send_read(15, 0, SLOT_LINES, 8'h3F);
      send_read(2, 0, (entries + 7) / 8, 8'h61);
      send_read(15, 0, SLOT_LINES, 8'h3E);
      wait_tag(tag);
      wait_reads();
    end
    fabric_rvalid_percent = 100;

    // a walk that writes nothing while a read of it is held
    for (int level = 4; level >= 3; level--) begin
      root = new_root();
      va = fresh_va(3, 0);
      map_buffer(root, va, 8, 0);
      address = directory_address(root, longint'(va[47:12]), level);
      table_write(address, table_read(address) & ~64'h1);
      table_delay[address >> 6] = 300;
      tag = send_command(FORMAT_PRP, va, 8 * 4096, root, 3);
      wait_taken(commands_accepted + 1);
      send_read(3, 0, 4, 8'h62);
      send_read(3, 0, 1, 8'h63);
      wait_tag(tag);
      wait_reads(3000);
    end

    // a held beat with younger beats of its ID behind it
    for (int round = 0; round < 3; round++) begin
      fabric_rvalid_percent = round == 0 ? 100 : 4;
      fabric_latency = round == 0 ? 300 : 12;
      tag = map_and_send(FORMAT_PRP, 64, 0, 64 * 4096, 0, 5);
      wait_taken(commands_accepted + 1);
      send_read(15, 0, 4, 8'h55);
      send_read(5, 0, 8, 8'h55);
      send_read(15, 4, 4, 8'h55);
      send_read(5, 6, 2, 8'h56);
      send_read(15, 8, 8, 8'h56);
      wait_tag(tag);
      wait_reads();
    end
    fabric_rvalid_percent = 100;
    fabric_latency = 12;

    // held bursts that resume and run to their end while the writer goes on
    for (int round = 0; round < 4; round++) begin
      fabric_rvalid_percent = round % 2 ? 70 : 100;
      tag = map_and_send(FORMAT_PRP, 256, 0, MAX_LENGTH, 0, 6, -1, 0);
      wait_taken(commands_accepted + 1);
      send_read(6, 0, 2 + round, 8'h64);
      send_read(6, 4, 3, 8'h65);
      send_read(6, 9, 4, 8'h66);
      send_read(6, 2, 6, 8'h64);
      wait_tag(tag);
      wait_reads();
    end

    // bursts held for ID order behind FREE-slot time-outs, then run while their slot fills
    ring_write(REG_HOLD_TIMEOUT, 32'd0);
    fabric_latency = 8;
    fabric_jitter = 0;
    for (int round = 0; round < 8; round++) begin
      fabric_rvalid_percent = round % 2 ? 50 : 100;
      tag = map_and_send(FORMAT_PRP, 256, 0, MAX_LENGTH, 0, 6, -1, 0);
      wait_taken(commands_accepted + 1);
      wait_core(40 + 8 * round);
      send_read(12, 0, 1, 8'h67);
      send_read(6, round % 3, 3 + round % 4, 8'h67);
      send_read(12, 1, 1, 8'h68);
      send_read(6, 1, 2 + round % 3, 8'h68);
      wait_tag(tag);
      wait_reads();
    end
    fabric_latency = 12;
    fabric_jitter = 4;

    // the last hold entry resumed for ID order while its slot is still being written
    ring_write(REG_HOLD_TIMEOUT, 32'd150);
    fabric_rvalid_percent = 50;
    for (int round = 0; round < 4; round++) begin
      fabric_latency = 20 + 15 * round;
      tag = map_and_send(FORMAT_PRP, 256, 0, MAX_LENGTH, 0, 6, -1, 0);
      wait_taken(commands_accepted + 1);
      for (int held = 0; held < 14; held++) begin
        send_read(8 + held % 7, 3 * (held / 7), 1, 8'h90 + held);
      end
      send_read(14, 20, 1, 8'h9F);
      send_read(6, round, 4 + round, 8'h9F);
      wait_tag(tag);
      wait_reads();
    end
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);
    fabric_rvalid_percent = 100;
    fabric_latency = 12;
  endtask

  // ---------------------------------------------------------------- short lists
  // An SGL buffer whose runs have the given lengths in pages.
  function automatic int send_runs(int slot, int runs, int offset, int tail);
    logic [47:0] va;
    longint      vpn;
    longint      frame;
    int          pages;
    int          length;
    int          page;
    va = fresh_va(random_range(0, 400), offset);
    page = 0;
    for (int run = 0; run < runs; run++) begin
      frame = random_frame();
      length = random_range(1, 3);
      for (int step = 0; step < length; step++) begin
        vpn = longint'(va[47:12]) + page;
        table_write(entry_address(leaf_table(engine_root, vpn), vpn, 1), {12'h0, 40'(frame + step), 12'h001});
        page++;
      end
    end
    pages = page;
    return send_command(FORMAT_SGL, va, pages * 4096 - offset - tail, engine_root, slot);
  endfunction

  task automatic run_short_lists();
    int tag;
    int slot;
    traffic_defaults();
    fabric_rvalid_percent = 50;

    // PRP lists of 1 to 9 entries and walks that end mid-line, read early and late
    slot = 0;
    for (int entries = 1; entries <= 21; entries++) begin
      if (entries > 9 && entries % 4 != 1) begin
        continue;
      end
      tag = map_and_send(FORMAT_PRP, entries, entries % 2 ? 64 : 0, entries * 4096 - (entries % 2 ? 64 : 0) - 100, 0, slot);
      wait_taken(commands_accepted + 1);
      send_read(slot, 0, 2, 8'h70 | (slot % 8));
      send_read(slot, 2, 2, 8'h78);
      wait_tag(tag);
      send_read(slot, 0, 4, 8'h70 | (slot % 8));
      slot = (slot + 1) % SLOT_COUNT;
    end
    wait_reads();

    // SGL lists of 1 to 5 descriptors
    for (int runs = 1; runs <= 5; runs++) begin
      tag = send_runs(slot, runs, runs % 2 ? 512 : 0, runs * 100);
      wait_taken(commands_accepted + 1);
      send_read(slot, 0, 2, 8'h79);
      wait_tag(tag);
      send_read(slot, 0, 3, 8'h7A);
      slot = (slot + 1) % SLOT_COUNT;
    end
    wait_reads();

    // back-to-back unmerged SGL walks with no reads, read afterwards
    fabric_rvalid_percent = 100;
    fabric_latency = 4;
    fabric_jitter = 0;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < SLOT_COUNT; index++) begin
        void'(map_and_send(FORMAT_SGL, round == 0 ? 128 : 64, 0, (round == 0 ? 128 : 64) * 4096, 0, index));
      end
      wait_statuses();
      for (int index = 0; index < SLOT_COUNT; index++) begin
        send_read(index, 0, SLOT_LINES, 8'h7B);
      end
      wait_reads();
    end
  endtask

  // ---------------------------------------------------------------- invalidate
  // One walk alone on the fabric, with the directory reads that it issued.
  task automatic lone_walk(input longint root, input logic [47:0] va, input int pages, input int slot,
                           input int fewest, input int most, input string what);
    longint reads_at_start;
    int tag;
    reads_at_start = directory_reads;
    tag = send_command(FORMAT_PRP, va, pages * 4096, root, slot);
    wait_tag(tag);
    if (directory_reads - reads_at_start < fewest || directory_reads - reads_at_start > most) begin
      fail($sformatf("%s issued %0d directory reads, expected %0d to %0d", what, directory_reads - reads_at_start,
                     fewest, most));
    end
  endtask

  task automatic run_invalidate();
    longint      root;
    logic [47:0] va;
    longint      vpn;
    longint      address;
    int          tag;
    int          first;
    traffic_defaults();

    // a walk fills the cache, a second walk of the same buffer hits it, an invalidate empties it
    root = new_root();
    va = fresh_va(200, 0);
    map_buffer(root, va, 20, 0);
    lone_walk(root, va, 20, 12, 3, 3, "a walk on a new root");
    lone_walk(root, va, 20, 12, 0, 0, "a walk that hits its level-2 entry");
    va = fresh_va(500, 0);
    map_buffer(root, va, 30, 0);
    lone_walk(root, va, 30, 13, 2, 4, "a walk over two leaf tables under a cached level-3 entry");
    lone_walk(root, va, 30, 13, 0, 1, "a walk whose two level-2 entries are cached");
    tag = send_command(FORMAT_INVALIDATE, '0, 0, 0, 0);
    wait_tag(tag);
    lone_walk(root, va, 30, 14, 4, 6, "a walk after an invalidate");

    // invalidates among walks in flight
    engine_mask = 16'h00FF;
    engine_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      wait_core(700);
      tag = send_command(FORMAT_INVALIDATE, '0, 0, 0, 9 + round);
      wait_tag(tag);
    end
    drain();

    // a slow level-3 read that spans one or two invalidates, then a new table
    for (int sweeps = 1; sweeps <= 2; sweeps++) begin
      root = new_root();
      va = fresh_va(0, 0);
      map_buffer(root, va, 32, 0);
      vpn = longint'(va[47:12]);
      address = directory_address(root, vpn, 3);
      tag = send_command(FORMAT_PRP, va, 32 * 4096, root, 9);
      wait_tag(tag);
      tag = send_command(FORMAT_INVALIDATE, '0, 0, 0, 0);
      wait_tag(tag);
      table_delay[address >> 6] = 800;
      first = send_command(FORMAT_PRP, va, 32 * 4096, root, 10);
      wait_core(120);
      for (int sweep = 0; sweep < sweeps; sweep++) begin
        tag = send_command(FORMAT_INVALIDATE, '0, 0, 0, 0);
        wait_tag(tag);
      end
      table_delay.delete(address >> 6);
      table_write(address, {12'h0, 40'(new_table()), 12'h001});
      map_buffer(root, va, 32, 0);
      wait_tag(first);
      tag = send_command(FORMAT_PRP, va, 32 * 4096, root, 11);
      wait_tag(tag);
      send_read(10, 0, 4, 8'hA0);
      send_read(11, 0, 4, 8'hA1);
      wait_reads();
    end

    // walks across a core reset with a changed table
    root = new_root();
    va = fresh_va(0, 0);
    map_buffer(root, va, 24, 0);
    tag = send_command(FORMAT_PRP, va, 24 * 4096, root, 1);
    wait_tag(tag);
    core_reset();
    wait_ready("a core reset");
    address = directory_address(root, longint'(va[47:12]), 2);
    table_write(address, {12'h0, 40'(new_table()), 12'h001});
    map_buffer(root, va, 24, 0);
    tag = send_command(FORMAT_PRP, va, 24 * 4096, root, 1);
    wait_tag(tag);
    send_read(1, 0, 3, 8'hA2);
    wait_reads();
  endtask

  // ---------------------------------------------------------------- core reset
  task automatic run_reset_core();
    int tag;
    int serial;
    logic [47:0] response;
    bit dropped;
    traffic_defaults();

    // random start state, then a core reset at the minimum length
    checks_on = 1'b0;
    garbage_mode = 1'b1;
    wait_core(300);
    garbage_mode = 1'b0;
    rst_core_n = 1'b0;
    #6;
    checks_on = 1'b1;
    #26;
    rst_core_n = 1'b1;
    access_after_core_reset(6, tag, serial);
    finish_access_after_core_reset(tag, serial);
    wait_ready("a reset from a random state");

    // core reset alone, registers back to their reset values
    ring_write(REG_HOLD_TIMEOUT, 32'd777);
    tag = map_and_send(FORMAT_SGL, 20, 0, 20 * 4096, 50, 2);
    wait_tag(tag);
    core_reset();
    access_after_core_reset(7, tag, serial);
    finish_access_after_core_reset(tag, serial);
    wait_ready("a core reset");
    ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after a core reset that followed its write");
    ring_expect(REG_SLOT_STATE, expected_slot_state(), "SLOT_STATE");
    check_counters(1'b1);

    // core reset in mid-traffic
    for (int round = 0; round < 3; round++) begin
      engine_on = 1'b1;
      wait_core(random_range(400, 2500));
      engine_mask = 16'hFFFF & ~(16'h1 << round);
      core_reset(32.0 + round * 13.0);
      access_after_core_reset(round, tag, serial);
      finish_access_after_core_reset(tag, serial);
      wait_core(1500);
      drain();
      engine_mask = 16'hFFFF;
    end

    // core reset in each cycle of a ring register access
    for (int offset = 0; offset < 16; offset++) begin
      ring_send(KIND_READ, REG_BLOCK_ID, '0, serial);
      wait_ring(1);
      #(offset * 4.1);
      core_reset();
      ring_wait(serial, response, dropped);
      if (dropped || (response[39:38] != RING_OK && response[39:38] != RING_CORE_RESET)) begin
        fail($sformatf("ring access across a core reset answered %h (lost %b)", response, dropped));
      end
      wait_ready("a core reset in a ring access");
      ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after a core reset");
    end
  endtask

  // ---------------------------------------------------------------- ring reset
  task automatic run_reset_ring();
    int serial;
    logic [47:0] response;
    bit dropped;
    logic [31:0] value;
    logic [31:0] held_value;
    logic [31:0] written;
    traffic_defaults();

    // ring reset alone while the core works, beside other nodes' flits
    ring_foreign_percent = 20;
    engine_on = 1'b1;
    wait_core(800);
    ring_reset();
    ring_expect(REG_BLOCK_ID, {16'h0B50, 8'd16, 8'(walk_contexts)}, "BLOCK_ID after a ring reset");
    wait_core(800);
    ring_reset(45.0);
    drain();

    // in each cycle of an access, after odd and even access counts
    held_value = 32'd4096;
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 14; offset++) begin
        for (int access = 0; access <= parity; access++) begin
          ring_expect(REG_BLOCK_ID, {16'h0B50, 8'd16, 8'(walk_contexts)}, "BLOCK_ID");
        end
        written = 32'(100 + 16 * offset + parity);
        if (offset % 2) begin
          ring_send(KIND_WRITE, REG_HOLD_TIMEOUT, written, serial);
        end else begin
          ring_send(KIND_READ, REG_BLOCK_ID, '0, serial);
        end
        wait_ring(1);
        #(offset * 4.3);
        ring_reset();
        ring_read(REG_HOLD_TIMEOUT, value);
        checked_registers++;
        if (value != held_value && !(offset % 2 && value == written)) begin
          fail($sformatf("HOLD_TIMEOUT reads %h after a ring reset in an access, expected %h%s", value, held_value,
                         offset % 2 ? $sformatf(" or %h", written) : ""));
        end
        held_value = value;
        ring_write(REG_HOLD_TIMEOUT, held_value + 1);
        held_value = held_value + 1;
        ring_expect(REG_HOLD_TIMEOUT, held_value, "HOLD_TIMEOUT");
      end
    end
    ring_foreign_percent = 0;
    ring_expect(REG_COMMANDS, 32'(mirror_commands), "COMMANDS after ring resets");
  endtask

  // ---------------------------------------------------------------- both resets
  task automatic run_reset_both();
    int tag;
    int serial;
    traffic_defaults();
    for (int round = 0; round < 4; round++) begin
      engine_on = 1'b1;
      wait_core(random_range(500, 1500));
      engine_mask = 16'hFFFF & ~(16'h1 << round);
      case (round)
        0: begin
          rst_core_n = 1'b0;
          rst_ring_n = 1'b0;
          #32;
          rst_core_n = 1'b1;
          rst_ring_n = 1'b1;
        end
        1: begin
          rst_core_n = 1'b0;
          #16;
          rst_ring_n = 1'b0;
          #16;
          rst_core_n = 1'b1;
          #16;
          rst_ring_n = 1'b1;
        end
        2: begin
          rst_ring_n = 1'b0;
          #12;
          rst_core_n = 1'b0;
          #20;
          rst_ring_n = 1'b1;
          #12;
          rst_core_n = 1'b1;
        end
        default: begin
          rst_ring_n = 1'b0;
          rst_core_n = 1'b0;
          #40;
          rst_ring_n = 1'b1;
          #3;
          rst_core_n = 1'b1;
        end
      endcase
      access_after_core_reset(round, tag, serial);
      finish_access_after_core_reset(tag, serial);
      wait_ready("both resets");
      ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after both resets");
      wait_core(1000);
      drain();
      engine_mask = 16'hFFFF;
    end
  endtask

  // ---------------------------------------------------------------- ring
  task automatic run_ring();
    int serial;
    int second;
    int tag;
    logic [47:0] response;
    logic [47:0] other;
    bit dropped;
    logic [31:0] value;
    logic [1:0] status;
    logic [31:0] slots;
    traffic_defaults();

    // identity and the read-write register
    ring_expect(REG_BLOCK_ID, {16'h0B50, 8'd16, 8'(walk_contexts)}, "BLOCK_ID");
    ring_write(REG_HOLD_TIMEOUT, 32'hABCD_1234);
    ring_expect(REG_HOLD_TIMEOUT, 32'h0000_1234, "HOLD_TIMEOUT");
    ring_write(REG_HOLD_TIMEOUT, 32'h5A5A_A5A5);
    ring_expect(REG_HOLD_TIMEOUT, 32'h0000_A5A5, "HOLD_TIMEOUT");
    ring_write(REG_HOLD_TIMEOUT, 32'hA5A5_5A5A);
    ring_expect(REG_HOLD_TIMEOUT, 32'h0000_5A5A, "HOLD_TIMEOUT");
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);
    ring_write(REG_BLOCK_ID, 32'h1234_5678);
    ring_expect(REG_BLOCK_ID, {16'h0B50, 8'd16, 8'(walk_contexts)}, "BLOCK_ID after a write");
    ring_expect(REG_STATUS, 32'h0, "STATUS when idle");
    ring_expect(REG_SLOT_STATE, 32'h0, "SLOT_STATE after reset");
    for (int address = REG_LAST + 1; address < 64; address += 13) begin
      ring_access(1'b0, 6'(address), '0, status, value);
      checked_registers++;
      if (status != RING_BAD_ADDRESS) begin
        fail($sformatf("read of unused address %h answered %0d", address, status));
      end
      ring_access(1'b1, 6'(address), 32'hFFFF_FFFF, status, value);
      if (status != RING_BAD_ADDRESS) begin
        fail($sformatf("write of unused address %h answered %0d", address, status));
      end
    end

    // counters after known traffic
    engine_kind = TRAFFIC_PRP_FULL;
    engine_mask = 16'h0FFF;
    engine_on = 1'b1;
    wait_core(3000);
    drain();
    tag = send_command(FORMAT_RESERVED, '0, 4096, 0, 13);
    wait_tag(tag);
    ring_write(REG_HOLD_TIMEOUT, 32'd20);
    send_read(14, 0, 1, 8'h11);
    wait_reads();
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);
    check_counters(1'b1);
    fabric_hold_all = 1'b1;
    tag = map_and_send(FORMAT_PRP, 8, 0, 8 * 4096, 0, 12);
    wait_taken(commands_accepted + 1);
    wait_core(10);
    slots = expected_slot_state();
    if (slots[25:24] != 2'd1) begin
      fail($sformatf("bench shadow shows slot 12 as %0d while its walk is held", slots[25:24]));
    end
    ring_expect(REG_SLOT_STATE, slots, "SLOT_STATE");
    ring_read(REG_STATUS, value);
    checked_registers++;
    if (value[12:8] != 1 || value[0]) begin
      fail($sformatf("STATUS reads %h with one walk in flight", value));
    end
    fabric_hold_all = 1'b0;
    wait_tag(tag);
    tag = send_command(FORMAT_INVALIDATE, '0, 0, 0, 0);
    wait_taken(commands_accepted + 1);
    ring_read(REG_STATUS, value);
    checked_registers++;
    if (!value[0]) begin
      fail($sformatf("STATUS reads %h during a sweep", value));
    end
    wait_tag(tag);
    for (int counter = REG_COMMANDS; counter <= REG_HOLD_TIMEOUTS; counter++) begin
      ring_write(6'(counter), 32'hFFFF_FFFF);
      ring_expect(6'(counter), 32'h0, "a counter after its clear");
    end
    mirror_commands = 0;
    mirror_errors = 0;
    mirror_last_error = '0;
    mirror_leaf_beats = 0;
    mirror_read_beats = 0;
    mirror_read_errors = 0;
    mirror_hold_timeouts = 0;

    // RETRY for a request that meets an outstanding one
    for (int round = 0; round < 4; round++) begin
      ring_send(KIND_READ, REG_BLOCK_ID, '0, serial);
      ring_send(KIND_READ, REG_HOLD_TIMEOUT, '0, second);
      ring_wait(second, other, dropped);
      ring_wait(serial, response, dropped);
      if (other[39:38] != RING_RETRY) begin
        fail($sformatf("second request at once answered %h, not RETRY", other));
      end
      if (response[39:38] != RING_OK || response[31:0] != {16'h0B50, 8'd16, 8'(walk_contexts)}) begin
        fail($sformatf("first request answered %h", response));
      end
      wait_ring(3);
    end

    // a waiting response leaves in the slot of the next request
    ring_foreign_percent = 100;
    ring_send(KIND_READ, REG_BLOCK_ID, '0, serial);
    wait_ring(40);
    ring_send(KIND_READ, REG_HOLD_TIMEOUT, '0, second);
    ring_wait(serial, response, dropped);
    ring_foreign_percent = 0;
    ring_wait(second, other, dropped);
    if (response[39:38] != RING_OK || other[39:38] != RING_OK || other[31:0] != HOLD_TIMEOUT_DEFAULT) begin
      fail($sformatf("a response held by full ring traffic: first %h, second %h", response, other));
    end

    // forwarding of other nodes' flits beside register traffic
    ring_foreign_percent = 45;
    for (int round = 0; round < 30; round++) begin
      ring_expect(REG_BLOCK_ID, {16'h0B50, 8'd16, 8'(walk_contexts)}, "BLOCK_ID beside ring traffic");
    end
    ring_foreign_percent = 0;

    // CORE_RESET while the core is in reset
    rst_core_n = 1'b0;
    wait_ring(4);
    for (int round = 0; round < 6; round++) begin
      ring_send(round % 2 ? KIND_WRITE : KIND_READ, 6'(round), 32'h5, serial);
      ring_wait(serial, response, dropped);
      if (dropped || response[39:38] != RING_CORE_RESET) begin
        fail($sformatf("request in core reset answered %h", response));
      end
    end
    rst_core_n = 1'b1;
    wait_ready("a core reset");
    ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after a core reset");
  endtask

  // ---------------------------------------------------------------- back-pressure
  task automatic run_backpressure();
    int tags [SLOT_COUNT];
    logic [31:0] value;
    int walks;
    longint taken;
    traffic_defaults();

    // random ready and valid gaps on every channel with mixed traffic
    command_percent = 60;
    status_percent = 35;
    fabric_arready_percent = 50;
    fabric_rvalid_percent = 60;
    fabric_jitter = 30;
    read_ar_percent = 50;
    read_ready_percent = 40;
    engine_early = 1'b1;
    engine_on = 1'b1;
    wait_core(9000);
    fabric_interleave = 1'b0;
    read_ready_percent = 85;
    wait_core(3000);
    drain();
    traffic_defaults();

    // every slot filling: as many walks in flight as there are contexts
    walks = walk_contexts < SLOT_COUNT ? walk_contexts : SLOT_COUNT;
    max_contexts_in_flight = 0;
    fabric_hold_leaf = 1'b1;
    for (int slot = 0; slot < walks; slot++) begin
      tags[slot] = map_and_send(FORMAT_PRP, 64, 0, 64 * 4096, 0, slot);
    end
    wait_taken(commands_accepted + walks);
    wait_core(400);
    ring_expect(REG_SLOT_STATE, expected_slot_state(), "SLOT_STATE with every walk held");
    ring_read(REG_STATUS, value);
    checked_registers++;
    if (int'(value[12:8]) != walks) begin
      fail($sformatf("STATUS shows %0d walk contexts busy, expected %0d", value[12:8], walks));
    end
    if (max_contexts_in_flight != walks) begin
      fail($sformatf("%0d contexts had table reads outstanding at once, expected %0d", max_contexts_in_flight, walks));
    end
    fabric_hold_leaf = 1'b0;
    wait_statuses();
    for (int slot = 0; slot < walks; slot++) begin
      send_read(slot, 0, 8, 8'hC0 | slot);
    end
    wait_reads();

    // sts_ready held low: one status entry a command, then a slow drain
    status_percent = 0;
    wait_core(4);
    taken = commands_accepted;
    for (int index = 0; index < 2 * walks; index++) begin
      if (index % 2) begin
        void'(send_command(FORMAT_RESERVED, fresh_va(0, 0), 4096, engine_root, index % SLOT_COUNT));
      end else begin
        void'(send_command(FORMAT_PRP, fresh_va(0, 0), 0, engine_root, index / 2));
      end
    end
    wait_core(400);
    if (commands_accepted - taken != walk_contexts || cmd_ready !== 1'b0) begin
      fail($sformatf("%0d commands taken with sts_ready low (cmd_ready %b), expected %0d",
                     commands_accepted - taken, cmd_ready, walk_contexts));
    end
    status_percent = 25;
    wait_statuses();
    for (int index = 0; index < 3 * walks; index++) begin
      if (index % 3) begin
        void'(send_command(FORMAT_RESERVED, fresh_va(0, 0), 4096, engine_root, index % SLOT_COUNT));
      end else begin
        void'(map_and_send(FORMAT_PRP, 2, 0, 2 * 4096, 0, index / 3));
      end
    end
    wait_statuses();
    status_percent = 100;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    #0.1;
    case (test_name)
      "workload":     watchdog_cycles = 60000;
      "cases":        watchdog_cycles = 120000;
      "errors":       watchdog_cycles = 60000;
      default:        watchdog_cycles = 80000;
    endcase
    start_run();
    case (test_name)
      "workload":     run_workload();
      "cases":        run_cases();
      "errors":       run_errors();
      "reuse":        run_reuse();
      "holds":        run_holds();
      "short_lists":  run_short_lists();
      "invalidate":   run_invalidate();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      "ring":         run_ring();
      "backpressure": run_backpressure();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    drain();
    probe_read();
    if (timed_reads == 0) begin
      fail("no read to a filled line was timed");
    end
    $display("FIGURE read_first_data_cycles %0d", max_first_data);
    $display("checked: %0d statuses, %0d case commands, %0d read beats (%0d SLVERR), %0d leaf beats, %0d table reads",
             checked_statuses, checked_case_commands, checked_read_beats, checked_slverr_beats, checked_leaf_beats,
             checked_table_reads);
    $display("checked: %0d ring responses, %0d forwarded flits, %0d register values, %0d reset cycles, %0d timed reads",
             checked_ring_responses, checked_forwards, checked_registers, checked_reset_cycles, timed_reads);
    $display("run %s, seed %0d: %0d core cycles", test_name, seed, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d failed checks in run %s", errors, test_name);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
