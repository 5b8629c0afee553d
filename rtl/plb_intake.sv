// ============================================================================
// plb_intake.sv
// Command intake, slot checks and status return
// ============================================================================

module plb_intake
  import plb_pkg::*;
#(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [127:0]             cmd_data,

  output logic                     sts_valid,
  input  logic                     sts_ready,
  output logic [63:0]              sts_data,

  input  logic [15:0]              slot_filling,
  output logic                     slot_open_valid,
  output logic [3:0]               slot_open_slot,
  input  logic [15:0]              slot_done,

  output logic                     walk_start_valid,
  output logic [4:0]               walk_start_ctx,
  output logic [127:0]             walk_start_cmd,
  output logic                     walk_start_length_error,
  input  logic [WALK_CONTEXTS-1:0] ctx_busy,

  input  logic                     walk_end_valid,
  input  logic [3:0]               walk_end_slot,
  input  logic [3:0]               walk_end_code,
  input  logic [11:0]              walk_end_bytes,
  input  logic [8:0]               walk_end_count,
  input  logic [2:0]               walk_end_level,
  input  logic [8:0]               walk_end_pages,

  output logic                     inval_req,
  input  logic                     sweep_active,
  input  logic                     sweep_done,

  output logic                     count_command,
  output logic                     count_error,
  output logic [31:0]              last_error
);

  localparam int TICKET_BITS = $clog2(WALK_CONTEXTS + 1);
  localparam int FIFO_BITS   = $clog2(WALK_CONTEXTS);

  // ------------------------------------------------------------------ command register
  // cmd_valid is registered on its own, and the handshake is formed from it
  // and the ready that was driven with it, so cmd_valid reaches no logic
  // ahead of its first flop. Its register has no reset for the same reason,
  // and the reset of cmd_ready_last masks it.
  logic         cmd_valid_q;
  logic         cmd_ready_last;
  logic         held_valid;
  logic [127:0] held_cmd;

  always_ff @(posedge clk) begin
    cmd_valid_q <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready_last <= 1'b0;
    end else begin
      cmd_ready_last <= cmd_ready;
    end
  end

  assign held_valid = cmd_valid_q & cmd_ready_last;

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      held_cmd <= cmd_data;
    end
  end

  // ------------------------------------------------------------------ decode
  logic [47:0] held_va;
  logic [20:0] held_length;
  logic [3:0]  held_slot;
  logic [1:0]  held_format;
  logic [12:0] held_tag;
  logic [21:0] held_end;
  logic        slot_recent;
  logic        slot_busy;
  logic        is_walk;
  logic        is_invalidate;
  logic        is_busy;
  logic        is_bad_format;
  logic        length_error;

  assign held_va     = held_cmd[47:0];
  assign held_length = held_cmd[68:48];
  assign held_slot   = held_cmd[112:109];
  assign held_format = held_cmd[114:113];
  assign held_tag    = held_cmd[127:115];
  assign held_end    = {10'd0, held_va[11:0]} + {1'b0, held_length};

  // The scoreboard shows a slot as FILLING two or three edges after it is
  // opened, so the slots opened in the last three cycles count as filling.
  logic [15:0] opened_now;
  logic [15:0] opened_last;
  logic [15:0] opened_before;

  assign slot_recent = opened_now[held_slot] | opened_last[held_slot] | opened_before[held_slot];
  assign slot_busy   = slot_filling[held_slot] | slot_recent;

  assign is_bad_format = held_valid & (held_format == FORMAT_RESERVED);
  assign is_invalidate = held_valid & (held_format == FORMAT_INVALIDATE);
  assign is_busy       = held_valid & ~held_format[1] & slot_busy;
  assign is_walk       = held_valid & ~held_format[1] & ~slot_busy;

  assign length_error = (held_length == 21'd0)
                      | (held_length > 21'd1048576)
                      | ((held_format == FORMAT_PRP) & (held_end > 22'd1048576));

  // ------------------------------------------------------------------ contexts
  // A context stays taken from its allocation until the walker has shown it
  // busy and then idle again.
  logic [WALK_CONTEXTS-1:0] ctx_taken;
  logic [WALK_CONTEXTS-1:0] ctx_busy_last;
  logic [WALK_CONTEXTS-1:0] ctx_released;
  logic [WALK_CONTEXTS-1:0] ctx_pick;
  logic [WALK_CONTEXTS-1:0] ctx_taken_next;
  logic [4:0]               ctx_pick_index;

  assign ctx_released = ctx_busy_last & ~ctx_busy;

  always_comb begin
    ctx_pick       = '0;
    ctx_pick_index = '0;
    for (int c = WALK_CONTEXTS - 1; c >= 0; c--) begin
      if (!ctx_taken[c]) begin
        ctx_pick       = '0;
        ctx_pick[c]    = 1'b1;
        ctx_pick_index = 5'(c);
      end
    end
  end

  assign ctx_taken_next = (ctx_taken & ~ctx_released) | (is_walk ? ctx_pick : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_taken     <= '0;
      ctx_busy_last <= '0;
    end else begin
      ctx_taken     <= ctx_taken_next;
      ctx_busy_last <= ctx_busy;
    end
  end

  // ------------------------------------------------------------------ slot open and walk start
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_start_valid <= 1'b0;
      inval_req        <= 1'b0;
      opened_now       <= '0;
      opened_last      <= '0;
      opened_before    <= '0;
    end else begin
      walk_start_valid <= is_walk;
      inval_req        <= is_invalidate;
      opened_now       <= is_walk ? (16'd1 << held_slot) : 16'd0;
      opened_last      <= opened_now;
      opened_before    <= opened_last;
    end
  end

  // The slot opens on the edge after the command handshake, so a read whose
  // address arrives on that edge already carries the new use count.
  assign slot_open_valid = is_walk;
  assign slot_open_slot  = held_slot;

  // The command register holds for the cycle after the walk is placed,
  // because cmd_ready stays low in that cycle.
  assign walk_start_cmd = held_cmd;

  always_ff @(posedge clk) begin
    if (is_walk) begin
      walk_start_ctx          <= ctx_pick_index;
      walk_start_length_error <= length_error;
    end
  end

  // ------------------------------------------------------------------ sweep tracking
  logic        sweep_pending;
  logic        inval_release;
  logic [12:0] inval_tag;
  logic [3:0]  inval_slot;
  logic        inval_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      inval_release <= 1'b0;
    end else begin
      if (is_invalidate) begin
        sweep_pending <= 1'b1;
      end else if (sweep_done) begin
        sweep_pending <= 1'b0;
      end
      if (sweep_done & sweep_pending) begin
        inval_release <= 1'b1;
      end else if (inval_grant) begin
        inval_release <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_invalidate) begin
      inval_tag  <= held_tag;
      inval_slot <= held_slot;
    end
  end

  // ------------------------------------------------------------------ pending records by slot
  logic [15:0][12:0] slot_tag;
  logic [15:0][3:0] slot_code;
  logic [15:0][11:0] slot_bytes;
  logic [15:0][8:0] slot_count;
  logic [15:0][2:0] slot_level;
  logic [15:0][8:0] slot_pages;

  // Each slot keeps its tag and its walk end in banks behind their own clock
  // gates. The banks hold data only, so reset just opens the gates.
  logic [15:0] tag_clk;
  logic [15:0] end_clk;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    plb_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (rst | (is_walk & (held_slot == 4'(s)))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[s])
    );

    plb_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (rst | (walk_end_valid & (walk_end_slot == 4'(s)))),
      .test_enable (scan_en),
      .gated_clk   (end_clk[s])
    );

    always_ff @(posedge tag_clk[s]) begin
      slot_tag[s] <= held_tag;
    end

    always_ff @(posedge end_clk[s]) begin
      slot_code[s]  <= walk_end_code;
      slot_bytes[s] <= walk_end_bytes;
      slot_count[s] <= walk_end_count;
      slot_level[s] <= walk_end_level;
      slot_pages[s] <= walk_end_pages;
    end
  end

  // ------------------------------------------------------------------ release arbitration
  // A walk that reopens a slot whose status is still queued forces that
  // status out in the same cycle, before the new tag overwrites the record.
  logic [15:0] release_pending;
  logic [15:0] release_request;
  logic        release_forced;
  logic        release_any;
  logic [3:0]  release_slot;
  logic        slot_grant;
  logic        push_valid;
  logic [63:0] push_record;

  assign release_request = release_pending | slot_done;
  assign release_forced  = is_walk & release_request[held_slot];
  assign release_any     = |release_request;

  always_comb begin
    release_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (release_request[s]) begin
        release_slot = 4'(s);
      end
    end
    if (release_forced) begin
      release_slot = held_slot;
    end
  end

  assign inval_grant = inval_release & ~is_busy & ~is_bad_format & ~release_forced;
  assign slot_grant  = release_forced
                     | (release_any & ~is_busy & ~is_bad_format & ~inval_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= '0;
    end else begin
      release_pending <= release_request & ~(slot_grant ? (16'd1 << release_slot) : 16'd0);
    end
  end

  always_comb begin
    push_valid  = 1'b1;
    push_record = '0;
    if (is_busy | is_bad_format) begin
      push_record[12:0]  = held_tag;
      push_record[16:13] = held_slot;
      push_record[20:17] = is_busy ? CODE_SLOT_BUSY : CODE_BAD_FORMAT;
    end else if (slot_grant) begin
      push_record[12:0]  = slot_tag[release_slot];
      push_record[16:13] = release_slot;
      push_record[20:17] = slot_code[release_slot];
      push_record[32:21] = slot_bytes[release_slot];
      push_record[41:33] = slot_count[release_slot];
      push_record[44:42] = slot_level[release_slot];
      push_record[53:45] = slot_pages[release_slot];
    end else if (inval_grant) begin
      push_record[12:0]  = inval_tag;
      push_record[16:13] = inval_slot;
      push_record[20:17] = CODE_OK;
    end else begin
      push_valid = 1'b0;
    end
  end

  // ------------------------------------------------------------------ push stage
  // The chosen record is registered before it is written, which takes the
  // FIFO write and the error log off the release arbitration path.
  logic        pushed_valid;
  logic [53:0] pushed_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed_valid <= 1'b0;
    end else begin
      pushed_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    pushed_record <= push_record[53:0];
  end

  // ------------------------------------------------------------------ status fifo
  // Every queued record holds a ticket, so a push always finds room.
  logic [WALK_CONTEXTS-1:0][53:0] fifo_data;
  logic [FIFO_BITS-1:0] fifo_write;
  logic [FIFO_BITS-1:0] fifo_read;
  logic [TICKET_BITS-1:0] fifo_count;
  logic                 fifo_pop;
  logic                 sts_take;

  assign sts_take = sts_valid & sts_ready;
  assign fifo_pop = (fifo_count != '0) & (~sts_valid | sts_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (pushed_valid) begin
        fifo_write <= (fifo_write == FIFO_BITS'(WALK_CONTEXTS - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == FIFO_BITS'(WALK_CONTEXTS - 1)) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + TICKET_BITS'(pushed_valid) - TICKET_BITS'(fifo_pop);
    end
  end

  logic [WALK_CONTEXTS-1:0] entry_clk;

  for (genvar e = 0; e < WALK_CONTEXTS; e++) begin : g_entry
    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (pushed_valid & (fifo_write == FIFO_BITS'(e)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      fifo_data[e] <= pushed_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b0;
    end else if (~sts_valid | sts_ready) begin
      sts_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      sts_data <= {10'd0, fifo_data[fifo_read]};
    end
  end

  // ------------------------------------------------------------------ tickets and cmd_ready
  // cmd_ready is high at most every other cycle, because a handshake is seen
  // one edge after it happens. The next command is therefore decoded only
  // after the previous one has been placed.
  logic [TICKET_BITS-1:0] tickets_free;
  logic [TICKET_BITS-1:0] tickets_next;
  logic                   sweep_next;

  assign tickets_next = tickets_free - TICKET_BITS'(held_valid) + TICKET_BITS'(sts_take);
  assign sweep_next   = (sweep_pending & ~sweep_done) | is_invalidate | sweep_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      tickets_free <= TICKET_BITS'(WALK_CONTEXTS);
      cmd_ready    <= 1'b0;
    end else begin
      tickets_free <= tickets_next;
      cmd_ready    <= ~cmd_ready
                    & (tickets_next != '0)
                    & ~(&ctx_taken_next)
                    & ~sweep_next;
    end
  end

  // ------------------------------------------------------------------ counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_command <= 1'b0;
      count_error   <= 1'b0;
      last_error    <= '0;
    end else begin
      count_command <= held_valid;
      count_error   <= pushed_valid & (pushed_record[20:17] != CODE_OK);
      if (pushed_valid && pushed_record[20:17] != CODE_OK) begin
        last_error <= {1'b1, 10'd0, pushed_record[12:0], pushed_record[16:13], pushed_record[20:17]};
      end
    end
  end

endmodule
