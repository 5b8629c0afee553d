// ============================================================================
// clock_gate_lemma.sv
// Gated-clock flop against a flop with enable
// ============================================================================

// The miter replaces each flop behind a clock gate with a flop on clk_core
// that loads when ENA or SE is high. Here both run on a clock that toggles
// every solver step, with the gate cell's latch in place.
module clock_gate_lemma (
  input  logic       enable,
  input  logic       test_enable,
  input  logic [3:0] data
);

  (* gclk *) logic formal_clock;
  logic            clk;
  logic            gated_clk;
  logic            first_step = 1'b1;
  logic [3:0]      gated_flop;
  logic [3:0]      enabled_flop;

  always_ff @(posedge formal_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  ICGx1_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_flop <= data;
  end

`ifdef ENABLE_WITHOUT_TEST
  // Deliberately wrong: the test enable left out.
  always_ff @(posedge clk) begin
    if (enable) begin
      enabled_flop <= data;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      enabled_flop <= data;
    end
  end
`endif

  always_comb begin
    if (first_step) begin
      power_up_same: assume (gated_flop == enabled_flop);
    end
    flops_same: assert (gated_flop == enabled_flop);
  end

endmodule
