// ============================================================================
// vct_regs.v  Register port, register file and shadow Walsh set
// ============================================================================

module vct_regs (
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_rx_rst_n,
  input  wire         ring_tx_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,

  // Register port
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output reg          cfg_ack,
  output reg  [31:0]  cfg_rdata,

  // Static values, cfg domain and core copy
  output reg  [1:0]   chip_id,
  output reg          master,
  output wire [1:0]   core_chip_id,
  output wire         core_master,

  // Walsh set toward the error receiver
  output wire [383:0] walsh_active,
  output reg          active_set_valid,
  output wire         active_set_load,
  input  wire         symbol_zero_valid,
  input  wire [7:0]   symbol_zero_seq,

  // Step of each sequence toward the merge
  output reg          sequence_step_valid,
  output reg  [7:0]   sequence_step_seq,
  output wire [7:0]   sequence_step,

  // Exchange
  output reg          token_new,
  output reg  [15:0]  hold_limit,
  output reg  [15:0]  exchange_timeout_limit,
  input  wire         exchange_timeout,
  input  wire         token_held,
  input  wire         readout_pending,
  input  wire         stale_token,
  input  wire [7:0]   seq_current,
  input  wire [5:0]   seq_last_symbol,
  input  wire         seq_servable,
  input  wire [7:0]   seq_last_served,
  output wire         ring_tx_in_reset,

  // Merge
  input  wire         merge_seq_mismatch,

  // Ring events, one toggle per event in their own clock
  input  wire         rx_packet_error_toggle,
  input  wire         rx_occupancy_error_toggle,
  input  wire         drop_overflow_toggle,
  input  wire         collision_toggle,
  input  wire         returned_packet_toggle
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam [7:0]  ADDRESS_ID           = 8'h00;
  localparam [7:0]  ADDRESS_RING_CTRL    = 8'h01;
  localparam [7:0]  ADDRESS_CTRL         = 8'h02;
  localparam [7:0]  ADDRESS_STATUS       = 8'h03;
  localparam [7:0]  ADDRESS_STEP         = 8'h04;
  localparam [7:0]  ADDRESS_HOLD_LIMIT   = 8'h05;
  localparam [7:0]  ADDRESS_XCHG_TIMEOUT = 8'h06;
  localparam [7:0]  ADDRESS_STEP_ACTIVE  = 8'h07;
  localparam [7:0]  ADDRESS_SEQ_STATE    = 8'h08;
  localparam [3:0]  PAGE_WALSH           = 4'h1;
  localparam [3:0]  PAGE_WALSH_ACTIVE    = 4'h2;

  localparam [31:0] ID_VALUE             = 32'h5654_0001;
  localparam [15:0] HOLD_LIMIT_RESET     = 16'd1024;
  localparam [15:0] TIMEOUT_LIMIT_RESET  = 16'd4096;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire cfg_reset_n;
  wire core_reset_n;
  wire host_reset_n;
  wire handshake_reset_n;
  wire event_reset_n;
  wire host_rst_n_in;
  wire handshake_rst_n_in;
  wire event_rst_n_in;

  // The synchronizers of the other domains' reset pins never see a pulse
  // shorter than a clock, so in test_mode those pins also clear directly
  assign host_rst_n_in      = cfg_rst_n & (core_rst_n | ~test_mode);
  assign handshake_rst_n_in = cfg_rst_n & core_rst_n;
  assign event_rst_n_in     = core_rst_n & ((ring_tx_rst_n & ring_rx_rst_n) | ~test_mode);

  // cfg_ack and cfg_rdata only, which nothing inside samples
  vct_reset_sync u_handshake_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (handshake_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (handshake_reset_n)
  );

  vct_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  vct_reset_sync u_host_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (host_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (host_reset_n)
  );

  vct_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  vct_reset_sync u_event_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (event_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (event_reset_n)
  );

  // ==========================================================================
  // cfg domain
  // ==========================================================================

  reg         cross_request;
  reg         request_acknowledged;
  reg         request_write;
  reg  [7:0]  request_address;
  // Bits 31:30 and 23:22 are spare in every register
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         id_write_refused;
  reg         cross_acknowledge;
  reg  [31:0] core_rdata;
  wire        acknowledge_synced;
  wire        request_locked;
  wire        core_running_cfg;
  wire [1:0]  ring_running_cfg;

  vct_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_reset_n),
    .data_in  (cross_acknowledge),
    .data_out (acknowledge_synced)
  );

  vct_sync #(.WIDTH(1)) u_core_running_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_reset_n),
    .data_in  (core_rst_n),
    .data_out (core_running_cfg)
  );

  vct_sync #(.WIDTH(2)) u_ring_reset_cfg_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_reset_n),
    .data_in  ({ring_tx_rst_n, ring_rx_rst_n}),
    .data_out (ring_running_cfg)
  );

  // View of cross_request for the request word, which has no reset either
  vct_sync #(.WIDTH(1)) u_request_lock_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (cross_request),
    .data_out (request_locked)
  );

  wire crossing_idle    = ~cross_request & ~request_acknowledged & ~acknowledge_synced & ~request_locked;
  wire request_start    = cfg_req & crossing_idle;
  wire request_done     = cross_request & acknowledge_synced;
  wire rings_in_reset   = (ring_running_cfg == 2'b00);
  wire ring_ctrl_access = (request_address == ADDRESS_RING_CTRL);
  wire ring_ctrl_write  = request_done & request_write & ring_ctrl_access;
  wire clear_refused    = request_done & request_write & (request_address == ADDRESS_CTRL) & request_wdata[2];

  // Request word, without a reset. It follows the pins up to the second edge
  // after cross_request rises and holds until cross_request has been low for
  // two edges, also when a reset clears it, so the core never samples it
  // while it changes.
  always @(posedge cfg_clk) begin
    if (cfg_req & ~request_locked) begin
      request_write   <= cfg_write;
      request_address <= cfg_addr;
      request_wdata   <= cfg_wdata;
    end
  end

  // Four-phase handshake, host side, cleared by a core reset at a cfg_clk edge
  always @(posedge cfg_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      cross_request        <= 1'b0;
      request_acknowledged <= 1'b0;
    end else if (!core_running_cfg) begin
      cross_request        <= 1'b0;
      request_acknowledged <= 1'b0;
    end else begin
      if (request_start)
        cross_request <= 1'b1;
      else if (request_done)
        cross_request <= 1'b0;

      if (request_done)
        request_acknowledged <= 1'b1;
      else if (!cfg_req)
        request_acknowledged <= 1'b0;
    end
  end

  // Port outputs, cleared at the assertion of either reset
  always @(posedge cfg_clk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (request_done) begin
      cfg_ack <= 1'b1;
      if (request_write)
        cfg_rdata <= 32'd0;
      else if (ring_ctrl_access)
        cfg_rdata <= {29'd0, master, chip_id};
      else
        cfg_rdata <= core_rdata;
    end else if (cfg_ack & ~cfg_req) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

  // RING_CTRL, reset by cfg_rst_n alone
  always @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      chip_id          <= 2'd0;
      master           <= 1'b0;
      id_write_refused <= 1'b0;
    end else begin
      if (ring_ctrl_write & rings_in_reset) begin
        chip_id <= request_wdata[1:0];
        master  <= request_wdata[2];
      end

      if (ring_ctrl_write & ~rings_in_reset)
        id_write_refused <= 1'b1;
      else if (clear_refused)
        id_write_refused <= 1'b0;
    end
  end

  // ==========================================================================
  // core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Crossings into core
  // --------------------------------------------------------------------------

  wire       request_synced;
  wire [2:0] static_synced;
  wire       refused_synced;
  wire [1:0] ring_running_core;
  wire [4:0] ring_toggle_synced;

  vct_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (cross_request),
    .data_out (request_synced)
  );

  // Changes only while both ring domains are in reset
  vct_sync #(.WIDTH(3)) u_static_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  ({master, chip_id}),
    .data_out (static_synced)
  );

  vct_sync #(.WIDTH(1)) u_refused_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (id_write_refused),
    .data_out (refused_synced)
  );

  vct_sync #(.WIDTH(2)) u_ring_reset_core_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  ({ring_tx_rst_n, ring_rx_rst_n}),
    .data_out (ring_running_core)
  );

  vct_sync #(.WIDTH(5)) u_ring_event_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  ({returned_packet_toggle, collision_toggle, drop_overflow_toggle, rx_occupancy_error_toggle, rx_packet_error_toggle}),
    .data_out (ring_toggle_synced)
  );

  assign core_chip_id = static_synced[1:0];
  assign core_master  = static_synced[2];

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  wire        access       = request_synced & ~cross_acknowledge;
  wire        write_access = access & request_write;
  wire        ctrl_write   = write_access & (request_address == ADDRESS_CTRL);
  wire        commit_write = ctrl_write & request_wdata[0];
  wire        clear_status = ctrl_write & request_wdata[2];

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      cross_acknowledge <= 1'b0;
    else if (access)
      cross_acknowledge <= 1'b1;
    else if (!request_synced)
      cross_acknowledge <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  reg  [7:0] step_shadow;
  reg  [7:0] step_active;
  reg        commit_pending;

  wire       set_switch = symbol_zero_valid & commit_pending;

  wire       step_write    = write_access & (request_address == ADDRESS_STEP);
  wire       hold_write    = write_access & (request_address == ADDRESS_HOLD_LIMIT);
  wire       timeout_write = write_access & (request_address == ADDRESS_XCHG_TIMEOUT);
  wire       step_clock;
  wire       hold_clock;
  wire       timeout_clock;

  vct_clock_gate u_step_clock_gate (
    .clk         (core_clk),
    .enable      (step_write),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  vct_clock_gate u_hold_clock_gate (
    .clk         (core_clk),
    .enable      (hold_write),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  vct_clock_gate u_timeout_clock_gate (
    .clk         (core_clk),
    .enable      (timeout_write),
    .test_enable (scan_en),
    .gated_clk   (timeout_clock)
  );

  always @(posedge step_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      step_shadow <= 8'd0;
    else
      step_shadow <= request_wdata[7:0];
  end

  always @(posedge hold_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      hold_limit <= HOLD_LIMIT_RESET;
    else
      hold_limit <= request_wdata[15:0];
  end

  always @(posedge timeout_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      exchange_timeout_limit <= TIMEOUT_LIMIT_RESET;
    else
      exchange_timeout_limit <= request_wdata[15:0];
  end

  // A commit written in the cycle of a switch stays pending for the next symbol 0
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      commit_pending   <= 1'b0;
      active_set_valid <= 1'b0;
      token_new        <= 1'b0;
    end else begin
      if (commit_write)
        commit_pending <= 1'b1;
      else if (set_switch)
        commit_pending <= 1'b0;

      if (set_switch)
        active_set_valid <= 1'b1;

      token_new <= ctrl_write & request_wdata[1];
    end
  end

  // Step report, one cycle after the switch
  wire step_seq_clock;

  vct_clock_gate u_step_seq_clock_gate (
    .clk         (core_clk),
    .enable      (symbol_zero_valid),
    .test_enable (scan_en),
    .gated_clk   (step_seq_clock)
  );

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      sequence_step_valid <= 1'b0;
    else
      sequence_step_valid <= symbol_zero_valid;
  end

  always @(posedge step_seq_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      sequence_step_seq <= 8'd0;
    else
      sequence_step_seq <= symbol_zero_seq;
  end

  assign sequence_step = step_active;

  // --------------------------------------------------------------------------
  // Walsh banks
  // --------------------------------------------------------------------------

  wire [383:0] walsh_shadow;
  reg  [383:0] walsh_active_bank;
  wire [15:0]  walsh_word_clock;
  wire         active_clock;

  genvar word;
  generate
    for (word = 0; word < 16; word = word + 1) begin : shadow
      wire word_write = write_access & (request_address[7:4] == PAGE_WALSH) & (request_address[3:0] == word);

      vct_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (word_write),
        .test_enable (scan_en),
        .gated_clk   (walsh_word_clock[word])
      );

      reg [23:0] indices;

      // Gated clock, so the flops load the write data without a hold mux
      always @(posedge walsh_word_clock[word] or negedge core_reset_n) begin
        if (!core_reset_n)
          indices <= 24'd0;
        else
          indices <= {request_wdata[29:24], request_wdata[21:16], request_wdata[13:8], request_wdata[5:0]};
      end

      assign walsh_shadow[24*word+23:24*word] = indices;
    end
  endgenerate

  vct_clock_gate u_active_clock_gate (
    .clk         (core_clk),
    .enable      (set_switch),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always @(posedge active_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walsh_active_bank <= 384'd0;
      step_active       <= 8'd0;
    end else begin
      walsh_active_bank <= walsh_shadow;
      step_active       <= step_shadow;
    end
  end

  assign walsh_active    = walsh_active_bank;
  assign active_set_load = set_switch;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  reg  [4:0] ring_toggle_late;
  reg  [4:0] ring_toggle_seen;
  reg  [4:0] ring_sticky;
  reg  [2:0] event_settle;
  reg        stale_token_sticky;
  reg        merge_mismatch_sticky;
  reg        exchange_timeout_seen;

  wire ring_in_reset = ~(&ring_running_core);

  // A ring reset clears its toggles and a core reset clears only the copy
  // here, so neither is an event. While a ring reset is seen, and for the
  // first five cycles after a core reset, the copy follows the toggles
  // without raising a flag. The third stage makes the toggles arrive no
  // earlier than the ring reset that cleared them. In test_mode a ring
  // reset pulse may pass between two edges unseen by the synchronizer, so
  // it restarts the count directly. Five cycles cover the three stages and
  // a first sample that settles to the old toggle.
  wire       ring_event_mask = ring_in_reset | (event_settle != 3'd0);
  wire [4:0] ring_event      = ring_toggle_late ^ ring_toggle_seen;
  wire       ring_event_clock;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      ring_toggle_late <= 5'd0;
    else
      ring_toggle_late <= ring_toggle_synced;
  end

  always @(posedge core_clk or negedge event_reset_n) begin
    if (!event_reset_n)
      event_settle <= 3'd5;
    else if (event_settle != 3'd0)
      event_settle <= event_settle - 3'd1;
  end

  // A clear reloads ring_toggle_seen with its own value, so both banks share one gate
  vct_clock_gate u_ring_event_clock_gate (
    .clk         (core_clk),
    .enable      ((|ring_event) | clear_status),
    .test_enable (scan_en),
    .gated_clk   (ring_event_clock)
  );

  // A new event wins over a clear in the same cycle
  always @(posedge ring_event_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ring_toggle_seen <= 5'd0;
      ring_sticky      <= 5'd0;
    end else begin
      ring_toggle_seen <= ring_toggle_late;
      ring_sticky      <= (ring_event & {5{~ring_event_mask}}) | (ring_sticky & {5{~clear_status}});
    end
  end

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stale_token_sticky    <= 1'b0;
      merge_mismatch_sticky <= 1'b0;
      exchange_timeout_seen <= 1'b0;
    end else begin
      stale_token_sticky    <= stale_token | (stale_token_sticky & ~clear_status);
      merge_mismatch_sticky <= merge_seq_mismatch | (merge_mismatch_sticky & ~clear_status);
      exchange_timeout_seen <= exchange_timeout | (exchange_timeout_seen & ~clear_status);
    end
  end

  assign ring_tx_in_reset = ~ring_running_core[1];

  wire [31:0] status_value = {17'd0, exchange_timeout_seen, merge_mismatch_sticky, stale_token_sticky, ring_sticky, refused_synced, ring_in_reset, readout_pending, token_held, exchange_timeout, active_set_valid, commit_pending};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  wire [23:0] shadow_word = walsh_shadow[24*request_address[3:0] +: 24];
  wire [23:0] active_word = walsh_active_bank[24*request_address[3:0] +: 24];

  reg  [31:0] read_value;

  always @(*) begin
    case (request_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_STATUS:       read_value = status_value;
      ADDRESS_STEP:         read_value = {24'd0, step_shadow};
      ADDRESS_HOLD_LIMIT:   read_value = {16'd0, hold_limit};
      ADDRESS_XCHG_TIMEOUT: read_value = {16'd0, exchange_timeout_limit};
      ADDRESS_STEP_ACTIVE:  read_value = {24'd0, step_active};
      ADDRESS_SEQ_STATE:    read_value = {seq_last_served, 7'd0, seq_servable, 2'd0, seq_last_symbol, seq_current};
      default:              read_value = 32'd0;
    endcase
    if (request_address[7:4] == PAGE_WALSH)
      read_value = {2'd0, shadow_word[23:18], 2'd0, shadow_word[17:12], 2'd0, shadow_word[11:6], 2'd0, shadow_word[5:0]};
    if (request_address[7:4] == PAGE_WALSH_ACTIVE)
      read_value = {2'd0, active_word[23:18], 2'd0, active_word[17:12], 2'd0, active_word[11:6], 2'd0, active_word[5:0]};
  end

  // Loads in the same cycles as before, so it is just as stable when cfg_clk samples it
  wire read_clock;

  vct_clock_gate u_read_clock_gate (
    .clk         (core_clk),
    .enable      (access & ~request_write),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always @(posedge read_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      core_rdata <= 32'd0;
    else
      core_rdata <= read_value;
  end

endmodule
