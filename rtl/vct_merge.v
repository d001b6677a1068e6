// ============================================================================
// vct_merge.v  Gradient merge, step scaling and write-back beats
// ============================================================================

module vct_merge (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [1:0]   chip_id,

  // Own block words from the exchange, one per cycle at most
  input  wire         own_valid,
  input  wire [63:0]  own_word,
  input  wire [3:0]   own_victim,
  input  wire [3:0]   own_column,
  input  wire [1:0]   own_tone_group,
  input  wire [7:0]   own_seq,

  // Received packets from the drop buffer reader
  input  wire         packet_valid,
  output wire         packet_ready,
  input  wire         packet_header,
  input  wire [31:0]  packet_word,

  // Step of each sequence from the register file
  input  wire         sequence_step_valid,
  input  wire [7:0]   sequence_step_seq,
  input  wire [7:0]   sequence_step,

  // Write-back
  output reg          wb_valid,
  output reg  [11:0]  wb_addr,
  output reg  [127:0] wb_data,

  // Status
  output reg          seq_mismatch
);

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  localparam HEADER_TYPE   = 31;
  localparam SOURCE_HIGH   = 30;
  localparam SOURCE_LOW    = 29;
  localparam SEQ_HIGH      = 28;
  localparam SEQ_LOW       = 21;
  localparam VICTIM_HIGH   = 20;
  localparam VICTIM_LOW    = 17;
  localparam COLUMN_HIGH   = 16;
  localparam COLUMN_LOW    = 13;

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
  // Step by sequence
  // --------------------------------------------------------------------------

  reg        current_valid;
  reg  [7:0] current_seq;
  reg  [7:0] current_step;
  reg        previous_valid;
  reg  [7:0] previous_seq;
  reg  [7:0] previous_step;

  // A repeated symbol 0 of the current sequence only refreshes its step
  wire       step_repeat = current_valid & (sequence_step_seq == current_seq);

  wire       current_clock;
  wire       previous_clock;

  vct_clock_gate u_current_clock_gate (
    .clk         (core_clk),
    .enable      (sequence_step_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  vct_clock_gate u_previous_clock_gate (
    .clk         (core_clk),
    .enable      (sequence_step_valid & ~step_repeat),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always @(posedge current_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_seq   <= 8'd0;
      current_step  <= 8'd0;
    end else begin
      current_valid <= 1'b1;
      current_seq   <= sequence_step_seq;
      current_step  <= sequence_step;
    end
  end

  always @(posedge previous_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_seq   <= 8'd0;
      previous_step  <= 8'd0;
    end else begin
      previous_valid <= current_valid;
      previous_seq   <= current_seq;
      previous_step  <= current_step;
    end
  end

  // --------------------------------------------------------------------------
  // Own block input register
  // --------------------------------------------------------------------------

  reg         own_hold_valid;
  reg  [63:0] own_hold_word;
  reg  [9:0]  own_hold_address;
  reg  [7:0]  own_hold_seq;

  wire        own_clock;

  vct_clock_gate u_own_clock_gate (
    .clk         (core_clk),
    .enable      (own_valid),
    .test_enable (scan_en),
    .gated_clk   (own_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      own_hold_valid <= 1'b0;
    else
      own_hold_valid <= own_valid;
  end

  always @(posedge own_clock or negedge rst_n) begin
    if (!rst_n) begin
      own_hold_word    <= 64'd0;
      own_hold_address <= 10'd0;
      own_hold_seq     <= 8'd0;
    end else begin
      own_hold_word    <= own_word;
      own_hold_address <= {own_victim, own_column, own_tone_group};
      own_hold_seq     <= own_seq;
    end
  end

  wire own_current  = current_valid & (own_hold_seq == current_seq);
  wire own_previous = previous_valid & (own_hold_seq == previous_seq);
  wire own_known    = own_current | own_previous;

  // --------------------------------------------------------------------------
  // Packet input and word pairing
  // --------------------------------------------------------------------------

  reg         in_packet;
  reg         header_known;
  reg  [7:0]  header_step;
  reg  [5:0]  header_victim;
  reg  [3:0]  header_column;
  reg  [2:0]  payload_index;
  reg  [31:0] pair_low;
  reg         pair_full;
  reg  [63:0] pair_word;
  reg  [11:0] pair_address;
  reg  [7:0]  pair_step;

  // The pair waits while an own word takes the multiplier slot
  assign packet_ready = ~pair_full | ~own_hold_valid;

  wire        packet_take    = packet_valid & packet_ready;
  wire        header_take    = packet_take & packet_header;
  wire        payload_take   = packet_take & ~packet_header & in_packet;
  wire        pair_complete  = payload_take & payload_index[0];
  wire        pair_leaves    = pair_full & ~own_hold_valid;

  wire [7:0]  incoming_seq      = packet_word[SEQ_HIGH:SEQ_LOW];
  wire        incoming_current  = current_valid & (incoming_seq == current_seq);
  wire        incoming_previous = previous_valid & (incoming_seq == previous_seq);

  // --------------------------------------------------------------------------
  // Duplicate filter per source chip
  // --------------------------------------------------------------------------

  // Entry r holds the last packet applied from chip chip_id + r. Packets of
  // one source come in index order (victim * 16 + column), so a repeated or
  // older packet is recognised by its sequence and index alone.
  reg  [3:1]  last_valid;
  reg  [23:0] last_seq;
  reg  [23:0] last_index;

  wire [1:0]  incoming_source   = packet_word[SOURCE_HIGH:SOURCE_LOW];
  wire [1:0]  incoming_distance = incoming_source - chip_id;
  wire [7:0]  incoming_index    = packet_word[VICTIM_HIGH:COLUMN_LOW];
  wire        source_known      = (incoming_distance != 2'd0);
  reg         entry_stored;
  reg  [7:0]  entry_seq;
  reg  [7:0]  entry_index;

  // Distance 0 is a returned packet, which has no entry
  always @(*) begin
    case (incoming_distance)
      2'd1: begin
        entry_stored = last_valid[1];
        entry_seq    = last_seq[7:0];
        entry_index  = last_index[7:0];
      end
      2'd2: begin
        entry_stored = last_valid[2];
        entry_seq    = last_seq[15:8];
        entry_index  = last_index[15:8];
      end
      default: begin
        entry_stored = last_valid[3];
        entry_seq    = last_seq[23:16];
        entry_index  = last_index[23:16];
      end
    endcase
  end

  wire        entry_valid       = source_known & entry_stored;

  // Older than data already applied, or a repeat within one sequence
  wire        older_sequence    = entry_valid & current_valid & (entry_seq == current_seq) & incoming_previous;
  wire        repeated_packet   = entry_valid & (entry_seq == incoming_seq) & (incoming_index <= entry_index);
  wire        incoming_apply    = (incoming_current | incoming_previous) & ~older_sequence & ~repeated_packet;

  wire header_clock;

  vct_clock_gate u_header_clock_gate (
    .clk         (core_clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_known  <= 1'b0;
      header_step   <= 8'd0;
      header_victim <= 6'd0;
      header_column <= 4'd0;
    end else begin
      header_known  <= incoming_apply;
      header_step   <= incoming_current ? current_step : previous_step;
      header_victim <= {packet_word[SOURCE_HIGH:SOURCE_LOW], packet_word[VICTIM_HIGH:VICTIM_LOW]};
      header_column <= packet_word[COLUMN_HIGH:COLUMN_LOW];
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      payload_index <= 3'd0;
    end else if (header_take) begin
      in_packet     <= ~packet_word[HEADER_TYPE];
      payload_index <= 3'd0;
    end else if (payload_take) begin
      in_packet     <= (payload_index != 3'd7);
      payload_index <= payload_index + 3'd1;
    end
  end

  wire record_packet = header_take & ~packet_word[HEADER_TYPE] & incoming_apply & source_known;

  genvar distance;
  generate
    for (distance = 1; distance < 4; distance = distance + 1) begin : source_entry
      wire entry_clock;

      vct_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (record_packet & (incoming_distance == distance)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          last_valid[distance]          <= 1'b0;
          last_seq[8*distance-1 -: 8]   <= 8'd0;
          last_index[8*distance-1 -: 8] <= 8'd0;
        end else begin
          last_valid[distance]          <= 1'b1;
          last_seq[8*distance-1 -: 8]   <= incoming_seq;
          last_index[8*distance-1 -: 8] <= incoming_index;
        end
      end
    end
  endgenerate

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      pair_low <= 32'd0;
    else if (payload_take & ~payload_index[0])
      pair_low <= packet_word;
  end

  wire pair_clock;

  vct_clock_gate u_pair_clock_gate (
    .clk         (core_clk),
    .enable      (pair_complete),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      pair_full <= 1'b0;
    else if (pair_complete)
      pair_full <= header_known;
    else if (pair_leaves)
      pair_full <= 1'b0;
  end

  always @(posedge pair_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair_word    <= 64'd0;
      pair_address <= 12'd0;
      pair_step    <= 8'd0;
    end else begin
      pair_word    <= {packet_word, pair_low};
      pair_address <= {header_victim, header_column, payload_index[2:1]};
      pair_step    <= header_step;
    end
  end

  // Unknown sequence, counted as a status event
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      seq_mismatch <= 1'b0;
    else
      seq_mismatch <= (header_take & ~packet_word[HEADER_TYPE] & ~incoming_current & ~incoming_previous) | (own_hold_valid & ~own_known);
  end

  // --------------------------------------------------------------------------
  // Multiplier slot
  // --------------------------------------------------------------------------

  reg         slot_valid;
  reg  [63:0] slot_word;
  reg  [11:0] slot_address;
  reg  [7:0]  slot_step;

  reg  slot_loaded;
  wire slot_load = own_hold_valid | pair_leaves;
  wire slot_clock;

  vct_clock_gate u_slot_clock_gate (
    .clk         (core_clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= 1'b0;
      slot_loaded <= 1'b0;
    end else begin
      slot_valid  <= (own_hold_valid & own_known) | pair_leaves;
      slot_loaded <= slot_load;
    end
  end

  always @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_word    <= 64'd0;
      slot_address <= 12'd0;
      slot_step    <= 8'd0;
    end else if (own_hold_valid) begin
      slot_word    <= own_hold_word;
      slot_address <= {chip_id, own_hold_address};
      slot_step    <= own_current ? current_step : previous_step;
    end else begin
      slot_word    <= pair_word;
      slot_address <= pair_address;
      slot_step    <= pair_step;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply, first stage: gradient times each step nibble
  // --------------------------------------------------------------------------

  // Byte i of a word is re (even i) or im (odd i) of tone i/2
  // The stage copies the slot every cycle, so its value can change only in
  // the cycle after a slot load
  reg          partial_valid;
  reg          partial_loaded;
  reg  [11:0]  partial_address;
  wire [127:0] product;
  wire         partial_clock;

  vct_clock_gate u_partial_clock_gate (
    .clk         (core_clk),
    .enable      (slot_loaded),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid  <= 1'b0;
      partial_loaded <= 1'b0;
    end else begin
      partial_valid  <= slot_valid;
      partial_loaded <= slot_loaded;
    end
  end

  always @(posedge partial_clock or negedge rst_n) begin
    if (!rst_n)
      partial_address <= 12'd0;
    else
      partial_address <= slot_address;
  end

  genvar component;
  generate
    for (component = 0; component < 8; component = component + 1) begin : multiply
      wire [7:0]  gradient      = slot_word[8*component+7:8*component];
      wire [11:0] gradient_wide = {{4{gradient[7]}}, gradient};
      wire [11:0] step_low      = {8'd0, slot_step[3:0]};
      wire [11:0] step_high     = {8'd0, slot_step[7:4]};
      reg  [11:0] partial_low;
      reg  [11:0] partial_high;

      always @(posedge partial_clock or negedge rst_n) begin
        if (!rst_n) begin
          partial_low  <= 12'd0;
          partial_high <= 12'd0;
        end else begin
          partial_low  <= gradient_wide * step_low;
          partial_high <= gradient_wide * step_high;
        end
      end

      // Second stage: high part weighted by 16
      wire [15:0] sum_low  = {{4{partial_low[11]}}, partial_low};
      wire [15:0] sum_high = {partial_high, 4'd0};

      assign product[16*component+15:16*component] = sum_low + sum_high;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Write-back control
  // --------------------------------------------------------------------------

  wire write_back_clock;

  vct_clock_gate u_write_back_clock_gate (
    .clk         (core_clk),
    .enable      (partial_loaded),
    .test_enable (scan_en),
    .gated_clk   (write_back_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      wb_valid <= 1'b0;
    else
      wb_valid <= partial_valid;
  end

  always @(posedge write_back_clock or negedge rst_n) begin
    if (!rst_n) begin
      wb_addr <= 12'd0;
      wb_data <= 128'd0;
    end else begin
      wb_addr <= partial_address;
      wb_data <= product;
    end
  end

endmodule
