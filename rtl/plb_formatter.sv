// ============================================================================
// plb_formatter.sv
// PRP and SGL list line packing
// ============================================================================

module plb_formatter
  import plb_pkg::*;
#(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  run_valid,
  output logic                  run_ready,
  input  logic [CTX_BITS-1:0]   run_ctx,
  input  logic [SLOT_BITS-1:0]  run_slot,
  input  logic                  run_sgl,
  input  logic [13*40-1:0]      run_frame,
  input  logic [13*21-1:0]      run_position,
  input  logic [12:0]           run_item_valid,
  input  logic [2:0]            run_split,
  input  logic [7:0]            run_keep,
  input  logic [LINE_BITS-1:0]  run_line,
  input  logic [1:0]            run_lines,
  input  logic                  run_last,
  input  logic [3:0]            run_code,
  input  logic [2:0]            run_level,
  input  logic [PAGE_BITS-1:0]  run_pages,
  input  logic [COUNT_BITS-1:0] run_count,
  input  logic [FILL_BITS-1:0]  run_bytes,

  output logic                  line_valid,
  input  logic                  line_ready,
  output logic [SLOT_BITS-1:0]  line_slot,
  output logic [LINE_BITS-1:0]  line_index,
  output logic [511:0]          line_data,

  output logic                  walk_end_valid,
  output logic [SLOT_BITS-1:0]  walk_end_slot,
  output logic [3:0]            walk_end_code,
  output logic [FILL_BITS-1:0]  walk_end_bytes,
  output logic [COUNT_BITS-1:0] walk_end_count,
  output logic [2:0]            walk_end_level,
  output logic [PAGE_BITS-1:0]  walk_end_pages,

  output logic                  leaf_done_valid,
  output logic [CTX_BITS-1:0]   leaf_done_ctx
);

  localparam int N            = WALK_CONTEXTS;
  localparam int IB           = $clog2(N);
  localparam int ITEMS        = 13;
  localparam int FRAME_BITS   = 40;
  localparam int POS_BITS     = 21;
  localparam int WINDOW       = 3;
  localparam int PARTIAL_BITS = 448;

  // ==========================================================================
  // Window lines
  // ==========================================================================

  logic [ITEMS-1:0][FRAME_BITS-1:0] frame;
  logic [ITEMS-1:0][POS_BITS-1:0]   position;
  logic [PARTIAL_BITS-1:0]          partial;
  logic [3:0][511:0]                window;

  assign frame    = run_frame;
  assign position = run_position;

  // Only page 0 carries the buffer offset, and it always sits in item 0.
  // Taking the offset from item 0 alone leaves the low address bits of every
  // other entry at zero, so synthesis removes them from the partial banks.
  logic [11:0] offset;

  assign offset = position[0][11:0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      window[w] = '0;
    end

    // PRP entries fill the first line from the split and spill into the next
    if (!run_sgl) begin
      for (int q = 0; q < 8; q++) begin
        if (run_item_valid[q]) begin
          if (3'(q) >= run_split) begin
            window[0][64*q +: 64] = {12'd0, frame[q], (q == 0) ? offset : 12'd0};
          end else begin
            window[1][64*q +: 64] = {12'd0, frame[q], (q == 0) ? offset : 12'd0};
          end
        end
      end
    end

    // SGL descriptor s spans item s and the start of the next item
    if (run_sgl) begin
      for (int s = 0; s < 4 * WINDOW; s++) begin
        if (run_item_valid[s] && run_item_valid[s+1]) begin
          window[s/4][128*(s%4) +: 128] = {32'd0,
                                           11'd0, position[s+1] - position[s],
                                           12'd0, frame[s], (s == 0) ? offset : 12'd0};
        end
      end
    end

    for (int g = 0; g < 7; g++) begin
      if (run_keep[g]) begin
        window[0][64*g +: 64] = window[0][64*g +: 64] | partial[64*g +: 64];
      end
    end
  end

  // ==========================================================================
  // Line sequencing
  // ==========================================================================

  // A bundle holds its window until the last of its lines is queued, one
  // line per cycle. A final bundle without lines still queues an end record.
  logic [1:0] step;
  logic [1:0] last_step;
  logic       need_push;
  logic       queue_room;
  logic       at_last;
  logic       push;
  logic       consume;

  assign need_push = (run_lines != 2'd0) | run_last;
  assign last_step = (run_lines == 2'd0) ? 2'd0 : run_lines - 2'd1;
  assign at_last   = step == last_step;
  assign run_ready = at_last & (~need_push | queue_room);
  assign push      = run_valid & need_push & queue_room;
  assign consume   = run_valid & run_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (consume) begin
      step <= '0;
    end else if (push) begin
      step <= step + 2'd1;
    end
  end

  // ==========================================================================
  // Partial lines
  // ==========================================================================

  logic [PARTIAL_BITS-1:0] partial_bank [N];
  logic [PARTIAL_BITS-1:0] partial_write;
  logic [N-1:0]            partial_clk;

  assign partial       = partial_bank[run_ctx[IB-1:0]];
  assign partial_write = rst ? '0 : window[run_lines][PARTIAL_BITS-1:0];

  for (genvar c = 0; c < N; c++) begin : g_partial
    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (consume & (run_ctx == CTX_BITS'(c)))),
      .test_enable (scan_en),
      .gated_clk   (partial_clk[c])
    );

    logic [PARTIAL_BITS-1:0] line;

    always_ff @(posedge partial_clk[c]) begin
      line <= partial_write;
    end

    assign partial_bank[c] = line;
  end

  // ==========================================================================
  // Line queue
  // ==========================================================================

  typedef struct packed {
    logic                  has_line;
    logic                  is_end;
    logic [511:0]          data;
    logic [SLOT_BITS-1:0]  slot;
    logic [LINE_BITS-1:0]  index;
    logic [CTX_BITS-1:0]   ctx;
    logic [3:0]            code;
    logic [2:0]            level;
    logic [PAGE_BITS-1:0]  pages;
    logic [COUNT_BITS-1:0] count;
    logic [FILL_BITS-1:0]  bytes;
  } entry_t;

  entry_t     incoming;
  entry_t     head;
  entry_t     second;
  logic [1:0] queue_count;
  logic       pop;

  always_comb begin
    incoming.has_line = run_lines != 2'd0;
    incoming.is_end   = run_last & at_last;
    incoming.data     = window[step];
    incoming.slot     = run_slot;
    incoming.index    = run_line + LINE_BITS'(step);
    incoming.ctx      = run_ctx;
    incoming.code     = run_code;
    incoming.level    = run_level;
    incoming.pages    = run_pages;
    incoming.count    = run_count;
    incoming.bytes    = run_bytes;
  end

  // Room is judged on the registered count alone, so run_ready never
  // depends on line_ready in the same cycle.
  assign queue_room = queue_count != 2'd2;
  assign pop        = (queue_count != 2'd0) & (~head.has_line | line_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  logic head_load;
  logic second_load;
  logic head_clk;
  logic second_clk;

  assign head_load   = pop ? ((queue_count == 2'd2) | push) : ((queue_count == 2'd0) & push);
  assign second_load = push & (queue_count == 2'd1) & ~pop;

  plb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst | head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  plb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (rst | second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && queue_count == 2'd2) ? second : incoming;
  end

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

  assign line_valid = (queue_count != 2'd0) & head.has_line;
  assign line_slot  = head.slot;
  assign line_index = head.index;
  assign line_data  = head.data;

  // ==========================================================================
  // Walk end and context release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_end_valid  <= 1'b0;
      leaf_done_valid <= 1'b0;
    end else begin
      walk_end_valid  <= pop & head.is_end;
      leaf_done_valid <= walk_end_valid;
    end
  end

  logic [CTX_BITS-1:0] walk_end_ctx;

  always_ff @(posedge clk) begin
    if (pop && head.is_end) begin
      walk_end_slot  <= head.slot;
      walk_end_code  <= head.code;
      walk_end_bytes <= head.bytes;
      walk_end_count <= head.count;
      walk_end_level <= head.level;
      walk_end_pages <= head.pages;
      walk_end_ctx   <= head.ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_end_valid) begin
      leaf_done_ctx <= walk_end_ctx;
    end
  end

endmodule
