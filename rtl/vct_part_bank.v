// ============================================================================
// vct_part_bank.v  Accumulator bank around one 256x64 SRAM
// ============================================================================

module vct_part_bank #(
    parameter COMPUTE_HEAD = 0,
    parameter READOUT_HEAD = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        read_slot,
    input  wire [7:0]  read_address,
    input  wire        write_slot,
    input  wire [7:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        compute_select,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] compute_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [63:0] compute_out,
    input  wire        readout_select,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] readout_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [63:0] readout_out
);

    // ------------------------------------------------------------------------
    // SRAM access
    // ------------------------------------------------------------------------

    wire        sram_enable;
    wire [7:0]  sram_address;
    wire [63:0] sram_read_data;

    assign sram_enable  = read_slot | write_slot;
    assign sram_address = write_slot ? write_address : read_address;

    vct_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (write_slot),
        .address    (sram_address),
        .write_data (write_data),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    reg  [63:0] read_data;
    reg         fetch;
    wire        fetch_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch <= 1'b0;
        end else begin
            fetch <= read_slot;
        end
    end

    vct_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (fetch),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    // DOUT settles 5.2 to 5.4 ns after the edge at the slow corner, so
    // it goes straight into this register with no gate in between.
    always @(posedge fetch_clk) begin
        read_data <= sram_read_data;
    end

    // ------------------------------------------------------------------------
    // Operand and readout chains
    // ------------------------------------------------------------------------

    // Each chain ORs this bank's word into the word of the bank before it,
    // so the selection stays beside the SRAMs of one band. A chain's head
    // has no input, which keeps constants off the ports of the netlist.
    wire [63:0] compute_word;
    wire [63:0] readout_word;

    assign compute_word = read_data & {64{compute_select}};
    assign readout_word = read_data & {64{readout_select}};

    generate
        if (COMPUTE_HEAD) begin : compute_head
            assign compute_out = compute_word;
        end else begin : compute_link
            assign compute_out = compute_in | compute_word;
        end

        if (READOUT_HEAD) begin : readout_head
            assign readout_out = readout_word;
        end else begin : readout_link
            assign readout_out = readout_in | readout_word;
        end
    endgenerate

endmodule
