// ============================================================================
// plb_scoreboard.sv
// Slot states, fill pointers and the read check
// ============================================================================

module plb_scoreboard
  import plb_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            slot_open_valid,
  input  logic [3:0]      slot_open_slot,
  output logic [15:0]     slot_filling,

  input  logic            walk_end_valid,
  input  logic [3:0]      walk_end_slot,
  input  logic [11:0]     walk_end_bytes,

  input  logic [1:0]      wr_done_valid,
  input  logic [3:0]      wr_done_slot0,
  input  logic [3:0]      wr_done_slot1,
  input  logic [4:0]      wr_done_line0,
  input  logic [4:0]      wr_done_line1,
  output logic [15:0]     slot_done,

  input  logic            chk_valid,
  input  logic [3:0]      chk_slot,
  input  logic [4:0]      chk_line,
  input  logic [7:0]      chk_use,
  input  logic            chk_wrapped,
  output logic [1:0]      chk_result,

  output logic            wrap_valid,
  output logic [3:0]      wrap_slot,

  output logic [16*8-1:0] slot_use,
  output logic [16*2-1:0] slot_state,
  output logic [15:0]     slot_event,
  output logic [1:0]      line_event_valid,
  output logic [3:0]      line_event_slot0,
  output logic [3:0]      line_event_slot1,
  output logic [5:0]      line_event_lines0,
  output logic [5:0]      line_event_lines1,

  input  logic [3:0]      pre_slot,
  input  logic [4:0]      pre_line,
  output logic            pre_hold
);

  // ------------------------------------------------------------------ slot registers
  logic [SLOTS-1:0][1:0]  state;
  logic [SLOTS-1:0][11:0] fill;
  logic [4:0]             even_lines [SLOTS];
  logic [4:0]             odd_lines  [SLOTS];
  logic [SLOTS-1:0]       final_known;
  logic [SLOTS-1:0][11:0] final_bytes;
  logic [SLOTS-1:0][7:0]  use_count;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        open;
    logic        end_here;
    logic [4:0]  even_next;
    logic [4:0]  odd_next;
    logic [5:0]  prefix_lines;
    logic [11:0] line_bytes;
    logic        known_next;
    logic [11:0] final_next;
    logic [11:0] fill_next;
    logic [1:0]  state_next;
    logic        turn_done;
    logic        fill_clk;
    logic        end_clk;

    assign open      = slot_open_valid && (slot_open_slot == s[3:0]);
    assign end_here  = walk_end_valid && (walk_end_slot == s[3:0]);
    assign even_next = even_lines[s] + 5'(wr_done_valid[0] && (wr_done_slot0 == s[3:0]));
    assign odd_next  = odd_lines[s] + 5'(wr_done_valid[1] && (wr_done_slot1 == s[3:0]));

    // Group queues are in order, so the gap-free prefix follows from the
    // written-line counts of the even and odd lines.
    assign prefix_lines = ({even_next, 1'b0} <= {odd_next, 1'b1}) ? {even_next, 1'b0} : {odd_next, 1'b1};
    assign line_bytes   = {prefix_lines, 6'd0};
    assign known_next   = final_known[s] || end_here;
    assign final_next   = end_here ? walk_end_bytes : final_bytes[s];
    assign turn_done    = (state[s] == SLOT_FILLING) && known_next && (line_bytes >= final_next);

    // Until the walk end arrives the fill counts whole lines, whose tails are
    // written as zeros, and it is then cut to the final bytes.
    always_comb begin
      fill_next  = fill[s];
      state_next = state[s];
      if (open) begin
        fill_next  = '0;
        state_next = SLOT_FILLING;
      end else if (state[s] == SLOT_FILLING) begin
        fill_next = (known_next && (final_next < line_bytes)) ? final_next : line_bytes;
        if (turn_done) begin
          state_next = SLOT_DONE;
        end
      end
    end

    // State and fill change only while the slot fills, the walk end and the
    // use count only on an open or a walk end.
    plb_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (rst || open || (state[s] == SLOT_FILLING)),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    plb_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (rst || open || end_here),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (rst) begin
        state[s] <= SLOT_FREE;
        fill[s]  <= '0;
      end else begin
        state[s] <= state_next;
        fill[s]  <= fill_next;
      end
    end

    always_ff @(posedge end_clk) begin
      if (rst) begin
        final_known[s] <= 1'b0;
        final_bytes[s] <= '0;
        use_count[s]   <= '0;
      end else begin
        final_known[s] <= open ? 1'b0 : known_next;
        final_bytes[s] <= open ? 12'd0 : final_next;
        use_count[s]   <= use_count[s] + 8'(open);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        even_lines[s]   <= '0;
        odd_lines[s]    <= '0;
        slot_event[s]   <= 1'b0;
        slot_done[s]    <= 1'b0;
      end else begin
        even_lines[s]   <= open ? 5'd0 : even_next;
        odd_lines[s]    <= open ? 5'd0 : odd_next;
        slot_event[s]   <= open || (state_next != state[s]);
        slot_done[s]    <= !open && turn_done;
      end
    end

    assign slot_filling[s]        = (state[s] == SLOT_FILLING);
    assign slot_state[2*s +: 2]   = state[s];
    assign slot_use[8*s +: 8]     = use_count[s];
  end

  // ------------------------------------------------------------------ use count wrap
  // An open that takes a slot's count from 255 back to 0. Every read record
  // of that slot keeps it, so a later equal count is never taken as a match.
  assign wrap_valid = slot_open_valid && (&use_count[slot_open_slot]);
  assign wrap_slot  = slot_open_slot;

  // ------------------------------------------------------------------ line events
  // A line written to a filling slot is announced with the slot's new line
  // count, read from the fill in the cycle after the write. A held read
  // waits for the event that covers its line, for a slot event (open or
  // state change) or for its time-out, so the fill moving elsewhere in the
  // slot costs it no check.
  logic [1:0] line_written;
  logic [3:0] written_slot0;
  logic [3:0] written_slot1;

  assign line_written[0] = wr_done_valid[0] && (state[wr_done_slot0] == SLOT_FILLING)
                        && !(slot_open_valid && (slot_open_slot == wr_done_slot0));
  assign line_written[1] = wr_done_valid[1] && (state[wr_done_slot1] == SLOT_FILLING)
                        && !(slot_open_valid && (slot_open_slot == wr_done_slot1));

  always_ff @(posedge clk) begin
    if (rst) begin
      line_event_valid <= '0;
    end else begin
      line_event_valid <= line_written;
    end
  end

  always_ff @(posedge clk) begin
    written_slot0 <= wr_done_slot0;
    written_slot1 <= wr_done_slot1;
  end

  assign line_event_slot0  = written_slot0;
  assign line_event_slot1  = written_slot1;
  assign line_event_lines0 = fill[written_slot0][11:6];
  assign line_event_lines1 = fill[written_slot1][11:6];

  // ------------------------------------------------------------------ read check
  logic [11:0] check_fill;
  logic [1:0]  check_state;
  logic [7:0]  check_use;
  logic [11:0] line_end;
  logic [11:0] line_start;
  logic [1:0]  check_next;

  assign check_fill  = fill[chk_slot];
  assign check_state = state[chk_slot];
  assign check_use   = use_count[chk_slot];
  assign line_end    = {6'({1'b0, chk_line} + 6'd1), 6'd0};
  assign line_start  = {1'b0, chk_line, 6'd0};

  always_comb begin
    if ((check_use != chk_use) || chk_wrapped) begin
      check_next = CHECK_ERROR;
    end else if (check_state == SLOT_FREE) begin
      check_next = CHECK_HOLD;
    end else if (check_state == SLOT_FILLING) begin
      check_next = (line_end <= check_fill) ? CHECK_PROCEED : CHECK_HOLD;
    end else begin
      check_next = (line_start < check_fill) ? CHECK_PROCEED : CHECK_ERROR;
    end
  end

  // ------------------------------------------------------------------ pre-check
  // The hold test alone for a burst whose use count is taken in this cycle,
  // so it needs no use compare.
  logic [11:0] pre_fill;
  logic [1:0]  pre_state;

  assign pre_fill  = fill[pre_slot];
  assign pre_state = state[pre_slot];
  assign pre_hold  = (pre_state == SLOT_FREE)
                  || ((pre_state == SLOT_FILLING) && ({6'({1'b0, pre_line} + 6'd1), 6'd0} > pre_fill));

  // The result loads every cycle, so chk_valid only masks it at the end.
  always_ff @(posedge clk) begin
    if (rst) begin
      chk_result <= CHECK_PROCEED;
    end else begin
      chk_result <= chk_valid ? check_next : CHECK_PROCEED;
    end
  end

endmodule
