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
  int     ring_period_ps = 8000;
  int     ring_phase_ps  = 400;
  real    reset_min_ns   = 32.0;
  bit     phase_sweep    = 1'b0;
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
    void'($value$plusargs("ring_period_ps=%d", ring_period_ps));
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    phase_sweep = $test$plusargs("phase_sweep");
    ring_period_ns = ring_period_ps / 1000.0;
    reset_min_ns = 4.0 * ring_period_ns;
    #0.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The first ring edge comes ring_phase_ps after a core edge. A ring period
  // that is not a whole number of core periods makes that phase walk.
  initial begin
    #0.1;
    #(0.2 + core_period_ns / 2.0 + 3.0 + ring_phase_ps / 1000.0);
    forever begin
      clk_ring = 1'b1;
      #((ring_period_ps / 2) / 1000.0);
      clk_ring = 1'b0;
      #((ring_period_ps - ring_period_ps / 2) / 1000.0);
    end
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
  int checked_read_counts = 0;
  int checked_large_walks = 0;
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
  // Clock phases of the ring crossing
  // ==========================================================================

  localparam int PHASE_BIN_PS   = 50;
  localparam int PHASE_BINS_MAX = 64;

  longint core_edge_ps = 0;
  int     phase_ring_to_core [PHASE_BINS_MAX] = '{default: 0};
  int     phase_core_to_ring [PHASE_BINS_MAX] = '{default: 0};
  int     phase_crossings = 0;

  // The simulator truncates $realtime to whole units inside a cast, so it
  // passes through a real first.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic int core_period_ps();
    return int'(core_period_ns * 1000.0);
  endfunction

  function automatic int phase_bins();
    return (core_period_ps() + PHASE_BIN_PS - 1) / PHASE_BIN_PS;
  endfunction

  always @(posedge clk_core) core_edge_ps = now_ps();

  // A ring edge that meets a core edge in the same time step reads 0 either way.
  function automatic int ring_edge_phase();
    return int'((now_ps() - core_edge_ps) % core_period_ps());
  endfunction

  // The request toggle leaves on the ring edge that judges the request. The
  // acknowledge leaves on a core edge a whole number of core periods after
  // the core first samples the request, so modulo the core period it lies as
  // far after that ring edge as the next core edge does.
  function automatic void record_crossing(int phase);
    phase_crossings++;
    phase_ring_to_core[phase / PHASE_BIN_PS]++;
    phase_core_to_ring[((core_period_ps() - phase) % core_period_ps()) / PHASE_BIN_PS]++;
  endfunction

  function automatic void report_phases();
    string header;
    string ring_row;
    string core_row;
    int    fewest_ring;
    int    fewest_core;
    header = "phase bin from (ps)";
    ring_row = "ring to core       ";
    core_row = "core to ring       ";
    fewest_ring = phase_ring_to_core[0];
    fewest_core = phase_core_to_ring[0];
    for (int bin = 0; bin < phase_bins(); bin++) begin
      header = {header, $sformatf("%5d", bin * PHASE_BIN_PS)};
      ring_row = {ring_row, $sformatf("%5d", phase_ring_to_core[bin])};
      core_row = {core_row, $sformatf("%5d", phase_core_to_ring[bin])};
      fewest_ring = phase_ring_to_core[bin] < fewest_ring ? phase_ring_to_core[bin] : fewest_ring;
      fewest_core = phase_core_to_ring[bin] < fewest_core ? phase_core_to_ring[bin] : fewest_core;
    end
    if (phase_sweep) begin
      $display("phase: ring period %0d ps, first ring edge %0d ps after a core edge, %0d crossings, sweep asked",
               ring_period_ps, ring_phase_ps, phase_crossings);
    end else begin
      $display("phase: ring period %0d ps, first ring edge %0d ps after a core edge, %0d crossings", ring_period_ps,
               ring_phase_ps, phase_crossings);
    end
    $display("%s", header);
    $display("%s", ring_row);
    $display("%s", core_row);
    $display("phase: fewest crossings in a bin %0d ring to core, %0d core to ring", fewest_ring, fewest_core);
    if (phase_sweep) begin
      for (int bin = 0; bin < phase_bins(); bin++) begin
        if (phase_ring_to_core[bin] == 0) begin
          fail($sformatf("phase bin %0d to %0d ps of the ring-to-core crossings stayed empty", bin * PHASE_BIN_PS,
                         (bin + 1) * PHASE_BIN_PS));
        end
        if (phase_core_to_ring[bin] == 0) begin
          fail($sformatf("phase bin %0d to %0d ps of the core-to-ring crossings stayed empty", bin * PHASE_BIN_PS,
                         (bin + 1) * PHASE_BIN_PS));
        end
      end
    end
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

  localparam int GENERATIONS = 4096;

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
          table_frame = (entry[0] && !entry[7]) ? longint'(entry[51:12]) : -1;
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
          end else if (!entry[0] || entry[7]) begin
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
  int     slot_opens          [SLOT_COUNT];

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

  function automatic int opens_at(int slot, longint when);
    return when >= slot_open_cycle[slot] ? slot_opens[slot] : slot_opens[slot] - 1;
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
  bit          hold_timeout_writing = 1'b0;
  int          hold_timeout_written = HOLD_TIMEOUT_DEFAULT;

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

  // Tables under the root of the large-page walk in flight, whose reads are counted apart.
  bit     large_frame [longint];
  int     large_directory_reads = 0;
  int     large_leaf_reads = 0;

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
    int           hold_timeout_most;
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
    read.hold_timeout_most = hold_timeout_value;
    read.errored = 1'b0;
    read_queue.push_back(read);
    reads_issued++;
  endfunction

  // Reads that the held_read_opens run judges, by ID * SLOT_COUNT + slot
  typedef struct {
    string      place;
    int         opens_at_ar;
    int         generation;
    bit         accepted;
    bit         answered;
    int         opens;
    logic [1:0] response;
    logic [1:0] expected;
    bit         newest_line;
  } held_read_t;

  held_read_t held_reads [int];

  function automatic int held_key(int id, int slot);
    return id * SLOT_COUNT + slot;
  endfunction

  // The read check of the reference model, on generations that never wrap.
  // A beat of a list older than the slot's current one, of a FREE slot or
  // past the list end is answered SLVERR.
  function automatic logic [1:0] model_response(int slot, int line, int generation);
    if (generation == 0 || generation != slot_generation[slot] || line * 64 >= gen_final[gi(generation)]) begin
      return AXI_SLVERR;
    end
    return AXI_OKAY;
  endfunction

  function automatic string response_text(logic [1:0] response);
    return response == AXI_OKAY ? "OKAY" : response == AXI_SLVERR ? "SLVERR" : $sformatf("rresp %0d", response);
  endfunction

  function automatic void held_read_answer(int slot, int line, int id);
    int           key;
    logic [1:0]   expected;
    logic [511:0] newest;
    key = held_key(id, slot);
    expected = model_response(slot, line, held_reads[key].generation);
    newest = gen_line[gi(slot_generation[slot])][line];
    held_reads[key].answered = 1'b1;
    held_reads[key].opens = slot_opens[slot] - held_reads[key].opens_at_ar;
    held_reads[key].response = lst_rresp;
    held_reads[key].expected = expected;
    held_reads[key].newest_line = lst_rresp == AXI_OKAY && lst_rdata === newest;
    if (!held_reads[key].accepted) begin
      fail($sformatf("held read of slot %0d (ID 0x%0h) answered before its AR handshake was seen", slot, id));
    end else if (lst_rresp !== expected) begin
      fail($sformatf("held read of slot %0d after %0d opens (%s, ID 0x%0h): %s%s, expected %s", slot,
                     held_reads[key].opens, held_reads[key].place, id, response_text(lst_rresp),
                     held_reads[key].newest_line ? " with the newest list's line" : "", response_text(expected)));
    end
  endfunction

  // ==========================================================================
  // Traffic engine: each slot walks, is read back and is used again
  // ==========================================================================

  localparam int TRAFFIC_PRP_FULL     = 0;
  localparam int TRAFFIC_SGL_UNMERGED = 1;
  localparam int TRAFFIC_MIXED        = 2;
  localparam int TRAFFIC_PRP_REGION   = 3;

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
  logic [47:0] engine_region     [SLOT_COUNT] = '{default: '0};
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
      // Each slot maps its own 2 MB region again, so the level-2 entry of
      // every walk stays in the walk cache.
      TRAFFIC_PRP_REGION: begin
        format = FORMAT_PRP;
        offset = 0;
        pages = MAX_PRP_PAGES;
        length = MAX_LENGTH;
        merge = 0;
        if (engine_region[slot] == '0) begin
          engine_region[slot] = fresh_va(0, 0);
        end
        va = engine_region[slot];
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

  // ---------------------------------------------------------------- early reads of lists being written
  // Each row of the early-read phase gives the bursts that a drive sends
  // ahead of the walker on a list, on every list or every fourth one.
  localparam int         EARLY_ROWS        = 8;
  localparam int         EARLY_BURSTS_MOST = 16;
  localparam logic [7:0] EARLY_ID_BASE     = 8'h80;

  string  early_names      [EARLY_ROWS] = '{"no early reads",
                                             "last line of every list",
                                             "last four lines of every list",
                                             "whole list in four 8-beat bursts of four IDs, every list allowed",
                                             "whole list in four 8-beat bursts of four IDs, every fourth list",
                                             "last four lines of every fourth list",
                                             "whole list in one 32-beat burst, every list",
                                             "whole list in four 8-beat bursts of one ID, every list allowed"};
  int     early_bursts     [EARLY_ROWS] = '{0, 1, 1, 4, 4, 1, 1, 4};
  int     early_beats      [EARLY_ROWS] = '{0, 1, 4, 8, 8, 4, 32, 8};
  int     early_first_line [EARLY_ROWS] = '{0, 31, 28, 0, 0, 28, 0, 0};
  int     early_every      [EARLY_ROWS] = '{1, 1, 1, 1, 4, 4, 1, 1};
  bit     early_one_id     [EARLY_ROWS] = '{0, 0, 0, 0, 0, 0, 0, 1};

  int     early_row           = -1;
  longint early_lists         = 0;
  longint early_lists_read    = 0;
  longint early_lists_skipped = 0;
  longint early_ahead_bursts  = 0;

  // Early bursts queued, on the bus or not yet ended. A burst to a list that
  // has just turned DONE still counts until its last beat, so the bound is
  // kept with some margin.
  function automatic int early_bursts_open();
    int open;
    open = 0;
    foreach (read_queue[index]) begin
      if (read_queue[index].id >= EARLY_ID_BASE) begin
        open++;
      end
    end
    if (lst_arvalid && lst_arid >= EARLY_ID_BASE) begin
      open++;
    end
    for (int id = EARLY_ID_BASE; id < 256; id++) begin
      open += read_outstanding[id].size();
    end
    return open;
  endfunction

  // The early bursts of one list go out ahead of every queued drive read
  // that is not yet on the bus, behind the early bursts already waiting.
  function automatic void send_early_read(int slot, int line, int beats, int id);
    read_t read;
    int    position;
    send_read(slot, line, beats, id, slot);
    read = read_queue.pop_back();
    position = 0;
    while (position < read_queue.size() && read_queue[position].id >= EARLY_ID_BASE) begin
      position++;
    end
    read_queue.insert(position, read);
    engine_pending[slot]++;
  endfunction

  function automatic void early_list_reads(int slot);
    int bursts;
    int beats;
    int id;
    early_lists++;
    bursts = early_bursts[early_row];
    beats = early_beats[early_row];
    if (bursts == 0 || (early_lists - 1) % early_every[early_row] != 0) begin
      return;
    end
    if (early_bursts_open() + bursts > EARLY_BURSTS_MOST) begin
      early_lists_skipped++;
      return;
    end
    early_lists_read++;
    for (int burst = 0; burst < bursts; burst++) begin
      id = EARLY_ID_BASE + 4 * slot + (early_one_id[early_row] ? 0 : burst);
      send_early_read(slot, early_first_line[early_row] + burst * beats, beats, id);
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
      slot_opens[slot] = 0;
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
      slot_opens[slot]++;
      index = gi(generation);
      if (command_current.early_reads > 0 && gen_owner[index] >= 0) begin
        if (early_row >= 0) begin
          early_list_reads(gen_owner[index]);
        end else begin
          engine_reads(gen_owner[index], generation, 1'b1);
        end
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
    if (large_frame.exists(longint'(tbl_araddr) >> 12)) begin
      if (tbl_arid[5]) begin
        large_leaf_reads++;
      end else begin
        large_directory_reads++;
      end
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
    read.hold_timeout_most = hold_timeout_value;
    if (hold_timeout_writing) begin
      read.hold_timeout = hold_timeout_value < hold_timeout_written ? hold_timeout_value : hold_timeout_written;
      read.hold_timeout_most = hold_timeout_value > hold_timeout_written ? hold_timeout_value : hold_timeout_written;
    end
    if (held_reads.exists(held_key(read.id, read.slot))) begin
      held_reads[held_key(read.id, read.slot)].accepted = 1'b1;
      held_reads[held_key(read.id, read.slot)].opens_at_ar = opens_at(read.slot, cycle);
      held_reads[held_key(read.id, read.slot)].generation = read.generation;
    end
    generation = read.generation;
    index = gi(generation);

    // an early burst whose first line still waits for its leaf beat
    if (early_row >= 0 && read.id >= EARLY_ID_BASE && generation != 0 && read.line < SLOT_LINES
        && gen_tracked[index] && gen_need[index][read.line] >= 0
        && gen_seen[index][gen_need[index][read.line]] == 0) begin
      early_ahead_bursts++;
    end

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
    if (read.beat == 0 && held_reads.exists(held_key(id, read.slot))) begin
      held_read_answer(read.slot, line, id);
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
                   && cycle - read.ar_cycle > read.hold_timeout_most + 300) begin
        fail($sformatf("read of FREE slot %0d ended %0d cycles after its AR, long after the hold time-out of %0d",
                       read.slot, cycle - read.ar_cycle, read.hold_timeout_most));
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
    int          phase_ps;
  } ring_request_t;

  ring_request_t ring_send_queue [$];
  ring_request_t ring_pending    [$];
  ring_request_t ring_on_bus;
  ring_request_t ring_sampled;
  ring_request_t ring_judged;
  bit            ring_on_bus_request = 1'b0;
  bit            ring_sampled_request = 1'b0;
  logic          ring_sampled_valid = 1'b0;
  bit            ring_sampled_relaxed = 1'b0;
  logic [47:0]   ring_sampled_data = '0;
  bit            ring_judged_request = 1'b0;
  logic          ring_judged_valid = 1'b0;
  bit            ring_judged_relaxed = 1'b0;
  logic [47:0]   ring_judged_data = '0;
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
      if (ring_sampled_request) begin
        ring_finish(ring_sampled, '0, 1'b1);
      end
      ring_sampled_valid = 1'b0;
      ring_sampled_request = 1'b0;
      ring_judged_valid = 1'b0;
      ring_judged_request = 1'b0;
    end else begin
      ring_reset_edges = 0;
      if (ring_release_edges < 1000) begin
        ring_release_edges++;
      end
      relaxed = ring_release_edges < 4;

      // output of the flit that the node judged at the previous edge
      if (checks_on && $isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      answered = 1'b0;
      if (ring_judged_valid && !ring_is_ours(ring_judged_data)) begin
        if (!relaxed && !ring_judged_relaxed) begin
          checked_forwards++;
          if (ring_out_valid !== 1'b1 || ring_out_data !== ring_judged_data) begin
            fail($sformatf("flit %h not forwarded unchanged two cycles after it arrived (out valid %b data %h)",
                           ring_judged_data, ring_out_valid, ring_out_data));
          end
        end
      end else if (ring_out_valid === 1'b1) begin
        if (ring_out_data[47:42] != ring_node_id || ring_out_data[41:40] != KIND_RESPONSE) begin
          if (!relaxed) begin
            fail($sformatf("ring_out carries %h, which is neither a forward nor a response of this node", ring_out_data));
          end
        end else if (ring_out_data[39:38] == RING_RETRY) begin
          if (ring_judged_request && ring_pending.size() >= 2
              && ring_pending[ring_pending.size() - 1].serial == ring_judged.serial) begin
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
          if (ring_out_data[39:38] == RING_OK || ring_out_data[39:38] == RING_BAD_ADDRESS) begin
            record_crossing(request.phase_ps);
          end
          if ((request.flit[41:40] == KIND_WRITE || ring_out_data[39:38] != RING_OK) && ring_out_data[31:0] != 0) begin
            fail($sformatf("ring response %h to %h carries data", ring_out_data, request.flit));
          end
          if (ring_out_data[37:32] != request.flit[37:32]) begin
            fail($sformatf("ring response %h carries another address than its request %h", ring_out_data, request.flit));
          end
          if (ring_judged_request && request.serial == ring_judged.serial) begin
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
      if (core_strict && ring_judged_request && !answered) begin
        foreach (ring_pending[index]) begin
          if (ring_pending[index].serial == ring_judged.serial) begin
            fail($sformatf("request %h in core reset got no CORE_RESET at once", ring_judged.flit));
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

      // flit that the node judges at this edge, from its input register
      ring_judged_valid = ring_sampled_valid;
      ring_judged_data = ring_sampled_data;
      ring_judged_relaxed = ring_sampled_relaxed;
      ring_judged_request = ring_sampled_request;
      if (ring_judged_request) begin
        ring_judged = ring_sampled;
        ring_judged.phase_ps = ring_edge_phase();
        ring_pending.push_back(ring_judged);
      end

      // flit that the node registers at this edge
      ring_sampled_valid = ring_in_valid;
      ring_sampled_data = ring_in_data;
      ring_sampled_relaxed = relaxed;
      ring_sampled_request = ring_in_valid && ring_on_bus_request && ring_is_ours(ring_in_data);
      if (ring_sampled_request) begin
        ring_sampled = ring_on_bus;
        ring_sampled.droppable = relaxed;
        ring_sampled.sent = ring_cycle;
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
    request.phase_ps = 0;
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

  // A new HOLD_TIMEOUT may or may not apply to bursts already held, so each
  // burst in flight keeps the lowest and the highest value that it may use.
  task automatic ring_write(input logic [5:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    int written;
    if (address == REG_HOLD_TIMEOUT) begin
      written = int'(data[15:0]);
      hold_timeout_writing = 1'b1;
      hold_timeout_written = written;
      for (int id = 0; id < 256; id++) begin
        for (int index = 0; index < read_outstanding[id].size(); index++) begin
          if (written < read_outstanding[id][index].hold_timeout) begin
            read_outstanding[id][index].hold_timeout = written;
          end
          if (written > read_outstanding[id][index].hold_timeout_most) begin
            read_outstanding[id][index].hold_timeout_most = written;
          end
        end
      end
    end
    ring_access(1'b1, address, data, status, value);
    if (status != RING_OK) begin
      fail($sformatf("ring write of register %h answered with status %0d", address, status));
    end
    if (address == REG_HOLD_TIMEOUT && status == RING_OK) begin
      hold_timeout_value = int'(data[15:0]);
    end
    hold_timeout_writing = 1'b0;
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

  // Every table read answered, so no leaf beat is left to take.
  task automatic wait_fabric_idle(input int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = tbl_rvalid || tbl_arvalid === 1'b1;
      for (int id = 0; id < 64; id++) begin
        busy |= fabric_queue[id].size() > 0;
      end
      if (busy) begin
        @(posedge clk_core);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy) begin
      fail($sformatf("table reads still outstanding after %0d cycles", limit));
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

  // A length of zero gives the minimum, four ring periods.
  task automatic core_reset(input real low_ns = 0.0);
    rst_core_n = 1'b0;
    #(low_ns > 0.0 ? low_ns : reset_min_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input real low_ns = 0.0);
    rst_ring_n = 1'b0;
    #(low_ns > 0.0 ? low_ns : reset_min_ns);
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
    if (ring_period_ps < 8000 || ring_period_ps > 10000) begin
      fail($sformatf("ring period %0d ps lies outside 8,000 to 10,000 ps", ring_period_ps));
    end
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
  task automatic check_counters();
    wait_core(20);
    wait_fabric_idle();
    ring_expect(REG_COMMANDS, 32'(mirror_commands), "COMMANDS");
    ring_expect(REG_ERRORS, 32'(mirror_errors), "ERRORS");
    ring_expect(REG_LAST_ERROR, mirror_last_error, "LAST_ERROR");
    ring_expect(REG_LEAF_BEATS, 32'(mirror_leaf_beats), "LEAF_BEATS");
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
  // Short bursts of finished lists with no list write, so no group conflict
  // can occur, at least four ARs always waiting on the drive side, and IDs 0
  // to 7 in turn. The last case gives every burst ID 0.
  localparam int SHORT_SLOTS   = 8;
  localparam int SHORT_WAITING = 4;
  localparam int SHORT_START   = 500;
  localparam int SHORT_WINDOW  = 5000;
  localparam int SHORT_CASES   = 7;
  localparam int SHORT_LEAST   = 900;

  int short_beats [SHORT_CASES] = '{1, 2, 4, 8, 16, 32, 1};

  task automatic short_read_rate();
    int     beats;
    int     burst;
    int     rate;
    int     lowest;
    bit     one_id;
    string  ids;
    longint start;
    longint counted;
    longint window_start;
    traffic_defaults();
    for (int slot = 0; slot < SHORT_SLOTS; slot++) begin
      void'(map_and_send(FORMAT_PRP, MAX_PRP_PAGES, 0, MAX_LENGTH, 0, slot, -1, 0));
    end
    wait_statuses();
    wait_reads();

    lowest = 1000;
    for (int number = 0; number < SHORT_CASES; number++) begin
      beats = short_beats[number];
      one_id = number == SHORT_CASES - 1;
      if (one_id) begin
        ids = "ID 0 alone";
      end else begin
        ids = "IDs 0 to 7 in turn";
      end
      burst = 0;
      start = cycle;
      window_start = read_beats;
      while (cycle < start + SHORT_START + SHORT_WINDOW) begin
        while (read_queue.size() < SHORT_WAITING + 1) begin
          send_read(burst % SHORT_SLOTS, ((burst / SHORT_SLOTS) * beats) % SLOT_LINES, beats,
                    one_id ? 0 : burst % SHORT_SLOTS);
          burst++;
        end
        if (cycle == start + SHORT_START) begin
          window_start = read_beats;
        end
        @(posedge clk_core);
      end
      counted = read_beats - window_start;
      rate = int'(counted * 1000 / SHORT_WINDOW);
      wait_reads();
      $display("workload: %0d-beat bursts, %s: %0d read beats in %0d cycles, %0d per 1,000 cycles", beats, ids,
               counted, SHORT_WINDOW, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
      if (rate < SHORT_LEAST) begin
        fail($sformatf("%0d-beat bursts of finished lists (%s) gave %0d read beats per 1,000 cycles, below %0d",
                       beats, ids, rate, SHORT_LEAST));
      end
    end
    $display("FIGURE short_read_beats_per_kcycle %0d", lowest);
  endtask

  // Early reads of lists that are being written. PRP walks of 256 pages run
  // back to back on slots 0 to 7, and drives read finished lists in slots 8
  // to 15 with four bursts always waiting. Each row adds its own early reads
  // of the lists being written.
  localparam int EARLY_WALK_SLOTS   = 8;
  localparam int EARLY_DONE_FIRST   = 8;
  localparam int EARLY_COMMANDS     = 2;
  localparam int EARLY_WAITING      = 4;
  localparam int EARLY_LATENCY      = 60;
  localparam int EARLY_WARM_UP      = 1000;
  localparam int EARLY_WINDOW       = 4000;
  localparam int EARLY_LEAST        = 900;

  int early_next_slot = 0;
  int early_oldest = 0;

  function automatic void early_commands();
    int waiting;
    int slot;

    // No list may take the record of a finished list in slots 8 to 15.
    if (generation_count + 1 - early_oldest >= GENERATIONS) begin
      return;
    end

    waiting = command_queue.size() + (cmd_valid ? 1 : 0);
    for (int step = 0; step < EARLY_WALK_SLOTS && waiting < EARLY_COMMANDS; step++) begin
      slot = (early_next_slot + step) % EARLY_WALK_SLOTS;
      if (engine_busy[slot] == 0 && !slot_walking[slot]) begin
        engine_start(slot);
        waiting++;
        early_next_slot = slot + 1;
      end
    end
  endfunction

  function automatic void early_drive_reads();
    int waiting;
    waiting = 0;
    foreach (read_queue[index]) begin
      if (read_queue[index].id < EARLY_ID_BASE) begin
        waiting++;
      end
    end
    while (waiting < EARLY_WAITING) begin
      send_read(random_range(EARLY_DONE_FIRST, SLOT_COUNT - 1), 8 * random_range(0, 3), 8, random_range(0, 3));
      waiting++;
    end
  endfunction

  task automatic early_read_rate();
    int     window;
    int     leaf_rate;
    int     read_rate;
    int     lowest_leaf;
    int     lowest_read;
    longint start;
    longint leaf_start;
    longint read_start;
    longint lists_start;
    longint read_early_start;
    longint skipped_start;
    longint ahead_start;

    window = EARLY_WINDOW;
    void'($value$plusargs("early_window=%d", window));
    if (window > EARLY_WINDOW) begin
      watchdog_cycles = watchdog_cycles + EARLY_ROWS * (window - EARLY_WINDOW);
    end

    // finished lists for the drives
    traffic_defaults();
    for (int slot = EARLY_DONE_FIRST; slot < SLOT_COUNT; slot++) begin
      void'(map_and_send(FORMAT_PRP, MAX_PRP_PAGES, 0, MAX_LENGTH, 0, slot, -1, 0));
    end
    wait_statuses();
    wait_reads();
    early_oldest = slot_generation[EARLY_DONE_FIRST];
    for (int slot = EARLY_DONE_FIRST; slot < SLOT_COUNT; slot++) begin
      if (gen_final[gi(slot_generation[slot])] != SLOT_BYTES) begin
        fail($sformatf("slot %0d holds %0d bytes before the early-read phase, not a full list", slot,
                       gen_final[gi(slot_generation[slot])]));
      end
    end

    // walks with a fixed fabric latency, beats back to back
    fabric_latency = EARLY_LATENCY;
    fabric_jitter = 0;
    fabric_interleave = 1'b0;
    engine_kind = TRAFFIC_PRP_REGION;
    engine_read = 1'b0;
    engine_early = 1'b1;
    engine_on = 1'b0;

    lowest_leaf = 1000;
    lowest_read = 1000;
    for (int row = 0; row < EARLY_ROWS; row++) begin
      early_row = row;
      start = cycle;
      leaf_start = fabric_leaf_beats;
      read_start = read_beats;
      lists_start = early_lists;
      read_early_start = early_lists_read;
      skipped_start = early_lists_skipped;
      ahead_start = early_ahead_bursts;
      while (cycle < start + EARLY_WARM_UP + window) begin
        early_commands();
        early_drive_reads();
        if (cycle == start + EARLY_WARM_UP) begin
          leaf_start = fabric_leaf_beats;
          read_start = read_beats;
          lists_start = early_lists;
          read_early_start = early_lists_read;
          skipped_start = early_lists_skipped;
          ahead_start = early_ahead_bursts;
        end
        @(posedge clk_core);
      end
      leaf_rate = int'((fabric_leaf_beats - leaf_start) * 1000 / window);
      read_rate = int'((read_beats - read_start) * 1000 / window);
      $display("workload: early reads row %0d, %s: %0d leaf and %0d read beats per 1,000 cycles over %0d cycles, %0d of %0d lists read early, %0d skipped at the %0d-burst bound, %0d bursts ahead of their leaf beat",
               row + 1, early_names[row], leaf_rate, read_rate, window, early_lists_read - read_early_start,
               early_lists - lists_start, early_lists_skipped - skipped_start, EARLY_BURSTS_MOST,
               early_ahead_bursts - ahead_start);
      if (early_bursts[row] > 0 && early_ahead_bursts == ahead_start) begin
        fail($sformatf("early reads row %0d (%s) had no burst accepted ahead of the leaf beat of its line", row + 1,
                       early_names[row]));
      end
      lowest_leaf = leaf_rate < lowest_leaf ? leaf_rate : lowest_leaf;
      lowest_read = read_rate < lowest_read ? read_rate : lowest_read;
      if (leaf_rate < EARLY_LEAST || read_rate < EARLY_LEAST) begin
        fail($sformatf("early reads row %0d (%s) gave %0d leaf and %0d read beats per 1,000 cycles, below %0d",
                       row + 1, early_names[row], leaf_rate, read_rate, EARLY_LEAST));
      end
    end

    // Commands still waiting are taken with no early reads.
    early_row = 0;
    drain();
    early_row = -1;
    if (generation_count + 1 - early_oldest >= GENERATIONS) begin
      fail($sformatf("walks stopped after %0d lists, the most that the list records hold beside slots %0d to %0d",
                     generation_count - early_oldest, EARLY_DONE_FIRST, SLOT_COUNT - 1));
    end
    traffic_defaults();
    $display("FIGURE early_leaf_beats_per_kcycle %0d", lowest_leaf);
    $display("FIGURE early_read_beats_per_kcycle %0d", lowest_read);
  endtask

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

    // Sign-off takes power over the run up to here, the sustained walks and
    // reads, and not over the read-only phase that follows.
    $display("FIGURE sustained_end_ns %0d", $time);

    // short bursts at the full read rate
    short_read_rate();

    // early reads of lists while the walker writes them
    early_read_rate();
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
    int     expect_reads;
    longint reads_start;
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
    expect_reads = -1;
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
        RECORD_READS: begin
          if (case_words[position + 1][63:56] != RECORD_COMMAND) begin
            fail($sformatf("case file %s has a directory-reads record at word %0d and no command after it", path,
                           position));
            return;
          end
          expect_reads = count;
          position = position + 1;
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
          reads_start = directory_reads;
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

          // A walk issues its directory reads before its status, and the next
          // command waits for this list to be read back, so the count covers
          // this command alone.
          if (expect_reads >= 0) begin
            checked_read_counts++;
            if (directory_reads - reads_start != expect_reads) begin
              fail($sformatf("case file %s tag %0d issued %0d directory reads, expected %0d", path, tag,
                             directory_reads - reads_start, expect_reads));
            end
            expect_reads = -1;
          end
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
    string names [9];
    traffic_defaults();
    names = '{"prp_basic", "sgl_merge", "faults", "lengths", "list_full", "short_lists", "bad_format", "read_errors",
              "large_pages"};
    foreach (names[index]) begin
      run_case_file(names[index]);
    end
    if (checked_case_commands == 0) begin
      fail("no case command was run");
    end
    if (checked_read_counts == 0) begin
      fail("no directory read count of a case command was checked");
    end
    $display("cases: %0d files, %0d case commands, %0d directory read counts", $size(names), checked_case_commands,
             checked_read_counts);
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

  // Walk-cache index of an upper-level entry.
  function automatic int cache_index(int level, longint vpn, longint root);
    logic [26:0] prefix;
    logic [39:0] frame;
    logic [6:0]  index;
    prefix = 27'(vpn >> (9 * (level - 1)));
    frame = 40'(root);
    index = prefix[6:0] ^ prefix[13:7] ^ prefix[20:14] ^ 7'(prefix[26:21]) ^ frame[6:0] ^ frame[13:7] ^ frame[20:14]
            ^ frame[27:21] ^ frame[34:28] ^ 7'(frame[39:35]);
    if (level == 3) begin
      index = index ^ 7'h2A;
    end else if (level == 4) begin
      index = index ^ 7'h55;
    end
    return int'(index);
  endfunction

  // Directory reads of one walk on a root of its own, with the walk's own
  // fills kept in cache (index -> level and prefix) if keep_fills is set.
  // Another walk's fill can evict any of them, even between the two leaf
  // tables of one walk, so only the count without fills bounds it from above.
  // Leaf tables reached are counted in leaf_tables.
  function automatic int model_directory_reads(logic [47:0] va, int pages, longint root, ref longint cache [int],
                                               input bit keep_fills, output int leaf_tables);
    longint vpn;
    longint key;
    logic [63:0] entry;
    int reads;
    int first;
    reads = 0;
    leaf_tables = 0;
    for (int page = 0; page < pages; page++) begin
      vpn = longint'(va[47:12]) + page;
      if (page == 0 || vpn[8:0] == 0) begin
        first = 4;
        for (int level = 2; level <= 4; level++) begin
          key = (longint'(level) << 40) | (vpn >> (9 * (level - 1)));
          if (cache.exists(cache_index(level, vpn, root)) && cache[cache_index(level, vpn, root)] == key) begin
            first = level - 1;
            break;
          end
        end
        for (int level = first; level >= 2; level--) begin
          reads++;
          entry = table_read(directory_address(root, vpn, level));
          if (!entry[0] || entry[7]) begin
            return reads;
          end
          if (keep_fills) begin
            cache[cache_index(level, vpn, root)] = (longint'(level) << 40) | (vpn >> (9 * (level - 1)));
          end
        end
        leaf_tables++;
      end
    end
    return reads;
  endfunction

  // Walks on roots of their own, each with one directory entry of bit 7 set,
  // beside the traffic engine on slots 0 to 13. Every walk may be repeated on
  // the other slot, where the entries that the first walk installed serve it.
  task automatic large_page_walks(input int walks);
    longint      root;
    longint      vpn;
    longint      boundary;
    longint      address;
    logic [47:0] va;
    logic [63:0] entry;
    longint      cache [int];
    longint      empty [int];
    int          level;
    int          pages;
    int          offset;
    int          format;
    int          length;
    int          tag;
    int          repeats;
    int          fewest;
    int          most;
    int          leaf_tables;
    int          unused;
    int          exact;
    int          directory_at_status;
    int          leaf_at_status;
    bit          second;
    string       table_name;
    exact = 0;
    for (int walk = 0; walk < walks; walk++) begin
      level = 4 - walk % 3;
      pages = random_range(2, 40);
      second = chance(50);
      offset = chance(50) ? 0 : random_range(0, 4095) & ~7;
      if (second) begin
        table_name = "second";
      end else begin
        table_name = "first";
      end

      // buffer across a table boundary of the level for a fault in the second leaf table
      root = new_root();
      if (second) begin
        boundary = longint'(random_range(1, level == 4 ? 255 : 65535)) << (9 * (level - 1));
        vpn = boundary - random_range(1, pages - 1);
      end else begin
        vpn = (longint'(random32()) << 3) ^ longint'(random_range(0, 7));
        boundary = vpn;
      end
      va = 48'(vpn << 12) | 48'(offset);
      map_buffer(root, va, pages, 40);
      for (int page = 0; page < pages; page++) begin
        if (chance(30)) begin
          address = directory_address(root, longint'(va[47:12]) + page, 1);
          table_write(address, table_read(address) | 64'h80);
        end
      end
      large_frame.delete();
      large_frame[root] = 1'b1;
      for (int page = 0; page < pages; page++) begin
        for (int step = 3; step >= 1; step--) begin
          large_frame[directory_address(root, longint'(va[47:12]) + page, step) >> 12] = 1'b1;
        end
      end
      address = directory_address(root, boundary, level);
      entry = table_read(address) | 64'h80;
      if (chance(25)) begin
        entry[0] = 1'b0;
      end
      table_write(address, entry);

      cache.delete();
      format = chance(50) ? FORMAT_PRP : FORMAT_SGL;
      length = pages * 4096 - offset - random_range(0, 4000);
      repeats = chance(50) ? 2 : 1;
      for (int round = 0; round < repeats; round++) begin
        empty.delete();
        most = model_directory_reads(va, pages, root, empty, 1'b0, unused);
        fewest = model_directory_reads(va, pages, root, cache, 1'b1, leaf_tables);
        large_directory_reads = 0;
        large_leaf_reads = 0;
        tag = send_command(format, va, length, root, 14 + round);
        wait_tag(tag);
        directory_at_status = large_directory_reads;
        leaf_at_status = large_leaf_reads;
        checked_large_walks++;
        if (large_directory_reads < fewest || large_directory_reads > most) begin
          fail($sformatf("large-page walk tag %0d (bit 7 at level %0d, %s table, walk %0d) issued %0d directory reads, expected %0d to %0d",
                         tag, level, table_name, round + 1, large_directory_reads, fewest, most));
        end
        if (large_leaf_reads != leaf_tables) begin
          fail($sformatf("large-page walk tag %0d (bit 7 at level %0d, %s table) issued %0d leaf bursts, expected %0d",
                         tag, level, table_name, large_leaf_reads, leaf_tables));
        end
        if (large_directory_reads == fewest) begin
          exact++;
        end
        send_read(14 + round, 0, SLOT_LINES, 8'hB0 + round);
        wait_id(8'hB0 + round);
        if (large_directory_reads != directory_at_status || large_leaf_reads != leaf_at_status) begin
          fail($sformatf("large-page walk tag %0d issued table reads after its status", tag));
        end
      end
    end
    large_frame.delete();
    $display("errors: %0d large-page walks, %0d with the fewest directory reads that the cache allows", checked_large_walks,
             exact);
  endtask

  // The first leaf entry of a 256-page PRP buffer is absent, so the walk ends
  // on the first beat of its 32-beat burst while the fabric still sends the rest.
  localparam int FAULT_BURST_BEATS = MAX_PRP_PAGES / 8;

  task automatic leaf_beats_after_fault();
    longint      root;
    logic [47:0] va;
    longint      address;
    longint      handed;
    logic [31:0] value;
    int          tag;
    core_reset();
    wait_ready("the reset before the leaf-beat count");
    fabric_latency = 8;
    fabric_jitter = 0;
    fabric_interleave = 1'b0;
    fabric_rvalid_percent = 100;

    root = new_root();
    va = fresh_va(0, 0);
    map_buffer(root, va, MAX_PRP_PAGES, 0);
    address = directory_address(root, longint'(va[47:12]), 1);
    table_write(address, table_read(address) & ~64'h1);
    handed = fabric_leaf_beats;
    tag = send_command(FORMAT_PRP, va, MAX_LENGTH, root, 0);
    wait_tag(tag);
    wait_fabric_idle();
    if (fabric_leaf_beats - handed != FAULT_BURST_BEATS) begin
      fail($sformatf("the fabric handed over %0d leaf beats of the walk that faults on its first entry, not %0d",
                     fabric_leaf_beats - handed, FAULT_BURST_BEATS));
    end

    ring_read(REG_LEAF_BEATS, value);
    checked_registers++;
    if (value != FAULT_BURST_BEATS) begin
      fail($sformatf("LEAF_BEATS reads %0d after a walk that faulted on the first of %0d leaf beats, expected %0d",
                     value, FAULT_BURST_BEATS, FAULT_BURST_BEATS));
    end
    $display("errors: LEAF_BEATS %0d after a walk that faulted on the first of %0d leaf beats", value,
             FAULT_BURST_BEATS);
    traffic_defaults();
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

    // leaf beats of a walk that has ended
    leaf_beats_after_fault();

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

    // directory entries of bit 7 at every level beside random traffic
    engine_kind = TRAFFIC_MIXED;
    engine_mask = 16'h3FFF;
    engine_on = 1'b1;
    large_page_walks(30);
    drain();
    engine_mask = 16'hFFFF;
    if (checked_large_walks == 0) begin
      fail("no large-page walk was checked");
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------- statuses that end close together
  // Slot 0 gets a walk that faults at its level-4 entry and a higher slot a
  // one-page walk. The fabric holds both beats and returns them a swept number
  // of cycles apart, while BAD_FORMAT records take the status path in every
  // other cycle. At some offset and phase the higher slot turns DONE in a
  // BAD_FORMAT cycle and slot 0 in the next, so its record waits while slot 0's
  // is released, and both must still leave.
  localparam int CLOSE_SPREAD = 6;
  localparam int CLOSE_STREAM = 14;

  task automatic run_close_statuses();
    longint      root;
    logic [47:0] va;
    longint      address;
    int          fault_tag;
    int          walk_tag;
    int          fault_id;
    int          walk_id;
    int          waited;
    int          pairs;
    longint      start;
    traffic_defaults();
    fabric_jitter = 0;
    pairs = 0;

    for (int slot = 1; slot < SLOT_COUNT; slot++) begin
      for (int offset = -CLOSE_SPREAD; offset <= CLOSE_SPREAD; offset++) begin
        for (int phase = 0; phase < 2; phase++) begin
          root = new_root();
          va = fresh_va(0, 0);
          address = entry_address(root, longint'(va[47:12]), 4) & ~64'h3F;
          table_delay[address >> 6] = 100000;
          fabric_hold_leaf = 1'b1;
          fault_tag = send_command(FORMAT_PRP, va, 4096, root, 0);
          walk_tag = map_and_send(FORMAT_PRP, 1, 0, 4096, 0, slot);

          // both beats waiting in the fabric
          fault_id = -1;
          walk_id = -1;
          waited = 0;
          while ((fault_id < 0 || walk_id < 0) && waited < 500) begin
            @(posedge clk_core);
            waited++;
            for (int id = 0; id < 64; id++) begin
              if (fabric_queue[id].size() > 0 && id >= 32) begin
                walk_id = id;
              end else if (fabric_queue[id].size() > 0 && fabric_queue[id][0].address == address) begin
                fault_id = id;
              end
            end
          end
          table_delay.delete(address >> 6);
          if (fault_id < 0 || walk_id < 0) begin
            fail($sformatf("the beats of slots 0 and %0d were not both asked for after %0d cycles", slot, waited));
            fabric_hold_leaf = 1'b0;
            return;
          end

          // released offset cycles apart beside the BAD_FORMAT stream
          for (int command = 0; command < CLOSE_STREAM; command++) begin
            void'(send_command(FORMAT_RESERVED, fresh_va(0, 0), 4096, engine_root, slot));
          end
          start = cycle + 2 + phase;
          fabric_queue[fault_id][0].ready = start + (offset < 0 ? -offset : 0);
          fabric_queue[walk_id][0].ready = start + (offset > 0 ? offset : 0);
          fabric_hold_leaf = 1'b0;
          wait_tag(fault_tag, 400);
          wait_tag(walk_tag, 400);
          wait_statuses(400);

          // A lost record keeps its status entry for good, so the sweep stops
          // at the first one and the run goes on without it.
          if (status_expected.num() > 0) begin
            status_expected.delete();
            return;
          end
          pairs++;
        end
      end
    end
    $display("close statuses: %0d walks on slots 1 to %0d against a fault on slot 0, %0d BAD_FORMAT commands each",
             pairs, SLOT_COUNT - 1, CLOSE_STREAM);
    traffic_defaults();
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

  // ---------------------------------------------------------------- stale read across many opens
  // The FIXED burst ahead of the slot's read cannot pass the check while
  // lst_rready is low, so the read's only beat is checked after all the
  // opens. 128 opens leave the 8-bit use count unequal to its copy, and the
  // beat must return SLVERR.
  localparam int STALE_OPENS  = 128;
  localparam int FILLER_BEATS = 32;

  task automatic run_stale_read_after_opens();
    int tag;
    int slverr_before;
    int waited;
    traffic_defaults();
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      wait_reads();

      // inbound port stopped ahead of the read
      read_ready_percent = 0;
      wait_core(2);
      slverr_before = checked_slverr_beats;
      send_read(slot, 0, FILLER_BEATS, 8'h60, -1, AXI_SIZE64, AXI_FIXED);
      send_read(slot, 0, 1, 8'h61);
      waited = 0;
      while ((read_queue.size() > 0 || lst_arvalid) && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (reads_outstanding != 2) begin
        fail($sformatf("%0d reads accepted ahead of the opens of slot %0d, 2 expected", reads_outstanding, slot));
      end

      // opens, the last with a one-page list
      for (int open = 1; open <= STALE_OPENS; open++) begin
        if (open < STALE_OPENS) begin
          tag = send_command(open % 2 == 0 ? FORMAT_PRP : FORMAT_SGL, fresh_va(0, 0), 0, engine_root, slot);
        end else begin
          tag = map_and_send(FORMAT_PRP, 1, 0, 4096, 0, slot);
        end
        wait_tag(tag);
      end

      // old read answered once the port runs again
      read_ready_percent = 100;
      wait_reads();
      if (checked_slverr_beats - slverr_before != FILLER_BEATS + 1) begin
        fail($sformatf("read of slot %0d accepted before %0d opens: %0d SLVERR beats with the FIXED burst, %0d expected",
                       slot, STALE_OPENS, checked_slverr_beats - slverr_before, FILLER_BEATS + 1));
      end

      // new read of the last list
      send_read(slot, 0, 1, 8'h62);
      wait_reads();
    end
    $display("reuse: a read of each of %0d slots, held behind a FIXED burst, checked after %0d opens",
             SLOT_COUNT, STALE_OPENS);
  endtask

  // ---------------------------------------------------------------- reads held across many opens
  // Each phase stops the inbound port behind a FIXED burst and runs 512
  // rounds, each opening every slot of the phase once, the last with a
  // one-page list. Reads of line 0 wait in the AR queue from different
  // rounds, and one more waits in the hold table behind a read of a FREE slot
  // with the same ID, until that slot opens after the last round. Every read
  // is accepted while its slot is FREE or holds an empty list, so SLVERR is
  // its answer whenever the design checks it, and a use count that wraps
  // shows as OKAY with the newest list's line.
  localparam int HELD_PHASES         = 2;
  localparam int HELD_ROUNDS         = 512;
  localparam int HELD_QUEUE_READS    = 4;
  localparam int HELD_HOLD_TIMEOUT   = 65535;
  localparam int HELD_FILLER_ID      = 8'h60;
  localparam int HELD_QUEUE_ID       = 8'h40;
  localparam int HELD_HOLD_ID        = 8'h48;
  localparam int HELD_NEW_LIST_ID    = 8'h62;

  int held_queue_slot  [HELD_PHASES][HELD_QUEUE_READS] = '{'{0, 5, 10, 15}, '{15, 6, 11, 1}};
  int held_queue_after [HELD_PHASES][HELD_QUEUE_READS] = '{'{0, 255, 256, 257}, '{0, 255, 256, 257}};
  int held_hold_slot   [HELD_PHASES] = '{3, 7};
  int held_hold_opens  [HELD_PHASES] = '{256, 257};
  int held_free_slot   [HELD_PHASES] = '{12, 13};
  int held_tags [$];

  function automatic void held_open(int slot, bit listed);
    if (listed) begin
      held_tags.push_back(map_and_send(FORMAT_PRP, 1, 0, 4096, 0, slot));
    end else begin
      held_tags.push_back(send_command(slot_opens[slot] % 2 == 0 ? FORMAT_PRP : FORMAT_SGL, fresh_va(0, 0), 0,
                                       engine_root, slot));
    end
  endfunction

  task automatic held_wait_tags();
    foreach (held_tags[index]) begin
      wait_tag(held_tags[index]);
    end
    held_tags.delete();
  endtask

  task automatic held_accept(input int slot, input int id, input string place, input int outstanding);
    held_read_t watch;
    int waited;
    watch.place = place;
    watch.opens_at_ar = 0;
    watch.generation = 0;
    watch.accepted = 1'b0;
    watch.answered = 1'b0;
    watch.opens = 0;
    watch.response = AXI_OKAY;
    watch.expected = AXI_OKAY;
    watch.newest_line = 1'b0;
    held_reads[held_key(id, slot)] = watch;
    send_read(slot, 0, 1, id);
    waited = 0;
    while ((read_queue.size() > 0 || lst_arvalid) && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (reads_outstanding != outstanding) begin
      fail($sformatf("%0d reads outstanding after the read of slot %0d (%s), %0d expected", reads_outstanding, slot,
                     place, outstanding));
    end
  endtask

  task automatic held_read_phase(input int phase);
    int     slot;
    int     outstanding;
    int     waited;
    longint free_start;
    bit     filler_out;
    wait_reads();

    // slots holding a list are emptied first
    for (int index = 0; index <= HELD_QUEUE_READS; index++) begin
      slot = index < HELD_QUEUE_READS ? held_queue_slot[phase][index] : held_hold_slot[phase];
      if (slot_generation[slot] != 0 && gen_final[gi(slot_generation[slot])] > 0) begin
        held_open(slot, 1'b0);
      end
    end
    held_wait_tags();

    // inbound port stopped
    read_ready_percent = 0;
    wait_core(2);
    outstanding = 0;

    // hold table: a read of a FREE slot, then the read under test with its ID
    free_start = cycle;
    if (slot_generation[held_free_slot[phase]] != 0) begin
      fail($sformatf("slot %0d is not FREE at the start of phase %0d", held_free_slot[phase], phase));
    end
    send_read(held_free_slot[phase], 0, 1, HELD_HOLD_ID + phase);
    outstanding += 2;
    held_accept(held_hold_slot[phase], HELD_HOLD_ID + phase, "hold table", outstanding);

    // AR queue: the FIXED burst, then the reads accepted before the first round
    send_read(held_queue_slot[phase][0], 0, FILLER_BEATS, HELD_FILLER_ID, -1, AXI_SIZE64, AXI_FIXED);
    outstanding++;
    for (int index = 0; index < HELD_QUEUE_READS; index++) begin
      if (held_queue_after[phase][index] == 0) begin
        outstanding++;
        held_accept(held_queue_slot[phase][index], HELD_QUEUE_ID + index, "AR queue", outstanding);
      end
    end

    // The FIXED burst reaches the output only if both held reads left the AR queue.
    filler_out = 1'b0;
    waited = 0;
    while (!filler_out && waited < 200) begin
      @(posedge clk_core);
      filler_out = lst_rvalid === 1'b1 && lst_rid == 8'(HELD_FILLER_ID);
      waited++;
    end
    if (!filler_out) begin
      fail($sformatf("phase %0d: the FIXED burst did not reach the R channel, so the reads ahead of it did not %s",
                     phase, "enter the hold table"));
    end

    // rounds of opens, reads joining the AR queue between them
    for (int round = 1; round <= HELD_ROUNDS; round++) begin
      for (int index = 0; index < HELD_QUEUE_READS; index++) begin
        held_open(held_queue_slot[phase][index], round == HELD_ROUNDS);
      end
      if (round > HELD_ROUNDS - held_hold_opens[phase]) begin
        held_open(held_hold_slot[phase], round == HELD_ROUNDS);
      end
      held_wait_tags();
      for (int index = 0; index < HELD_QUEUE_READS; index++) begin
        if (held_queue_after[phase][index] == round) begin
          outstanding++;
          held_accept(held_queue_slot[phase][index], HELD_QUEUE_ID + index, "AR queue", outstanding);
        end
      end
    end

    // the FREE slot opens, which ends the hold of the read ahead in its ID
    held_open(held_free_slot[phase], 1'b0);
    held_wait_tags();
    if (cycle - free_start >= HELD_HOLD_TIMEOUT) begin
      fail($sformatf("phase %0d took %0d cycles, longer than the hold time-out of %0d", phase, cycle - free_start,
                     HELD_HOLD_TIMEOUT));
    end

    // answers once the port runs again, then a read of each newest list
    read_ready_percent = 100;
    wait_reads();
    for (int index = 0; index < HELD_QUEUE_READS; index++) begin
      send_read(held_queue_slot[phase][index], 0, 1, HELD_NEW_LIST_ID);
    end
    send_read(held_hold_slot[phase], 0, 1, HELD_NEW_LIST_ID);
    wait_reads();
  endtask

  task automatic run_held_read_opens();
    logic [SLOT_COUNT-1:0] opens_slots [int];
    int matched;
    int in_hold_table;
    int slot;
    int opens;
    traffic_defaults();
    ring_write(REG_HOLD_TIMEOUT, 32'(HELD_HOLD_TIMEOUT));
    for (int phase = 0; phase < HELD_PHASES; phase++) begin
      held_read_phase(phase);
    end
    ring_expect(REG_HOLD_TIMEOUTS, 32'(mirror_hold_timeouts), "HOLD_TIMEOUTS after the held reads");
    if (mirror_hold_timeouts != 0) begin
      fail($sformatf("%0d held reads ended by the hold time-out", mirror_hold_timeouts));
    end
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);

    // per-read results and the counts that the run must cover
    matched = 0;
    in_hold_table = 0;
    foreach (held_reads[key]) begin
      slot = key % SLOT_COUNT;
      if (!held_reads[key].answered) begin
        fail($sformatf("held read of slot %0d (ID 0x%0h) was never answered", slot, key / SLOT_COUNT));
        continue;
      end
      opens = held_reads[key].opens;
      $display("held read: slot %2d, %3d opens, %-10s: %s, expected %s", slot, opens, held_reads[key].place,
               response_text(held_reads[key].response), response_text(held_reads[key].expected));
      if (!opens_slots.exists(opens)) begin
        opens_slots[opens] = '0;
      end
      opens_slots[opens][slot] = 1'b1;
      if (held_reads[key].response == held_reads[key].expected) begin
        matched++;
      end
      if (held_reads[key].place == "hold table") begin
        in_hold_table++;
      end
    end
    foreach (opens_slots[count]) begin
      if (count != 255 && count != 256 && count != 257 && count != HELD_ROUNDS) begin
        fail($sformatf("a held read saw %0d opens of its slot, not 255, 256, 257 or 512", count));
      end
    end
    for (int index = 0; index < HELD_QUEUE_READS; index++) begin
      opens = HELD_ROUNDS - held_queue_after[0][index];
      if (!opens_slots.exists(opens) || $countones(opens_slots[opens]) < 2) begin
        fail($sformatf("%0d opens were seen by fewer than two slots", opens));
      end
    end
    if (in_hold_table == 0) begin
      fail("no held read waited in the hold table");
    end
    $display("held_read_opens: %0d of %0d reads held across 255 to 512 opens answered as the model gives, %0d %s",
             matched, held_reads.num(), in_hold_table, "of them in the hold table");
  endtask

  // ---------------------------------------------------------------- holds
  // Bursts of FREE slots at short hold time-outs: one alone with its AR at
  // four cycle offsets, two with their ARs up to eight cycles apart, and
  // three of 4, 4 and 8 beats, also held under a long time-out and released
  // by a short one. Each burst ends by the time-out exactly once.
  localparam int HOLD_OFFSETS = 4;
  localparam int HOLD_GAPS    = 8;
  localparam int HOLD_LONG    = 1000;
  localparam int HOLD_SHORT   = 16;
  localparam int HOLD_BURSTS  = 3;

  int hold_burst_slot  [HOLD_BURSTS] = '{8, 9, 10};
  int hold_burst_line  [HOLD_BURSTS] = '{0, 4, 8};
  int hold_burst_beats [HOLD_BURSTS] = '{4, 4, 8};

  // Each burst is sent gap cycles after the one before, and the first at a
  // cycle offset modulo HOLD_OFFSETS unless offset is negative. A release
  // value of 0 or more is written once every burst is held.
  task automatic expire_bursts(input int count, input bit long_bursts, input int offset, input int gap,
                               input int release_value, input string what);
    logic [31:0] count_start;
    logic [31:0] count_now;
    int          slverr_before;
    int          beats;
    int          length;
    wait_reads();
    ring_read(REG_HOLD_TIMEOUTS, count_start);
    checked_registers++;
    slverr_before = checked_slverr_beats;
    while (offset >= 0 && cycle % HOLD_OFFSETS != offset) begin
      @(posedge clk_core);
    end
    beats = 0;
    for (int burst = 0; burst < count; burst++) begin
      if (burst > 0) begin
        wait_core(gap);
      end
      length = long_bursts ? hold_burst_beats[burst] : 1;
      send_read(hold_burst_slot[burst], long_bursts ? hold_burst_line[burst] : 0, length, 8'h3A + burst);
      beats += length;
    end
    if (release_value >= 0) begin
      wait_core(100);
      if (reads_outstanding != count || checked_slverr_beats != slverr_before) begin
        fail($sformatf("%0d of %0d bursts of FREE slots held before the release (%s), %0d beats returned",
                       reads_outstanding, count, what, checked_slverr_beats - slverr_before));
      end
      ring_write(REG_HOLD_TIMEOUT, 32'(release_value));
    end
    wait_reads(3 * HOLD_LONG);

    ring_read(REG_HOLD_TIMEOUTS, count_now);
    checked_registers++;
    $display("holds: %s: HOLD_TIMEOUTS rose by %0d", what, count_now - count_start);
    if (count_now - count_start != count) begin
      fail($sformatf("HOLD_TIMEOUTS rose by %0d for %s, expected %0d", count_now - count_start, what, count));
    end
    if (checked_slverr_beats - slverr_before != beats) begin
      fail($sformatf("%s gave %0d SLVERR beats, expected %0d", what, checked_slverr_beats - slverr_before, beats));
    end
  endtask

  task automatic hold_timeout_counts();
    core_reset();
    wait_ready("the reset before the hold time-out counts");
    ring_expect(REG_SLOT_STATE, 32'h0, "SLOT_STATE after the reset before the hold time-out counts");
    for (int hold_value = 1; hold_value <= 2; hold_value++) begin
      ring_write(REG_HOLD_TIMEOUT, 32'(hold_value));
      for (int offset = 0; offset < HOLD_OFFSETS; offset++) begin
        expire_bursts(1, 1'b0, offset, 0, -1,
                      $sformatf("one burst of slot 8 at HOLD_TIMEOUT %0d, AR at cycle offset %0d", hold_value, offset));
      end
      for (int gap = 0; gap < HOLD_GAPS; gap++) begin
        expire_bursts(2, 1'b0, -1, gap, -1,
                      $sformatf("two bursts of slots 8 and 9 at HOLD_TIMEOUT %0d, the second sent %0d cycles later",
                                hold_value, gap));
      end
      expire_bursts(HOLD_BURSTS, 1'b1, -1, 0, -1,
                    $sformatf("bursts of 4, 4 and 8 beats at HOLD_TIMEOUT %0d", hold_value));
    end
    ring_write(REG_HOLD_TIMEOUT, 32'(HOLD_LONG));
    expire_bursts(HOLD_BURSTS, 1'b1, -1, 0, HOLD_SHORT,
                  $sformatf("bursts of 4, 4 and 8 beats held under HOLD_TIMEOUT %0d and released by %0d", HOLD_LONG,
                            HOLD_SHORT));
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);
  endtask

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

    // hold time-outs counted once a burst
    hold_timeout_counts();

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

  // ---------------------------------------------------------------- stepped resets
  function automatic logic [31:0] block_id_value();
    return {16'h0B50, 8'd16, 8'(walk_contexts)};
  endfunction

  // Reset points 0.9 core periods apart from the flit on ring_in to its
  // response seven ring periods later, so every core and ring cycle of the
  // request toggle, both synchronizers and the response is hit.
  function automatic int crossing_steps();
    return int'(7.0 * ring_period_ns / (0.9 * core_period_ns)) + 1;
  endfunction

  // Queues a read of BLOCK_ID (even steps) or a write of HOLD_TIMEOUT (odd
  // steps) and returns at the ring edge that puts it on ring_in.
  task automatic stepped_access(input int step, input logic [31:0] written, output int serial, output bit write);
    write = step % 2;
    if (write) begin
      ring_send(KIND_WRITE, REG_HOLD_TIMEOUT, written, serial);
    end else begin
      ring_send(KIND_READ, REG_BLOCK_ID, '0, serial);
    end
    wait_ring(1);
  endtask

  task automatic check_stepped_response(input logic [47:0] response, input bit dropped, input bit may_drop,
                                        input bit write, input string what);
    if (dropped && !may_drop) begin
      fail($sformatf("ring access across %s was lost", what));
    end else if (!dropped && response[39:38] != RING_OK && response[39:38] != RING_CORE_RESET) begin
      fail($sformatf("ring access across %s answered %h", what, response));
    end else if (!dropped && !write && response[39:38] == RING_OK && response[31:0] != block_id_value()) begin
      fail($sformatf("BLOCK_ID read across %s returned %h", what, response[31:0]));
    end
  endtask

  // Both resets at the minimum length, in one of four orders.
  task automatic both_resets(input int order);
    real lead;
    lead = reset_min_ns / 4.0;
    case (order)
      0: begin
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #(reset_min_ns);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
      end
      1: begin
        rst_core_n = 1'b0;
        #(lead);
        rst_ring_n = 1'b0;
        #(reset_min_ns - lead);
        rst_core_n = 1'b1;
        #(lead);
        rst_ring_n = 1'b1;
      end
      2: begin
        rst_ring_n = 1'b0;
        #(lead);
        rst_core_n = 1'b0;
        #(reset_min_ns - lead);
        rst_ring_n = 1'b1;
        #(lead);
        rst_core_n = 1'b1;
      end
      default: begin
        rst_ring_n = 1'b0;
        rst_core_n = 1'b0;
        #(reset_min_ns + lead);
        rst_ring_n = 1'b1;
        #3;
        rst_core_n = 1'b1;
      end
    endcase
  endtask

  // Random core inputs and other nodes' flits, with the checks off.
  task automatic random_start();
    checks_on = 1'b0;
    garbage_mode = 1'b1;
    ring_foreign_percent = 40;
    wait_core(300);
    garbage_mode = 1'b0;
    ring_foreign_percent = 0;
  endtask

  // ---------------------------------------------------------------- core reset
  task automatic run_reset_core();
    int tag;
    int serial;
    int steps;
    bit write;
    logic [47:0] response;
    bit dropped;
    traffic_defaults();

    // random start state, then a core reset at the minimum length
    random_start();
    rst_core_n = 1'b0;
    #6;
    checks_on = 1'b1;
    #(reset_min_ns - 6.0);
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
    check_counters();

    // core reset in mid-traffic
    for (int round = 0; round < 3; round++) begin
      engine_on = 1'b1;
      wait_core(random_range(400, 2500));
      engine_mask = 16'hFFFF & ~(16'h1 << round);
      core_reset(reset_min_ns + round * 13.0);
      access_after_core_reset(round, tag, serial);
      finish_access_after_core_reset(tag, serial);
      wait_core(1500);
      drain();
      engine_mask = 16'hFFFF;
    end

    // core reset in each cycle of a ring register access; a write that the
    // core performed is undone by the reset, and one replayed after it shows
    steps = crossing_steps();
    for (int step = 0; step < steps; step++) begin
      stepped_access(step, 32'(200 + step), serial, write);
      #(step * 0.9 * core_period_ns);
      core_reset();
      ring_wait(serial, response, dropped);
      check_stepped_response(response, dropped, 1'b0, write,
                             $sformatf("a core reset %0.1f ns after the flit", step * 0.9 * core_period_ns));
      wait_ready("a core reset in a ring access");
      ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after a core reset in an access");
    end
    $display("reset_core: core reset at %0d points of a ring access", steps);
  endtask

  // ---------------------------------------------------------------- ring reset
  task automatic run_reset_ring();
    int serial;
    int steps;
    bit write;
    logic [31:0] value;
    logic [31:0] held_value;
    logic [31:0] written;
    traffic_defaults();

    // random start state of the ring side: other nodes' flits and requests in flight
    ring_foreign_percent = 50;
    for (int request = 0; request < 3; request++) begin
      ring_send(KIND_READ, REG_BLOCK_ID, '0, serial);
    end
    wait_ring(random_range(1, 12));
    ring_reset();
    ring_foreign_percent = 0;
    ring_expect(REG_BLOCK_ID, block_id_value(), "BLOCK_ID after a ring reset from a random state");

    // ring reset alone while the core works, beside other nodes' flits
    ring_foreign_percent = 20;
    engine_on = 1'b1;
    wait_core(800);
    ring_reset();
    ring_expect(REG_BLOCK_ID, block_id_value(), "BLOCK_ID after a ring reset");
    wait_core(800);
    ring_reset(reset_min_ns + 13.0);
    drain();

    // in each cycle of an access, after odd and even access counts; a write
    // cut by the reset may or may not take effect, and never twice
    held_value = 32'd4096;
    steps = crossing_steps();
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 0; step < steps; step++) begin
        for (int access = 0; access <= parity; access++) begin
          ring_expect(REG_BLOCK_ID, block_id_value(), "BLOCK_ID");
        end
        written = 32'(1000 * (parity + 1) + step);
        stepped_access(step, written, serial, write);
        #(step * 0.9 * core_period_ns);
        ring_reset();
        ring_read(REG_HOLD_TIMEOUT, value);
        checked_registers++;
        if (value != held_value && !(write && value == written)) begin
          fail($sformatf("HOLD_TIMEOUT reads %h after a ring reset in an access, expected %h%s", value, held_value,
                         write ? $sformatf(" or %h", written) : ""));
        end
        held_value = value;
        ring_write(REG_HOLD_TIMEOUT, held_value + 1);
        held_value = held_value + 1;
        ring_expect(REG_HOLD_TIMEOUT, held_value, "HOLD_TIMEOUT");
      end
    end
    ring_foreign_percent = 0;
    ring_write(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT);
    ring_expect(REG_COMMANDS, 32'(mirror_commands), "COMMANDS after ring resets");
    $display("reset_ring: ring reset at %0d points of a ring access, twice", steps);
  endtask

  // ---------------------------------------------------------------- both resets
  task automatic run_reset_both();
    int tag;
    int serial;
    int steps;
    bit write;
    logic [47:0] response;
    bit dropped;
    traffic_defaults();

    // random start state, then both resets together at the minimum length
    random_start();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #6;
    checks_on = 1'b1;
    #(reset_min_ns - 6.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    access_after_core_reset(6, tag, serial);
    finish_access_after_core_reset(tag, serial);
    wait_ready("both resets from a random state");

    // both resets in mid-traffic, in four orders
    for (int round = 0; round < 4; round++) begin
      engine_on = 1'b1;
      wait_core(random_range(500, 1500));
      engine_mask = 16'hFFFF & ~(16'h1 << round);
      both_resets(round);
      access_after_core_reset(round, tag, serial);
      finish_access_after_core_reset(tag, serial);
      wait_ready("both resets");
      ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after both resets");
      wait_core(1000);
      drain();
      engine_mask = 16'hFFFF;
    end

    // both resets in each cycle of a ring register access, the orders in turn
    steps = crossing_steps();
    for (int step = 0; step < steps; step++) begin
      stepped_access(step, 32'(300 + step), serial, write);
      #(step * 0.9 * core_period_ns);
      both_resets(step % 4);
      ring_wait(serial, response, dropped);
      check_stepped_response(response, dropped, 1'b1, write,
                             $sformatf("both resets %0.1f ns after the flit", step * 0.9 * core_period_ns));
      wait_ready("both resets in a ring access");
      ring_expect(REG_HOLD_TIMEOUT, HOLD_TIMEOUT_DEFAULT, "HOLD_TIMEOUT after both resets in an access");
      ring_expect(REG_BLOCK_ID, block_id_value(), "BLOCK_ID after both resets in an access");
    end
    $display("reset_both: both resets at %0d points of a ring access", steps);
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
    check_counters();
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
    for (int round = 0; round < 60; round++) begin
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
      "workload":     watchdog_cycles = 160000;
      "cases":        watchdog_cycles = 120000;
      "errors":       watchdog_cycles = 80000;
      "reset_ring":   watchdog_cycles = 200000;
      default:        watchdog_cycles = 120000;
    endcase
    start_run();
    case (test_name)
      "workload":     run_workload();
      "cases":        run_cases();
      "errors": begin
        run_errors();
        run_close_statuses();
      end
      "reuse": begin
        if ($test$plusargs("held_read_opens")) begin
          run_held_read_opens();
        end
        run_reuse();
        run_stale_read_after_opens();
      end
      "holds":        run_holds();
      "held_read_opens": run_held_read_opens();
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

    // every leaf beat handed over since the counters were last cleared
    wait_fabric_idle();
    ring_expect(REG_LEAF_BEATS, 32'(mirror_leaf_beats), "LEAF_BEATS at the end of the run");
    if (timed_reads == 0) begin
      fail("no read to a filled line was timed");
    end
    report_phases();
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
