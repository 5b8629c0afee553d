// ============================================================================
// plb_ring_tb.sv
// Unit testbench of the register ring and registers
// ============================================================================

`timescale 1ns/1ps

module plb_ring_tb;
  import plb_pkg::*;

  localparam int          WALK_CONTEXTS = 16;
  localparam logic [5:0]  NODE          = 6'h2A;
  localparam realtime     CORE_HALF     = 0.571;
  localparam realtime     RING_HALF     = 4.0;
  localparam realtime     RESET_LENGTH  = 32.0;
  localparam logic [31:0] BLOCK_ID      = {BLOCK_CODE, 8'd16, 8'(WALK_CONTEXTS)};

  // ------------------------------------------------------------------ clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  logic rst_core;
  logic rst_ring;
  logic rst_core_at_ring;
  logic rst_ring_at_core;

  plb_reset_sync u_reset_core         (.clk(clk_core), .rst_in_n(rst_core_n), .rst_out(rst_core));
  plb_reset_sync u_reset_ring         (.clk(clk_ring), .rst_in_n(rst_ring_n), .rst_out(rst_ring));
  plb_reset_sync u_reset_core_at_ring (.clk(clk_ring), .rst_in_n(rst_core_n), .rst_out(rst_core_at_ring));
  plb_reset_sync u_reset_ring_at_core (.clk(clk_core), .rst_in_n(rst_ring_n), .rst_out(rst_ring_at_core));

  // ------------------------------------------------------------------ units
  logic                     ring_in_valid = 1'b0;
  logic [47:0]              ring_in_data  = '0;
  logic                     ring_out_valid;
  logic [47:0]              ring_out_data;

  logic                     req_toggle;
  logic [38:0]              req_word;
  logic                     ack_toggle;
  logic [33:0]              rsp_word;

  logic [15:0]              hold_timeout;
  logic                     sweep_active       = 1'b0;
  logic [WALK_CONTEXTS-1:0] ctx_busy           = '0;
  logic [31:0]              slot_state         = '0;
  logic                     count_command      = 1'b0;
  logic                     count_error        = 1'b0;
  logic [31:0]              last_error         = '0;
  logic                     count_leaf_beat    = 1'b0;
  logic                     count_read_beat    = 1'b0;
  logic                     count_read_error   = 1'b0;
  logic                     count_hold_timeout = 1'b0;

  plb_regs #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_regs (
    .clk                (clk_core),
    .rst                (rst_core),
    .rst_other          (rst_ring_at_core),
    .scan_en            (1'b0),
    .req_toggle         (req_toggle),
    .req_word           (req_word),
    .ack_toggle         (ack_toggle),
    .rsp_word           (rsp_word),
    .hold_timeout       (hold_timeout),
    .sweep_active       (sweep_active),
    .ctx_busy           (ctx_busy),
    .slot_state         (slot_state),
    .count_command      (count_command),
    .count_error        (count_error),
    .last_error         (last_error),
    .count_leaf_beat    (count_leaf_beat),
    .count_read_beat    (count_read_beat),
    .count_read_error   (count_read_error),
    .count_hold_timeout (count_hold_timeout)
  );

  plb_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .rst_other      (rst_core_at_ring),
    .scan_en        (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .req_toggle     (req_toggle),
    .req_word       (req_word),
    .ack_toggle     (ack_toggle),
    .rsp_word       (rsp_word)
  );

  // ------------------------------------------------------------------ clock gate
  // The wrapper is built here with the kit cell model, to keep both
  // simulators able to elaborate the clock gate.
  logic gate_enable      = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges      = 0;

  plb_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // ------------------------------------------------------------------ bookkeeping
  int errors    = 0;
  int checks    = 0;
  int accesses  = 0;
  int responses = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $realtime, message);
  endtask

  task automatic expect_equal(input logic [47:0] actual, input logic [47:0] expected, input string what);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s: got %h, expected %h", what, actual, expected));
    end
  endtask

  function automatic logic [47:0] request_flit(input logic write, input logic [5:0] address,
                                               input logic [31:0] data, input logic [5:0] node = NODE);
    return {node, write ? FLIT_WRITE : FLIT_READ, 2'b00, address, data};
  endfunction

  function automatic logic [47:0] response_flit(input logic [1:0] status, input logic [5:0] address,
                                                input logic [31:0] data);
    return {NODE, FLIT_RESPONSE, status, address, data};
  endfunction

  // ------------------------------------------------------------------ crossing monitor
  // Every core access must carry the word of the newest ring request that the
  // core has not yet served, and the ring may only complete an access that the
  // core has served. A ghost, a replay or a stale acknowledge breaks one rule.
  logic        request_open = 1'b0;
  logic [38:0] request_word = '0;
  logic [15:0] model_hold_timeout = HOLD_TIMEOUT_RESET;
  int          core_accesses = 0;

  // The ring side is sampled just after the falling edge, once the bench has
  // driven the slot, and the core side at its own falling edge.
  always @(negedge clk_ring) begin
    #0.1;
    if (!rst_ring && u_ring_node.complete && !rst_core_at_ring && request_open) begin
      fail("ring completed an access that the core never served");
    end
    if (!rst_ring && u_ring_node.start) begin
      request_open = 1'b1;
      request_word = {u_ring_node.flit_data[41:40] == FLIT_WRITE, u_ring_node.flit_data[37:32],
                      u_ring_node.flit_data[31:0]};
    end
  end

  always @(negedge clk_core) begin
    if (rst_core) begin
      model_hold_timeout = HOLD_TIMEOUT_RESET;
    end else if (u_regs.access_valid) begin
      core_accesses++;
      if (!request_open) begin
        fail($sformatf("core access without a new ring request (word %h)", u_regs.request));
      end else if (u_regs.request !== {request_word[38:32], request_word[15:0]}) begin
        fail($sformatf("core access word %h, ring sent %h", u_regs.request, request_word));
      end
      request_open = 1'b0;
      if (request_word[38] && request_word[37:32] == REG_HOLD_TIMEOUT) begin
        model_hold_timeout = request_word[15:0];
      end
    end
  end

  // ------------------------------------------------------------------ ring cycle and slot check
  // Inputs change at the falling edge of clk_ring. The node registers a slot
  // at the next rising edge and sends it at the one after, so each call
  // drives one slot and checks the slot that the previous call drove. A slot
  // is judged by the ring reset at both of its edges.
  logic        last_valid  = 1'b0;
  logic [47:0] last_data   = '0;
  logic        last_reset  = 1'b1;
  logic        check_valid = 1'b0;
  logic [47:0] check_data  = '0;
  logic        check_taken = 1'b0;
  logic        check_reset = 1'b1;
  logic [47:0] response_queue [$];

  task automatic ring_cycle(input logic valid, input logic [47:0] data);
    logic own_response;
    check_valid   = last_valid;
    check_data    = last_data;
    check_reset   = last_reset || rst_ring;
    check_taken   = last_valid && !check_reset && (last_data[47:42] == NODE) &&
                    (last_data[41:40] == FLIT_READ || last_data[41:40] == FLIT_WRITE);
    ring_in_valid = valid;
    ring_in_data  = data;
    last_valid    = valid;
    last_data     = data;
    last_reset    = rst_ring;
    @(negedge clk_ring);
    own_response = ring_out_valid && ring_out_data[47:42] == NODE && ring_out_data[41:40] == FLIT_RESPONSE;
    checks++;
    if (check_reset) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high for a slot in ring reset");
      end
    end else if (check_valid && !check_taken) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== check_data) begin
        fail($sformatf("flit %h not forwarded (out %b %h)", check_data, ring_out_valid, ring_out_data));
      end
    end else if (own_response) begin
      responses++;
      response_queue.push_back(ring_out_data);
    end else if (check_taken) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("freed slot carries %h", ring_out_data));
      end
    end else if (ring_out_valid !== 1'b0 || ring_out_data !== check_data) begin
      fail($sformatf("empty slot changed to %b %h", ring_out_valid, ring_out_data));
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) ring_cycle(1'b0, {$urandom, $urandom});
  endtask

  // Sends one request in an empty ring and returns the response flit. The
  // responses of slots before the request are dropped.
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data,
                        output logic [47:0] response);
    int waited;
    ring_cycle(1'b1, request_flit(write, address, data));
    response_queue.delete();
    waited = 0;
    while (response_queue.size() == 0 && waited < 40) begin
      ring_cycle(1'b0, '0);
      waited++;
    end
    accesses++;
    if (response_queue.size() != 1) begin
      fail($sformatf("access to %h: %0d responses", address, response_queue.size()));
      response = '0;
    end else begin
      response = response_queue.pop_front();
    end
  endtask

  task automatic read_expect(input logic [5:0] address, input logic [31:0] expected);
    logic [47:0] response;
    access(1'b0, address, 32'd0, response);
    expect_equal(response, response_flit(RING_OK, address, expected), $sformatf("read of %h", address));
  endtask

  task automatic write_expect(input logic [5:0] address, input logic [31:0] data,
                              input logic [1:0] status = RING_OK);
    logic [47:0] response;
    access(1'b1, address, data, response);
    expect_equal(response, response_flit(status, address, 32'd0), $sformatf("write of %h", address));
  endtask

  // ------------------------------------------------------------------ resets
  task automatic wait_reset_done();
    wait (!rst_core && !rst_ring && !rst_core_at_ring && !rst_ring_at_core);
    @(negedge clk_ring);
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b0;
    wait_reset_done();
  endtask

  // ------------------------------------------------------------------ core-side stimulus
  task automatic pulse_counters(input logic [5:0] select, input int count);
    repeat (count) begin
      @(negedge clk_core);
      {count_hold_timeout, count_read_error, count_read_beat, count_leaf_beat, count_error, count_command} = select;
      @(negedge clk_core);
      {count_hold_timeout, count_read_error, count_read_beat, count_leaf_beat, count_error, count_command} = '0;
    end
    @(negedge clk_ring);
  endtask

  // ------------------------------------------------------------------ register tests
  localparam logic [5:0] COUNTER_ADDRESS [6] = '{
    REG_COMMANDS, REG_ERRORS, REG_LEAF_BEATS, REG_READ_BEATS, REG_READ_ERRORS, REG_HOLD_TIMEOUTS
  };

  task automatic test_registers();
    logic [47:0] response;

    read_expect(REG_BLOCK_ID, BLOCK_ID);
    write_expect(REG_BLOCK_ID, 32'hFFFF_FFFF);
    read_expect(REG_BLOCK_ID, BLOCK_ID);

    read_expect(REG_HOLD_TIMEOUT, 32'd4096);
    expect_equal(48'(hold_timeout), 48'd4096, "hold_timeout port after reset");
    write_expect(REG_HOLD_TIMEOUT, 32'h1234_ABCD);
    read_expect(REG_HOLD_TIMEOUT, 32'h0000_ABCD);
    expect_equal(48'(hold_timeout), 48'hABCD, "hold_timeout port after write");
    write_expect(REG_HOLD_TIMEOUT, 32'd0);
    read_expect(REG_HOLD_TIMEOUT, 32'd0);

    sweep_active = 1'b1;
    ctx_busy     = 16'b1010_0000_0000_0111;
    read_expect(REG_STATUS, 32'h0000_0501);
    sweep_active = 1'b0;
    ctx_busy     = '1;
    read_expect(REG_STATUS, 32'h0000_1000);
    write_expect(REG_STATUS, 32'hFFFF_FFFF);
    ctx_busy     = '0;
    read_expect(REG_STATUS, 32'h0000_0000);

    slot_state = 32'h9A5C_3F21;
    read_expect(REG_SLOT_STATE, 32'h9A5C_3F21);
    slot_state = 32'h0000_0000;
    read_expect(REG_SLOT_STATE, 32'h0000_0000);

    // Each counter gets a different count, with others pulsing beside it.
    for (int i = 0; i < 6; i++) begin
      read_expect(COUNTER_ADDRESS[i], 32'd0);
    end
    for (int i = 0; i < 6; i++) begin
      pulse_counters(6'b1 << i, 3 + 2 * i);
    end
    pulse_counters(6'b11_1111, 4);
    for (int i = 0; i < 6; i++) begin
      read_expect(COUNTER_ADDRESS[i], 32'(7 + 2 * i));
    end
    for (int i = 0; i < 6; i++) begin
      write_expect(COUNTER_ADDRESS[i], 32'h5555_5555);
      read_expect(COUNTER_ADDRESS[i], 32'd0);
    end

    // An event in the cycle of the clearing write is kept.
    for (int i = 0; i < 6; i++) begin
      fork
        begin
          @(negedge clk_core iff (u_regs.access_valid && u_regs.access_write));
          {count_hold_timeout, count_read_error, count_read_beat, count_leaf_beat, count_error, count_command} = 6'b1 << i;
          @(negedge clk_core);
          {count_hold_timeout, count_read_error, count_read_beat, count_leaf_beat, count_error, count_command} = '0;
        end
      join_none
      pulse_counters(6'b1 << i, 2);
      write_expect(COUNTER_ADDRESS[i], 32'd0);
      read_expect(COUNTER_ADDRESS[i], 32'd1);
      write_expect(COUNTER_ADDRESS[i], 32'd0);
    end

    // Saturation, from a count placed just below the top.
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_core);
      u_regs.counter[i] = 32'hFFFF_FFFE;
      pulse_counters(6'b1 << i, 3);
      read_expect(COUNTER_ADDRESS[i], 32'hFFFF_FFFF);
      write_expect(COUNTER_ADDRESS[i], 32'd0);
      read_expect(COUNTER_ADDRESS[i], 32'd0);
    end

    read_expect(REG_LAST_ERROR, 32'd0);
    last_error = 32'h8012_3456;
    pulse_counters(6'b00_0010, 1);
    last_error = 32'h8000_0000;
    read_expect(REG_LAST_ERROR, 32'h8012_3456);
    read_expect(REG_ERRORS, 32'd1);
    last_error = 32'h801F_FFF6;
    pulse_counters(6'b00_0010, 1);
    read_expect(REG_LAST_ERROR, 32'h801F_FFF6);
    write_expect(REG_LAST_ERROR, 32'd0);
    read_expect(REG_LAST_ERROR, 32'd0);
    write_expect(REG_ERRORS, 32'd0);

    for (int address = 11; address < 64; address += 13) begin
      access(1'b0, 6'(address), 32'd0, response);
      expect_equal(response, response_flit(RING_BAD_ADDRESS, 6'(address), 32'd0), "read of an unused address");
      access(1'b1, 6'(address), 32'hDEAD_BEEF, response);
      expect_equal(response, response_flit(RING_BAD_ADDRESS, 6'(address), 32'd0), "write of an unused address");
    end
    read_expect(REG_HOLD_TIMEOUT, 32'd0);
  endtask

  // ------------------------------------------------------------------ forwarding
  task automatic test_forwarding();
    logic [47:0] flit;
    for (int i = 0; i < 400; i++) begin
      flit = {$urandom, $urandom};
      case (i % 5)
        0: flit[47:42] = NODE ^ 6'(1 + $urandom_range(0, 62));
        1: flit[47:40] = {NODE, FLIT_RESPONSE};
        2: flit[47:40] = {NODE, 2'd3};
        default: ;
      endcase
      if (flit[47:42] == NODE && flit[41:40] inside {FLIT_READ, FLIT_WRITE}) begin
        flit[47:42] = ~NODE;
      end
      ring_cycle((i % 7) != 6, flit);
    end
    idle_cycles(2);
    if (response_queue.size() != 0) begin
      fail("response without a request");
    end
  endtask

  // ------------------------------------------------------------------ retry and busy ring
  task automatic test_retry();
    logic [47:0] response;

    ring_cycle(1'b1, request_flit(1'b0, REG_BLOCK_ID, 32'd0));
    ring_cycle(1'b1, request_flit(1'b1, REG_HOLD_TIMEOUT, 32'd100));
    response_queue.delete();
    for (int i = 1; i <= 3; i++) begin
      ring_cycle(i < 3, request_flit(1'b1, REG_HOLD_TIMEOUT, 32'(100 + i)));
      expect_equal(response_queue.size(), 1, "retry in the request slot");
      if (response_queue.size() != 0) begin
        expect_equal(response_queue.pop_front(), response_flit(RING_RETRY, REG_HOLD_TIMEOUT, 32'd0), "retry flit");
      end
    end
    idle_cycles(12);
    expect_equal(response_queue.size(), 1, "response count after retries");
    if (response_queue.size() != 0) begin
      expect_equal(response_queue.pop_front(), response_flit(RING_OK, REG_BLOCK_ID, BLOCK_ID), "response after retries");
    end
    read_expect(REG_HOLD_TIMEOUT, 32'd0);

    // A full ring keeps the response waiting until a request of this node
    // frees a slot, and that request becomes the new access.
    ring_cycle(1'b1, request_flit(1'b1, REG_HOLD_TIMEOUT, 32'd777));
    for (int i = 0; i < 20; i++) begin
      ring_cycle(1'b1, {~NODE, FLIT_READ, 2'b00, $urandom_range(0, 63) > 31 ? 6'h3F : 6'h01, $urandom});
    end
    expect_equal(response_queue.size(), 0, "no response while the ring is full");
    ring_cycle(1'b1, request_flit(1'b0, REG_HOLD_TIMEOUT, 32'd0));
    for (int i = 0; i < 20; i++) begin
      ring_cycle(1'b1, {~NODE, FLIT_RESPONSE, 2'b01, 6'h02, $urandom});
      if (i == 0) begin
        expect_equal(response_queue.size(), 1, "waiting response in the freed slot");
        if (response_queue.size() != 0) begin
          expect_equal(response_queue.pop_front(), response_flit(RING_OK, REG_HOLD_TIMEOUT, 32'd0), "waiting write response");
        end
      end
    end
    idle_cycles(1);
    expect_equal(response_queue.size(), 0, "second response waits");
    idle_cycles(1);
    expect_equal(response_queue.size(), 1, "second response in the first empty slot");
    if (response_queue.size() != 0) begin
      expect_equal(response_queue.pop_front(), response_flit(RING_OK, REG_HOLD_TIMEOUT, 32'd777), "second response");
    end
    write_expect(REG_HOLD_TIMEOUT, 32'd4096);
  endtask

  // ------------------------------------------------------------------ core reset answers
  task automatic test_core_reset();
    logic [47:0] response;
    logic [47:0] foreign;

    // A request in core reset is answered CORE_RESET in its own slot, and a
    // response still waiting from before the reset leaves in the next empty one.
    foreign = {~NODE, FLIT_WRITE, 2'b00, 6'h01, 32'h0BAD_F00D};
    response_queue.delete();
    ring_cycle(1'b1, request_flit(1'b0, REG_BLOCK_ID, 32'd0));
    repeat (12) ring_cycle(1'b1, foreign);
    rst_core_n = 1'b0;
    while (!rst_core_at_ring) ring_cycle(1'b1, foreign);
    ring_cycle(1'b1, request_flit(1'b1, REG_HOLD_TIMEOUT, 32'd66));
    ring_cycle(1'b1, foreign);
    expect_equal(response_queue.size(), 1, "core reset answer beside a waiting response");
    if (response_queue.size() != 0) begin
      expect_equal(response_queue.pop_front(), response_flit(RING_CORE_RESET, REG_HOLD_TIMEOUT, 32'd0), "core reset answer beside a waiting response");
    end
    repeat (5) ring_cycle(1'b1, foreign);
    idle_cycles(1);
    expect_equal(response_queue.size(), 0, "waiting response held by a full ring");
    idle_cycles(1);
    expect_equal(response_queue.size(), 1, "waiting response in core reset");
    if (response_queue.size() != 0) begin
      expect_equal(response_queue.pop_front(), response_flit(RING_OK, REG_BLOCK_ID, BLOCK_ID), "waiting response in core reset");
    end
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    wait_reset_done();

    // Reset and request leave in the same slot, so the access is outstanding
    // when the reset reaches the ring.
    rst_core_n = 1'b0;
    ring_cycle(1'b1, request_flit(1'b1, REG_HOLD_TIMEOUT, 32'd55));
    response_queue.delete();
    while (!rst_core_at_ring) ring_cycle(1'b0, {$urandom, $urandom});
    idle_cycles(3);
    expect_equal(response_queue.size(), 1, "outstanding access answered in core reset");
    if (response_queue.size() != 0) begin
      expect_equal(response_queue.pop_front(), response_flit(RING_CORE_RESET, REG_HOLD_TIMEOUT, 32'd0), "outstanding access in core reset");
    end
    for (int i = 0; i <= 4; i++) begin
      ring_cycle(i < 4, request_flit(i[0], 6'(i), 32'd9));
      if (i > 0) begin
        expect_equal(response_queue.size(), 1, "core reset answer at once");
        if (response_queue.size() != 0) begin
          expect_equal(response_queue.pop_front(), response_flit(RING_CORE_RESET, 6'(i - 1), 32'd0), "core reset answer");
        end
      end
    end
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    wait_reset_done();
    read_expect(REG_HOLD_TIMEOUT, 32'd4096);
  endtask

  // ------------------------------------------------------------------ reset sweep
  // A minimum-length reset of one domain, or both, starts at every point of a
  // register write, after an odd or even number of accesses. A request then
  // arrives in the first ring cycle after the ring side leaves reset.
  task automatic reset_during_access(input int kind, input int previous, input realtime offset,
                                     input logic [15:0] value);
    logic [47:0] response;
    logic        seen;
    int          waited;
    bit          core_kind;
    bit          ring_kind;

    core_kind = (kind != 1);
    ring_kind = (kind != 0);

    reset_both();
    for (int i = 0; i < previous; i++) begin
      write_expect(REG_HOLD_TIMEOUT, 32'(value - 16'd1 - 16'(i)));
    end

    fork
      begin
        #(offset);
        if (core_kind) rst_core_n = 1'b0;
        if (ring_kind) rst_ring_n = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
      end
    join_none

    ring_cycle(1'b1, request_flit(1'b1, REG_HOLD_TIMEOUT, {16'hA5A5, value}));
    response_queue.delete();
    seen   = 1'b0;
    waited = 0;
    while (waited < 60) begin
      if ((core_kind && rst_core_at_ring) || (ring_kind && rst_ring)) begin
        seen = 1'b1;
      end
      if (seen && !rst_ring && !rst_core_at_ring) begin
        break;
      end
      ring_cycle(1'b0, {$urandom, $urandom});
      waited++;
    end
    if (!seen || waited >= 60) begin
      fail("reset never reached the ring side");
    end

    if (response_queue.size() > 1) begin
      fail($sformatf("%0d responses to one write", response_queue.size()));
    end
    if (!ring_kind && response_queue.size() == 0) begin
      fail("write lost in a core reset");
    end
    while (response_queue.size() != 0) begin
      response = response_queue.pop_front();
      if (response !== response_flit(RING_OK, REG_HOLD_TIMEOUT, 32'd0) &&
          !(core_kind && response === response_flit(RING_CORE_RESET, REG_HOLD_TIMEOUT, 32'd0))) begin
        fail($sformatf("write answered with %h", response));
      end
      checks++;
    end

    read_expect(REG_BLOCK_ID, BLOCK_ID);
    wait (!rst_core && !rst_ring_at_core);
    @(negedge clk_ring);
    if (core_kind) begin
      expect_equal(48'(model_hold_timeout), 48'd4096, "model after core reset");
    end
    read_expect(REG_HOLD_TIMEOUT, 32'(model_hold_timeout));
    expect_equal(48'(hold_timeout), 48'(model_hold_timeout), "hold_timeout port after reset");
  endtask

  // ------------------------------------------------------------------ clock gate test
  task automatic test_clock_gate();
    int first_edges;
    first_edges = gated_edges;
    repeat (5) @(negedge clk_core);
    expect_equal(48'(gated_edges - first_edges), 48'd0, "gated clock while disabled");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk_core);
    gate_enable = 1'b0;
    repeat (3) @(negedge clk_core);
    gate_test_enable = 1'b1;
    repeat (2) @(negedge clk_core);
    gate_test_enable = 1'b0;
    repeat (3) @(negedge clk_core);
    expect_equal(48'(gated_edges - first_edges), 48'd6, "gated clock edges");
    @(negedge clk_ring);
  endtask

  // ------------------------------------------------------------------ main
  initial begin
    int sweeps;
    reset_both();
    test_clock_gate();
    test_registers();
    test_forwarding();
    test_retry();
    test_core_reset();

    sweeps = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int previous = 1; previous <= 2; previous++) begin
        for (realtime offset = 0.0; offset < 96.0; offset += 0.7) begin
          reset_during_access(kind, previous, offset, 16'(1000 + sweeps));
          sweeps++;
        end
      end
    end

    $display("ring bench: %0d accesses, %0d responses, %0d core accesses, %0d reset sweeps, %0d checks, %0d errors",
             accesses, responses, core_accesses, sweeps, checks, errors);
    if (errors != 0 || checks < 1000) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
