// ============================================================================
// plb_leaf.sv
// Leaf entry checks and frame run detection
// ============================================================================

module plb_leaf
  import plb_pkg::*;
#(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  walk_start_valid,
  input  logic [CTX_BITS-1:0]   walk_start_ctx,
  input  logic [2:0]            walk_start_lane,

  input  logic                  leaf_start_valid,
  input  logic [CTX_BITS-1:0]   leaf_start_ctx,
  input  logic [SLOT_BITS-1:0]  leaf_start_slot,
  input  logic                  leaf_start_sgl,
  input  logic [11:0]           leaf_start_offset,
  input  logic [PAGE_BITS-1:0]  leaf_start_pages,
  input  logic [20:0]           leaf_start_length,
  input  logic                  leaf_stop_valid,
  input  logic [CTX_BITS-1:0]   leaf_stop_ctx,
  input  logic [PAGE_BITS-1:0]  leaf_stop_pages,
  input  logic [3:0]            leaf_stop_code,
  input  logic [2:0]            leaf_stop_level,
  input  logic                  leaf_beat_valid,
  output logic                  leaf_beat_ready,
  input  logic [CTX_BITS-1:0]   leaf_beat_ctx,
  input  logic [511:0]          leaf_beat_data,
  input  logic                  leaf_beat_error,

  output logic                  run_valid,
  input  logic                  run_ready,
  output logic [CTX_BITS-1:0]   run_ctx,
  output logic [SLOT_BITS-1:0]  run_slot,
  output logic                  run_sgl,
  output logic [13*40-1:0]      run_frame,
  output logic [13*21-1:0]      run_position,
  output logic [12:0]           run_item_valid,
  output logic [2:0]            run_split,
  output logic [7:0]            run_keep,
  output logic [LINE_BITS-1:0]  run_line,
  output logic [1:0]            run_lines,
  output logic                  run_last,
  output logic [3:0]            run_code,
  output logic [2:0]            run_level,
  output logic [PAGE_BITS-1:0]  run_pages,
  output logic [COUNT_BITS-1:0] run_count,
  output logic [FILL_BITS-1:0]  run_bytes
);

  localparam int N          = WALK_CONTEXTS;
  localparam int IB         = $clog2(N);
  localparam int LANES      = 8;
  localparam int ITEMS      = 13;
  localparam int FRAME_BITS = 40;
  localparam int POS_BITS   = 21;
  localparam int RUN_BITS   = 8;
  localparam int MAX_RUNS   = 128;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // Every stage holds while the output bundle waits, so the per-context
  // bank, the forwarding register and the stage registers stay consistent.
  logic advance;
  logic stage_clk;

  assign advance = ~(run_valid & ~run_ready);

  // Stage data registers share one gated clock, so a stall holds them
  // without a hold multiplexer on every bit.
  plb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rst | advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ==========================================================================
  // Start and stop inputs
  // ==========================================================================

  logic                 start_q;
  logic [CTX_BITS-1:0]  start_ctx_q;
  logic [SLOT_BITS-1:0] start_slot_q;
  logic                 start_sgl_q;
  logic [11:0]          start_offset_q;
  logic [PAGE_BITS-1:0] start_pages_q;
  logic [20:0]          start_length_q;

  logic                 stop_q;
  logic [CTX_BITS-1:0]  stop_ctx_q;
  logic [PAGE_BITS-1:0] stop_pages_q;
  logic [3:0]           stop_code_q;
  logic [2:0]           stop_level_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      stop_q  <= 1'b0;
    end else begin
      start_q <= leaf_start_valid;
      stop_q  <= leaf_stop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_start_valid) begin
      start_ctx_q    <= leaf_start_ctx;
      start_slot_q   <= leaf_start_slot;
      start_sgl_q    <= leaf_start_sgl;
      start_offset_q <= leaf_start_offset;
      start_pages_q  <= leaf_start_pages;
      start_length_q <= leaf_start_length;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_stop_valid) begin
      stop_ctx_q   <= leaf_stop_ctx;
      stop_pages_q <= leaf_stop_pages;
      stop_code_q  <= leaf_stop_code;
      stop_level_q <= leaf_stop_level;
    end
  end

  // ==========================================================================
  // Per-context banks
  // ==========================================================================

  // ---------------------------------------------------------------- walk configuration
  logic [2:0]           cfg_lane   [N];
  logic [SLOT_BITS-1:0] cfg_slot   [N];
  logic                 cfg_sgl    [N];
  logic [11:0]          cfg_offset [N];
  logic [PAGE_BITS-1:0] cfg_pages  [N];
  logic [POS_BITS-1:0]  cfg_end    [N];

  logic [2:0] lane_bank [N];

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (walk_start_valid && walk_start_ctx == CTX_BITS'(c)) begin
        lane_bank[c] <= walk_start_lane;
      end
    end
  end

  logic [N-1:0]        cfg_clk;
  logic [POS_BITS-1:0] start_end;

  assign start_end = POS_BITS'(start_offset_q) + start_length_q;

  for (genvar c = 0; c < N; c++) begin : g_cfg
    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (start_q & (start_ctx_q == CTX_BITS'(c)))),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk[c])
    );

    logic [2:0]           lane;
    logic [SLOT_BITS-1:0] slot;
    logic                 sgl;
    logic [11:0]          offset;
    logic [PAGE_BITS-1:0] pages;
    logic [POS_BITS-1:0]  buffer_end;

    always_ff @(posedge cfg_clk[c]) begin
      if (rst) begin
        lane       <= '0;
        slot       <= '0;
        sgl        <= 1'b0;
        offset     <= '0;
        pages      <= '0;
        buffer_end <= '0;
      end else begin
        lane       <= lane_bank[c];
        slot       <= start_slot_q;
        sgl        <= start_sgl_q;
        offset     <= start_offset_q;
        pages      <= start_pages_q;
        buffer_end <= start_end;
      end
    end

    assign cfg_lane[c]   = lane;
    assign cfg_slot[c]   = slot;
    assign cfg_sgl[c]    = sgl;
    assign cfg_offset[c] = offset;
    assign cfg_pages[c]  = pages;
    assign cfg_end[c]    = buffer_end;
  end

  // ---------------------------------------------------------------- stop requests
  logic                 stop_pending [N];
  logic [PAGE_BITS-1:0] stop_pages   [N];
  logic [3:0]           stop_code    [N];
  logic [2:0]           stop_level   [N];
  logic [N-1:0]         tick_pending;

  logic                 issue_tick;
  logic [CTX_BITS-1:0]  tick_ctx;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (rst) begin
        stop_pending[c] <= 1'b0;
        tick_pending[c] <= 1'b0;
      end else if (start_q && start_ctx_q == CTX_BITS'(c)) begin
        stop_pending[c] <= 1'b0;
        tick_pending[c] <= 1'b0;
      end else if (stop_q && stop_ctx_q == CTX_BITS'(c)) begin
        stop_pending[c] <= 1'b1;
        tick_pending[c] <= 1'b1;
      end else if (issue_tick && tick_ctx == CTX_BITS'(c)) begin
        tick_pending[c] <= 1'b0;
      end
    end
  end

  logic [N-1:0] stop_clk;

  for (genvar c = 0; c < N; c++) begin : g_stop
    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (stop_q & (stop_ctx_q == CTX_BITS'(c)))),
      .test_enable (scan_en),
      .gated_clk   (stop_clk[c])
    );

    logic [PAGE_BITS-1:0] pages;
    logic [3:0]           code;
    logic [2:0]           level;

    always_ff @(posedge stop_clk[c]) begin
      pages <= stop_pages_q;
      code  <= stop_code_q;
      level <= stop_level_q;
    end

    assign stop_pages[c] = pages;
    assign stop_code[c]  = code;
    assign stop_level[c] = level;
  end

  // ---------------------------------------------------------------- walk progress
  logic [PAGE_BITS-1:0]  walk_next   [N];
  logic [RUN_BITS-1:0]   walk_runs   [N];
  logic                  walk_ended  [N];
  logic [FRAME_BITS-1:0] walk_last   [N];

  logic                  c_write;
  logic                  c_write_last;
  logic [CTX_BITS-1:0]   c_write_ctx;
  logic [PAGE_BITS-1:0]  c_next_n;
  logic [RUN_BITS-1:0]   c_next_runs;
  logic                  c_next_ended;
  logic [FRAME_BITS-1:0] c_next_last;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (rst) begin
        walk_ended[c] <= 1'b1;
      end else if (start_q && start_ctx_q == CTX_BITS'(c)) begin
        walk_ended[c] <= 1'b0;
      end else if (c_write && c_write_ctx == CTX_BITS'(c)) begin
        walk_ended[c] <= c_next_ended;
      end
    end
  end

  logic [N-1:0] walk_clk;
  logic [N-1:0] last_clk;

  for (genvar c = 0; c < N; c++) begin : g_walk
    logic clear;

    assign clear = rst | (start_q & (start_ctx_q == CTX_BITS'(c)));

    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (c_write & (c_write_ctx == CTX_BITS'(c)))),
      .test_enable (scan_en),
      .gated_clk   (walk_clk[c])
    );

    plb_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (rst | (c_write_last & (c_write_ctx == CTX_BITS'(c)))),
      .test_enable (scan_en),
      .gated_clk   (last_clk[c])
    );

    logic [PAGE_BITS-1:0]  next_page;
    logic [RUN_BITS-1:0]   runs;
    logic [FRAME_BITS-1:0] last_frame;

    always_ff @(posedge walk_clk[c]) begin
      next_page <= clear ? '0 : c_next_n;
      runs      <= clear ? '0 : c_next_runs;
    end

    always_ff @(posedge last_clk[c]) begin
      last_frame <= c_next_last;
    end

    assign walk_next[c] = next_page;
    assign walk_runs[c] = runs;
    assign walk_last[c] = last_frame;
  end

  // ==========================================================================
  // Stage A: input selection
  // ==========================================================================

  logic                       tick_block;
  logic                       take_beat;

  logic                       a_valid;
  logic                       a_tick;
  logic                       a_error;
  logic [CTX_BITS-1:0]        a_ctx;
  logic [LANES-1:0]           a_present;
  logic [LANES-1:0][FRAME_BITS-1:0] a_frame;

  // ---------------------------------------------------------------- tick arbitration
  always_comb begin
    tick_ctx = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (tick_pending[c]) begin
        tick_ctx = CTX_BITS'(c);
      end
    end
  end

  // A stop that finds its pages already processed needs a pass through the
  // pipeline of its own, so a tick takes the input slot. The cycle after a
  // tick takes no beat, because a tick leaves no frame to compare with.
  // A beat of a context whose start is being applied waits one cycle, so
  // stage B never reads the banks of that context before the start lands.
  assign issue_tick      = advance & (|tick_pending) & ~tick_block;
  assign leaf_beat_ready = advance & ~(|tick_pending) & ~tick_block
                         & ~(start_q & (start_ctx_q == leaf_beat_ctx));
  assign take_beat       = leaf_beat_valid & leaf_beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_block <= 1'b0;
    end else if (advance) begin
      tick_block <= issue_tick;
    end
  end

  // ---------------------------------------------------------------- selected item
  assign a_valid = take_beat | issue_tick;
  assign a_tick  = issue_tick;
  assign a_ctx   = issue_tick ? tick_ctx : leaf_beat_ctx;
  assign a_error = ~issue_tick & leaf_beat_error;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      a_present[j] = leaf_beat_data[64*j];
      a_frame[j]   = leaf_beat_data[64*j+12 +: FRAME_BITS];
    end
  end

  // ==========================================================================
  // Stage B: lane comparisons and bank read
  // ==========================================================================

  logic                       b_valid;
  logic                       b_tick;
  logic                       b_error;
  logic [CTX_BITS-1:0]        b_ctx;
  logic [LANES-1:0]           b_present;
  logic [LANES-1:0][FRAME_BITS-1:0] b_frame;
  logic [LANES-1:0]           b_contig;
  logic                       b_eq_bank;
  logic                       b_eq_forward;

  logic [PAGE_BITS-1:0]       b_n;
  logic [RUN_BITS-1:0]        b_runs;
  logic                       b_ended;
  logic                       b_sgl;
  logic [2:0]                 b_lane;
  logic                       b_limit_stop;
  logic [PAGE_BITS-1:0]       b_limit;
  logic [3:0]                 b_stop_code;
  logic [2:0]                 b_stop_level;

  logic [LANES-1:0]           a_contig;

  // Tests current == previous + 1 without a carry chain. The bits that
  // differ must be a run from bit 0, previous holds ones below the top of
  // that run and current holds the one at its top.
  function automatic logic follows(input logic [FRAME_BITS-1:0] previous,
                                   input logic [FRAME_BITS-1:0] current);
    logic [FRAME_BITS:0]   flipped;
    logic [FRAME_BITS-1:0] top;
    logic [FRAME_BITS-1:0] gap;
    logic [FRAME_BITS-1:0] wrong;

    flipped = {1'b0, previous ^ current};
    top     = flipped[FRAME_BITS-1:0] & ~flipped[FRAME_BITS:1];
    gap     = flipped[FRAME_BITS:1] & ~flipped[FRAME_BITS-1:0];
    wrong   = (top & ~current) | (flipped[FRAME_BITS-1:0] & ~top & ~previous);
    return flipped[0] & ~(|gap) & ~(|wrong);
  endfunction

  always_comb begin
    a_contig[0] = 1'b0;
    for (int j = 1; j < LANES; j++) begin
      a_contig[j] = follows(a_frame[j-1], a_frame[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    b_tick        <= a_tick;
    b_error       <= a_error;
    b_ctx         <= a_ctx;
    b_present     <= a_present;
    b_frame       <= a_frame;
    b_contig      <= a_contig;
    b_eq_bank     <= follows(walk_last[a_ctx[IB-1:0]], a_frame[0]);
    b_eq_forward  <= follows(b_frame[LANES-1], a_frame[0]);
    b_n           <= walk_next[a_ctx[IB-1:0]];
    b_runs        <= walk_runs[a_ctx[IB-1:0]];
    b_ended       <= walk_ended[a_ctx[IB-1:0]];
    b_sgl         <= cfg_sgl[a_ctx[IB-1:0]];
    b_lane        <= cfg_lane[a_ctx[IB-1:0]];
  end

  // A stop that lands after a beat of its context read the bank is not seen
  // by that beat. The tick that follows every stop ends the walk then.
  logic                 a_stopped;
  logic [PAGE_BITS-1:0] a_stop_pages;
  logic [PAGE_BITS-1:0] a_pages;

  assign a_stopped    = stop_pending[a_ctx[IB-1:0]] & (a_stop_pages <= a_pages);
  assign a_stop_pages = stop_pages[a_ctx[IB-1:0]];
  assign a_pages      = cfg_pages[a_ctx[IB-1:0]];

  always_ff @(posedge stage_clk) begin
    b_limit_stop <= a_stopped;
    b_limit      <= a_stopped ? a_stop_pages : a_pages;
    b_stop_code  <= stop_code[a_ctx[IB-1:0]];
    b_stop_level <= stop_level[a_ctx[IB-1:0]];
  end

  // ==========================================================================
  // Stage C: walk progress (one item per cycle per context)
  // ==========================================================================

  logic                  fwd_valid;
  logic [CTX_BITS-1:0]   fwd_ctx;
  logic [PAGE_BITS-1:0]  fwd_n;
  logic [RUN_BITS-1:0]   fwd_runs;
  logic                  fwd_ended;

  logic                  c_hit;
  logic [PAGE_BITS-1:0]  c_n;
  logic [RUN_BITS-1:0]   c_runs;
  logic                  c_ended;
  logic                  c_eq;
  logic                  c_live;
  logic [2:0]            c_first;
  logic [PAGE_BITS-1:0]  c_limit;
  logic                  c_limit_stop;
  logic [PAGE_BITS-1:0]  c_remain;
  logic [3:0]            c_upper;
  logic [LANES-1:0]      c_inside;
  logic [LANES-1:0]      c_ok;
  logic [LANES-1:0]      c_start;
  logic [LANES-1:0]      c_effective;
  logic [LANES-1:0]      c_runs_effective;
  logic [RUN_BITS-1:0]   c_allowed;
  logic                  c_fault;
  logic                  c_full;
  logic [3:0]            c_taken;
  logic [3:0]            c_new_runs;
  logic                  c_end;
  logic [3:0]            c_code;
  logic [2:0]            c_level;
  logic [PAGE_BITS-1:0]  c_pages_end;

  // ---------------------------------------------------------------- state selection
  assign c_hit   = fwd_valid & (fwd_ctx == b_ctx);
  assign c_n     = c_hit ? fwd_n     : b_n;
  assign c_runs  = c_hit ? fwd_runs  : b_runs;
  assign c_ended = c_hit ? fwd_ended : b_ended;
  assign c_eq    = c_hit ? b_eq_forward : b_eq_bank;
  assign c_live  = b_valid & ~c_ended;

  // Page p of a walk always sits in lane (p + first lane) mod 8.
  assign c_first      = c_n[2:0] + b_lane;
  assign c_limit_stop = b_limit_stop;
  assign c_limit      = b_limit;
  assign c_remain     = (c_limit > c_n) ? c_limit - c_n : '0;
  assign c_upper      = {1'b0, c_first} + ((c_remain > PAGE_BITS'(LANES)) ? 4'd8 : c_remain[3:0]);
  assign c_allowed    = RUN_BITS'(MAX_RUNS) - c_runs;

  // ---------------------------------------------------------------- lane masks and run starts
  always_comb begin
    logic       missing;
    logic [3:0] started;

    missing = 1'b0;
    started = '0;
    for (int j = 0; j < LANES; j++) begin
      c_inside[j] = ~b_tick & ~b_error & (4'(j) >= {1'b0, c_first}) & (4'(j) < c_upper);
      c_ok[j]     = c_inside[j] & b_present[j] & ~missing;
      missing     = missing | (c_inside[j] & ~b_present[j]);
      if (3'(j) == c_first) begin
        c_start[j] = c_ok[j] & ((c_n == '0) | ~c_eq);
      end else begin
        c_start[j] = c_ok[j] & ~b_contig[j];
      end
      started = started + {3'd0, c_start[j] & b_sgl};
      c_runs_effective[j] = {4'd0, started} <= c_allowed;
      c_effective[j]      = c_ok[j] & c_runs_effective[j];
    end
    c_fault = missing;
    c_full  = b_sgl & ({4'd0, started} > c_allowed);
  end

  always_comb begin
    c_taken    = '0;
    c_new_runs = '0;
    for (int j = 0; j < LANES; j++) begin
      c_taken    = c_taken + {3'd0, c_effective[j]};
      c_new_runs = c_new_runs + {3'd0, c_effective[j] & c_start[j] & b_sgl};
    end
  end

  assign c_pages_end = c_n + PAGE_BITS'(c_taken);

  // ---------------------------------------------------------------- end of walk
  always_comb begin
    c_end   = 1'b1;
    c_code  = CODE_OK;
    c_level = '0;
    if (b_error && c_remain != '0) begin
      c_code  = CODE_TABLE_READ_ERROR;
      c_level = 3'd1;
    end else if (c_full) begin
      c_code  = CODE_LIST_FULL;
    end else if (c_fault) begin
      c_code  = CODE_PAGE_FAULT;
      c_level = 3'd1;
    end else if (c_pages_end >= c_limit) begin
      if (c_limit_stop) begin
        c_code  = b_stop_code;
        c_level = b_stop_level;
      end
    end else begin
      c_end   = 1'b0;
    end
  end

  // ---------------------------------------------------------------- bank write-back
  assign c_write        = advance & c_live;
  assign c_write_last   = c_write & ~b_tick;
  assign c_write_ctx   = b_ctx;
  assign c_next_n      = c_pages_end;
  assign c_next_runs   = c_runs + RUN_BITS'(c_new_runs);
  assign c_next_ended  = c_end;
  assign c_next_last   = b_frame[LANES-1];

  // ---------------------------------------------------------------- forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
    end else if (advance) begin
      fwd_valid <= c_live;
    end
  end

  always_ff @(posedge stage_clk) begin
    fwd_ctx   <= b_ctx;
    fwd_n     <= c_live ? c_next_n     : c_n;
    fwd_runs  <= c_live ? c_next_runs  : c_runs;
    fwd_ended <= c_live ? c_next_ended : c_ended;
  end

  // ---------------------------------------------------------------- stage C register
  logic                       d_valid;
  logic [CTX_BITS-1:0]        d_ctx;
  logic                       d_sgl;
  logic [LANES-1:0]           d_effective;
  logic [LANES-1:0]           d_start;
  logic [LANES-1:0][FRAME_BITS-1:0] d_frame;
  logic [PAGE_BITS-1:0]       d_n;
  logic [2:0]                 d_first;
  logic [RUN_BITS-1:0]        d_runs_before;
  logic [RUN_BITS-1:0]        d_runs_after;
  logic                       d_last;
  logic [3:0]                 d_code;
  logic [2:0]                 d_level;
  logic [PAGE_BITS-1:0]       d_pages_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= c_live;
    end
  end

  always_ff @(posedge stage_clk) begin
    d_ctx         <= b_ctx;
    d_sgl         <= b_sgl;
    d_effective   <= c_effective;
    d_start       <= c_effective & c_start & {LANES{b_sgl}};
    d_frame       <= b_frame;
    d_n           <= c_n;
    d_first       <= c_first;
    d_runs_before <= c_runs;
    d_runs_after  <= c_next_runs;
    d_last        <= c_end;
    d_code        <= c_code;
    d_level       <= c_level;
    d_pages_end   <= c_pages_end;
  end

  // ==========================================================================
  // Stage D: item placement
  // ==========================================================================

  // ---------------------------------------------------------------- open run bank
  // The open run is read and written in this stage only, so back-to-back
  // bundles of one context need no forwarding.
  logic [FRAME_BITS-1:0] open_frame    [N];
  logic [POS_BITS-1:0]   open_position [N];

  logic [FRAME_BITS-1:0] d_open_frame;
  logic [POS_BITS-1:0]   d_open_position;
  logic [11:0]           d_offset;
  logic [POS_BITS-1:0]   d_end;
  logic [SLOT_BITS-1:0]  d_slot;

  assign d_open_frame    = open_frame[d_ctx[IB-1:0]];
  assign d_open_position = open_position[d_ctx[IB-1:0]];
  assign d_offset        = cfg_offset[d_ctx[IB-1:0]];
  assign d_end           = cfg_end[d_ctx[IB-1:0]];
  assign d_slot          = cfg_slot[d_ctx[IB-1:0]];

  // ---------------------------------------------------------------- lane positions
  logic [LANES-1:0][PAGE_BITS-1:0] d_page;
  logic [LANES-1:0][POS_BITS-1:0]  d_position;
  logic [LANES-1:0][3:0]           d_before;
  logic [3:0]                      d_starts;
  logic [2:0]                      d_last_start;

  always_comb begin
    logic [3:0] count;

    count        = '0;
    d_last_start = '0;
    for (int j = 0; j < LANES; j++) begin
      d_page[j]     = d_n + PAGE_BITS'(j) - PAGE_BITS'(d_first);
      d_position[j] = (d_page[j] == '0) ? POS_BITS'(d_offset) : {d_page[j], 12'd0};
      d_before[j]   = count;
      count         = count + {3'd0, d_start[j]};
      if (d_start[j]) begin
        d_last_start = 3'(j);
      end
    end
    d_starts = count;
  end

  // ---------------------------------------------------------------- list counts
  logic                 d_open_valid;
  logic [RUN_BITS-1:0]  d_closed_before;
  logic [RUN_BITS-1:0]  d_closed_after;
  logic [1:0]           d_base;
  logic                 d_end_valid;
  logic [POS_BITS-1:0]  d_end_position;
  logic [POS_BITS-1:0]  d_listed_end;
  logic [PAGE_BITS-1:0] d_prp_total;
  logic [1:0]           d_prp_lines;
  logic [1:0]           d_sgl_lines;
  logic [7:0]           d_keep;

  assign d_open_valid    = d_runs_before != '0;
  assign d_closed_before = d_open_valid ? d_runs_before - RUN_BITS'(1) : '0;
  assign d_closed_after  = d_last ? d_runs_after
                         : ((d_runs_after != '0) ? d_runs_after - RUN_BITS'(1) : '0);
  assign d_base          = d_closed_before[1:0];
  assign d_end_valid     = d_sgl & d_last & (d_runs_after != '0);
  assign d_listed_end    = {d_pages_end, 12'd0};
  assign d_end_position  = (d_listed_end < d_end) ? d_listed_end : d_end;

  assign d_prp_total = d_pages_end;
  assign d_prp_lines = 2'(d_prp_total[PAGE_BITS-1:3]) - 2'(d_n[PAGE_BITS-1:3])
                     + 2'(d_last & (d_prp_total[2:0] != 3'd0));
  assign d_sgl_lines = 2'(d_closed_after[RUN_BITS-1:2]) - 2'(d_closed_before[RUN_BITS-1:2])
                     + 2'(d_last & (d_closed_after[1:0] != 2'd0));

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      if (d_sgl) begin
        d_keep[g] = 2'(g / 2) < d_base;
      end else begin
        d_keep[g] = 3'(g) < d_n[2:0];
      end
    end
  end

  // ---------------------------------------------------------------- item slots
  // Sources are the eight lanes, the open run and the end of the list. In
  // SGL each item is a run start, and slot s pairs with slot s+1 to form
  // descriptor s of the window. In PRP lane items sit at their entry
  // position within the line.
  localparam int SOURCES = LANES + 2;

  logic [SOURCES-1:0]                 src_valid;
  logic [SOURCES-1:0][3:0]            src_slot;
  logic [SOURCES-1:0][FRAME_BITS-1:0] src_frame;
  logic [SOURCES-1:0][POS_BITS-1:0]   src_position;

  logic [ITEMS-1:0]                   item_valid;
  logic [ITEMS-1:0][FRAME_BITS-1:0]   item_frame;
  logic [ITEMS-1:0][POS_BITS-1:0]     item_position;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      src_frame[j]    = d_frame[j];
      src_position[j] = d_position[j];
      if (d_sgl) begin
        src_valid[j] = d_start[j];
        src_slot[j]  = {2'd0, d_base} + {3'd0, d_open_valid} + d_before[j];
      end else begin
        src_valid[j] = d_effective[j];
        src_slot[j]  = {1'b0, d_page[j][2:0]};
      end
    end
    src_valid[LANES]      = d_sgl & d_open_valid;
    src_slot[LANES]       = {2'd0, d_base};
    src_frame[LANES]      = d_open_frame;
    src_position[LANES]   = d_open_position;
    src_valid[LANES+1]    = d_end_valid;
    src_slot[LANES+1]     = {2'd0, d_base} + {3'd0, d_open_valid} + d_starts;
    src_frame[LANES+1]    = '0;
    src_position[LANES+1] = d_end_position;
  end

  always_comb begin
    for (int s = 0; s < ITEMS; s++) begin
      item_valid[s]    = 1'b0;
      item_frame[s]    = '0;
      item_position[s] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        if (src_valid[k] && src_slot[k] == 4'(s)) begin
          item_valid[s]    = 1'b1;
          item_frame[s]    = item_frame[s] | src_frame[k];
          item_position[s] = item_position[s] | src_position[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------- open run update
  logic [N-1:0]          open_clk;
  logic [FRAME_BITS-1:0] open_frame_next;
  logic [POS_BITS-1:0]   open_position_next;

  assign open_frame_next    = d_frame[d_last_start];
  assign open_position_next = d_position[d_last_start];

  for (genvar c = 0; c < N; c++) begin : g_open
    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (advance & d_valid & (d_ctx == CTX_BITS'(c)) & (d_starts != '0))),
      .test_enable (scan_en),
      .gated_clk   (open_clk[c])
    );

    logic [FRAME_BITS-1:0] frame;
    logic [POS_BITS-1:0]   position;

    always_ff @(posedge open_clk[c]) begin
      frame    <= open_frame_next;
      position <= open_position_next;
    end

    assign open_frame[c]    = frame;
    assign open_position[c] = position;
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      run_lines <= '0;
      run_last  <= 1'b0;
    end else if (advance) begin
      run_valid <= d_valid;
      run_lines <= d_sgl ? d_sgl_lines : d_prp_lines;
      run_last  <= d_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    run_ctx        <= d_ctx;
    run_slot       <= d_slot;
    run_sgl        <= d_sgl;
    run_frame      <= item_frame;
    run_position   <= item_position;
    run_item_valid <= item_valid;
    run_split      <= d_n[2:0];
    run_keep       <= d_keep;
    run_line       <= d_sgl ? LINE_BITS'(d_closed_before[RUN_BITS-1:2]) : LINE_BITS'(d_n[PAGE_BITS-1:3]);
    run_code       <= d_code;
    run_level      <= d_level;
    run_pages      <= d_pages_end;
    run_count      <= d_sgl ? COUNT_BITS'(d_closed_after) : d_pages_end;
    run_bytes      <= d_sgl ? {d_closed_after, 4'd0} : {d_pages_end[PAGE_BITS-1:0], 3'd0};
  end

endmodule
