// ============================================================================
// plb_list_mem.sv
// List macros, per-group line queues and read lane mux
// ============================================================================

module plb_list_mem
  import plb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [3:0]   line_slot,
  input  logic [4:0]   line_index,
  input  logic [511:0] line_data,

  input  logic         rd_valid,
  input  logic         rd_group,
  input  logic [7:0]   rd_addr,
  output logic [511:0] rd_data,

  output logic [1:0]   wr_done_valid,
  output logic [3:0]   wr_done_slot0,
  output logic [3:0]   wr_done_slot1,
  output logic [4:0]   wr_done_line0,
  output logic [4:0]   wr_done_line1,
  output logic [1:0]   wq_need
);

  // Lines of interleaved walks arrive in either group at random, while the
  // read takes the groups in turn, so each group queues four lines to keep the
  // writer near one line a cycle beside a streaming read.
  localparam int QUEUE_DEPTH = 4;

  // ------------------------------------------------------------------ line queues
  logic [QUEUE_DEPTH-1:0]             queue_valid [2];
  logic [1:0][QUEUE_DEPTH-1:0][3:0]   queue_slot;
  logic [1:0][QUEUE_DEPTH-1:0][4:0]   queue_line;
  logic [1:0][QUEUE_DEPTH-1:0][511:0] queue_data;
  logic [1:0]                         queue_full;
  logic [1:0]                         push;
  logic [1:0]                         pop;
  logic [1:0]                         read_here;
  logic [1:0]                         queue_next_any;

  assign line_ready = !queue_full[line_index[0]];

  for (genvar g = 0; g < 2; g++) begin : g_queue
    logic [QUEUE_DEPTH-1:0] valid_shifted;
    logic [QUEUE_DEPTH-1:0] load;
    logic [QUEUE_DEPTH-1:0] shift;
    logic [QUEUE_DEPTH-1:0] entry_clk;

    assign queue_full[g] = queue_valid[g][QUEUE_DEPTH-1];
    assign push[g]       = line_valid && line_ready && (line_index[0] == g[0]);
    assign read_here[g]  = rd_valid && (rd_group == g[0]);
    assign pop[g]        = queue_valid[g][0] && !read_here[g];

    // Entry 0 is the write register of the group and drives the macro pins.
    assign valid_shifted = pop[g] ? (queue_valid[g] >> 1) : queue_valid[g];

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      if (e == 0) begin : g_first
        assign load[e] = push[g] && !valid_shifted[e];
      end else begin : g_rest
        assign load[e] = push[g] && !valid_shifted[e] && valid_shifted[e-1];
      end

      // The last entry only ever loads a new line.
      if (e == QUEUE_DEPTH - 1) begin : g_last
        assign shift[e] = 1'b0;
      end else begin : g_inner
        assign shift[e] = pop[g] && !load[e];
      end

      plb_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[e] || shift[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        if (shift[e]) begin
          queue_slot[g][e] <= queue_slot[g][(e + 1) % QUEUE_DEPTH];
          queue_line[g][e] <= queue_line[g][(e + 1) % QUEUE_DEPTH];
          queue_data[g][e] <= queue_data[g][(e + 1) % QUEUE_DEPTH];
        end else begin
          queue_slot[g][e] <= line_slot;
          queue_line[g][e] <= line_index;
          queue_data[g][e] <= line_data;
        end
      end
    end

    assign queue_next_any[g] = |(valid_shifted | load);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid[g] <= '0;
      end else begin
        queue_valid[g] <= valid_shifted | load;
      end
    end
  end

  // ------------------------------------------------------------------ write done
  assign wr_done_valid = pop;
  assign wr_done_slot0 = queue_slot[0][0];
  assign wr_done_slot1 = queue_slot[1][0];
  assign wr_done_line0 = queue_line[0][0];
  assign wr_done_line1 = queue_line[1][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_need <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        wq_need[g] <= queue_next_any[g];
      end
    end
  end

  // ------------------------------------------------------------------ macros
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_addr  [2];
  logic [127:0] macro_rdata [2][4];

  for (genvar g = 0; g < 2; g++) begin : g_pins
    assign macro_ce[g]   = read_here[g] || queue_valid[g][0];
    assign macro_we[g]   = !read_here[g] && queue_valid[g][0];
    assign macro_addr[g] = read_here[g] ? rd_addr : {queue_slot[g][0], queue_line[g][0][4:1]};
  end

  plb_sram_256x128 u_sram_g0_l0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (queue_data[0][0][127:0]),
    .rdata (macro_rdata[0][0])
  );

  plb_sram_256x128 u_sram_g0_l1 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (queue_data[0][0][255:128]),
    .rdata (macro_rdata[0][1])
  );

  plb_sram_256x128 u_sram_g0_l2 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (queue_data[0][0][383:256]),
    .rdata (macro_rdata[0][2])
  );

  plb_sram_256x128 u_sram_g0_l3 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (queue_data[0][0][511:384]),
    .rdata (macro_rdata[0][3])
  );

  plb_sram_256x128 u_sram_g1_l0 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (queue_data[1][0][127:0]),
    .rdata (macro_rdata[1][0])
  );

  plb_sram_256x128 u_sram_g1_l1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (queue_data[1][0][255:128]),
    .rdata (macro_rdata[1][1])
  );

  plb_sram_256x128 u_sram_g1_l2 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (queue_data[1][0][383:256]),
    .rdata (macro_rdata[1][2])
  );

  plb_sram_256x128 u_sram_g1_l3 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (queue_data[1][0][511:384]),
    .rdata (macro_rdata[1][3])
  );

  // ------------------------------------------------------------------ lane mux
  logic read_valid_q;
  logic read_group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_group_q <= rd_group;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      for (int k = 0; k < 4; k++) begin
        rd_data[128*k +: 128] <= read_group_q ? macro_rdata[1][k] : macro_rdata[0][k];
      end
    end
  end

endmodule
