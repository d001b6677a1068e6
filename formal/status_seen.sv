// ============================================================================
// status_seen.sv  STATUS bit 14 rule of vct_regs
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

  localparam [7:0] ADDRESS_STATUS = 8'h03;
  localparam       SEEN_BIT       = 14;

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

  // The last six ports are internal nets, made ports by expose in the .sby
  // script. A renamed net therefore stops the proof at elaboration.

  wire        seen;
  wire        clear_status;
  wire        access;
  wire        request_write;
  wire [7:0]  request_address;
  wire [31:0] core_rdata;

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
    .sequence_step_seq         (),
    .sequence_step             (),
    .token_new                 (),
    .hold_limit                (),
    .exchange_timeout_limit    (),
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
    .core_rdata                (core_rdata)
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
  // Values of the previous step
  // --------------------------------------------------------------------------

  reg past_valid = 1'b0;
  reg core_clk_before;
  reg running_before;
  reg seen_before;
  reg timeout_before;
  reg clear_before;
  reg status_read_before;

  always @($global_clock) begin
    past_valid         <= 1'b1;
    core_clk_before    <= core_clk;
    running_before     <= running;
    seen_before        <= seen;
    timeout_before     <= exchange_timeout;
    clear_before       <= clear_status;
    status_read_before <= access & !request_write & (request_address == ADDRESS_STATUS);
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

  // Reachability
  always @* begin
    if (in_run & core_edge) begin
      clear_with_timeout: cover (clear_before & timeout_before);
      clear_of_set_bit:   cover (clear_before & !timeout_before & seen_before);
      status_read_set:    cover (status_read_before & seen_before);
    end
  end

endmodule
