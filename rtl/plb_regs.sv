// ============================================================================
// plb_regs.sv
// Control, status and counter registers
// ============================================================================

module plb_regs
  import plb_pkg::*;
#(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_other,
  input  logic                     scan_en,

  input  logic                     req_toggle,
  input  logic [38:0]              req_word,
  output logic                     ack_toggle,
  output logic [33:0]              rsp_word,

  output logic [15:0]              hold_timeout,
  input  logic                     sweep_active,
  input  logic [WALK_CONTEXTS-1:0] ctx_busy,
  input  logic [31:0]              slot_state,

  input  logic                     count_command,
  input  logic                     count_error,
  input  logic [31:0]              last_error,
  input  logic                     count_leaf_beat,
  input  logic                     count_read_beat,
  input  logic                     count_read_error,
  input  logic                     count_hold_timeout
);

  localparam int COUNTERS = 6;

  // ------------------------------------------------------------------ request view
  // Cleared while either domain is in reset, so a ring toggle dropped by a
  // ring reset never looks like a new request.
  logic req_seen;

  plb_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .rst (rst | rst_other),
    .d   (req_toggle),
    .q   (req_seen)
  );

  // ------------------------------------------------------------------ request capture
  // The ring word is taken into a core register under an enable that comes
  // only from the synchronized toggle, and the access runs from that copy in
  // the next cycle. No new access is taken while the ring is in reset. Write
  // data above bit 15 is never stored, so it is not captured.
  logic        capture;
  logic        access_valid;
  logic [22:0] request;
  logic        request_clk;

  assign capture = (req_seen != ack_toggle) && !access_valid && !rst_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= capture;
    end
  end

  plb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rst || capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request <= '0;
    end else begin
      request <= {req_word[38:32], req_word[15:0]};
    end
  end

  // ------------------------------------------------------------------ access decode
  logic        access_write;
  logic [5:0]  access_address;
  logic [15:0] access_data;

  assign access_write   = request[22];
  assign access_address = request[21:16];
  assign access_data    = request[15:0];

  logic write_hold_timeout;
  logic write_last_error;

  assign write_hold_timeout = access_valid && access_write && (access_address == REG_HOLD_TIMEOUT);
  assign write_last_error   = access_valid && access_write && (access_address == REG_LAST_ERROR);

  // ------------------------------------------------------------------ counters
  localparam logic [5:0] COUNTER_ADDRESS [COUNTERS] = '{
    REG_COMMANDS, REG_ERRORS, REG_LEAF_BEATS, REG_READ_BEATS, REG_READ_ERRORS, REG_HOLD_TIMEOUTS
  };

  // The leaf and read beat counters count in most cycles of a busy stream,
  // so only the other four sit behind clock gates.
  localparam logic [COUNTERS-1:0] COUNTER_GATED = 6'b110011;

  logic [COUNTERS-1:0] counter_pulse;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_load;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] counter_next;

  assign counter_pulse = {count_hold_timeout, count_read_error, count_read_beat,
                          count_leaf_beat, count_error, count_command};

  // An event in the cycle of a clearing write is counted, so nothing that
  // happens after the read is lost.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_load[i] = counter_clear[i] || (counter_pulse[i] && (counter[i] != '1));
      counter_next[i] = counter_clear[i] ? {31'd0, counter_pulse[i]} : counter[i] + 32'd1;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    if (COUNTER_GATED[i]) begin : g_gated
      logic counter_clk;

      plb_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || counter_load[i]),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (rst) begin
          counter[i] <= '0;
        end else begin
          counter[i] <= counter_next[i];
        end
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        if (rst) begin
          counter[i] <= '0;
        end else if (counter_load[i]) begin
          counter[i] <= counter_next[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = access_valid && access_write && (access_address == COUNTER_ADDRESS[i]);
    end
  end

  // ------------------------------------------------------------------ configuration and log
  logic [31:0] last_error_log;
  logic [4:0]  contexts_busy;
  logic        timeout_clk;
  logic        log_clk;

  plb_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (rst || write_hold_timeout),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  plb_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (rst || count_error || write_last_error),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst) begin
      hold_timeout <= HOLD_TIMEOUT_RESET;
    end else begin
      hold_timeout <= access_data;
    end
  end

  always_ff @(posedge log_clk) begin
    if (rst) begin
      last_error_log <= '0;
    end else if (count_error) begin
      last_error_log <= last_error;
    end else begin
      last_error_log <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      contexts_busy <= '0;
    end else begin
      contexts_busy <= busy_count(ctx_busy);
    end
  end

  function automatic logic [4:0] busy_count(input logic [WALK_CONTEXTS-1:0] busy);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      total = total + {4'd0, busy[i]};
    end
    return total;
  endfunction

  // ------------------------------------------------------------------ read data
  logic [1:0]  read_status;
  logic [31:0] read_data;

  always_comb begin
    read_status = RING_OK;
    read_data   = '0;
    case (access_address)
      REG_BLOCK_ID:      read_data = {BLOCK_CODE, 8'(SLOTS), 8'(WALK_CONTEXTS)};
      REG_HOLD_TIMEOUT:  read_data = {16'd0, hold_timeout};
      REG_STATUS:        read_data = {19'd0, contexts_busy, 7'd0, sweep_active};
      REG_SLOT_STATE:    read_data = slot_state;
      REG_COMMANDS:      read_data = counter[0];
      REG_ERRORS:        read_data = counter[1];
      REG_LAST_ERROR:    read_data = last_error_log;
      REG_LEAF_BEATS:    read_data = counter[2];
      REG_READ_BEATS:    read_data = counter[3];
      REG_READ_ERRORS:   read_data = counter[4];
      REG_HOLD_TIMEOUTS: read_data = counter[5];
      default:           read_status = RING_BAD_ADDRESS;
    endcase
  end

  // ------------------------------------------------------------------ response
  // An access already captured when the ring reset arrives is still
  // performed, and only the toggle is cleared, so none is left half done.
  logic response_clk;

  plb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst || access_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // The core reset clears the toggle well before the ring node sees that
  // reset, and a toggle that drops to zero then completes an outstanding
  // access. The word is reset to CORE_RESET, so that access is answered
  // with CORE_RESET and zero data, as every access across a core reset is.
  always_ff @(posedge response_clk) begin
    if (rst) begin
      rsp_word <= {RING_CORE_RESET, 32'd0};
    end else begin
      rsp_word <= {read_status, access_write ? 32'd0 : read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_other) begin
      ack_toggle <= 1'b0;
    end else if (access_valid) begin
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
