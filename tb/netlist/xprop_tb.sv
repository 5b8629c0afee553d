// ============================================================================
// xprop_tb.sv
// Control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 8.0;
  localparam int  RESET_RING_CYCLES = 4;
  localparam int  SETTLE_EDGES = 4;
  localparam int  RUN_CORE_CYCLES = 400;

  // ------------------------------------------------------------------ ports
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         sts_ready = 1'b1;
  logic         tbl_arready = 1'b1;
  logic         lst_rready = 1'b1;

  wire          cmd_ready;
  wire          sts_valid;
  wire  [63:0]  sts_data;
  wire          tbl_arvalid;
  wire  [51:0]  tbl_araddr;
  wire  [5:0]   tbl_arid;
  wire  [7:0]   tbl_arlen;
  wire  [2:0]   tbl_arsize;
  wire  [1:0]   tbl_arburst;
  wire          tbl_rready;
  wire          lst_arready;
  wire          lst_rvalid;
  wire  [511:0] lst_rdata;
  wire  [7:0]   lst_rid;
  wire  [1:0]   lst_rresp;
  wire          lst_rlast;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [16:0]  scan_out;

  oxbow_plb u_dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (128'd0),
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
    .tbl_rvalid     (1'b0),
    .tbl_rready     (tbl_rready),
    .tbl_rdata      (512'd0),
    .tbl_rid        (6'd0),
    .tbl_rresp      (2'd0),
    .tbl_rlast      (1'b0),
    .lst_arvalid    (1'b0),
    .lst_arready    (lst_arready),
    .lst_araddr     (15'd0),
    .lst_arid       (8'd0),
    .lst_arlen      (8'd0),
    .lst_arsize     (3'd6),
    .lst_arburst    (2'd1),
    .lst_rvalid     (lst_rvalid),
    .lst_rready     (lst_rready),
    .lst_rdata      (lst_rdata),
    .lst_rid        (lst_rid),
    .lst_rresp      (lst_rresp),
    .lst_rlast      (lst_rlast),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (6'd5),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------ clocks
  // The ring clock starts a third of its period late, so its edges do not
  // line up with the core clock.
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  initial begin
    #(RING_PERIOD_NS / 3);
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  // ------------------------------------------------------------------ sampling
  wire [6:0] core_controls = {cmd_ready, sts_valid, tbl_arvalid, tbl_rready, lst_arready, lst_rvalid, lst_rlast};
  string core_names [7] = '{"cmd_ready", "sts_valid", "tbl_arvalid", "tbl_rready", "lst_arready",
                            "lst_rvalid", "lst_rlast"};

  bit   core_checking = 1'b0;
  bit   ring_checking = 1'b0;
  int   unknown_before = 0;
  int   unknown_after = 0;
  int   core_samples = 0;
  int   ring_samples = 0;

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      for (int index = 0; index < 7; index++) begin
        if (core_controls[6 - index] !== 1'b0 && core_controls[6 - index] !== 1'b1) begin
          unknown_after++;
          if (unknown_after <= 20) begin
            $display("xprop: %s is %b at %0t", core_names[index], core_controls[6 - index], $time);
          end
        end
      end
    end else if ($isunknown(core_controls)) begin
      unknown_before++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_after++;
        if (unknown_after <= 20) begin
          $display("xprop: ring_out_valid is %b at %0t", ring_out_valid, $time);
        end
      end
    end else if ($isunknown(ring_out_valid)) begin
      unknown_before++;
    end
  end

  // ------------------------------------------------------------------ sequence
  // The outputs are checked from the fourth edge of each clock after the
  // reset pins fall, which covers the two-flop synchronizers and the output
  // register.
  initial begin
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk_core);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge clk_ring);
        ring_checking = 1'b1;
      end
      #(RESET_RING_CYCLES * RING_PERIOD_NS);
    join
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    $display("xprop: %0d core and %0d ring samples after reset, %0d unknown, %0d unknown before reset",
             core_samples, ring_samples, unknown_after, unknown_before);
    if (unknown_before == 0) begin
      $display("xprop: FAIL the outputs were known before reset, so the run did not start from X");
      $fatal(1, "xprop: not a four-state start");
    end
    if (unknown_after != 0) begin
      $display("xprop: FAIL");
      $fatal(1, "xprop: %0d unknown control outputs after reset", unknown_after);
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
