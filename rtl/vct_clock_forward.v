// ============================================================================
// vct_clock_forward.v  Inverting driver of the forwarded ring clock
// ============================================================================

module vct_clock_forward (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_inv_4 u_cell (
        .Y (clk_out),
        .A (clk_in)
    );

endmodule
