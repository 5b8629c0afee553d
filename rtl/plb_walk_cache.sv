// ============================================================================
// plb_walk_cache.sv
// Direct-mapped cache of upper-level table entries
// ============================================================================

module plb_walk_cache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [2:0]  lookup_level,
  input  logic [26:0] lookup_prefix,
  input  logic [39:0] lookup_root,
  input  logic [4:0]  lookup_ctx,

  output logic        result_valid,
  output logic        result_hit,
  output logic [4:0]  result_ctx,
  output logic [2:0]  result_level,
  output logic [63:0] result_entry,

  input  logic        fill_valid,
  input  logic [2:0]  fill_level,
  input  logic [26:0] fill_prefix,
  input  logic [39:0] fill_root,
  input  logic [63:0] fill_entry,

  input  logic        inval_req,
  output logic        sweep_active,
  output logic        sweep_start,
  output logic        sweep_done
);

  // ------------------------------------------------------------------ key hash
  // The index folds the root and the upper prefix onto prefix[6:0], so the
  // tag keeps only prefix[26:7] and prefix[6:0] is implied by the index.
  function automatic logic [6:0] hash_index(input logic [2:0]  level,
                                            input logic [26:0] prefix,
                                            input logic [39:0] root);
    logic [6:0] level_salt;
    case (level)
      3'd3:    level_salt = 7'h2a;
      3'd4:    level_salt = 7'h55;
      default: level_salt = 7'h00;
    endcase
    hash_index = prefix[6:0] ^ prefix[13:7] ^ prefix[20:14] ^ {1'b0, prefix[26:21]}
               ^ root[6:0] ^ root[13:7] ^ root[20:14] ^ root[27:21] ^ root[34:28]
               ^ {2'b00, root[39:35]} ^ level_salt;
  endfunction

  function automatic logic [63:0] make_tag(input logic [2:0]  level,
                                           input logic [26:0] prefix,
                                           input logic [39:0] root);
    make_tag = {1'b0, 1'b1, level[1:0], root, prefix[26:7]};
  endfunction

  // ------------------------------------------------------------------ sweep
  // The reset sweep also pulses sweep_start, in the first cycle after reset.
  logic       sweep_write;
  logic [6:0] sweep_index;
  logic       reset_last;

  always_ff @(posedge clk) begin
    reset_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
      sweep_start  <= 1'b0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_start <= (inval_req & ~sweep_active) | reset_last;
      sweep_done  <= sweep_write & (sweep_index == 7'd127);
      if (inval_req & ~sweep_active) begin
        sweep_active <= 1'b1;
        sweep_index  <= '0;
      end else if (sweep_write) begin
        sweep_index <= sweep_index + 7'd1;
        if (sweep_index == 7'd127) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------ request stage
  // A fill takes the macro pair ahead of a lookup, so lookups are refused in
  // any cycle that offers a fill.
  logic        read_valid;
  logic [6:0]  read_index;
  logic [63:0] read_tag;
  logic [4:0]  read_ctx;
  logic [2:0]  read_level;

  logic        write_valid;
  logic [6:0]  write_index;
  logic [63:0] write_tag;
  logic [63:0] write_entry;

  logic        lookup_take;
  logic        fill_take;

  assign lookup_ready = ~sweep_active & ~fill_valid;
  assign lookup_take  = lookup_valid & lookup_ready;
  assign fill_take    = fill_valid & ~sweep_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= lookup_take;
      write_valid <= fill_take;
    end
  end

  logic read_clk;
  logic write_clk;

  plb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  plb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= hash_index(lookup_level, lookup_prefix, lookup_root);
    read_tag   <= make_tag(lookup_level, lookup_prefix, lookup_root);
    read_ctx   <= lookup_ctx;
    read_level <= lookup_level;
  end

  always_ff @(posedge write_clk) begin
    write_index <= hash_index(fill_level, fill_prefix, fill_root);
    write_tag   <= make_tag(fill_level, fill_prefix, fill_root);
    write_entry <= fill_entry;
  end

  // ------------------------------------------------------------------ macro port
  // Priority: lookup read, then fill write, then sweep write.
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_rdata;
  logic [63:0] entry_rdata;

  assign sweep_write = sweep_active & ~read_valid & ~write_valid;
  assign macro_ce    = read_valid | write_valid | sweep_write;
  assign macro_we    = ~read_valid & (write_valid | sweep_write);
  assign macro_addr  = read_valid  ? read_index :
                       write_valid ? write_index :
                                     sweep_index;
  assign tag_wdata   = write_valid ? write_tag : 64'd0;

  plb_sram_128x64 u_sram_tag (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  plb_sram_128x64 u_sram_entry (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_entry),
    .rdata (entry_rdata)
  );

  // ------------------------------------------------------------------ compare stage
  logic        compare_valid;
  logic [63:0] compare_tag;
  logic [4:0]  compare_ctx;
  logic [2:0]  compare_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  logic compare_clk;

  plb_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_tag   <= read_tag;
    compare_ctx   <= read_ctx;
    compare_level <= read_level;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      result_hit   <= compare_valid & (tag_rdata == compare_tag);
    end
  end

  logic result_clk;

  plb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_ctx   <= compare_ctx;
    result_level <= compare_level;
    result_entry <= entry_rdata;
  end

endmodule
