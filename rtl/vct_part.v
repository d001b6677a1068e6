// ============================================================================
// vct_part.v  Correlator partition for four victim lines
// ============================================================================

module vct_part #(
    parameter LANES = 8
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire        scan_out,
    input  wire [1:0]  part_id,
    input  wire        upd_valid,
    input  wire [1:0]  upd_op,
    input  wire [4:0]  upd_word,
    input  wire [31:0] upd_data,
    output wire        upd_free,
    output wire        part_idle,
    input  wire        rd_valid,
    input  wire [1:0]  rd_part,
    input  wire [9:0]  rd_addr,
    output reg         rd_data_valid,
    output reg  [63:0] rd_data
);

    // LANES is 8 (two banks per slot, 512-cycle pass) or 4 (one bank
    // per slot, 1024-cycle pass). Read latency is 4 cycles from rd_valid
    // at the port to rd_data_valid.
    localparam BANKS_PER_SLOT = LANES / 4;

    // Scan chain is stitched by the flow
    assign scan_out = 1'b0;

    // ------------------------------------------------------------------------
    // Reset release
    // ------------------------------------------------------------------------

    wire rst_n;

    vct_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // ------------------------------------------------------------------------
    // Update controller
    // ------------------------------------------------------------------------

    wire [3:0]         bank_read;
    wire [7:0]         read_address;
    wire [3:0]         bank_write;
    wire [7:0]         write_address;
    wire [3:0]         compute_bank;
    wire [2*LANES-1:0] compute_sign;
    wire               compute_first;
    wire [3:0]         readout_bank;

    vct_part_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .part_id       (part_id),
        .upd_valid     (upd_valid),
        .upd_op        (upd_op),
        .upd_word      (upd_word),
        .upd_data      (upd_data),
        .rd_valid      (rd_valid),
        .rd_part       (rd_part),
        .rd_addr       (rd_addr),
        .bank_read     (bank_read),
        .read_address  (read_address),
        .bank_write    (bank_write),
        .write_address (write_address),
        .compute_bank  (compute_bank),
        .compute_sign  (compute_sign),
        .compute_first (compute_first),
        .readout_bank  (readout_bank),
        .upd_free      (upd_free),
        .part_idle     (part_idle)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Banks b and b+2 face one logic band of the floorplan. Operands run
    // along a chain of the banks that share lanes, and the readout along a
    // chain of the two banks of a band, so each band hands on one word. The
    // head of a chain ignores its chain input, where the index wraps.
    wire [255:0]        compute_chain;
    wire [255:0]        readout_chain;
    wire [16*LANES-1:0] lane_value;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            localparam POSITION     = bank % BANKS_PER_SLOT;
            localparam COMPUTE_NEXT = bank + BANKS_PER_SLOT;
            localparam READOUT_NEXT = bank + 2;

            vct_part_bank #(
                .COMPUTE_HEAD (COMPUTE_NEXT >= 4),
                .READOUT_HEAD (READOUT_NEXT >= 4)
            ) u_bank (
                .clk            (core_clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .read_slot      (bank_read[bank]),
                .read_address   (read_address),
                .write_slot     (bank_write[bank]),
                .write_address  (write_address),
                .write_data     (lane_value[64*POSITION +: 64]),
                .compute_select (compute_bank[bank]),
                .compute_in     (compute_chain[64*(COMPUTE_NEXT % 4) +: 64]),
                .compute_out    (compute_chain[64*bank +: 64]),
                .readout_select (readout_bank[bank]),
                .readout_in     (readout_chain[64*(READOUT_NEXT % 4) +: 64]),
                .readout_out    (readout_chain[64*bank +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // One clock gate per group of four lanes, enabled by that group's banks
    wire [BANKS_PER_SLOT-1:0] lane_clk;

    genvar group;
    generate
        for (group = 0; group < BANKS_PER_SLOT; group = group + 1) begin : lane_groups
            localparam [3:0] GROUP_BANKS = (BANKS_PER_SLOT == 2) ? (4'b0101 << group) : 4'b1111;

            vct_clock_gate u_lane_gate (
                .clk         (core_clk),
                .enable      (|(compute_bank & GROUP_BANKS)),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[group])
            );
        end
    endgenerate

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            vct_part_lane u_lane (
                .clk         (lane_clk[lane / 4]),
                .rst_n       (rst_n),
                .old_value   (compute_chain[64*(lane / 4) + 16*(lane % 4) +: 16]),
                .negative_re (compute_sign[2*lane]),
                .negative_im (compute_sign[2*lane+1]),
                .first       (compute_first),
                .new_value   (lane_value[16*lane +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    // Zero unless a bank is selected
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data_valid <= 1'b0;
            rd_data       <= 64'd0;
        end else begin
            rd_data_valid <= |readout_bank;
            rd_data       <= readout_chain[63:0] | readout_chain[127:64];
        end
    end

endmodule
