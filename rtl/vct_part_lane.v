// ============================================================================
// vct_part_lane.v  Saturating complex sign accumulator lane
// ============================================================================

module vct_part_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] old_value,
    input  wire        negative_re,
    input  wire        negative_im,
    input  wire        first,
    output reg  [15:0] new_value
);

    // ------------------------------------------------------------------------
    // One component step
    // ------------------------------------------------------------------------

    // A pass never writes -128. A stale -128 stepped down becomes -127,
    // so every result stays inside the limits.
    function [7:0] step_component;
        input [7:0] old;
        input       negative;
        input       overwrite;
        reg   [7:0] unit;
        reg         at_limit;
        begin
            unit = negative ? 8'hff : 8'h01;
            at_limit = negative ? (old[7] & (old[6:1] == 6'd0)) : (old == 8'h7f);
            if (overwrite) begin
                step_component = unit;
            end else if (at_limit) begin
                step_component = negative ? 8'h81 : 8'h7f;
            end else begin
                step_component = old + unit;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------------

    wire [7:0] next_re;
    wire [7:0] next_im;

    assign next_re = step_component(old_value[7:0], negative_re, first);
    assign next_im = step_component(old_value[15:8], negative_im, first);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_value <= 16'd0;
        end else begin
            new_value <= {next_im, next_re};
        end
    end

endmodule
