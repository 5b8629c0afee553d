// ============================================================================
// plb_leaf_formatter_tb.sv
// Unit testbench of leaf processing and list formatting
// ============================================================================

`timescale 1ns/1ps

module plb_leaf_formatter_tb;
  import plb_pkg::*;

  localparam int      WALK_CONTEXTS = 16;
  localparam int      MAX_PAGES     = 257;
  localparam realtime HALF          = 0.571;

  // ------------------------------------------------------------------ clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(HALF) clk = ~clk;

  // ------------------------------------------------------------------ units
  logic                  walk_start_valid = 1'b0;
  logic [4:0]            walk_start_ctx   = '0;
  logic [2:0]            walk_start_lane  = '0;
  logic                  leaf_start_valid = 1'b0;
  logic [4:0]            leaf_start_ctx   = '0;
  logic [3:0]            leaf_start_slot  = '0;
  logic                  leaf_start_sgl   = 1'b0;
  logic [11:0]           leaf_start_offset = '0;
  logic [8:0]            leaf_start_pages = '0;
  logic [20:0]           leaf_start_length = '0;
  logic                  leaf_stop_valid  = 1'b0;
  logic [4:0]            leaf_stop_ctx    = '0;
  logic [8:0]            leaf_stop_pages  = '0;
  logic [3:0]            leaf_stop_code   = '0;
  logic [2:0]            leaf_stop_level  = '0;
  logic                  leaf_beat_valid  = 1'b0;
  logic                  leaf_beat_ready;
  logic [4:0]            leaf_beat_ctx    = '0;
  logic [511:0]          leaf_beat_data   = '0;
  logic                  leaf_beat_error  = 1'b0;
  logic                  leaf_done_valid;
  logic [4:0]            leaf_done_ctx;

  logic                  run_valid;
  logic                  run_ready;
  logic [4:0]            run_ctx;
  logic [3:0]            run_slot;
  logic                  run_sgl;
  logic [13*40-1:0]      run_frame;
  logic [13*21-1:0]      run_position;
  logic [12:0]           run_item_valid;
  logic [2:0]            run_split;
  logic [7:0]            run_keep;
  logic [4:0]            run_line;
  logic [1:0]            run_lines;
  logic                  run_last;
  logic [3:0]            run_code;
  logic [2:0]            run_level;
  logic [8:0]            run_pages;
  logic [8:0]            run_count;
  logic [11:0]           run_bytes;

  logic                  line_valid;
  logic                  line_ready = 1'b0;
  logic [3:0]            line_slot;
  logic [4:0]            line_index;
  logic [511:0]          line_data;
  logic                  walk_end_valid;
  logic [3:0]            walk_end_slot;
  logic [3:0]            walk_end_code;
  logic [11:0]           walk_end_bytes;
  logic [8:0]            walk_end_count;
  logic [2:0]            walk_end_level;
  logic [8:0]            walk_end_pages;

  plb_leaf #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_leaf (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .walk_start_valid  (walk_start_valid),
    .walk_start_ctx    (walk_start_ctx),
    .walk_start_lane   (walk_start_lane),
    .leaf_start_valid  (leaf_start_valid),
    .leaf_start_ctx    (leaf_start_ctx),
    .leaf_start_slot   (leaf_start_slot),
    .leaf_start_sgl    (leaf_start_sgl),
    .leaf_start_offset (leaf_start_offset),
    .leaf_start_pages  (leaf_start_pages),
    .leaf_start_length (leaf_start_length),
    .leaf_stop_valid   (leaf_stop_valid),
    .leaf_stop_ctx     (leaf_stop_ctx),
    .leaf_stop_pages   (leaf_stop_pages),
    .leaf_stop_code    (leaf_stop_code),
    .leaf_stop_level   (leaf_stop_level),
    .leaf_beat_valid   (leaf_beat_valid),
    .leaf_beat_ready   (leaf_beat_ready),
    .leaf_beat_ctx     (leaf_beat_ctx),
    .leaf_beat_data    (leaf_beat_data),
    .leaf_beat_error   (leaf_beat_error),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_ctx           (run_ctx),
    .run_slot          (run_slot),
    .run_sgl           (run_sgl),
    .run_frame         (run_frame),
    .run_position      (run_position),
    .run_item_valid    (run_item_valid),
    .run_split         (run_split),
    .run_keep          (run_keep),
    .run_line          (run_line),
    .run_lines         (run_lines),
    .run_last          (run_last),
    .run_code          (run_code),
    .run_level         (run_level),
    .run_pages         (run_pages),
    .run_count         (run_count),
    .run_bytes         (run_bytes)
  );

  plb_formatter #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_formatter (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_ctx         (run_ctx),
    .run_slot        (run_slot),
    .run_sgl         (run_sgl),
    .run_frame       (run_frame),
    .run_position    (run_position),
    .run_item_valid  (run_item_valid),
    .run_split       (run_split),
    .run_keep        (run_keep),
    .run_line        (run_line),
    .run_lines       (run_lines),
    .run_last        (run_last),
    .run_code        (run_code),
    .run_level       (run_level),
    .run_pages       (run_pages),
    .run_count       (run_count),
    .run_bytes       (run_bytes),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_slot       (line_slot),
    .line_index      (line_index),
    .line_data       (line_data),
    .walk_end_valid  (walk_end_valid),
    .walk_end_slot   (walk_end_slot),
    .walk_end_code   (walk_end_code),
    .walk_end_bytes  (walk_end_bytes),
    .walk_end_count  (walk_end_count),
    .walk_end_level  (walk_end_level),
    .walk_end_pages  (walk_end_pages),
    .leaf_done_valid (leaf_done_valid),
    .leaf_done_ctx   (leaf_done_ctx)
  );

  // ==========================================================================
  // Walk records
  // ==========================================================================

  // Stop modes
  localparam int STOP_NONE  = 0;
  localparam int STOP_EARLY = 1;
  localparam int STOP_LATE  = 2;

  // Frame patterns
  localparam int FRAMES_MERGED   = 0;
  localparam int FRAMES_RANDOM   = 1;
  localparam int FRAMES_RUNS     = 2;

  int          failures = 0;
  int unsigned cycle    = 0;

  logic        w_active     [WALK_CONTEXTS];
  logic        w_started    [WALK_CONTEXTS];
  logic        w_ended      [WALK_CONTEXTS];
  logic        w_done       [WALK_CONTEXTS];
  logic [3:0]  w_slot       [WALK_CONTEXTS];
  logic        w_sgl        [WALK_CONTEXTS];
  logic [20:0] w_va         [WALK_CONTEXTS];
  int          w_length     [WALK_CONTEXTS];
  int          w_pages      [WALK_CONTEXTS];
  int          w_first_pages[WALK_CONTEXTS];
  logic [39:0] w_frame      [WALK_CONTEXTS][MAX_PAGES];
  logic        w_present    [WALK_CONTEXTS][MAX_PAGES];
  int          w_error_beat [WALK_CONTEXTS];
  int          w_stop_mode  [WALK_CONTEXTS];
  int          w_stop_pages [WALK_CONTEXTS];
  logic [3:0]  w_stop_code  [WALK_CONTEXTS];
  logic [2:0]  w_stop_level [WALK_CONTEXTS];
  int          w_beats      [WALK_CONTEXTS];
  int          w_beats_one  [WALK_CONTEXTS];
  int          w_next_beat  [WALK_CONTEXTS];
  int          w_delay      [WALK_CONTEXTS];
  logic        w_stop_sent  [WALK_CONTEXTS];

  logic [7:0]  e_list       [WALK_CONTEXTS][2048];
  int          e_bytes      [WALK_CONTEXTS];
  int          e_count      [WALK_CONTEXTS];
  int          e_pages      [WALK_CONTEXTS];
  logic [3:0]  e_code       [WALK_CONTEXTS];
  logic [2:0]  e_level      [WALK_CONTEXTS];
  logic        e_written    [WALK_CONTEXTS][32];

  int          lines_seen   = 0;
  int          walks_ended  = 0;
  int          code_seen    [16];
  int          ticks_seen   = 0;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------- reference list
  // Walk the buffer page by page in the order the leaf must, and build the
  // expected list bytes and end record.
  task automatic reference(input int c);
    int          limit;
    int          end_page;
    int          runs;
    int          entries;
    int          first_leaf;
    int          buffer_end;
    int          run_start;
    logic [63:0] address;
    logic [31:0] length;
    int          bytes_start;
    int          bytes_end;
    logic        stopped;

    first_leaf = int'(w_va[c][20:12]);
    buffer_end = int'(w_va[c][11:0]) + w_length[c];
    stopped    = (w_stop_mode[c] != STOP_NONE) && (w_stop_pages[c] <= w_pages[c]);
    limit      = stopped ? w_stop_pages[c] : w_pages[c];
    end_page   = limit;
    e_code[c]  = stopped ? w_stop_code[c] : CODE_OK;
    e_level[c] = stopped ? w_stop_level[c] : 3'd0;
    runs       = 0;

    for (int p = 0; p < limit; p++) begin
      int beat;
      int beat_first;

      if (p < w_first_pages[c]) begin
        beat       = (first_leaf + p) / 8 - first_leaf / 8;
        beat_first = (beat == 0) ? 0 : 8 * ((first_leaf + p) / 8) - first_leaf;
      end else begin
        beat       = w_beats_one[c] + (p - w_first_pages[c]) / 8;
        beat_first = w_first_pages[c] + 8 * ((p - w_first_pages[c]) / 8);
      end
      if (beat == w_error_beat[c] && p == beat_first) begin
        end_page   = p;
        e_code[c]  = CODE_TABLE_READ_ERROR;
        e_level[c] = 3'd1;
        break;
      end
      if (!w_present[c][p]) begin
        end_page   = p;
        e_code[c]  = CODE_PAGE_FAULT;
        e_level[c] = 3'd1;
        break;
      end
      if (w_sgl[c] && (p == 0 || w_frame[c][p] != w_frame[c][p-1] + 40'd1)) begin
        if (runs == 128) begin
          end_page   = p;
          e_code[c]  = CODE_LIST_FULL;
          e_level[c] = 3'd0;
          break;
        end
        runs++;
      end
    end

    for (int b = 0; b < 2048; b++) begin
      e_list[c][b] = 8'd0;
    end
    for (int l = 0; l < 32; l++) begin
      e_written[c][l] = 1'b0;
    end

    entries = 0;
    if (!w_sgl[c]) begin
      for (int p = 0; p < end_page; p++) begin
        address = {12'd0, w_frame[c][p], (p == 0) ? w_va[c][11:0] : 12'd0};
        for (int b = 0; b < 8; b++) begin
          e_list[c][8*p + b] = address[8*b +: 8];
        end
        entries++;
      end
      e_bytes[c] = 8 * entries;
    end else begin
      run_start = 0;
      for (int p = 0; p < end_page; p++) begin
        if (p == end_page - 1 || w_frame[c][p+1] != w_frame[c][p] + 40'd1) begin
          bytes_start = (run_start == 0) ? int'(w_va[c][11:0]) : 4096 * run_start;
          bytes_end   = (4096 * (p + 1) < buffer_end) ? 4096 * (p + 1) : buffer_end;
          address     = {12'd0, w_frame[c][run_start], (run_start == 0) ? w_va[c][11:0] : 12'd0};
          length      = 32'(bytes_end - bytes_start);
          for (int b = 0; b < 8; b++) begin
            e_list[c][16*entries + b]     = address[8*b +: 8];
          end
          for (int b = 0; b < 4; b++) begin
            e_list[c][16*entries + 8 + b] = length[8*b +: 8];
          end
          entries++;
          run_start = p + 1;
        end
      end
      e_bytes[c] = 16 * entries;
    end
    e_count[c] = entries;
    e_pages[c] = end_page;
  endtask

  // ---------------------------------------------------------------- walk set-up
  task automatic make_walk(input int c, input int slot, input bit sgl, input int pages,
                           input int pattern, input int fault_page, input int error_beat,
                           input int stop_mode, input bit length_error);
    int offset;
    int first_leaf;
    int run_left;
    logic [39:0] base;

    w_active[c]    = 1'b1;
    w_started[c]   = 1'b0;
    w_ended[c]     = 1'b0;
    w_done[c]      = 1'b0;
    w_stop_sent[c] = 1'b0;
    w_slot[c]      = 4'(slot);
    w_sgl[c]       = sgl;
    offset         = ($urandom % 3 == 0) ? 0 : random_range(0, 4095);
    first_leaf     = random_range(0, 511);
    if ($urandom % 4 == 0) begin
      first_leaf = random_range(500, 511);
    end
    // A stop stands for a fault in the second table's directory entry
    if (stop_mode != STOP_NONE && !length_error) begin
      if (pages < 2) begin
        stop_mode = STOP_NONE;
      end else if (pages <= 512 - first_leaf) begin
        first_leaf = 512 - random_range(1, pages - 1);
      end
    end
    w_va[c]      = {9'(first_leaf), 12'(offset)};
    w_pages[c]   = pages;
    w_length[c]  = random_range((pages - 1) * 4096 - offset + 1, pages * 4096 - offset);
    if (w_length[c] < 1) begin
      w_length[c] = 1;
    end
    if (w_length[c] > 1048576) begin
      w_length[c] = 1048576;
    end
    w_first_pages[c] = (pages < 512 - first_leaf) ? pages : 512 - first_leaf;
    w_beats_one[c]   = (first_leaf + w_first_pages[c] - 1) / 8 - first_leaf / 8 + 1;
    w_beats[c]       = w_beats_one[c];
    if (pages > w_first_pages[c]) begin
      w_beats[c] = w_beats[c] + (pages - w_first_pages[c] + 7) / 8;
    end

    base     = {8'h5A, 32'($urandom)};
    run_left = 0;
    for (int p = 0; p < MAX_PAGES; p++) begin
      case (pattern)
        FRAMES_MERGED: begin
          w_frame[c][p] = base + 40'(p);
        end
        FRAMES_RANDOM: begin
          w_frame[c][p] = {8'h3C, 32'($urandom)};
          if (p > 0 && w_frame[c][p] == w_frame[c][p-1] + 40'd1) begin
            w_frame[c][p] = w_frame[c][p] + 40'd7;
          end
        end
        default: begin
          if (run_left == 0) begin
            run_left      = random_range(1, 12);
            w_frame[c][p] = {8'h77, 32'($urandom)};
          end else begin
            w_frame[c][p] = w_frame[c][p-1] + 40'd1;
          end
          run_left--;
        end
      endcase
      w_present[c][p] = 1'b1;
    end
    if (fault_page >= 0) begin
      w_present[c][fault_page] = 1'b0;
    end
    w_error_beat[c] = error_beat;

    w_stop_mode[c]  = stop_mode;
    w_stop_pages[c] = 0;
    w_stop_code[c]  = CODE_OK;
    w_stop_level[c] = 3'd0;
    if (length_error) begin
      w_stop_code[c]  = CODE_LENGTH_ERROR;
      w_stop_level[c] = 3'd0;
      w_beats[c]      = 0;
    end else if (stop_mode != STOP_NONE) begin
      // A fault in the directory entry of the second leaf table
      w_stop_pages[c] = w_first_pages[c];
      w_stop_code[c]  = ($urandom % 2 == 0) ? CODE_PAGE_FAULT : CODE_TABLE_READ_ERROR;
      w_stop_level[c] = 3'(random_range(2, 4));
      w_beats[c]      = w_beats_one[c];
    end
    w_next_beat[c] = 0;
    w_delay[c]     = random_range(2, 12);
    reference(c);
  endtask

  // ---------------------------------------------------------------- leaf beat contents
  function automatic logic [511:0] beat_data(input int c, input int k);
    logic [511:0] data;
    int           first_leaf;
    int           page;

    first_leaf = int'(w_va[c][20:12]);
    for (int j = 0; j < 8; j++) begin
      if (k < w_beats_one[c]) begin
        page = 8 * (first_leaf / 8 + k) + j - first_leaf;
      end else begin
        page = w_first_pages[c] + 8 * (k - w_beats_one[c]) + j;
      end
      if (page >= 0 && page < w_pages[c] && (k >= w_beats_one[c] || page < w_first_pages[c])) begin
        data[64*j +: 64] = {12'h800, w_frame[c][page], 11'h2A5, w_present[c][page]};
      end else begin
        data[64*j +: 64] = {$urandom, $urandom};
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  int  ready_percent = 100;
  int  idle_percent  = 12;
  int  beat_ctx      = -1;
  int  beats_taken   = 0;
  int  start_queue [$];
  int  stop_queue  [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && u_leaf.issue_tick) begin
      ticks_seen++;
    end
    if (!rst && $isunknown({leaf_beat_ready, run_valid, run_ready, line_valid,
                            walk_end_valid, leaf_done_valid})) begin
      fail("control output unknown after reset");
    end
  end

  // ---------------------------------------------------------------- line and end checks
  always @(posedge clk) begin
    if (!rst) begin
      if (line_valid && line_ready) begin
        int owner;

        owner = -1;
        for (int c = 0; c < WALK_CONTEXTS; c++) begin
          if (w_active[c] && w_slot[c] == line_slot && !w_done[c]) begin
            owner = c;
          end
        end
        lines_seen++;
        if (owner < 0) begin
          fail($sformatf("line for slot %0d with no walk", line_slot));
        end else if (w_ended[owner]) begin
          fail($sformatf("line %0d of slot %0d after its walk end", line_index, line_slot));
        end else if (32'(line_index) * 64 >= 32'(e_bytes[owner])) begin
          fail($sformatf("line %0d of slot %0d past the list of %0d bytes", line_index, line_slot, e_bytes[owner]));
        end else begin
          if (e_written[owner][line_index]) begin
            fail($sformatf("line %0d of slot %0d written twice", line_index, line_slot));
          end
          e_written[owner][line_index] = 1'b1;
          for (int b = 0; b < 64; b++) begin
            if (line_data[8*b +: 8] !== e_list[owner][64*line_index + b]) begin
              fail($sformatf("slot %0d line %0d byte %0d is %h, expected %h (ctx %0d sgl %0d)",
                             line_slot, line_index, b, line_data[8*b +: 8],
                             e_list[owner][64*line_index + b], owner, w_sgl[owner]));
              break;
            end
          end
        end
      end

      if (walk_end_valid) begin
        int owner;

        owner = -1;
        for (int c = 0; c < WALK_CONTEXTS; c++) begin
          if (w_active[c] && w_slot[c] == walk_end_slot && !w_ended[c]) begin
            owner = c;
          end
        end
        if (owner < 0) begin
          fail($sformatf("walk end for slot %0d with no walk", walk_end_slot));
        end else begin
          walks_ended++;
          code_seen[walk_end_code]++;
          w_ended[owner] = 1'b1;
          if (walk_end_code !== e_code[owner] || walk_end_level !== e_level[owner]
              || 32'(walk_end_bytes) != 32'(e_bytes[owner]) || 32'(walk_end_count) != 32'(e_count[owner])
              || 32'(walk_end_pages) != 32'(e_pages[owner])) begin
            fail($sformatf("ctx %0d end code %0d level %0d bytes %0d count %0d pages %0d, expected %0d %0d %0d %0d %0d",
                           owner, walk_end_code, walk_end_level, walk_end_bytes, walk_end_count,
                           walk_end_pages, e_code[owner], e_level[owner], e_bytes[owner],
                           e_count[owner], e_pages[owner]));
          end
          for (int l = 0; l < 32; l++) begin
            if (64 * l < e_bytes[owner] && !e_written[owner][l]) begin
              fail($sformatf("ctx %0d ended without line %0d", owner, l));
            end
          end
        end
      end

      if (leaf_done_valid) begin
        if (!w_active[leaf_done_ctx] || !w_ended[leaf_done_ctx] || w_done[leaf_done_ctx]) begin
          fail($sformatf("leaf done for ctx %0d out of turn", leaf_done_ctx));
        end
        w_done[leaf_done_ctx] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- walker model
  // Starts and stops leave one a cycle like the walker's registered outputs,
  // and beats of a context stop once its leaf done is seen.
  always @(posedge clk) begin
    walk_start_valid <= 1'b0;
    leaf_start_valid <= 1'b0;
    leaf_stop_valid  <= 1'b0;

    if (!rst) begin
      line_ready <= (random_range(1, 100) <= ready_percent);

      if (leaf_beat_valid && leaf_beat_ready) begin
        beats_taken++;
        w_next_beat[beat_ctx]++;
        beat_ctx = -1;
      end
      if (leaf_beat_valid && leaf_done_valid && 5'(beat_ctx) == leaf_done_ctx) begin
        beat_ctx = -1;
      end

      if (leaf_start_valid) begin
        w_started[int'(leaf_start_ctx)] = 1'b1;
      end

      if (start_queue.size() != 0 && !walk_start_valid) begin
        int c;

        c = start_queue.pop_front();
        walk_start_valid <= 1'b1;
        walk_start_ctx   <= 5'(c);
        walk_start_lane  <= w_va[c][14:12];
      end
      if (walk_start_valid) begin
        int c;

        c = int'(walk_start_ctx);
        leaf_start_valid  <= 1'b1;
        leaf_start_ctx    <= 5'(c);
        leaf_start_slot   <= w_slot[c];
        leaf_start_sgl    <= w_sgl[c];
        leaf_start_offset <= w_va[c][11:0];
        leaf_start_pages  <= 9'(w_pages[c]);
        leaf_start_length <= 21'(w_length[c]);
      end

      for (int c = 0; c < WALK_CONTEXTS; c++) begin
        if (w_active[c] && w_started[c] && !w_stop_sent[c] && w_stop_mode[c] != STOP_NONE) begin
          if (w_stop_mode[c] == STOP_EARLY
              || (w_next_beat[c] >= w_beats[c] && w_delay[c] == 0)
              || w_done[c]) begin
            w_stop_sent[c] = 1'b1;
            if (!w_done[c]) begin
              stop_queue.push_back(c);
            end
          end
        end
        if (w_active[c] && w_started[c] && w_next_beat[c] >= w_beats[c] && w_delay[c] > 0) begin
          w_delay[c]--;
        end
      end
      if (stop_queue.size() != 0) begin
        int c;

        c = stop_queue.pop_front();
        leaf_stop_valid <= 1'b1;
        leaf_stop_ctx   <= 5'(c);
        leaf_stop_pages <= 9'(w_stop_pages[c]);
        leaf_stop_code  <= w_stop_code[c];
        leaf_stop_level <= w_stop_level[c];
      end

      if (beat_ctx < 0) begin
        int candidates [$];

        candidates.delete();
        for (int c = 0; c < WALK_CONTEXTS; c++) begin
          if (w_active[c] && w_started[c] && !w_done[c] && w_next_beat[c] < w_beats[c]) begin
            candidates.push_back(c);
          end
        end
        if (candidates.size() != 0 && random_range(1, 100) > idle_percent) begin
          beat_ctx = candidates[$urandom % candidates.size()];
          if ($urandom % 3 == 0) begin
            for (int i = 0; i < candidates.size(); i++) begin
              if (candidates[i] == int'(leaf_beat_ctx)) begin
                beat_ctx = candidates[i];
              end
            end
          end
        end
      end
      leaf_beat_valid <= beat_ctx >= 0;
      if (beat_ctx >= 0) begin
        leaf_beat_ctx   <= 5'(beat_ctx);
        leaf_beat_data  <= beat_data(beat_ctx, w_next_beat[beat_ctx]);
        leaf_beat_error <= w_next_beat[beat_ctx] == w_error_beat[beat_ctx];
      end
    end
  end

  // ---------------------------------------------------------------- phases
  task automatic launch(input int c);
    start_queue.push_back(c);
  endtask

  task automatic wait_all(input int limit);
    int waited;

    waited = 0;
    forever begin
      bit busy;

      @(posedge clk);
      busy = 1'b0;
      for (int c = 0; c < WALK_CONTEXTS; c++) begin
        if (w_active[c] && !w_done[c]) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        for (int c = 0; c < WALK_CONTEXTS; c++) begin
          if (w_active[c] && !w_done[c]) begin
            fail($sformatf("ctx %0d stuck: started %0d beat %0d of %0d ended %0d", c, w_started[c],
                           w_next_beat[c], w_beats[c], w_ended[c]));
          end
        end
        $fatal(1, "BENCH FAIL: walks did not finish");
      end
    end
    repeat (4) @(posedge clk);
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      w_active[c] = 1'b0;
    end
  endtask

  // Random walk of one context, with the features chosen by weight
  task automatic random_walk(input int c, input int slot);
    bit sgl;
    int pages;
    int pattern;
    int fault_page;
    int error_beat;
    int stop_mode;
    bit length_error;

    sgl          = $urandom % 2;
    pattern      = random_range(0, 2);
    pages        = ($urandom % 3 == 0) ? random_range(1, 9) : random_range(1, sgl ? 257 : 256);
    fault_page   = ($urandom % 5 == 0) ? random_range(0, pages - 1) : -1;
    error_beat   = -1;
    stop_mode    = STOP_NONE;
    length_error = 1'b0;
    make_walk(c, slot, sgl, pages, pattern, fault_page, -1, STOP_NONE, 1'b0);
    if ($urandom % 6 == 0) begin
      error_beat = random_range(0, w_beats[c] - 1);
    end
    if ($urandom % 6 == 0) begin
      stop_mode = random_range(1, 2);
    end
    if ($urandom % 12 == 0) begin
      stop_mode    = random_range(1, 2);
      length_error = 1'b1;
    end
    make_walk(c, slot, sgl, pages, pattern, fault_page, error_beat, stop_mode, length_error);
  endtask

  int window_start;
  int window_beats;

  initial begin
    foreach (code_seen[k]) begin
      code_seen[k] = 0;
    end
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      w_active[c]  = 1'b0;
      w_started[c] = 1'b0;
      w_done[c]    = 1'b0;
      w_ended[c]   = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // ---------------------------------------------------------------- directed walks
    // PRP and SGL over one and two leaf tables, both tables on one context
    make_walk(0, 0, 1'b0, 1, FRAMES_MERGED, -1, -1, STOP_NONE, 1'b0);
    make_walk(1, 1, 1'b0, 9, FRAMES_RANDOM, -1, -1, STOP_NONE, 1'b0);
    make_walk(2, 2, 1'b1, 5, FRAMES_RANDOM, -1, -1, STOP_NONE, 1'b0);
    make_walk(3, 3, 1'b1, 257, FRAMES_MERGED, -1, -1, STOP_NONE, 1'b0);
    for (int c = 0; c < 4; c++) begin
      launch(c);
    end
    wait_all(4000);

    // Faults, error beats, stops before and after the pages, LIST_FULL
    make_walk(4, 4, 1'b0, 40, FRAMES_RANDOM, 0, -1, STOP_NONE, 1'b0);
    make_walk(5, 5, 1'b1, 40, FRAMES_RUNS, 17, -1, STOP_NONE, 1'b0);
    make_walk(6, 6, 1'b0, 60, FRAMES_RANDOM, -1, 3, STOP_NONE, 1'b0);
    make_walk(7, 7, 1'b1, 200, FRAMES_RANDOM, -1, -1, STOP_NONE, 1'b0);
    make_walk(8, 8, 1'b0, 1, FRAMES_RANDOM, -1, -1, STOP_EARLY, 1'b1);
    make_walk(9, 9, 1'b1, 3, FRAMES_RANDOM, -1, -1, STOP_LATE, 1'b1);
    for (int c = 4; c < 10; c++) begin
      launch(c);
    end
    wait_all(8000);

    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 4; c++) begin
        make_walk(c, c, c[0], random_range(20, 200), FRAMES_RUNS, -1, -1, (c < 2) ? STOP_EARLY : STOP_LATE, 1'b0);
        launch(c);
      end
      wait_all(8000);
    end

    // ---------------------------------------------------------------- random walks
    for (int round = 0; round < 40; round++) begin
      int count;

      ready_percent = (round % 4 == 0) ? 100 : random_range(30, 95);
      count = random_range(1, WALK_CONTEXTS);
      for (int c = 0; c < count; c++) begin
        random_walk(c, (c + round) % 16);
        launch(c);
      end
      wait_all(40000);
    end

    // ---------------------------------------------------------------- back-to-back walks
    // Each context starts its next walk as soon as it is released, so beats
    // taken in the release cycle are still in the leaf when the start lands.
    begin
      int remaining;

      remaining     = 300;
      ready_percent = 25;
      idle_percent  = 0;
      for (int c = 0; c < WALK_CONTEXTS; c++) begin
        random_walk(c, c);
        launch(c);
      end
      while (remaining > 0) begin
        @(posedge clk);
        for (int c = 0; c < WALK_CONTEXTS; c++) begin
          if (w_active[c] && w_done[c] && remaining > 0) begin
            random_walk(c, c);
            launch(c);
            remaining--;
          end
        end
      end
      wait_all(40000);
    end

    // ---------------------------------------------------------------- throughput
    // Sixteen PRP walks of 256 pages with beats offered every cycle
    ready_percent = 100;
    idle_percent  = 0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      make_walk(c, c, 1'b0, 256, FRAMES_RANDOM, -1, -1, STOP_NONE, 1'b0);
      launch(c);
    end
    repeat (100) @(posedge clk);
    window_start = beats_taken;
    repeat (400) @(posedge clk);
    window_beats = beats_taken - window_start;
    $display("FIGURE unit_prp_beats_per_kcycle %0d", window_beats * 1000 / 400);
    if (window_beats * 1000 / 400 < 850) begin
      fail("PRP leaf rate below one beat a cycle");
    end
    wait_all(20000);

    // Unmerged SGL walks of 128 runs, two lines a beat
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      make_walk(c, c, 1'b1, 128, FRAMES_RANDOM, -1, -1, STOP_NONE, 1'b0);
      launch(c);
    end
    repeat (60) @(posedge clk);
    window_start = beats_taken;
    repeat (400) @(posedge clk);
    window_beats = beats_taken - window_start;
    $display("FIGURE unit_sgl_beats_per_kcycle %0d", window_beats * 1000 / 400);
    if (window_beats * 1000 / 400 < 450) begin
      fail("unmerged SGL leaf rate below one beat in two cycles");
    end
    wait_all(20000);

    $display("lines %0d walks %0d beats %0d ticks %0d", lines_seen, walks_ended, beats_taken, ticks_seen);
    $display("codes OK %0d LENGTH_ERROR %0d LIST_FULL %0d PAGE_FAULT %0d TABLE_READ_ERROR %0d",
             code_seen[CODE_OK], code_seen[CODE_LENGTH_ERROR], code_seen[CODE_LIST_FULL],
             code_seen[CODE_PAGE_FAULT], code_seen[CODE_TABLE_READ_ERROR]);
    if (walks_ended < 100 || ticks_seen == 0) begin
      fail("too few walks or no stop ticks");
    end
    foreach (code_seen[k]) begin
      if (k inside {CODE_OK, CODE_LENGTH_ERROR, CODE_LIST_FULL, CODE_PAGE_FAULT, CODE_TABLE_READ_ERROR}
          && code_seen[k] == 0) begin
        fail($sformatf("no walk ended with code %0d", k));
      end
    end
    if (failures != 0) begin
      $fatal(1, "BENCH FAIL: %0d failures", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2.0 * HALF * 2000000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
