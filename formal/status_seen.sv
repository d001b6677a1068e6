// ============================================================================
// status_seen.sv  Gated banks and STATUS bit 14 of vct_regs
// ============================================================================

module status_seen (
  input wire         cfg_clk,
  input wire         cfg_rst_n,
  input wire         core_rst_n,
  input wire         ring_rx_rst_n,
  input wire         ring_tx_rst_n,
  input wire         test_mode,
  input wire         scan_en,
  input wire         cfg_req,
  input wire         cfg_write,
  input wire [7:0]   cfg_addr,
  input wire [31:0]  cfg_wdata,
  input wire         symbol_zero_valid,
  input wire [7:0]   symbol_zero_seq,
  input wire         exchange_timeout,
  input wire         token_held,
  input wire         readout_pending,
  input wire         stale_token,
  input wire [7:0]   seq_current,
  input wire [5:0]   seq_last_symbol,
  input wire         seq_servable,
  input wire [7:0]   seq_last_served,
  input wire         merge_seq_mismatch,
  input wire         rx_packet_error_toggle,
  input wire         rx_occupancy_error_toggle,
  input wire         drop_overflow_toggle,
  input wire         collision_toggle,
  input wire         returned_packet_toggle
);

  localparam [7:0]  ADDRESS_ID           = 8'h00;
  localparam [7:0]  ADDRESS_CTRL         = 8'h02;
  localparam [7:0]  ADDRESS_STATUS       = 8'h03;
  localparam [7:0]  ADDRESS_STEP         = 8'h04;
  localparam [7:0]  ADDRESS_HOLD_LIMIT   = 8'h05;
  localparam [7:0]  ADDRESS_XCHG_TIMEOUT = 8'h06;
  localparam        SEEN_BIT             = 14;
  localparam        CLEAR_BIT            = 2;

  localparam [31:0] ID_VALUE             = 32'h5654_0001;
  localparam [15:0] HOLD_LIMIT_RESET     = 16'h0400;
  localparam [15:0] TIMEOUT_LIMIT_RESET  = 16'h1000;

  // --------------------------------------------------------------------------
  // Clock and mode
  // --------------------------------------------------------------------------

  // core_clk changes on every step, cfg_clk and every other input are free
  reg core_clk = 1'b0;

  always @($global_clock)
    core_clk <= !core_clk;

  initial assume (!core_rst_n);

  // Functional mode, since shift loads gated banks on every edge
  always @*
    assume (!scan_en);

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // The ports from exchange_timeout_seen on are internal nets, made ports by
  // expose in the .sby script. A renamed net therefore stops the proof at
  // elaboration.

  wire        seen;
  wire        clear_status;
  wire        access;
  wire        request_write;
  wire [7:0]  request_address;
  wire [31:0] request_wdata;
  wire [31:0] core_rdata;
  wire [31:0] read_value;
  wire [7:0]  step_shadow;
  wire [15:0] hold_limit;
  wire [15:0] timeout_limit;
  wire [7:0]  step_seq;
  wire [4:0]  ring_toggle_late;
  wire        ring_event_mask;
  wire [4:0]  ring_toggle_seen;
  wire [4:0]  ring_sticky;

  vct_regs u_regs (
    .cfg_clk                   (cfg_clk),
    .cfg_rst_n                 (cfg_rst_n),
    .core_clk                  (core_clk),
    .core_rst_n                (core_rst_n),
    .ring_rx_rst_n             (ring_rx_rst_n),
    .ring_tx_rst_n             (ring_tx_rst_n),
    .test_mode                 (test_mode),
    .scan_en                   (scan_en),
    .cfg_req                   (cfg_req),
    .cfg_write                 (cfg_write),
    .cfg_addr                  (cfg_addr),
    .cfg_wdata                 (cfg_wdata),
    .cfg_ack                   (),
    .cfg_rdata                 (),
    .chip_id                   (),
    .master                    (),
    .core_chip_id              (),
    .core_master               (),
    .walsh_active              (),
    .active_set_valid          (),
    .symbol_zero_valid         (symbol_zero_valid),
    .symbol_zero_seq           (symbol_zero_seq),
    .sequence_step_valid       (),
    .sequence_step_seq         (step_seq),
    .sequence_step             (),
    .token_new                 (),
    .hold_limit                (hold_limit),
    .exchange_timeout_limit    (timeout_limit),
    .exchange_timeout          (exchange_timeout),
    .token_held                (token_held),
    .readout_pending           (readout_pending),
    .stale_token               (stale_token),
    .seq_current               (seq_current),
    .seq_last_symbol           (seq_last_symbol),
    .seq_servable              (seq_servable),
    .seq_last_served           (seq_last_served),
    .ring_tx_in_reset          (),
    .merge_seq_mismatch        (merge_seq_mismatch),
    .rx_packet_error_toggle    (rx_packet_error_toggle),
    .rx_occupancy_error_toggle (rx_occupancy_error_toggle),
    .drop_overflow_toggle      (drop_overflow_toggle),
    .collision_toggle          (collision_toggle),
    .returned_packet_toggle    (returned_packet_toggle),
    .exchange_timeout_seen     (seen),
    .clear_status              (clear_status),
    .access                    (access),
    .request_write             (request_write),
    .request_address           (request_address),
    .request_wdata             (request_wdata),
    .core_rdata                (core_rdata),
    .read_value                (read_value),
    .step_shadow               (step_shadow),
    .ring_toggle_late          (ring_toggle_late),
    .ring_event_mask           (ring_event_mask),
    .ring_toggle_seen          (ring_toggle_seen),
    .ring_sticky               (ring_sticky)
  );

  // --------------------------------------------------------------------------
  // Core domain out of reset
  // --------------------------------------------------------------------------

  // Two core_clk edges after the release of core_rst_n, or at once in test_mode
  reg [1:0] release_count;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      release_count <= 2'd0;
    else if (release_count != 2'd2)
      release_count <= release_count + 2'd1;
  end

  wire running = core_rst_n & (test_mode | (release_count == 2'd2));

  // --------------------------------------------------------------------------
  // Ungated next values
  // --------------------------------------------------------------------------

  wire write_access  = access & request_write;
  wire read_access   = access & !request_write;
  wire clear_write   = write_access & (request_address == ADDRESS_CTRL) & request_wdata[CLEAR_BIT];
  wire step_write    = write_access & (request_address == ADDRESS_STEP);
  wire hold_write    = write_access & (request_address == ADDRESS_HOLD_LIMIT);
  wire timeout_write = write_access & (request_address == ADDRESS_XCHG_TIMEOUT);

  wire [4:0] ring_event = ring_toggle_late ^ ring_toggle_seen;

  // Read data of the registers seen here, else the RTL's own read mux
  reg [31:0] read_expected;

  always @* begin
    case (request_address)
      ADDRESS_ID:           read_expected = ID_VALUE;
      ADDRESS_STATUS:       read_expected = {17'd0, seen, read_value[13:12], ring_sticky, read_value[6:0]};
      ADDRESS_STEP:         read_expected = {24'd0, step_shadow};
      ADDRESS_HOLD_LIMIT:   read_expected = {16'd0, hold_limit};
      ADDRESS_XCHG_TIMEOUT: read_expected = {16'd0, timeout_limit};
      default:              read_expected = read_value;
    endcase
  end

  wire [7:0]  step_shadow_next   = step_write ? request_wdata[7:0] : step_shadow;
  wire [15:0] hold_limit_next    = hold_write ? request_wdata[15:0] : hold_limit;
  wire [15:0] timeout_limit_next = timeout_write ? request_wdata[15:0] : timeout_limit;
  wire [7:0]  step_seq_next      = symbol_zero_valid ? symbol_zero_seq : step_seq;
  wire [4:0]  ring_seen_next     = ring_toggle_late;
  wire [4:0]  ring_sticky_next   = (ring_event & {5{!ring_event_mask}}) | (ring_sticky & {5{!clear_write}});
  wire [31:0] read_data_next     = read_access ? read_expected : core_rdata;

  wire banks_at_reset = (step_shadow == 8'd0) & (hold_limit == HOLD_LIMIT_RESET) & (timeout_limit == TIMEOUT_LIMIT_RESET) &
                        (step_seq == 8'd0) & (ring_toggle_seen == 5'd0) & (ring_sticky == 5'd0) & (core_rdata == 32'd0);

  // --------------------------------------------------------------------------
  // Values of the previous step
  // --------------------------------------------------------------------------

  reg past_valid = 1'b0;
  reg core_clk_before;
  reg running_before;
  reg seen_before;
  reg timeout_before;
  reg clear_before;
  reg status_read_before;

  reg [7:0]  step_shadow_before;
  reg [15:0] hold_limit_before;
  reg [15:0] timeout_limit_before;
  reg [7:0]  step_seq_before;
  reg [4:0]  ring_seen_before;
  reg [4:0]  ring_sticky_before;
  reg [31:0] read_data_before;

  reg [7:0]  step_shadow_expected;
  reg [15:0] hold_limit_expected;
  reg [15:0] timeout_limit_expected;
  reg [7:0]  step_seq_expected;
  reg [4:0]  ring_seen_expected;
  reg [4:0]  ring_sticky_expected;
  reg [31:0] read_data_expected;

  always @($global_clock) begin
    past_valid         <= 1'b1;
    core_clk_before    <= core_clk;
    running_before     <= running;
    seen_before        <= seen;
    timeout_before     <= exchange_timeout;
    clear_before       <= clear_status;
    status_read_before <= access & !request_write & (request_address == ADDRESS_STATUS);
  end

  always @($global_clock) begin
    step_shadow_before     <= step_shadow;
    hold_limit_before      <= hold_limit;
    timeout_limit_before   <= timeout_limit;
    step_seq_before        <= step_seq;
    ring_seen_before       <= ring_toggle_seen;
    ring_sticky_before     <= ring_sticky;
    read_data_before       <= core_rdata;

    step_shadow_expected   <= step_shadow_next;
    hold_limit_expected    <= hold_limit_next;
    timeout_limit_expected <= timeout_limit_next;
    step_seq_expected      <= step_seq_next;
    ring_seen_expected     <= ring_seen_next;
    ring_sticky_expected   <= ring_sticky_next;
    read_data_expected     <= read_data_next;
  end

  wire core_edge = past_valid & !core_clk_before & core_clk;
  wire in_run    = past_valid & running_before & running;

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // A timeout in the cycle of a clear leaves the bit set
  always @* begin
    if (!running)
      reset_clear: assert (!seen);

    if (past_valid & running & !running_before)
      release_clear: assert (!seen);

    if (in_run & core_edge)
      next_state: assert (seen == (timeout_before | (seen_before & !clear_before)));

    if (in_run & !core_edge)
      hold_between_edges: assert (seen == seen_before);

    if (in_run & core_edge & status_read_before)
      status_read: assert (core_rdata[SEEN_BIT] == seen_before);
  end

  // Gated banks load only at a rising core_clk edge, and there as the
  // ungated register would. A gate clocked on the wrong edge fails the
  // between_edges check of its bank.
  always @* begin
    if (!running)
      banks_reset: assert (banks_at_reset);

    if (past_valid & running & !running_before)
      banks_release: assert (banks_at_reset);

    if (in_run & core_edge) begin
      step_shadow_at_edge:   assert (step_shadow == step_shadow_expected);
      hold_limit_at_edge:    assert (hold_limit == hold_limit_expected);
      timeout_limit_at_edge: assert (timeout_limit == timeout_limit_expected);
      step_seq_at_edge:      assert (step_seq == step_seq_expected);
      ring_seen_at_edge:     assert (ring_toggle_seen == ring_seen_expected);
      ring_sticky_at_edge:   assert (ring_sticky == ring_sticky_expected);
      read_data_at_edge:     assert (core_rdata == read_data_expected);
    end

    if (in_run & !core_edge) begin
      step_shadow_between_edges:   assert (step_shadow == step_shadow_before);
      hold_limit_between_edges:    assert (hold_limit == hold_limit_before);
      timeout_limit_between_edges: assert (timeout_limit == timeout_limit_before);
      step_seq_between_edges:      assert (step_seq == step_seq_before);
      ring_seen_between_edges:     assert (ring_toggle_seen == ring_seen_before);
      ring_sticky_between_edges:   assert (ring_sticky == ring_sticky_before);
      read_data_between_edges:     assert (core_rdata == read_data_before);
    end
  end

  // Reachability
  always @* begin
    if (in_run & core_edge) begin
      clear_with_timeout: cover (clear_before & timeout_before);
      clear_of_set_bit:   cover (clear_before & !timeout_before & seen_before);
      status_read_set:    cover (status_read_before & seen_before);

      step_shadow_load:   cover (step_shadow != step_shadow_before);
      hold_limit_load:    cover (hold_limit != hold_limit_before);
      timeout_limit_load: cover (timeout_limit != timeout_limit_before);
      step_seq_load:      cover (step_seq != step_seq_before);
      ring_seen_load:     cover (ring_toggle_seen != ring_seen_before);
      ring_sticky_clear:  cover ((ring_sticky_before != 5'd0) & (ring_sticky == 5'd0));
      read_data_load:     cover (core_rdata != read_data_before);
    end
  end

endmodule
