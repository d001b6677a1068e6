`timescale 1ns/1ps
// ============================================================================
// sg13g2_slgcp_1.v  Clock gate model with test enable
// ============================================================================

// Yosys read_liberty leaves this cell out, since its Liberty function is a
// statetable, so the scan bench supplies its own latch model.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch = 1'b0;

  // Transparent while clock low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
