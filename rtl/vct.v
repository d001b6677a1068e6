// ============================================================================
// vct.v  Vectoring coefficient tracker top level
// ============================================================================

module vct (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_rx_clk,
  input  wire         ring_rx_rst_n,
  input  wire         ring_tx_clk,
  input  wire         ring_tx_rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,

  // Error reports
  input  wire         err_valid,
  output wire         err_ready,
  input  wire         err_first,
  input  wire [5:0]   err_symbol,
  input  wire [7:0]   err_seq,
  input  wire [63:0]  err_data,

  // Write-back
  output wire         wb_valid,
  output wire [11:0]  wb_addr,
  output wire [127:0] wb_data,

  // Ring
  input  wire [7:0]   ring_rx_data,
  input  wire         ring_rx_frame,
  output wire [7:0]   ring_tx_data,
  output wire         ring_tx_frame,
  output wire         ring_tx_fwd_clk,

  // Register port
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,

  // Test
  input  wire         test_mode,
  input  wire         scan_en,
  // Chains 1 to 4 are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  wire [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [4:0]   scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Static configuration
  wire [1:0]   chip_id;
  wire [1:0]   core_chip_id;
  wire         core_master;
  wire         ring_tx_in_reset;

  // Walsh set and steps
  wire [383:0] walsh_active;
  wire         active_set_valid;
  wire         active_set_load;
  wire         symbol_zero_valid;
  wire [7:0]   symbol_zero_seq;
  wire         sequence_step_valid;
  wire [7:0]   sequence_step_seq;
  wire [7:0]   sequence_step;

  // Symbol commits
  wire         commit_valid;
  wire [5:0]   commit_symbol;
  wire [7:0]   commit_seq;
  wire         commit_first;
  wire         commit_set_valid;

  // Exchange state
  wire         token_new;
  wire [15:0]  hold_limit;
  wire [15:0]  exchange_timeout_limit;
  wire         exchange_timeout;
  wire         token_held;
  wire         readout_pending;
  wire         stale_token;
  wire [7:0]   seq_current;
  wire [5:0]   seq_last_symbol;
  wire         seq_servable;
  wire [7:0]   seq_last_served;
  wire         merge_seq_mismatch;

  // Own block toward the merge
  wire         own_valid;
  wire [63:0]  own_word;
  wire [3:0]   own_victim;
  wire [3:0]   own_column;
  wire [1:0]   own_tone_group;
  wire [7:0]   own_seq;

  // Received packets toward the merge and tokens toward the exchange
  wire         packet_valid;
  wire         packet_ready;
  wire         packet_header;
  wire [31:0]  packet_word;
  wire         token_valid;
  wire [7:0]   token_seq;
  wire [1:0]   token_source;

  // Own packet queue
  wire         queue_valid;
  wire         queue_ready;
  wire         queue_first;
  wire [31:0]  queue_word;
  wire         send_valid;
  wire         send_ready;
  wire         send_first;
  wire [31:0]  send_word;

  // rx buffer
  wire         rx_write_enable;
  wire [7:0]   rx_write_address;
  wire [9:0]   rx_write_data;
  wire [7:0]   rx_write_gray;
  wire [7:0]   rx_forward_marks;
  wire         rx_read_enable;
  wire [7:0]   rx_read_address;
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0]  rx_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Dropped beats
  wire         beat_drop;
  wire         beat_frame;
  wire [7:0]   beat_data;

  // Ring events
  wire         rx_packet_error_toggle;
  wire         rx_occupancy_error_toggle;
  wire         drop_overflow_toggle;
  wire         collision_toggle;
  wire         returned_packet_toggle;

  // ==========================================================================
  // Register port
  // ==========================================================================

  // The ring units need no master bit
  // verilator lint_off PINCONNECTEMPTY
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
    .cfg_ack                   (cfg_ack),
    .cfg_rdata                 (cfg_rdata),
    .chip_id                   (chip_id),
    .master                    (),
    .core_chip_id              (core_chip_id),
    .core_master               (core_master),
    .ring_tx_in_reset          (ring_tx_in_reset),
    .walsh_active              (walsh_active),
    .active_set_valid          (active_set_valid),
    .active_set_load           (active_set_load),
    .symbol_zero_valid         (symbol_zero_valid),
    .symbol_zero_seq           (symbol_zero_seq),
    .sequence_step_valid       (sequence_step_valid),
    .sequence_step_seq         (sequence_step_seq),
    .sequence_step             (sequence_step),
    .token_new                 (token_new),
    .hold_limit                (hold_limit),
    .exchange_timeout_limit    (exchange_timeout_limit),
    .exchange_timeout          (exchange_timeout),
    .token_held                (token_held),
    .readout_pending           (readout_pending),
    .stale_token               (stale_token),
    .seq_current               (seq_current),
    .seq_last_symbol           (seq_last_symbol),
    .seq_servable              (seq_servable),
    .seq_last_served           (seq_last_served),
    .merge_seq_mismatch        (merge_seq_mismatch),
    .rx_packet_error_toggle    (rx_packet_error_toggle),
    .rx_occupancy_error_toggle (rx_occupancy_error_toggle),
    .drop_overflow_toggle      (drop_overflow_toggle),
    .collision_toggle          (collision_toggle),
    .returned_packet_toggle    (returned_packet_toggle)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ==========================================================================
  // Error intake
  // ==========================================================================

  // Westward index p leaves stage p, 4 the east logic. Eastward index p
  // enters stage p.
  wire         upd_valid [0:4];
  wire [1:0]   upd_op    [0:4];
  wire [4:0]   upd_word  [0:4];
  wire [31:0]  upd_data  [0:4];
  wire         rd_valid  [0:4];
  wire [1:0]   rd_part   [0:4];
  wire [9:0]   rd_addr   [0:4];

  wire         chain_upd_free      [0:4];
  wire         chain_part_idle     [0:4];
  wire         chain_rd_data_valid [0:4];
  wire [63:0]  chain_rd_data       [0:4];

  vct_err_rx u_err_rx (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_first         (err_first),
    .err_symbol        (err_symbol),
    .err_seq           (err_seq),
    .err_data          (err_data),
    .upd_valid         (upd_valid[4]),
    .upd_op            (upd_op[4]),
    .upd_word          (upd_word[4]),
    .upd_data          (upd_data[4]),
    .upd_free          (chain_upd_free[4]),
    .readout_pending   (readout_pending),
    .commit_valid      (commit_valid),
    .commit_symbol     (commit_symbol),
    .commit_seq        (commit_seq),
    .commit_first      (commit_first),
    .commit_set_valid  (commit_set_valid),
    .walsh_active      (walsh_active),
    .active_set_valid  (active_set_valid),
    .active_set_load   (active_set_load),
    .symbol_zero_valid (symbol_zero_valid),
    .symbol_zero_seq   (symbol_zero_seq)
  );

  // ==========================================================================
  // Channel stages and partitions
  // ==========================================================================

  // Chain start at the west end
  assign chain_upd_free[0]      = 1'b1;
  assign chain_part_idle[0]     = 1'b1;
  assign chain_rd_data_valid[0] = 1'b0;
  assign chain_rd_data[0]       = 64'd0;

  // Partition outputs
  wire         part_upd_free      [0:3];
  wire         part_idle          [0:3];
  wire         part_rd_data_valid [0:3];
  wire [63:0]  part_rd_data       [0:3];

  // Chain 0 runs through the partitions from west to east
  wire [4:0]   part_scan;

  assign part_scan[0] = scan_in[0];
  assign scan_out     = {4'd0, part_scan[4]};

  // Column 0, west end
  vct_chan_stage u_stage0 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .upd_valid_in            (upd_valid[1]),
    .upd_op_in               (upd_op[1]),
    .upd_word_in             (upd_word[1]),
    .upd_data_in             (upd_data[1]),
    .rd_valid_in             (rd_valid[1]),
    .rd_part_in              (rd_part[1]),
    .rd_addr_in              (rd_addr[1]),
    .upd_valid_out           (upd_valid[0]),
    .upd_op_out              (upd_op[0]),
    .upd_word_out            (upd_word[0]),
    .upd_data_out            (upd_data[0]),
    .rd_valid_out            (rd_valid[0]),
    .rd_part_out             (rd_part[0]),
    .rd_addr_out             (rd_addr[0]),
    .part_upd_free           (part_upd_free[0]),
    .part_idle               (part_idle[0]),
    .part_rd_data_valid      (part_rd_data_valid[0]),
    .part_rd_data            (part_rd_data[0]),
    .chain_upd_free_in       (chain_upd_free[0]),
    .chain_part_idle_in      (chain_part_idle[0]),
    .chain_rd_data_valid_in  (chain_rd_data_valid[0]),
    .chain_rd_data_in        (chain_rd_data[0]),
    .chain_upd_free_out      (chain_upd_free[1]),
    .chain_part_idle_out     (chain_part_idle[1]),
    .chain_rd_data_valid_out (chain_rd_data_valid[1]),
    .chain_rd_data_out       (chain_rd_data[1])
  );

  vct_part u_part0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan[0]),
    .scan_out      (part_scan[1]),
    .part_id       (2'd0),
    .upd_valid     (upd_valid[0]),
    .upd_op        (upd_op[0]),
    .upd_word      (upd_word[0]),
    .upd_data      (upd_data[0]),
    .upd_free      (part_upd_free[0]),
    .part_idle     (part_idle[0]),
    .rd_valid      (rd_valid[0]),
    .rd_part       (rd_part[0]),
    .rd_addr       (rd_addr[0]),
    .rd_data_valid (part_rd_data_valid[0]),
    .rd_data       (part_rd_data[0])
  );

  // Column 1
  vct_chan_stage u_stage1 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .upd_valid_in            (upd_valid[2]),
    .upd_op_in               (upd_op[2]),
    .upd_word_in             (upd_word[2]),
    .upd_data_in             (upd_data[2]),
    .rd_valid_in             (rd_valid[2]),
    .rd_part_in              (rd_part[2]),
    .rd_addr_in              (rd_addr[2]),
    .upd_valid_out           (upd_valid[1]),
    .upd_op_out              (upd_op[1]),
    .upd_word_out            (upd_word[1]),
    .upd_data_out            (upd_data[1]),
    .rd_valid_out            (rd_valid[1]),
    .rd_part_out             (rd_part[1]),
    .rd_addr_out             (rd_addr[1]),
    .part_upd_free           (part_upd_free[1]),
    .part_idle               (part_idle[1]),
    .part_rd_data_valid      (part_rd_data_valid[1]),
    .part_rd_data            (part_rd_data[1]),
    .chain_upd_free_in       (chain_upd_free[1]),
    .chain_part_idle_in      (chain_part_idle[1]),
    .chain_rd_data_valid_in  (chain_rd_data_valid[1]),
    .chain_rd_data_in        (chain_rd_data[1]),
    .chain_upd_free_out      (chain_upd_free[2]),
    .chain_part_idle_out     (chain_part_idle[2]),
    .chain_rd_data_valid_out (chain_rd_data_valid[2]),
    .chain_rd_data_out       (chain_rd_data[2])
  );

  vct_part u_part1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan[1]),
    .scan_out      (part_scan[2]),
    .part_id       (2'd1),
    .upd_valid     (upd_valid[1]),
    .upd_op        (upd_op[1]),
    .upd_word      (upd_word[1]),
    .upd_data      (upd_data[1]),
    .upd_free      (part_upd_free[1]),
    .part_idle     (part_idle[1]),
    .rd_valid      (rd_valid[1]),
    .rd_part       (rd_part[1]),
    .rd_addr       (rd_addr[1]),
    .rd_data_valid (part_rd_data_valid[1]),
    .rd_data       (part_rd_data[1])
  );

  // Column 2
  vct_chan_stage u_stage2 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .upd_valid_in            (upd_valid[3]),
    .upd_op_in               (upd_op[3]),
    .upd_word_in             (upd_word[3]),
    .upd_data_in             (upd_data[3]),
    .rd_valid_in             (rd_valid[3]),
    .rd_part_in              (rd_part[3]),
    .rd_addr_in              (rd_addr[3]),
    .upd_valid_out           (upd_valid[2]),
    .upd_op_out              (upd_op[2]),
    .upd_word_out            (upd_word[2]),
    .upd_data_out            (upd_data[2]),
    .rd_valid_out            (rd_valid[2]),
    .rd_part_out             (rd_part[2]),
    .rd_addr_out             (rd_addr[2]),
    .part_upd_free           (part_upd_free[2]),
    .part_idle               (part_idle[2]),
    .part_rd_data_valid      (part_rd_data_valid[2]),
    .part_rd_data            (part_rd_data[2]),
    .chain_upd_free_in       (chain_upd_free[2]),
    .chain_part_idle_in      (chain_part_idle[2]),
    .chain_rd_data_valid_in  (chain_rd_data_valid[2]),
    .chain_rd_data_in        (chain_rd_data[2]),
    .chain_upd_free_out      (chain_upd_free[3]),
    .chain_part_idle_out     (chain_part_idle[3]),
    .chain_rd_data_valid_out (chain_rd_data_valid[3]),
    .chain_rd_data_out       (chain_rd_data[3])
  );

  vct_part u_part2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan[2]),
    .scan_out      (part_scan[3]),
    .part_id       (2'd2),
    .upd_valid     (upd_valid[2]),
    .upd_op        (upd_op[2]),
    .upd_word      (upd_word[2]),
    .upd_data      (upd_data[2]),
    .upd_free      (part_upd_free[2]),
    .part_idle     (part_idle[2]),
    .rd_valid      (rd_valid[2]),
    .rd_part       (rd_part[2]),
    .rd_addr       (rd_addr[2]),
    .rd_data_valid (part_rd_data_valid[2]),
    .rd_data       (part_rd_data[2])
  );

  // Column 3, east end
  vct_chan_stage u_stage3 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .upd_valid_in            (upd_valid[4]),
    .upd_op_in               (upd_op[4]),
    .upd_word_in             (upd_word[4]),
    .upd_data_in             (upd_data[4]),
    .rd_valid_in             (rd_valid[4]),
    .rd_part_in              (rd_part[4]),
    .rd_addr_in              (rd_addr[4]),
    .upd_valid_out           (upd_valid[3]),
    .upd_op_out              (upd_op[3]),
    .upd_word_out            (upd_word[3]),
    .upd_data_out            (upd_data[3]),
    .rd_valid_out            (rd_valid[3]),
    .rd_part_out             (rd_part[3]),
    .rd_addr_out             (rd_addr[3]),
    .part_upd_free           (part_upd_free[3]),
    .part_idle               (part_idle[3]),
    .part_rd_data_valid      (part_rd_data_valid[3]),
    .part_rd_data            (part_rd_data[3]),
    .chain_upd_free_in       (chain_upd_free[3]),
    .chain_part_idle_in      (chain_part_idle[3]),
    .chain_rd_data_valid_in  (chain_rd_data_valid[3]),
    .chain_rd_data_in        (chain_rd_data[3]),
    .chain_upd_free_out      (chain_upd_free[4]),
    .chain_part_idle_out     (chain_part_idle[4]),
    .chain_rd_data_valid_out (chain_rd_data_valid[4]),
    .chain_rd_data_out       (chain_rd_data[4])
  );

  vct_part u_part3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan[3]),
    .scan_out      (part_scan[4]),
    .part_id       (2'd3),
    .upd_valid     (upd_valid[3]),
    .upd_op        (upd_op[3]),
    .upd_word      (upd_word[3]),
    .upd_data      (upd_data[3]),
    .upd_free      (part_upd_free[3]),
    .part_idle     (part_idle[3]),
    .rd_valid      (rd_valid[3]),
    .rd_part       (rd_part[3]),
    .rd_addr       (rd_addr[3]),
    .rd_data_valid (part_rd_data_valid[3]),
    .rd_data       (part_rd_data[3])
  );

  // ==========================================================================
  // Exchange
  // ==========================================================================

  vct_xchg u_xchg (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .chip_id                (core_chip_id),
    .master                 (core_master),
    .hold_limit             (hold_limit),
    .exchange_timeout_limit (exchange_timeout_limit),
    .token_new              (token_new),
    .ring_tx_in_reset       (ring_tx_in_reset),
    .commit_valid           (commit_valid),
    .commit_symbol          (commit_symbol),
    .commit_seq             (commit_seq),
    .commit_first           (commit_first),
    .commit_set_valid       (commit_set_valid),
    .readout_pending        (readout_pending),
    .rd_valid               (rd_valid[4]),
    .rd_part                (rd_part[4]),
    .rd_addr                (rd_addr[4]),
    .chain_part_idle        (chain_part_idle[4]),
    .chain_rd_data_valid    (chain_rd_data_valid[4]),
    .chain_rd_data          (chain_rd_data[4]),
    .own_valid              (own_valid),
    .own_word               (own_word),
    .own_victim             (own_victim),
    .own_column             (own_column),
    .own_tone_group         (own_tone_group),
    .own_seq                (own_seq),
    .queue_valid            (queue_valid),
    .queue_ready            (queue_ready),
    .queue_first            (queue_first),
    .queue_word             (queue_word),
    .token_valid            (token_valid),
    .token_seq              (token_seq),
    .token_source           (token_source),
    .exchange_timeout       (exchange_timeout),
    .token_held             (token_held),
    .stale_token            (stale_token),
    .seq_current            (seq_current),
    .seq_last_symbol        (seq_last_symbol),
    .seq_servable           (seq_servable),
    .seq_last_served        (seq_last_served)
  );

  // ==========================================================================
  // Merge and write-back
  // ==========================================================================

  vct_merge u_merge (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .chip_id             (core_chip_id),
    .own_valid           (own_valid),
    .own_word            (own_word),
    .own_victim          (own_victim),
    .own_column          (own_column),
    .own_tone_group      (own_tone_group),
    .own_seq             (own_seq),
    .packet_valid        (packet_valid),
    .packet_ready        (packet_ready),
    .packet_header       (packet_header),
    .packet_word         (packet_word),
    .sequence_step_valid (sequence_step_valid),
    .sequence_step_seq   (sequence_step_seq),
    .sequence_step       (sequence_step),
    .wb_valid            (wb_valid),
    .wb_addr             (wb_addr),
    .wb_data             (wb_data),
    .seq_mismatch        (merge_seq_mismatch)
  );

  // ==========================================================================
  // Own packet queue
  // ==========================================================================

  vct_txq u_txq (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_tx_clk   (ring_tx_clk),
    .ring_tx_rst_n (ring_tx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .queue_valid   (queue_valid),
    .queue_ready   (queue_ready),
    .queue_first   (queue_first),
    .queue_word    (queue_word),
    .send_valid    (send_valid),
    .send_ready    (send_ready),
    .send_first    (send_first),
    .send_word     (send_word)
  );

  // ==========================================================================
  // Drop buffer
  // ==========================================================================

  // The merge reads the header fields from the header word itself
  // verilator lint_off PINCONNECTEMPTY
  vct_drop u_drop (
    .ring_tx_clk         (ring_tx_clk),
    .ring_tx_rst_n       (ring_tx_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .chip_id             (chip_id),
    .beat_drop           (beat_drop),
    .beat_frame          (beat_frame),
    .beat_data           (beat_data),
    .packet_error_toggle (rx_packet_error_toggle),
    .overflow_toggle     (drop_overflow_toggle),
    .returned_toggle     (returned_packet_toggle),
    .token_valid         (token_valid),
    .token_seq           (token_seq),
    .token_source        (token_source),
    .packet_valid        (packet_valid),
    .packet_ready        (packet_ready),
    .packet_header       (packet_header),
    .packet_word         (packet_word),
    .packet_source       (),
    .packet_seq          (),
    .packet_victim       (),
    .packet_column       ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // ==========================================================================
  // Ring
  // ==========================================================================

  vct_ring_rx u_ring_rx (
    .ring_rx_clk          (ring_rx_clk),
    .ring_rx_rst_n        (ring_rx_rst_n),
    .ring_tx_rst_n        (ring_tx_rst_n),
    .test_mode            (test_mode),
    .chip_id              (chip_id),
    .ring_rx_data         (ring_rx_data),
    .ring_rx_frame        (ring_rx_frame),
    .buffer_write_enable  (rx_write_enable),
    .buffer_write_address (rx_write_address),
    .buffer_write_data    (rx_write_data),
    .write_gray           (rx_write_gray),
    .forward_marks        (rx_forward_marks)
  );

  // Entries are {drop, frame, data}; bits 31:10 stay zero
  vct_sram_256x32_2clk u_rx_buffer (
    .write_clk     (ring_rx_clk),
    .write_enable  (rx_write_enable),
    .write_address (rx_write_address),
    .write_data    ({22'd0, rx_write_data}),
    .read_clk      (ring_tx_clk),
    .read_enable   (rx_read_enable),
    .read_address  (rx_read_address),
    .read_data     (rx_read_data)
  );

  vct_ring_tx u_ring_tx (
    .ring_tx_clk               (ring_tx_clk),
    .ring_rx_rst_n             (ring_rx_rst_n),
    .ring_tx_rst_n             (ring_tx_rst_n),
    .test_mode                 (test_mode),
    .scan_en                   (scan_en),
    .write_gray                (rx_write_gray),
    .buffer_read_enable        (rx_read_enable),
    .buffer_read_address       (rx_read_address),
    .buffer_read_data          (rx_read_data[9:0]),
    .forward_marks             (rx_forward_marks),
    .send_valid                (send_valid),
    .send_ready                (send_ready),
    .send_first                (send_first),
    .send_word                 (send_word),
    .beat_drop                 (beat_drop),
    .beat_frame                (beat_frame),
    .beat_data                 (beat_data),
    .ring_tx_data              (ring_tx_data),
    .ring_tx_frame             (ring_tx_frame),
    .ring_tx_fwd_clk           (ring_tx_fwd_clk),
    .collision_toggle          (collision_toggle),
    .rx_occupancy_error_toggle (rx_occupancy_error_toggle)
  );

endmodule
