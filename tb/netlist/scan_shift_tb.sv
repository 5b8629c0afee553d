// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 17;
  localparam real PERIOD_NS   = 10.0;
  localparam int WALK_BITS    = 32;
  localparam int RANDOM_BITS  = 64;
  localparam int PATTERN_BITS = WALK_BITS + RANDOM_BITS;

  // ------------------------------------------------------------------ ports
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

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

  oxbow_plb u_dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (128'd0),
    .sts_valid      (sts_valid),
    .sts_ready      (1'b1),
    .sts_data       (sts_data),
    .tbl_arvalid    (tbl_arvalid),
    .tbl_arready    (1'b1),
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
    .lst_rready     (1'b1),
    .lst_rdata      (lst_rdata),
    .lst_rid        (lst_rid),
    .lst_rresp      (lst_rresp),
    .lst_rlast      (lst_rlast),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (6'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------ clocks
  // Both shift clocks run at 100 MHz. Each chain holds flip-flops of one
  // clock only, so the two clocks may share their edges.
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_ring = ~clk_ring;

  // ------------------------------------------------------------------ chain description
  int length [CHAINS];
  logic stream [CHAINS][$];
  int longest;

  initial begin
    string path;
    int file;
    int index;
    int cells;
    int seed;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d\n", index, cells) == 2) begin
      if (index < 0 || index >= CHAINS || cells <= 0) begin
        $fatal(1, "scan_shift: bad chain line %0d %0d", index, cells);
      end
      length[index] = cells;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $fatal(1, "scan_shift: chain %0d is missing from %s", chain, path);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Each stream flushes the chain with zeros, then carries a walking one
    // and a random word, then zeros again.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
        stream[chain].push_back(1'b0);
      end
      for (int bit_index = 0; bit_index < WALK_BITS; bit_index++) begin
        stream[chain].push_back(bit_index == (chain % WALK_BITS));
      end
      for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
        stream[chain].push_back(1'($urandom));
      end
      while (stream[chain].size() < 2 * longest + PATTERN_BITS + 1) begin
        stream[chain].push_back(1'b0);
      end
    end
  end

  // ------------------------------------------------------------------ shift and compare
  // Inputs change and outputs are sampled on the falling edge. Every SDFH
  // stage inverts, so a chain of odd length returns the stream inverted.
  int errors = 0;
  int edges = 0;
  int compared [CHAINS];

  initial begin
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
      compared[chain] = 0;
    end
    while (edges < 2 * longest + PATTERN_BITS) begin
      @(posedge clk_core);
      edges++;
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][edges];
        if (edges >= length[chain] && edges < 2 * length[chain] + PATTERN_BITS) begin
          logic expected;
          expected = stream[chain][edges - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_shift: chain %0d after %0d edges: scan_out %b, expected %b",
                       chain, edges, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d, %0d bits compared", chain, length[chain], compared[chain]);
      if (compared[chain] != length[chain] + PATTERN_BITS) begin
        errors++;
      end
    end
    $display("scan_shift: %0d chains, longest %0d, %0d mismatches", CHAINS, longest, errors);
    if (errors != 0) begin
      $display("scan_shift: FAIL");
      $fatal(1, "scan_shift: %0d mismatches", errors);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
