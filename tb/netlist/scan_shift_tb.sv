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
  localparam int STEPS        = 2;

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

  // ------------------------------------------------------------------ listed flip-flops
  // The order list holds every chain's flip-flops from scan_in to scan_out,
  // and u_order reads their QN outputs in the same order.
  scan_order_cells u_order ();

  // ------------------------------------------------------------------ chain description
  int length [CHAINS];
  int offset [CHAINS];
  int step_at [STEPS][CHAINS];
  logic stream [CHAINS][$];
  int longest;
  int listed;
  int last_edge;
  string order_path;

  initial begin
    string path;
    int file;
    int index;
    int cells;
    int seed;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: cannot run, no +chains=FILE");
    end
    if (!$value$plusargs("order=%s", order_path)) begin
      $fatal(1, "scan_shift: cannot run, no +order=FILE");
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
    listed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $fatal(1, "scan_shift: chain %0d is missing from %s", chain, path);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      offset[chain] = listed;
      listed += length[chain];
    end
    if (u_order.CELLS != listed) begin
      $fatal(1, "scan_shift: cannot run, the probe reads %0d flip-flops and the chains hold %0d",
             u_order.CELLS, listed);
    end

    // Two steps follow the shift pattern, one up and one down. Chain c
    // takes the rising step c edges after chain 0 and the falling step c
    // edges before it, so the two edges at which a flip-flop switches give
    // its position plus its chain and its position minus its chain.
    // Chain 16 rises last and falls first, just as it has filled with ones.
    step_at[0][0] = 2 * longest + PATTERN_BITS;
    step_at[1][0] = step_at[0][0] + longest + 2 * CHAINS - 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      step_at[0][chain] = step_at[0][0] + chain;
      step_at[1][chain] = step_at[1][0] - chain;
    end
    last_edge = step_at[1][0] + longest;

    // Each stream flushes the chain with zeros, then carries a walking one
    // and a random word, then zeros again until its rising step.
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
      while (stream[chain].size() <= last_edge) begin
        stream[chain].push_back(stream[chain].size() >= step_at[0][chain] && stream[chain].size() < step_at[1][chain]);
      end
    end
  end

  // ------------------------------------------------------------------ shift and compare
  // Inputs change and outputs are sampled on the falling edge. Every SDFH
  // stage inverts, so a chain of odd length returns the stream inverted,
  // and stage p holds the stream bit of edge (edges - p) inverted p + 1 times.
  int errors = 0;
  int edges = 0;
  int compared [CHAINS];
  int misplaced_in [CHAINS];
  int off_bit [$];
  int off_edge [$];
  logic off_state [$];
  logic off_expected [$];
  bit off_position [];
  int order_checks = 0;
  int misplaced = 0;

  initial begin
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
      compared[chain] = 0;
      misplaced_in[chain] = 0;
    end
    off_position = new[listed];
    while (edges < last_edge) begin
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

        // Order: the listed flip-flop that the step has just reached must
        // hold the new value, and the next listed one the old value.
        for (int step = 0; step < STEPS; step++) begin
          for (int position = edges - step_at[step][chain] - 1; position <= edges - step_at[step][chain]; position++) begin
            if (position >= 0 && position < length[chain]) begin
              int probe_bit;
              logic expected;
              probe_bit = offset[chain] + position;
              expected = stream[chain][edges - 1 - position] ^ !position[0];
              order_checks++;
              if (u_order.state[probe_bit] !== expected && !off_position[probe_bit]) begin
                off_position[probe_bit] = 1'b1;
                misplaced_in[chain]++;
                off_bit.push_back(probe_bit);
                off_edge.push_back(edges);
                off_state.push_back(u_order.state[probe_bit]);
                off_expected.push_back(expected);
              end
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

    // Names are read only to report the flip-flops off their position.
    if (off_bit.size() != 0) begin
      report_misplaced();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misplaced_in[chain] != 0) begin
        $display("scan_shift: chain %0d order: %0d of %0d flip-flops off their listed position",
                 chain, misplaced_in[chain], length[chain]);
      end
      misplaced += misplaced_in[chain];
    end
    $display("scan_shift: order of %0d listed flip-flops, %0d checks, %0d off their position",
             listed, order_checks, misplaced);
    if (order_checks != 2 * STEPS * listed) begin
      $display("scan_shift: %0d order checks, expected %0d", order_checks, 2 * STEPS * listed);
      errors++;
    end
    if (errors != 0 || misplaced != 0) begin
      $display("scan_shift: FAIL");
      $fatal(1, "scan_shift: %0d mismatches, %0d flip-flops off their position", errors, misplaced);
    end
    $display("scan_shift: PASS");
    $finish;
  end

  // ------------------------------------------------------------------ misplaced report
  task automatic report_misplaced();
    string name [];
    string cell_name;
    int file;
    int index;
    int position;
    int cells;
    name = new[listed];
    file = $fopen(order_path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot run, cannot open %s", order_path);
    end
    cells = 0;
    while (cells < listed && $fscanf(file, "%d %d %s\n", index, position, cell_name) == 3) begin
      if (index < 0 || index >= CHAINS || position != cells - offset[index]) begin
        $fatal(1, "scan_shift: cannot run, order line %0d %0d %s out of turn", index, position, cell_name);
      end
      name[cells] = cell_name;
      cells++;
    end
    $fclose(file);
    for (int entry = 0; entry < off_bit.size() && entry < 20; entry++) begin
      for (int chain = CHAINS - 1; chain >= 0; chain--) begin
        if (off_bit[entry] >= offset[chain]) begin
          $display("scan_shift: chain %0d position %0d %s after %0d edges: QN %b, expected %b",
                   chain, off_bit[entry] - offset[chain], name[off_bit[entry]], off_edge[entry],
                   off_state[entry], off_expected[entry]);
          break;
        end
      end
    end
  endtask

endmodule
