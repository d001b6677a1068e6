// ============================================================================
// vct_err_rx.v  Error report receiver and upd bus driver
// ============================================================================

module vct_err_rx (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,

  // Error report stream
  input  wire         err_valid,
  output reg          err_ready,
  input  wire         err_first,
  input  wire [5:0]   err_symbol,
  input  wire [7:0]   err_seq,
  input  wire [63:0]  err_data,

  // upd bus toward stage 3
  output reg          upd_valid,
  output reg  [1:0]   upd_op,
  output reg  [4:0]   upd_word,
  output reg  [31:0]  upd_data,
  input  wire         upd_free,

  // Exchange
  input  wire         readout_pending,
  output reg          commit_valid,
  output reg  [5:0]   commit_symbol,
  output reg  [7:0]   commit_seq,
  output reg          commit_first,
  output reg          commit_set_valid,

  // Register file
  input  wire [383:0] walsh_active,
  input  wire         active_set_valid,
  input  wire         active_set_load,
  output reg          symbol_zero_valid,
  output reg  [7:0]   symbol_zero_seq
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam [1:0] OP_WORD   = 2'd0;
  localparam [1:0] OP_COMMIT = 2'd1;
  localparam [1:0] OP_ABORT  = 2'd2;

  localparam [2:0] SEND_IDLE       = 3'd0;
  localparam [2:0] SEND_ABORT      = 3'd1;
  localparam [2:0] SEND_WORD_LOW   = 3'd2;
  localparam [2:0] SEND_WORD_HIGH  = 3'd3;
  localparam [2:0] SEND_PILOT_LOW  = 3'd4;
  localparam [2:0] SEND_PILOT_HIGH = 3'd5;
  localparam [2:0] SEND_COMMIT     = 3'd6;

  // Blind window after a COMMIT. The command crosses WEST_STAGES channel
  // stages to the west partition, whose command and free registers take
  // PARTITION_CYCLES before upd_free falls, and the AND chain crosses
  // EAST_STAGES stages back. One cycle covers the err_ready register that
  // samples upd_free, and one is spare for a later partition register.
  localparam       WEST_STAGES      = 4;
  localparam       PARTITION_CYCLES = 2;
  localparam       EAST_STAGES      = 4;
  localparam       SPARE_CYCLES     = 1;
  localparam [3:0] BLIND_CYCLES     = WEST_STAGES + PARTITION_CYCLES + EAST_STAGES + 1 + SPARE_CYCLES;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  wire rst_n;

  vct_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  reg  [2:0]  send_state;
  reg  [2:0]  send_state_next;
  reg         in_report;
  reg  [2:0]  beat_index;
  reg  [63:0] hold_data;
  reg  [2:0]  hold_beat;
  reg         hold_last;
  reg         hold_last_next;
  reg  [5:0]  report_symbol;
  reg  [7:0]  report_seq;
  reg  [3:0]  blind_count;
  reg  [3:0]  blind_count_next;
  reg  [63:0] pilot_negative;

  wire        accept       = err_valid & err_ready;
  wire        discard      = ~err_first & ~in_report;
  wire        restart      = err_first & in_report;
  wire [2:0]  beat_number  = err_first ? 3'd0 : beat_index;
  wire        beat_is_last = (beat_number == 3'd7);
  wire        take_beat    = accept & ~discard;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_report  <= 1'b0;
      beat_index <= 3'd0;
      hold_data  <= 64'd0;
      hold_beat  <= 3'd0;
      hold_last  <= 1'b0;
    end else if (take_beat) begin
      in_report  <= ~beat_is_last;
      beat_index <= beat_number + 3'd1;
      hold_data  <= err_data;
      hold_beat  <= beat_number;
      hold_last  <= beat_is_last;
    end
  end

  wire report_start = accept & err_first;
  wire report_clock;

  vct_clock_gate u_report_clock_gate (
    .clk         (core_clk),
    .enable      (report_start),
    .test_enable (scan_en),
    .gated_clk   (report_clock)
  );

  always @(posedge report_clock or negedge rst_n) begin
    if (!rst_n) begin
      report_symbol   <= 6'd0;
      report_seq      <= 8'd0;
      symbol_zero_seq <= 8'd0;
    end else begin
      report_symbol   <= err_symbol;
      report_seq      <= err_seq;
      symbol_zero_seq <= err_seq;
    end
  end

  // Symbol 0 pulse to the register file
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      symbol_zero_valid <= 1'b0;
    else
      symbol_zero_valid <= report_start & (err_symbol == 6'd0);
  end

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------

  always @(*) begin
    case (send_state)
      SEND_ABORT:      send_state_next = SEND_WORD_LOW;
      SEND_WORD_LOW:   send_state_next = SEND_WORD_HIGH;
      SEND_WORD_HIGH:  send_state_next = hold_last ? SEND_PILOT_LOW : SEND_IDLE;
      SEND_PILOT_LOW:  send_state_next = SEND_PILOT_HIGH;
      SEND_PILOT_HIGH: send_state_next = SEND_COMMIT;
      default:         send_state_next = SEND_IDLE;
    endcase
    if (take_beat)
      send_state_next = restart ? SEND_ABORT : SEND_WORD_LOW;
  end

  always @(*) begin
    hold_last_next = hold_last;
    if (take_beat)
      hold_last_next = beat_is_last;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      send_state <= SEND_IDLE;
    else
      send_state <= send_state_next;
  end

  // Pilot signs, refreshed in the cycle after the symbol or the active set loads
  reg  pilot_refresh;
  wire pilot_clock;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      pilot_refresh <= 1'b0;
    else
      pilot_refresh <= report_start | active_set_load;
  end

  vct_clock_gate u_pilot_clock_gate (
    .clk         (core_clk),
    .enable      (pilot_refresh),
    .test_enable (scan_en),
    .gated_clk   (pilot_clock)
  );

  genvar line;
  generate
    for (line = 0; line < 64; line = line + 1) begin : pilot
      always @(posedge pilot_clock or negedge rst_n) begin
        if (!rst_n)
          pilot_negative[line] <= 1'b0;
        else
          pilot_negative[line] <= ^(walsh_active[6*line+5:6*line] & report_symbol);
      end
    end
  endgenerate

  // upd output register
  wire upd_clock;

  vct_clock_gate u_upd_clock_gate (
    .clk         (core_clk),
    .enable      (send_state != SEND_IDLE),
    .test_enable (scan_en),
    .gated_clk   (upd_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      upd_valid <= 1'b0;
    else
      upd_valid <= (send_state != SEND_IDLE);
  end

  always @(posedge upd_clock or negedge rst_n) begin
    if (!rst_n) begin
      upd_op    <= OP_WORD;
      upd_word  <= 5'd0;
      upd_data  <= 32'd0;
    end else begin
      case (send_state)
        SEND_ABORT: begin
          upd_op   <= OP_ABORT;
          upd_word <= 5'd0;
          upd_data <= 32'd0;
        end
        SEND_WORD_LOW: begin
          upd_op   <= OP_WORD;
          upd_word <= {1'b0, hold_beat, 1'b0};
          upd_data <= hold_data[31:0];
        end
        SEND_WORD_HIGH: begin
          upd_op   <= OP_WORD;
          upd_word <= {1'b0, hold_beat, 1'b1};
          upd_data <= hold_data[63:32];
        end
        SEND_PILOT_LOW: begin
          upd_op   <= OP_WORD;
          upd_word <= 5'd16;
          upd_data <= pilot_negative[31:0];
        end
        SEND_PILOT_HIGH: begin
          upd_op   <= OP_WORD;
          upd_word <= 5'd17;
          upd_data <= pilot_negative[63:32];
        end
        // SEND_COMMIT, the only other state that opens the gate
        default: begin
          upd_op   <= OP_COMMIT;
          upd_word <= 5'd0;
          upd_data <= {31'd0, report_symbol == 6'd0};
        end
      endcase
    end
  end

  // Commit event to the exchange
  wire commit_clock;

  vct_clock_gate u_commit_clock_gate (
    .clk         (core_clk),
    .enable      (send_state == SEND_COMMIT),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= (send_state == SEND_COMMIT);
  end

  always @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      commit_symbol    <= 6'd0;
      commit_seq       <= 8'd0;
      commit_first     <= 1'b0;
      commit_set_valid <= 1'b0;
    end else begin
      commit_symbol    <= report_symbol;
      commit_seq       <= report_seq;
      commit_first     <= (report_symbol == 6'd0);
      commit_set_valid <= active_set_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always @(*) begin
    blind_count_next = blind_count;
    if (send_state == SEND_COMMIT)
      blind_count_next = BLIND_CYCLES;
    else if (blind_count != 4'd0)
      blind_count_next = blind_count - 4'd1;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      blind_count <= 4'd0;
    else
      blind_count <= blind_count_next;
  end

  // The next beat may overwrite the hold register while its last word leaves
  wire sequencer_open = (send_state_next == SEND_IDLE) | ((send_state_next == SEND_WORD_HIGH) & ~hold_last_next);
  // A discarded beat also leaves one idle cycle, as every other transfer does
  wire ready_next     = sequencer_open & (blind_count_next == 4'd0) & upd_free & ~readout_pending & ~accept;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      err_ready <= 1'b0;
    else
      err_ready <= ready_next;
  end

endmodule
