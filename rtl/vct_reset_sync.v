// ============================================================================
// vct_reset_sync.v  Reset synchronizer with test-mode bypass
// ============================================================================

module vct_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // Asynchronous assert, release after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan drives every reset pin from the port
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
