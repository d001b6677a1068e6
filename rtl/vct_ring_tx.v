// ============================================================================
// vct_ring_tx.v  Ring transmitter, forward, drop and own packets
// ============================================================================

module vct_ring_tx (
  input  wire         ring_tx_clk,
  input  wire         ring_rx_rst_n,
  input  wire         ring_tx_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,

  // Write pointer from the receiver, Gray coded
  input  wire [7:0]   write_gray,

  // rx buffer read port
  output wire         buffer_read_enable,
  output wire [7:0]   buffer_read_address,
  input  wire [9:0]   buffer_read_data,

  // Forwarded-beat mark of each of the last eight rx buffer entries
  input  wire [7:0]   forward_marks,

  // Own packet words from the queue
  input  wire         send_valid,
  output wire         send_ready,
  input  wire         send_first,
  input  wire [31:0]  send_word,

  // Dropped beats toward the drop buffer
  output reg          beat_drop,
  output reg          beat_frame,
  output reg  [7:0]   beat_data,

  // Ring pins
  output wire [7:0]   ring_tx_data,
  output wire         ring_tx_frame,
  output wire         ring_tx_fwd_clk,

  // Events, one toggle each
  output reg          collision_toggle,
  output reg          rx_occupancy_error_toggle
);

  // --------------------------------------------------------------------------
  // Packet layout
  // --------------------------------------------------------------------------

  // Header word fields of the own packet queue
  localparam HEADER_TYPE = 31;

  localparam [5:0] TOKEN_PARITY_BEAT = 6'd2;
  localparam [5:0] DATA_PARITY_BEAT  = 6'd35;

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------

  function [7:0] gray_to_binary;
    input [7:0] gray;
    integer bit_index;
    begin
      gray_to_binary[7] = gray[7];
      for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
        gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  function [7:0] binary_to_gray;
    input [7:0] binary;
    begin
      binary_to_gray = binary ^ {1'b0, binary[7:1]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The serializer and the output follow ring_tx_rst_n alone, so a receiver
  // reset cuts only the forwarded packet. The reader restarts with the writer
  // on either ring reset, but ring_rx_rst_n clears it at a ring_tx_clk edge,
  // so the serializer never samples a reader register that falls inside its
  // cycle. The dropped beats are cleared at once by either reset, which ends
  // a packet in the drop buffer short.
  wire both_rst_n = ring_rx_rst_n & ring_tx_rst_n;
  wire reader_rst_n_in;
  wire reader_rst_n;
  wire beat_rst_n;
  wire rst_n;
  wire receiver_running;

  // The synchronizer never sees a pulse shorter than a clock, so in test_mode
  // the receiver reset also clears the reader directly
  assign reader_rst_n_in = ring_tx_rst_n & (ring_rx_rst_n | ~test_mode);

  vct_reset_sync u_reader_reset_sync (
    .clk       (ring_tx_clk),
    .rst_n_in  (reader_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (reader_rst_n)
  );

  vct_reset_sync u_beat_reset_sync (
    .clk       (ring_tx_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (beat_rst_n)
  );

  vct_reset_sync u_reset_sync (
    .clk       (ring_tx_clk),
    .rst_n_in  (ring_tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  vct_sync #(.WIDTH(1)) u_receiver_running_sync (
    .clk      (ring_tx_clk),
    .rst_n    (reader_rst_n),
    .data_in  (ring_rx_rst_n),
    .data_out (receiver_running)
  );

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------

  vct_clock_forward u_clock_forward (
    .clk_in  (ring_tx_clk),
    .clk_out (ring_tx_fwd_clk)
  );

  // ==========================================================================
  // Reader
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Write pointer synchronizer
  // --------------------------------------------------------------------------

  wire [7:0] write_gray_synced;

  vct_sync #(.WIDTH(8)) u_write_sync (
    .clk      (ring_tx_clk),
    .rst_n    (reader_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------

  // The reader starts on the first entry it sees and then reads every clock
  // without looking at the pointer again. A sample that settles to the old
  // value would otherwise stall it for a clock and open a gap in a packet.
  reg  [7:0] read_pointer;
  reg        reading;
  reg        read_valid;

  wire first_entry = write_gray_synced != binary_to_gray(read_pointer);
  wire read_now    = reading | first_entry;

  assign buffer_read_enable  = read_now;
  assign buffer_read_address = read_pointer;

  // With each read the marks of the entry read and of the entry after it are
  // taken. The first forwards the beat, so an entry past the last write after
  // a receiver reset is never sent, and the second tells the serializer one
  // beat ahead that a forwarded frame starts. The entry after the one read is
  // written a ring clock before, because the reader runs at least two entries
  // behind the writer.
  reg forward_now;
  reg forward_next;

  always @(posedge ring_tx_clk or negedge reader_rst_n) begin
    if (!reader_rst_n) begin
      read_pointer <= 8'd0;
      reading      <= 1'b0;
      read_valid   <= 1'b0;
      forward_now  <= 1'b0;
      forward_next <= 1'b0;
    end else if (!receiver_running) begin
      read_pointer <= 8'd0;
      reading      <= 1'b0;
      read_valid   <= 1'b0;
      forward_now  <= 1'b0;
      forward_next <= 1'b0;
    end else begin
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
        reading      <= 1'b1;
      end
      read_valid   <= read_now;
      forward_now  <= read_now & forward_marks[read_pointer[2:0]];
      forward_next <= read_now & forward_marks[read_pointer[2:0] + 3'd1];
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy check
  // --------------------------------------------------------------------------

  // The sampled pointer may settle one step either way, so only a move of
  // two or more entries between clocks is a fault
  reg  [7:0] occupancy_previous;
  reg        occupancy_valid;

  wire [7:0] occupancy      = gray_to_binary(write_gray_synced) - read_pointer;
  wire [7:0] occupancy_move = occupancy - occupancy_previous;
  wire       occupancy_jump = occupancy_valid & (occupancy_move != 8'd0) & (occupancy_move != 8'd1) & (occupancy_move != 8'd255);

  always @(posedge ring_tx_clk or negedge beat_rst_n) begin
    if (!beat_rst_n) begin
      occupancy_previous        <= 8'd0;
      occupancy_valid           <= 1'b0;
      rx_occupancy_error_toggle <= 1'b0;
    end else begin
      if (read_now) begin
        occupancy_previous <= occupancy;
        occupancy_valid    <= 1'b1;
      end
      if (occupancy_jump)
        rx_occupancy_error_toggle <= ~rx_occupancy_error_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped beats
  // --------------------------------------------------------------------------

  // Loaded straight from the macro output once the reader runs. Until then
  // the reset value keeps the drop buffer idle.
  wire beat_clk;

  vct_clock_gate u_beat_gate (
    .clk         (ring_tx_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk or negedge beat_rst_n) begin
    if (!beat_rst_n) begin
      beat_drop  <= 1'b0;
      beat_frame <= 1'b0;
      beat_data  <= 8'd0;
    end else begin
      beat_drop  <= buffer_read_data[9];
      beat_frame <= buffer_read_data[8];
      beat_data  <= buffer_read_data[7:0];
    end
  end

  // ==========================================================================
  // Serializer of own packets
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------

  reg        own_active;
  reg  [5:0] own_beat;
  reg        own_token;
  reg  [7:0] own_parity;
  reg  [7:0] output_data;
  reg        output_frame;

  wire [5:0] parity_beat  = own_token ? TOKEN_PARITY_BEAT : DATA_PARITY_BEAT;
  wire       last_beat    = own_beat == parity_beat;
  wire       header_beat  = own_beat < 6'd3;
  wire       header_held  = own_token ? (own_beat < 6'd2) : (own_beat < 6'd3);
  wire       word_last    = own_token ? (own_beat == 6'd1) : (own_beat[1:0] == 2'b10);
  wire [1:0] payload_byte = own_beat[1:0] + 2'd1;

  // A new packet waits for an idle beat on the output, so at least one idle
  // beat separates it from anything sent before
  reg  header_discard;

  wire start_ready = ~own_active & ~header_discard & send_valid & send_first & ~output_frame;

  // Payload words must follow without a gap. A word missing inside the
  // packet means the queue was cleared by a core reset.
  wire word_ready    = header_beat ? send_valid : (send_valid & ~send_first);
  wire continue_ok   = own_active & (last_beat | word_ready);
  wire continue_lost = own_active & ~last_beat & ~word_ready;

  wire own_ready = start_ready | continue_ok;

  // No own beat goes out just ahead of a forwarded frame, so the frame bit
  // falls between the two
  wire own_go = own_ready & ~forward_next;

  reg  [7:0] own_byte;

  always @(*) begin
    if (last_beat & own_active)
      own_byte = own_parity;
    else if (own_beat == 6'd0)
      own_byte = {1'b1, send_word[HEADER_TYPE], send_word[12:11], send_word[30:29], 2'b00};
    else if (own_beat == 6'd1)
      own_byte = send_word[28:21];
    else if (own_beat == 6'd2)
      own_byte = {send_word[20:17], send_word[16:13]};
    else
      case (payload_byte)
        2'd0:    own_byte = send_word[7:0];
        2'd1:    own_byte = send_word[15:8];
        2'd2:    own_byte = send_word[23:16];
        default: own_byte = send_word[31:24];
      endcase
  end

  wire [7:0] own_data = own_go ? own_byte : 8'd0;
  wire       own_send = own_go & ~forward_now;
  wire       own_cut  = own_active & (forward_now | forward_next);

  // --------------------------------------------------------------------------
  // Word handshake
  // --------------------------------------------------------------------------

  // A word is taken after its last beat, also when a forwarded beat cuts
  // that beat, and a cut header is given up in the next clock. Both keep the
  // read data off the queue's handshake. The payload words of a cut packet
  // are then dropped as words without a header.
  wire word_done  = continue_ok & ~last_beat & word_last;
  wire stray_word = ~own_active & send_valid & (~send_first | header_discard);

  assign send_ready = word_done | stray_word;

  // --------------------------------------------------------------------------
  // Serializer state
  // --------------------------------------------------------------------------

  always @(posedge ring_tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_active       <= 1'b0;
      own_beat         <= 6'd0;
      own_token        <= 1'b0;
      own_parity       <= 8'd0;
      header_discard   <= 1'b0;
      collision_toggle <= 1'b0;
    end else begin
      if (own_cut | continue_lost) begin
        own_active <= 1'b0;
        own_beat   <= 6'd0;
      end else if (own_send) begin
        own_active <= ~(own_active & last_beat);
        own_beat   <= (own_active & last_beat) ? 6'd0 : own_beat + 6'd1;
      end
      if (own_send & ~own_active)
        own_token <= send_word[HEADER_TYPE];
      if (own_send)
        own_parity <= own_active ? (own_parity ^ own_byte) : own_byte;
      header_discard <= own_cut & header_held & ~word_last;

      if (own_cut)
        collision_toggle <= ~collision_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // Forwarded beat first, else an own beat, else idle
  always @(posedge ring_tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_data  <= 8'd0;
      output_frame <= 1'b0;
    end else begin
      output_data  <= forward_now ? buffer_read_data[7:0] : own_data;
      output_frame <= forward_now | own_go;
    end
  end

  assign ring_tx_data  = output_data;
  assign ring_tx_frame = output_frame;

endmodule
