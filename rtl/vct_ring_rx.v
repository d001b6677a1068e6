// ============================================================================
// vct_ring_rx.v  Ring receiver, capture and rx buffer write
// ============================================================================

module vct_ring_rx (
  input  wire         ring_rx_clk,
  input  wire         ring_rx_rst_n,
  input  wire         ring_tx_rst_n,
  input  wire         test_mode,

  // Static, written only while the ring domains are in reset
  input  wire [1:0]   chip_id,

  // Ring pins
  input  wire [7:0]   ring_rx_data,
  input  wire         ring_rx_frame,

  // rx buffer write port
  output wire         buffer_write_enable,
  output wire [7:0]   buffer_write_address,
  output wire [9:0]   buffer_write_data,

  // Write pointer toward the reader, Gray coded
  output reg  [7:0]   write_gray,
  output wire [7:0]   forward_marks
);

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------

  function [7:0] binary_to_gray;
    input [7:0] binary;
    begin
      binary_to_gray = binary ^ {1'b0, binary[7:1]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // Either ring reset clears the writer, so the buffer restarts empty
  wire both_rst_n = ring_rx_rst_n & ring_tx_rst_n;
  wire rst_n;

  vct_reset_sync u_reset_sync (
    .clk       (ring_rx_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // --------------------------------------------------------------------------
  // Capture flops
  // --------------------------------------------------------------------------

  // Taken straight from the pins. Their lane skew against the forwarded
  // clock is budgeted, so nothing may stand in front of them.
  reg  [7:0] capture_data;
  reg        capture_frame;

  always @(posedge ring_rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data  <= 8'd0;
      capture_frame <= 1'b0;
    end else begin
      capture_data  <= ring_rx_data;
      capture_frame <= ring_rx_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Frame qualification
  // --------------------------------------------------------------------------

  // The capture flops hold their reset value in the first cycle, which is
  // not a beat from the pins, so it does not count as the idle beat that
  // ends the tail of a packet cut by the reset.
  reg  writing;
  reg  idle_seen;

  always @(posedge ring_rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing   <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      writing <= 1'b1;
      if (writing & ~capture_frame)
        idle_seen <= 1'b1;
    end
  end

  wire beat_frame = capture_frame & idle_seen;

  // --------------------------------------------------------------------------
  // Drop decode
  // --------------------------------------------------------------------------

  // Beat 0 decides for the whole packet: a token, a packet for this chip or
  // one of its own that came back round the ring
  reg  previous_frame;
  reg  drop_hold;

  wire first_beat   = beat_frame & ~previous_frame;
  wire header_token = capture_data[6];
  wire header_dest  = capture_data[5:4] == chip_id;
  wire header_own   = capture_data[3:2] == chip_id;
  wire header_drop  = header_token | header_dest | header_own;
  wire beat_drop    = beat_frame & (first_beat ? header_drop : drop_hold);

  always @(posedge ring_rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_frame <= 1'b0;
      drop_hold      <= 1'b0;
    end else begin
      previous_frame <= beat_frame;
      if (first_beat)
        drop_hold <= header_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  // Every beat is written, idle ones too, so the reader can run at one entry
  // per clock without looking at the pointer again
  reg  [7:0] write_pointer;

  assign buffer_write_enable  = writing;
  assign buffer_write_address = write_pointer;
  assign buffer_write_data    = {beat_drop, beat_frame, capture_data};

  // write_gray crosses to ring_tx_clk under a 2 ns bound, so it stays a bare
  // register with no logic behind it
  always @(posedge ring_rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      write_gray    <= 8'd0;
    end else if (writing) begin
      write_pointer <= write_pointer + 8'd1;
      write_gray    <= binary_to_gray(write_pointer + 8'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Forward marks
  // --------------------------------------------------------------------------

  // One bit per entry for the last eight entries, set on a forwarded beat.
  // The transmitter reads the marks of the entry it outputs and of the entry
  // after it, so it can end an own packet before a forwarded frame starts.
  //
  // The marks have no reset, like the buffer entries they describe. Each write
  // also clears the marks of the next three entries. After a receiver reset
  // the reader runs on for up to three ring_tx_clk edges and can take the
  // marks of up to three entries past the last one written, when the receive
  // clock has wandered late, and those entries then read as not forwarded.
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : marks
      localparam [2:0] INDEX = entry;

      wire [2:0] ahead = INDEX - write_pointer[2:0];
      reg        mark;

      always @(posedge ring_rx_clk)
        if (writing & (ahead < 3'd4))
          mark <= (ahead == 3'd0) & beat_frame & ~beat_drop;

      assign forward_marks[entry] = mark;
    end
  endgenerate

endmodule
