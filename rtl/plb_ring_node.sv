// ============================================================================
// plb_ring_node.sv
// Register ring stop on the ring clock
// ============================================================================

module plb_ring_node
  import plb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_other,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [5:0]  ring_node_id,

  output logic        req_toggle,
  output logic [38:0] req_word,
  input  logic        ack_toggle,
  input  logic [33:0] rsp_word
);

  // ------------------------------------------------------------------ input registers
  // Every flit is registered as it arrives and judged one cycle later, so
  // the ring inputs go straight to flip-flops and a flit leaves the node two
  // clk_ring cycles after it arrives. The registers have no reset, because an
  // AND with the reset would stand between the port and the flip-flop.
  // Instead the reset is registered beside them and drops a flit that
  // arrived in reset.
  logic        flit_valid;
  logic [47:0] flit_data;
  logic        flit_in_reset;
  logic        flit_live;

  always_ff @(posedge clk) begin
    flit_valid    <= ring_in_valid;
    flit_data     <= ring_in_data;
    flit_in_reset <= rst;
  end

  assign flit_live = flit_valid && !flit_in_reset;

  // ------------------------------------------------------------------ node id strap
  // The strap is static in operation and is registered without a reset.
  logic [5:0] node_id;

  always_ff @(posedge clk) begin
    node_id <= ring_node_id;
  end

  // ------------------------------------------------------------------ registered flit
  logic [5:0]  in_node;
  logic [1:0]  in_kind;
  logic [5:0]  in_address;
  logic [31:0] in_data;
  logic        in_request;
  logic        take;

  assign in_node    = flit_data[47:42];
  assign in_kind    = flit_data[41:40];
  assign in_address = flit_data[37:32];
  assign in_data    = flit_data[31:0];
  assign in_request = (in_kind == FLIT_READ) || (in_kind == FLIT_WRITE);
  assign take       = flit_live && in_request && (in_node == node_id);

  function automatic logic [47:0] response_flit(
    input logic [5:0]  node,
    input logic [1:0]  status,
    input logic [5:0]  address,
    input logic [31:0] data
  );
    return {node, FLIT_RESPONSE, status, address, data};
  endfunction

  // ------------------------------------------------------------------ acknowledge view
  // The view is cleared while either domain is in reset, so a toggle that the
  // other side drops to zero is never taken as a new acknowledge.
  logic ack_seen;

  plb_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (clk),
    .rst (rst | rst_other),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // ------------------------------------------------------------------ access state
  // A waiting response keeps only {status, address, data}, and the node id
  // and kind are added when it is sent.
  logic        busy;
  logic        waiting;
  logic [39:0] waiting_response;

  logic        complete;
  logic [39:0] complete_response;

  assign complete          = busy && (rst_other || (ack_seen == req_toggle));
  assign complete_response = rst_other ? {RING_CORE_RESET, req_word[37:32], 32'd0}
                                       : {rsp_word[33:32], req_word[37:32], rsp_word[31:0]};

  // ------------------------------------------------------------------ slot decision
  logic        start;
  logic        out_valid_next;
  logic [47:0] out_data_next;
  logic        waiting_next;

  always_comb begin
    start          = 1'b0;
    out_valid_next = flit_live;
    out_data_next  = flit_data;
    waiting_next   = waiting;

    // In core reset the request is answered in its own slot even when a
    // response is waiting, because no access could start to take its place.
    if (take) begin
      if (rst_other) begin
        out_valid_next = 1'b1;
        out_data_next  = response_flit(node_id, RING_CORE_RESET, in_address, 32'd0);
      end else if (waiting) begin
        out_valid_next = 1'b1;
        out_data_next  = {node_id, FLIT_RESPONSE, waiting_response};
        waiting_next   = 1'b0;
        start          = 1'b1;
      end else if (busy) begin
        out_valid_next = 1'b1;
        out_data_next  = response_flit(node_id, RING_RETRY, in_address, 32'd0);
      end else begin
        out_valid_next = 1'b0;
        out_data_next  = '0;
        start          = 1'b1;
      end
    end else if (!flit_live && waiting) begin
      out_valid_next = 1'b1;
      out_data_next  = {node_id, FLIT_RESPONSE, waiting_response};
      waiting_next   = 1'b0;
    end

    if (complete) begin
      waiting_next = 1'b1;
    end
  end

  // ------------------------------------------------------------------ registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      busy           <= 1'b0;
      waiting        <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data  <= out_data_next;
      waiting        <= waiting_next;
      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
    end
  end

  logic request_clk;
  logic response_clk;

  plb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rst || start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  plb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst || complete),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      req_word <= '0;
    end else begin
      req_word <= {in_kind == FLIT_WRITE, in_address, in_data};
    end
  end

  always_ff @(posedge response_clk) begin
    if (rst) begin
      waiting_response <= '0;
    end else begin
      waiting_response <= complete_response;
    end
  end

  // The request word changes only together with the toggle, and no access
  // starts while the core is in reset, so holding the toggle low is enough.
  always_ff @(posedge clk) begin
    if (rst || rst_other) begin
      req_toggle <= 1'b0;
    end else if (start) begin
      req_toggle <= ~req_toggle;
    end
  end

endmodule
