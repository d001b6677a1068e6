// ============================================================================
// vct_drop.v  Drop buffer from the ring to the core
// ============================================================================

module vct_drop (
  input  wire         ring_tx_clk,
  input  wire         ring_tx_rst_n,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,

  // Static, written only while the ring domains are in reset
  input  wire [1:0]   chip_id,

  // Beats from the rx buffer reader, ring_tx_clk
  input  wire         beat_drop,
  input  wire         beat_frame,
  input  wire [7:0]   beat_data,

  // Events, one toggle each in ring_tx_clk
  output reg          packet_error_toggle,
  output reg          overflow_toggle,
  output reg          returned_toggle,

  // Tokens toward the exchange, core_clk
  output wire         token_valid,
  output wire [7:0]   token_seq,
  output wire [1:0]   token_source,

  // Packet words toward the merge, core_clk
  output wire         packet_valid,
  input  wire         packet_ready,
  output wire         packet_header,
  output reg  [31:0]  packet_word,
  output wire [1:0]   packet_source,
  output wire [7:0]   packet_seq,
  output wire [3:0]   packet_victim,
  output wire [3:0]   packet_column
);

  // --------------------------------------------------------------------------
  // Header word
  // --------------------------------------------------------------------------

  // Each packet is stored as a header word, followed for a data packet by
  // eight payload words. The header word is laid out as follows.
  //
  //   bits   field
  //   31     type (0 data, 1 token)
  //   30:29  source chip
  //   28:21  sequence number
  //   20:17  victim_local of the source chip (0 in a token)
  //   16:13  column of the destination (0 in a token)
  //   12:0   zero
  //
  // Payload word w holds tones 2w and 2w+1 as {im, re, im, re} from bit 31
  // down, which is the order of ring beats 3+4w to 6+4w from byte 0 up.

  localparam HEADER_TYPE = 31;

  localparam [5:0] DATA_BEATS        = 6'd36;
  localparam [5:0] TOKEN_BEATS       = 6'd3;
  localparam [5:0] LAST_PAYLOAD_BEAT = 6'd34;
  localparam [5:0] BEAT_LIMIT        = 6'd63;
  localparam [3:0] DATA_WORDS        = 4'd8;

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------

  function [8:0] gray_to_binary;
    input [8:0] gray;
    integer bit_index;
    begin
      gray_to_binary[8] = gray[8];
      for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
        gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  function [8:0] binary_to_gray;
    input [8:0] binary;
    begin
      binary_to_gray = binary ^ {1'b0, binary[8:1]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Either reset clears both sides, so the buffer always restarts empty. The
  // core side is cleared at a core_clk edge when ring_tx_rst_n is the cause,
  // so the merge and the exchange never sample a register that falls inside
  // their cycle.
  wire both_rst_n = ring_tx_rst_n & core_rst_n;
  wire core_rst_n_in;
  wire ring_reset_n;
  wire core_reset_n;
  wire framing_reset_n;

  // The synchronizer never sees a pulse shorter than a clock, so in
  // test_mode the ring reset also clears the core side directly
  assign core_rst_n_in = core_rst_n & (ring_tx_rst_n | ~test_mode);

  vct_reset_sync u_framing_reset_sync (
    .clk       (ring_tx_clk),
    .rst_n_in  (ring_tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (framing_reset_n)
  );

  vct_reset_sync u_ring_reset_sync (
    .clk       (ring_tx_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  vct_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Drop buffer
  // --------------------------------------------------------------------------

  wire        write_enable;
  wire [7:0]  write_address;
  wire [31:0] write_data;
  wire        read_enable;
  wire [7:0]  read_address;
  wire [31:0] read_data;

  vct_sram_256x32_2clk u_buffer (
    .write_clk     (ring_tx_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // ring_tx domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  // previous_active resets high, so the tail of a packet cut by a ring reset
  // is ignored until the frame falls. It follows the ring reset alone, so a
  // packet that starts in the first cycle after a core reset is still taken.
  wire beat_active = beat_frame & beat_drop;

  reg  previous_active;
  reg  collecting;
  reg  [5:0] beat_count;

  wire packet_start = beat_active & ~previous_active;
  wire packet_beat  = beat_active & collecting;
  wire packet_end   = collecting & ~beat_active;

  always @(posedge ring_tx_clk or negedge framing_reset_n) begin
    if (!framing_reset_n)
      previous_active <= 1'b1;
    else
      previous_active <= beat_active;
  end

  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      collecting <= 1'b0;
      beat_count <= 6'd0;
    end else begin
      if (packet_start) begin
        collecting <= 1'b1;
        beat_count <= 6'd1;
      end else if (packet_beat) begin
        if (beat_count != BEAT_LIMIT)
          beat_count <= beat_count + 6'd1;
      end else begin
        collecting <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer from the core
  // --------------------------------------------------------------------------

  reg  [8:0] read_gray;
  wire [8:0] read_gray_synced;

  vct_sync #(.WIDTH(9)) u_read_sync (
    .clk      (ring_tx_clk),
    .rst_n    (ring_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  wire [8:0] read_synced = gray_to_binary(read_gray_synced);

  // --------------------------------------------------------------------------
  // Checks and header fields
  // --------------------------------------------------------------------------

  reg  [8:0] commit_pointer;
  reg  [7:0] parity;
  reg        start_good;
  reg        packet_type;
  reg  [1:0] header_source;
  reg  [7:0] header_seq;
  reg        returned;
  reg        full;

  // Space is judged once at beat 0, which is safe because the core only frees
  // words. A token needs one word, a data packet nine.
  wire [8:0] used_words     = commit_pointer - read_synced;
  wire       data_full      = used_words > 9'd247;
  wire       token_full     = used_words > 9'd255;
  wire       incoming_token = beat_data[6];

  wire seq_beat = ~packet_start & packet_beat & (beat_count == 6'd1);
  wire start_clock;
  wire seq_clock;

  vct_clock_gate u_start_clock_gate (
    .clk         (ring_tx_clk),
    .enable      (packet_start),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  vct_clock_gate u_seq_clock_gate (
    .clk         (ring_tx_clk),
    .enable      (seq_beat),
    .test_enable (scan_en),
    .gated_clk   (seq_clock)
  );

  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      parity <= 8'd0;
    else if (packet_start)
      parity <= beat_data;
    else if (packet_beat)
      parity <= parity ^ beat_data;
  end

  always @(posedge start_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      start_good    <= 1'b0;
      packet_type   <= 1'b0;
      header_source <= 2'd0;
      returned      <= 1'b0;
      full          <= 1'b0;
    end else begin
      start_good    <= beat_data[7];
      packet_type   <= incoming_token;
      header_source <= beat_data[3:2];
      returned      <= ~incoming_token & (beat_data[3:2] == chip_id);
      full          <= incoming_token ? token_full : data_full;
    end
  end

  always @(posedge seq_clock or negedge ring_reset_n) begin
    if (!ring_reset_n)
      header_seq <= 8'd0;
    else
      header_seq <= beat_data;
  end

  wire length_good = packet_type ? (beat_count == TOKEN_BEATS) : (beat_count == DATA_BEATS);
  wire packet_good = start_good & (parity == 8'd0) & length_good;
  wire store       = ~returned & ~full;

  // --------------------------------------------------------------------------
  // Payload assembly
  // --------------------------------------------------------------------------

  // Shifts on every beat. When byte 3 of a word arrives on the input, the
  // three bytes before it are here.
  reg  [23:0] assembly;

  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      assembly <= 24'd0;
    else
      assembly <= {beat_data, assembly[23:8]};
  end

  // --------------------------------------------------------------------------
  // Buffer writes
  // --------------------------------------------------------------------------

  // The header goes to the committed pointer at beat 2 (the parity beat of a
  // token), payload words follow it at beats 6, 10 ... 34.
  reg  [8:0] write_pointer;

  wire word_beat     = packet_beat & store & (beat_count[1:0] == 2'b10);
  wire header_write  = word_beat & (beat_count == 6'd2);
  wire payload_write = word_beat & ~packet_type & (beat_count > 6'd2) & (beat_count <= LAST_PAYLOAD_BEAT);

  wire [7:0]  header_victim_column = packet_type ? 8'd0 : beat_data;
  wire [31:0] header_word          = {packet_type, header_source, header_seq, header_victim_column, 13'd0};

  assign write_enable  = header_write | payload_write;
  assign write_address = header_write ? commit_pointer[7:0] : write_pointer[7:0];
  assign write_data    = header_write ? header_word : {beat_data, assembly};

  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      write_pointer <= 9'd0;
    else if (packet_start)
      write_pointer <= commit_pointer + 9'd1;
    else if (payload_write)
      write_pointer <= write_pointer + 9'd1;
  end

  // --------------------------------------------------------------------------
  // Commit and events
  // --------------------------------------------------------------------------

  // A bad packet leaves commit_pointer alone, so its words are overwritten
  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      commit_pointer      <= 9'd0;
      packet_error_toggle <= 1'b0;
      returned_toggle     <= 1'b0;
      overflow_toggle     <= 1'b0;
    end else if (packet_end) begin
      if (!packet_good)
        packet_error_toggle <= ~packet_error_toggle;
      else if (returned)
        returned_toggle <= ~returned_toggle;
      else if (full)
        overflow_toggle <= ~overflow_toggle;
      else
        commit_pointer <= write_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Published write pointer
  // --------------------------------------------------------------------------

  // A commit moves the pointer by nine. The published Gray pointer follows it
  // one step per clock, so the core never samples two changing bits.
  reg  [8:0] publish_gray;

  wire [8:0] publish_pointer = gray_to_binary(publish_gray);

  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      publish_gray <= 9'd0;
    else if (publish_pointer != commit_pointer)
      publish_gray <= binary_to_gray(publish_pointer + 9'd1);
  end

  // ==========================================================================
  // core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Write pointer from the ring
  // --------------------------------------------------------------------------

  wire [8:0] write_gray_synced;
  wire       ring_running;
  reg  [8:0] write_gray_late;

  vct_sync #(.WIDTH(9)) u_write_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (publish_gray),
    .data_out (write_gray_synced)
  );

  vct_sync #(.WIDTH(1)) u_ring_running_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (ring_tx_rst_n),
    .data_out (ring_running)
  );

  // A third stage, so the pointer that a ring reset clears is seen no
  // earlier than the reset itself
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      write_gray_late <= 9'd0;
    else
      write_gray_late <= write_gray_synced;
  end

  wire [8:0] write_synced = gray_to_binary(write_gray_late);

  // --------------------------------------------------------------------------
  // Buffer reads
  // --------------------------------------------------------------------------

  // One word is in flight at a time: read, then packet_word one cycle later
  reg  [8:0] read_pointer;
  reg        fetch_valid;
  reg        word_valid;
  wire       word_taken;

  wire available = ring_running & (write_synced != read_pointer);
  wire fetch     = available & ~fetch_valid & (~word_valid | word_taken);

  assign read_enable  = fetch;
  assign read_address = read_pointer[7:0];

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      fetch_valid  <= 1'b0;
    end else if (!ring_running) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      fetch_valid  <= 1'b0;
    end else begin
      if (fetch)
        read_pointer <= read_pointer + 9'd1;
      read_gray   <= binary_to_gray(read_pointer);
      fetch_valid <= fetch;
    end
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // Loaded straight from the macro output. The clock gate replaces the load
  // enable, so no logic stands before the register.
  wire word_clk;

  vct_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      packet_word <= 32'd0;
    else
      packet_word <= read_data;
  end

  // --------------------------------------------------------------------------
  // Word stream
  // --------------------------------------------------------------------------

  reg  [3:0] payload_remaining;

  wire word_token = packet_header & packet_word[HEADER_TYPE];

  assign packet_header = payload_remaining == 4'd0;
  assign packet_valid  = word_valid & ~word_token;
  assign token_valid   = word_valid & word_token;
  assign word_taken    = token_valid | (packet_valid & packet_ready);

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word_valid        <= 1'b0;
      payload_remaining <= 4'd0;
    end else if (!ring_running) begin
      word_valid        <= 1'b0;
      payload_remaining <= 4'd0;
    end else begin
      if (fetch_valid)
        word_valid <= 1'b1;
      else if (word_taken)
        word_valid <= 1'b0;
      if (packet_valid & packet_ready) begin
        if (packet_header)
          payload_remaining <= DATA_WORDS;
        else
          payload_remaining <= payload_remaining - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  assign packet_source = packet_word[30:29];
  assign packet_seq    = packet_word[28:21];
  assign packet_victim = packet_word[20:17];
  assign packet_column = packet_word[16:13];
  assign token_seq     = packet_word[28:21];
  assign token_source  = packet_word[30:29];

endmodule
