// ============================================================================
// vct_part_ctrl.v  Update controller, pass sequencer and read decoder
// ============================================================================

module vct_part_ctrl #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [1:0]           part_id,
    input  wire                 upd_valid,
    input  wire [1:0]           upd_op,
    input  wire [4:0]           upd_word,
    input  wire [31:0]          upd_data,
    input  wire                 rd_valid,
    input  wire [1:0]           rd_part,
    input  wire [9:0]           rd_addr,
    output wire [3:0]           bank_read,
    output wire [7:0]           read_address,
    output wire [3:0]           bank_write,
    output wire [7:0]           write_address,
    output wire [3:0]           compute_bank,
    output wire [2*LANES-1:0]   compute_sign,
    output wire                 compute_first,
    output wire [3:0]           readout_bank,
    output wire                 upd_free,
    output wire                 part_idle
);

    // Banks that share one slot, lanes per bank is always 4
    localparam BANKS_PER_SLOT = LANES / 4;
    localparam SLOT_BITS      = (LANES == 8) ? 1 : 2;
    localparam COUNT_BITS     = 8 + SLOT_BITS;
    localparam SIGN_BITS      = 2 * LANES;

    localparam [1:0] OP_WORD   = 2'd0;
    localparam [1:0] OP_COMMIT = 2'd1;
    localparam [1:0] OP_ABORT  = 2'd2;

    // ------------------------------------------------------------------------
    // Command input registers
    // ------------------------------------------------------------------------

    // part_id is static, but a register keeps the port off the line
    // decode and the SRAM enables. It loads on the same edge as the first
    // command after reset, so no command sees the reset value.
    reg [1:0] own_part;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_part <= 2'd0;
        end else begin
            own_part <= part_id;
        end
    end

    reg        command_valid;
    reg [1:0]  command_op;
    reg [4:0]  command_word;
    reg [31:0] command_data;
    wire       command_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= upd_valid;
        end
    end

    vct_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (upd_valid),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_op   <= 2'd0;
            command_word <= 5'd0;
            command_data <= 32'd0;
        end else begin
            command_op   <= upd_op;
            command_word <= upd_word;
            command_data <= upd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    reg  load_full;
    wire load_open;
    wire word_write;
    wire commit;
    wire abort;
    wire line_match;
    wire [31:0] load_value;
    wire [5:0]  word_enable;

    // A full load buffer holds a committed symbol and takes no command
    assign load_open  = command_valid & ~load_full;
    assign word_write = load_open & (command_op == OP_WORD);
    assign commit     = load_open & (command_op == OP_COMMIT);
    assign abort      = load_open & (command_op == OP_ABORT);
    assign line_match = ~command_word[4] & (command_word[3:2] == own_part);
    assign load_value = abort ? 32'd0 : command_data;

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : line_decode
            assign word_enable[line] = abort | (word_write & line_match & (command_word[1:0] == line));
        end
    endgenerate

    assign word_enable[4] = abort | (word_write & (command_word == 5'd16));
    assign word_enable[5] = abort | (word_write & (command_word == 5'd17));

    // ------------------------------------------------------------------------
    // Load buffer
    // ------------------------------------------------------------------------

    // Words 0-3 are the error lines of banks 0-3, words 4-5 the pilot signs
    wire [191:0] load_bits;
    reg          load_first;

    genvar word;
    generate
        for (word = 0; word < 6; word = word + 1) begin : load_buffer
            reg [31:0] value;
            wire       word_clk;

            vct_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (word_enable[word]),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= load_value;
                end
            end

            assign load_bits[32*word +: 32] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_first <= 1'b0;
        end else if (commit) begin
            load_first <= command_data[0];
        end else if (abort) begin
            load_first <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pass sequencer
    // ------------------------------------------------------------------------

    reg                  running;
    reg [COUNT_BITS-1:0] issue_count;
    wire                 last_issue;
    wire                 drained;
    wire                 start;
    wire                 load_full_next;
    wire                 running_next;
    wire                 count_clk;
    reg  [3:0]           fetch_bank;
    reg  [3:0]           compute_bank_q;

    // The swap lands on the last issue cycle, so passes run back to back.
    // A pass that starts from idle waits for the fetch and compute stages
    // to drain, because one cycle of gap would put a slot's first read on
    // its last write of the previous pass.
    assign last_issue     = running & (&issue_count);
    assign drained        = ~running & ~(|fetch_bank) & ~(|compute_bank_q);
    assign start          = load_full & (last_issue | drained);
    assign load_full_next = load_full ? ~start : commit;
    assign running_next   = start | (running & ~last_issue);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_full <= 1'b0;
            running   <= 1'b0;
        end else begin
            load_full <= load_full_next;
            running   <= running_next;
        end
    end

    vct_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    // Wraps to zero on the last issue, ready for the next pass
    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_count <= {COUNT_BITS{1'b0}};
        end else begin
            issue_count <= issue_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Active buffer
    // ------------------------------------------------------------------------

    reg [127:0] active_error;
    reg [63:0]  active_pilot;
    reg         active_first;
    wire        active_clk;

    vct_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_error <= 128'd0;
            active_pilot <= 64'd0;
            active_first <= 1'b0;
        end else begin
            active_error <= load_bits[127:0];
            active_pilot <= load_bits[191:128];
            active_first <= load_first;
        end
    end

    // ------------------------------------------------------------------------
    // Issue stage: SRAM read slot and sign selection
    // ------------------------------------------------------------------------

    wire [SLOT_BITS-1:0]      issue_slot;
    wire [7:0]                issue_word;
    wire [1:0]                issue_group;
    wire                      issue_pilot;
    wire [3:0]                issue_bank;
    reg  [32*LANES/4-1:0]     issue_lines;
    wire [SIGN_BITS-1:0]      issue_sign;

    assign issue_slot  = issue_count[SLOT_BITS-1:0];
    assign issue_word  = issue_count[COUNT_BITS-1:SLOT_BITS];
    assign issue_group = issue_word[1:0];
    assign issue_pilot = active_pilot[issue_word[7:2]];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : issue_decode
            localparam integer SLOT = bank / BANKS_PER_SLOT;

            assign issue_bank[bank] = running & (issue_slot == SLOT[SLOT_BITS-1:0]);
        end
    endgenerate

    // Error line of each bank position in the slot, AND-OR selected
    integer source;
    always @(*) begin
        issue_lines = {32*LANES/4{1'b0}};
        for (source = 0; source < 4; source = source + 1) begin
            issue_lines[32*(source % BANKS_PER_SLOT) +: 32] = issue_lines[32*(source % BANKS_PER_SLOT) +: 32] | (active_error[32*source +: 32] & {32{issue_bank[source]}});
        end
    end

    genvar position;
    generate
        for (position = 0; position < BANKS_PER_SLOT; position = position + 1) begin : issue_select
            wire [7:0] error_signs;

            assign error_signs = issue_lines[32*position + 8*issue_group +: 8];
            assign issue_sign[8*position +: 8] = error_signs ^ {8{issue_pilot}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fetch, compute and store stages
    // ------------------------------------------------------------------------

    // Each word carries its own signs and first flag, so a swap of the
    // active buffer cannot reach words already issued.
    reg [7:0]           fetch_word;
    reg [SIGN_BITS-1:0] fetch_sign;
    reg                 fetch_first;
    reg [7:0]           compute_word;
    reg [SIGN_BITS-1:0] compute_sign_q;
    reg                 compute_first_q;
    reg [3:0]           store_bank;
    reg [7:0]           store_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_bank      <= 4'd0;
            fetch_word      <= 8'd0;
            fetch_sign      <= {SIGN_BITS{1'b0}};
            fetch_first     <= 1'b0;
            compute_bank_q  <= 4'd0;
            compute_word    <= 8'd0;
            compute_sign_q  <= {SIGN_BITS{1'b0}};
            compute_first_q <= 1'b0;
            store_bank      <= 4'd0;
            store_word      <= 8'd0;
        end else begin
            fetch_bank      <= issue_bank;
            fetch_word      <= issue_word;
            fetch_sign      <= issue_sign;
            fetch_first     <= active_first;
            compute_bank_q  <= fetch_bank;
            compute_word    <= fetch_word;
            compute_sign_q  <= fetch_sign;
            compute_first_q <= fetch_first;
            store_bank      <= compute_bank_q;
            store_word      <= compute_word;
        end
    end

    assign compute_bank  = compute_bank_q;
    assign compute_sign  = compute_sign_q;
    assign compute_first = compute_first_q;
    assign bank_write    = store_bank;
    assign write_address = store_word;

    // ------------------------------------------------------------------------
    // Read commands
    // ------------------------------------------------------------------------

    reg        request_valid;
    reg [1:0]  request_part;
    reg [9:0]  request_address;
    wire       request_clk;
    wire       request_accept;
    wire [3:0] request_bank;
    reg  [3:0] readout_fetch;
    reg  [3:0] readout_select;
    reg        idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= rd_valid;
        end
    end

    vct_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_part    <= 2'd0;
            request_address <= 10'd0;
        end else begin
            request_part    <= rd_part;
            request_address <= rd_addr;
        end
    end

    // Idle excludes every pass access, so a read never meets one
    assign request_accept = request_valid & idle & (request_part == own_part);

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : request_decode
            assign request_bank[bank] = request_accept & (request_address[9:8] == bank);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_fetch  <= 4'd0;
            readout_select <= 4'd0;
        end else begin
            readout_fetch  <= request_bank;
            readout_select <= readout_fetch;
        end
    end

    assign bank_read    = issue_bank | request_bank;
    assign read_address = running ? issue_word : request_address[7:0];
    assign readout_bank = readout_select;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    reg  free;
    wire idle_next;

    assign idle_next = ~load_full_next & ~running_next & ~running & ~(|fetch_bank) & ~(|compute_bank_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= 1'b0;
            idle <= 1'b0;
        end else begin
            free <= ~load_full_next;
            idle <= idle_next;
        end
    end

    assign upd_free  = free;
    assign part_idle = idle;

endmodule
