// ============================================================================
// unreset_probe.sv
// Counter compared with its copy, optionally never reset
// ============================================================================

// UNRESET drops the counter's reset. SHOW_COUNT puts the counter on a port,
// so that its start value can be seen there. As in the block, the count and
// the copy move only out of reset, and a copy taken before a reset is never
// compared after it.
module unreset_probe (
  input  logic       clk,
  input  logic       rst,
  input  logic       open,
  input  logic       take,
  output logic       same
`ifdef SHOW_COUNT
  ,
  output logic [3:0] count_out
`endif
);

  logic [3:0] count;
  logic [3:0] copy;
  logic       copy_valid;

  always_ff @(posedge clk) begin
`ifdef UNRESET
    count <= count + 4'(open && !rst);
`else
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 4'(open);
    end
`endif
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else if (take) begin
      copy_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !rst) begin
      copy <= count;
    end
  end

  assign same = copy_valid && (copy == count);

`ifdef SHOW_COUNT
  assign count_out = count;
`endif

endmodule
