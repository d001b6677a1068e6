// ============================================================================
// vct_txq.v  Own packet queue from the core to the ring
// ============================================================================

module vct_txq (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_tx_clk,
  input  wire         ring_tx_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,

  // Own packet words from the exchange, core_clk
  input  wire         queue_valid,
  output wire         queue_ready,
  input  wire         queue_first,
  input  wire [31:0]  queue_word,

  // Word stream toward the serializer, ring_tx_clk
  output reg          send_valid,
  input  wire         send_ready,
  output reg          send_first,
  output reg  [31:0]  send_word
);

  // --------------------------------------------------------------------------
  // Packet words
  // --------------------------------------------------------------------------

  // A packet is a header word marked by queue_first, then eight payload
  // words unless bit 31 of the header marks a token. A packet becomes
  // visible on the ring side only when its last word is in the queue, so the
  // serializer never waits inside a packet. After a reset of either side,
  // words up to the next header are accepted and discarded.

  localparam HEADER_TYPE = 31;

  localparam [3:0] DATA_WORDS = 4'd8;

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------

  function [4:0] gray_to_binary;
    input [4:0] gray;
    integer bit_index;
    begin
      gray_to_binary[4] = gray[4];
      for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
        gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  function [4:0] binary_to_gray;
    input [4:0] binary;
    begin
      binary_to_gray = binary ^ {1'b0, binary[4:1]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Either reset clears both sides, so the queue always restarts empty.
  // Outside test_mode each side is cleared asynchronously by its own reset
  // only, and at an edge of its own clock by the other one, so the exchange
  // and the serializer never sample a register that falls inside their cycle.
  wire core_rst_n_in;
  wire ring_rst_n_in;
  wire core_reset_n;
  wire ring_reset_n;
  wire ring_running;
  wire core_running;

  // The synchronizers never see a pulse shorter than a clock, so in
  // test_mode each side is also cleared directly by the other reset
  assign core_rst_n_in = core_rst_n & (ring_tx_rst_n | ~test_mode);
  assign ring_rst_n_in = ring_tx_rst_n & (core_rst_n | ~test_mode);

  vct_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  vct_reset_sync u_ring_reset_sync (
    .clk       (ring_tx_clk),
    .rst_n_in  (ring_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  vct_sync #(.WIDTH(1)) u_ring_running_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (ring_tx_rst_n),
    .data_out (ring_running)
  );

  vct_sync #(.WIDTH(1)) u_core_running_sync (
    .clk      (ring_tx_clk),
    .rst_n    (ring_reset_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // ==========================================================================
  // core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Read pointer from the ring
  // --------------------------------------------------------------------------

  reg  [4:0] read_gray;
  wire [4:0] read_gray_synced;
  reg  [4:0] read_gray_late;

  vct_sync #(.WIDTH(5)) u_read_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // A third stage, so the pointer that a ring reset clears is seen no
  // earlier than the reset itself
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      read_gray_late <= 5'd0;
    else
      read_gray_late <= read_gray_synced;
  end

  wire [4:0] read_synced = gray_to_binary(read_gray_late);

  // --------------------------------------------------------------------------
  // Write control
  // --------------------------------------------------------------------------

  reg        write_running;
  reg  [4:0] write_pointer;
  reg  [4:0] commit_pointer;
  reg        in_packet;
  reg  [3:0] payload_remaining;

  // write_pointer never trails commit_pointer, so its occupancy is the safe one
  wire [4:0] occupancy = write_pointer - read_synced;

  assign queue_ready = write_running & (occupancy < 5'd16);

  wire       accept        = queue_valid & queue_ready;
  wire       store_first   = accept & queue_first;
  wire       store_next    = accept & ~queue_first & in_packet;
  wire       store         = store_first | store_next;
  wire [4:0] store_address = queue_first ? commit_pointer : write_pointer;
  wire       last_word     = (store_first & queue_word[HEADER_TYPE]) | (store_next & (payload_remaining == 4'd1));

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_running     <= 1'b0;
      write_pointer     <= 5'd0;
      commit_pointer    <= 5'd0;
      in_packet         <= 1'b0;
      payload_remaining <= 4'd0;
    end else if (!ring_running) begin
      write_running     <= 1'b0;
      write_pointer     <= 5'd0;
      commit_pointer    <= 5'd0;
      in_packet         <= 1'b0;
      payload_remaining <= 4'd0;
    end else begin
      write_running <= 1'b1;
      if (store)
        write_pointer <= store_address + 5'd1;
      if (last_word)
        commit_pointer <= store_address + 5'd1;
      if (store_first) begin
        in_packet         <= ~queue_word[HEADER_TYPE];
        payload_remaining <= DATA_WORDS;
      end else if (store_next) begin
        in_packet         <= ~last_word;
        payload_remaining <= payload_remaining - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Published write pointer
  // --------------------------------------------------------------------------

  // A commit moves the pointer by up to nine. The published Gray pointer
  // follows it one step per clock, so the ring never samples two changing bits.
  reg  [4:0] publish_gray;

  wire [4:0] publish_pointer = gray_to_binary(publish_gray);

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      publish_gray <= 5'd0;
    else if (!ring_running)
      publish_gray <= 5'd0;
    else if (publish_pointer != commit_pointer)
      publish_gray <= binary_to_gray(publish_pointer + 5'd1);
  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------

  // No reset, because the ring side may be loading an entry when the core
  // reset falls. An entry is read only after the pointer has shown it written.

  wire [32:0] entry_data [0:15];

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : queue
      wire        entry_clk;
      reg  [32:0] entry_word;

      vct_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (store & (store_address[3:0] == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry_word <= {queue_first, queue_word};

      assign entry_data[entry] = entry_word;
    end
  endgenerate

  // ==========================================================================
  // ring_tx domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Write pointer from the core
  // --------------------------------------------------------------------------

  wire [4:0] write_gray_synced;
  reg  [4:0] write_gray_late;

  vct_sync #(.WIDTH(5)) u_write_sync (
    .clk      (ring_tx_clk),
    .rst_n    (ring_reset_n),
    .data_in  (publish_gray),
    .data_out (write_gray_synced)
  );

  // Third stage, as on the core side
  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      write_gray_late <= 5'd0;
    else
      write_gray_late <= write_gray_synced;
  end

  wire [4:0] write_synced = gray_to_binary(write_gray_late);

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------

  reg  [4:0] read_pointer;

  wire available = core_running & (write_synced != read_pointer);
  wire load      = available & (~send_valid | send_ready);

  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
      send_valid   <= 1'b0;
    end else if (!core_running) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
      send_valid   <= 1'b0;
    end else begin
      if (load)
        read_pointer <= read_pointer + 5'd1;
      read_gray <= binary_to_gray(read_pointer);
      if (load)
        send_valid <= 1'b1;
      else if (send_ready)
        send_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // Entries are read only under the synchronized pointer, through this gate
  wire send_clk;

  vct_clock_gate u_send_gate (
    .clk         (ring_tx_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always @(posedge send_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      send_first <= 1'b0;
      send_word  <= 32'd0;
    end else begin
      send_first <= entry_data[read_pointer[3:0]][32];
      send_word  <= entry_data[read_pointer[3:0]][31:0];
    end
  end

endmodule
