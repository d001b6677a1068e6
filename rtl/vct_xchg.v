// ============================================================================
// vct_xchg.v  Sequence state, block readout, token and packetizer
// ============================================================================

module vct_xchg (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  // Static configuration and limits
  input  wire [1:0]  chip_id,
  input  wire        master,
  input  wire [15:0] hold_limit,
  input  wire [15:0] exchange_timeout_limit,
  input  wire        token_new,
  input  wire        ring_tx_in_reset,

  // Symbol commits from the error receiver
  input  wire        commit_valid,
  input  wire [5:0]  commit_symbol,
  input  wire [7:0]  commit_seq,
  input  wire        commit_first,
  input  wire        commit_set_valid,
  output reg         readout_pending,

  // Partition readout through the channel stages
  output reg         rd_valid,
  output reg  [1:0]  rd_part,
  output reg  [9:0]  rd_addr,
  input  wire        chain_part_idle,
  input  wire        chain_rd_data_valid,
  input  wire [63:0] chain_rd_data,

  // Own block toward the merge
  output wire        own_valid,
  output wire [63:0] own_word,
  output wire [3:0]  own_victim,
  output wire [3:0]  own_column,
  output wire [1:0]  own_tone_group,
  output wire [7:0]  own_seq,

  // Own packets toward the queue
  output wire        queue_valid,
  input  wire        queue_ready,
  output reg         queue_first,
  output reg  [31:0] queue_word,

  // Tokens from the drop buffer
  input  wire        token_valid,
  input  wire [7:0]  token_seq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  token_source,
  /* verilator lint_on UNUSEDSIGNAL */

  // Status
  output reg         exchange_timeout,
  output wire        token_held,
  output reg         stale_token,
  output reg  [7:0]  seq_current,
  output reg  [5:0]  seq_last_symbol,
  output wire        seq_servable,
  output wire [7:0]  seq_last_served
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // A COMMIT reaches u_part0 through 4 stages, lowers part_idle 2 cycles
  // later, and the idle chain returns through 4 stages. Samples of
  // chain_part_idle taken earlier may still show the partitions idle from
  // before the last pass, so they are ignored. Two cycles are spare.
  localparam       WEST_STAGES      = 4;
  localparam       PARTITION_CYCLES = 2;
  localparam       EAST_STAGES      = 4;
  localparam       SPARE_CYCLES     = 2;
  localparam [3:0] SETTLE_CYCLES    = WEST_STAGES + PARTITION_CYCLES + EAST_STAGES + SPARE_CYCLES;

  // A data packet and its idle beat take 37 ring clocks, 52.3 core cycles.
  // Headers are spaced by at least 52 cycles, so the queue sets the pace
  // while the ring runs and this spacing holds it while the ring is in reset.
  localparam [5:0] PACKET_CYCLES    = 6'd52;

  localparam [1:0] TOKEN_IDLE       = 2'd0;
  localparam [1:0] TOKEN_HOLD       = 2'd1;
  localparam [1:0] TOKEN_SEND       = 2'd2;
  localparam [1:0] TOKEN_PASS       = 2'd3;

  localparam [4:0] BUFFER_DEPTH     = 5'd2;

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

  // ==========================================================================
  // Sequence tracking
  // ==========================================================================

  reg  [7:0] current_seq;
  reg        running;
  reg        servable;
  reg  [5:0] next_symbol;

  wire       commit_zero     = commit_valid & commit_first;
  wire       commit_later    = commit_valid & ~commit_first;
  wire       commit_same_seq = (commit_seq == current_seq);
  wire       commit_in_order = running & commit_same_seq & (commit_symbol == next_symbol);
  wire       commit_last     = commit_later & commit_same_seq & (commit_symbol == 6'd63);
  wire       block_finished  = commit_last & commit_in_order & servable;

  wire       commit_clock;
  wire       sequence_clock;

  vct_clock_gate u_commit_clock_gate (
    .clk         (core_clk),
    .enable      (commit_valid),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  vct_clock_gate u_sequence_clock_gate (
    .clk         (core_clk),
    .enable      (commit_zero),
    .test_enable (scan_en),
    .gated_clk   (sequence_clock)
  );

  always @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n)
      current_seq <= 8'd0;
    else
      current_seq <= commit_seq;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      servable <= 1'b0;
    end else if (commit_zero) begin
      running  <= 1'b1;
      servable <= commit_set_valid;
    end else if (commit_later) begin
      if (!commit_in_order)
        servable <= 1'b0;
      if (commit_last)
        running <= 1'b0;
    end
  end

  // Expected symbol and last accepted report
  always @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_symbol     <= 6'd0;
      seq_current     <= 8'd0;
      seq_last_symbol <= 6'd0;
    end else begin
      next_symbol     <= commit_first ? 6'd1 : commit_symbol + 6'd1;
      seq_current     <= commit_seq;
      seq_last_symbol <= commit_symbol;
    end
  end

  assign seq_servable = servable;

  // ==========================================================================
  // Token state
  // ==========================================================================

  reg  [1:0] token_state;
  reg  [7:0] held_seq;
  reg        sent_valid;
  reg  [7:0] sent_seq;
  reg        passed_valid;
  reg  [7:0] passed_seq;
  reg        exchange_running;
  reg        token_loaded;
  reg        send_last;
  reg        abandoned;
  wire       timer_expired;
  wire       queue_accept;

  // Sequence comparisons, newer means ahead by 1 to 127
  wire [7:0] token_ahead   = held_seq - current_seq;
  wire       token_current = (token_ahead == 8'd0);
  wire       token_newer   = ~token_current & ~token_ahead[7];
  wire       token_served  = sent_valid & (sent_seq == held_seq);

  // Decision while holding
  wire       holding       = (token_state == TOKEN_HOLD);
  wire       block_pending = readout_pending & ~abandoned;
  wire       serve_ready   = token_current & block_pending & ~token_served;
  wire       wait_master   = token_newer | (token_current & running);
  wire       wait_chip     = token_current & running & servable;
  wire       wait_token    = master ? wait_master : wait_chip;
  wire       start_send    = holding & serve_ready;
  wire       start_pass    = holding & ~serve_ready & ~wait_token;
  wire       hold_discard  = holding & ~serve_ready & wait_token & ~master & timer_expired;

  // No token can ask for the block again: token(c) is refused as served
  // last, or on a chip that is not the master the ring has moved past c. The
  // master takes every newer token as token(c).
  wire       block_stale   = (token_current & token_served) | (~master & token_newer);
  wire       abandon       = start_pass & block_pending & block_stale;

  // A pending block can end only by a token of its own number, so the master
  // takes a newer token as token(c)
  wire       token_rebase  = holding & master & token_newer & block_pending;

  // Arrival and creation
  wire       token_busy     = (token_state != TOKEN_IDLE);
  wire       token_returned = passed_valid & (token_seq == passed_seq);
  wire       token_take     = token_valid & ~token_busy & (~master | token_returned);
  wire       token_refuse   = token_valid & ~token_take;
  wire       token_create   = token_new & master & ~token_busy & exchange_timeout & ~token_take;

  // Token word leaves, or is dropped while the ring is in reset
  wire       pass_done      = (token_state == TOKEN_PASS) & token_loaded & queue_accept;
  wire       master_pass    = pass_done & master;

  wire       held_clock;

  vct_clock_gate u_held_clock_gate (
    .clk         (core_clk),
    .enable      (token_take | token_create | token_rebase),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      token_state <= TOKEN_IDLE;
    else if (token_take | token_create)
      token_state <= TOKEN_HOLD;
    else if (start_send)
      token_state <= TOKEN_SEND;
    else if (start_pass | send_last)
      token_state <= TOKEN_PASS;
    else if (hold_discard | pass_done)
      token_state <= TOKEN_IDLE;
  end

  always @(posedge held_clock or negedge rst_n) begin
    if (!rst_n)
      held_seq <= 8'd0;
    else if (token_take)
      held_seq <= master ? token_seq + 8'd1 : token_seq;
    else
      held_seq <= current_seq;
  end

  assign token_held = token_busy;

  // Served sequence
  wire       sent_clock;

  vct_clock_gate u_sent_clock_gate (
    .clk         (core_clk),
    .enable      (send_last),
    .test_enable (scan_en),
    .gated_clk   (sent_clock)
  );

  always @(posedge sent_clock or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_seq   <= 8'd0;
    end else begin
      sent_valid <= 1'b1;
      sent_seq   <= held_seq;
    end
  end

  assign seq_last_served = sent_seq;

  // Master bookkeeping
  wire       passed_clock;

  vct_clock_gate u_passed_clock_gate (
    .clk         (core_clk),
    .enable      (master_pass),
    .test_enable (scan_en),
    .gated_clk   (passed_clock)
  );

  always @(posedge passed_clock or negedge rst_n) begin
    if (!rst_n)
      passed_seq <= 8'd0;
    else
      passed_seq <= held_seq;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_valid     <= 1'b0;
      exchange_running <= 1'b1;
      exchange_timeout <= 1'b0;
    end else begin
      if (master_pass) begin
        passed_valid     <= 1'b1;
        exchange_running <= 1'b1;
        exchange_timeout <= 1'b0;
      end else if (master & (token_take | token_create)) begin
        passed_valid     <= 1'b0;
        exchange_running <= 1'b0;
        exchange_timeout <= 1'b0;
      end else if (master & exchange_running & timer_expired) begin
        exchange_running <= 1'b0;
        exchange_timeout <= 1'b1;
      end
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      stale_token <= 1'b0;
    else
      stale_token <= token_refuse;
  end

  // --------------------------------------------------------------------------
  // Hold and exchange timer
  // --------------------------------------------------------------------------

  // One timer serves both limits: a non-master counts only while it waits
  // with a token, the master only while its passed token is out.
  reg  [9:0]  prescale;
  reg  [15:0] units;

  wire        timer_run   = master ? exchange_running : (holding & wait_token);
  wire        timer_clear = (token_take & ~master) | master_pass;
  wire [15:0] timer_limit = master ? exchange_timeout_limit : hold_limit;

  wire        timer_count = timer_run & ~timer_expired;
  wire        prescale_clock;
  wire        units_clock;

  assign timer_expired = (units >= timer_limit);

  vct_clock_gate u_prescale_clock_gate (
    .clk         (core_clk),
    .enable      (timer_clear | timer_count),
    .test_enable (scan_en),
    .gated_clk   (prescale_clock)
  );

  vct_clock_gate u_units_clock_gate (
    .clk         (core_clk),
    .enable      (timer_clear | (timer_count & (&prescale))),
    .test_enable (scan_en),
    .gated_clk   (units_clock)
  );

  always @(posedge prescale_clock or negedge rst_n) begin
    if (!rst_n)
      prescale <= 10'd0;
    else if (timer_clear)
      prescale <= 10'd0;
    else
      prescale <= prescale + 10'd1;
  end

  always @(posedge units_clock or negedge rst_n) begin
    if (!rst_n)
      units <= 16'd0;
    else if (timer_clear)
      units <= 16'd0;
    else
      units <= units + 16'd1;
  end

  // ==========================================================================
  // Readout
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pending block and partition idle
  // --------------------------------------------------------------------------

  reg  [3:0]  settle_count;
  reg         block_ready;
  reg  [11:0] read_index;
  reg  [3:0]  outstanding;
  wire        settle_clock;

  // An abandoned block is no longer served, but its own part is still read
  // for the merge, and reports wait until the last of those words is back
  wire own_block_done = abandoned & (read_index[11:10] != 2'd0) & (outstanding == 4'd0);

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      abandoned       <= 1'b0;
    end else begin
      if (block_finished)
        readout_pending <= 1'b1;
      else if (own_block_done | send_last)
        readout_pending <= 1'b0;

      if (block_finished | own_block_done)
        abandoned <= 1'b0;
      else if (abandon)
        abandoned <= 1'b1;
    end
  end

  vct_clock_gate u_settle_clock_gate (
    .clk         (core_clk),
    .enable      (block_finished | (settle_count != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (settle_clock)
  );

  always @(posedge settle_clock or negedge rst_n) begin
    if (!rst_n)
      settle_count <= 4'd0;
    else if (block_finished)
      settle_count <= SETTLE_CYCLES;
    else
      settle_count <= settle_count - 4'd1;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready  <= 1'b0;
    end else begin
      if (!readout_pending)
        block_ready <= 1'b0;
      else if ((settle_count == 4'd0) & chain_part_idle)
        block_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read commands
  // --------------------------------------------------------------------------

  // Index order {block, victim, column, tone_group}. Block 0 is the own
  // block, blocks 1 to 3 go to chip_id + 1 to chip_id + 3.
  reg         read_finished;
  reg  [1:0]  last_part;
  reg  [2:0]  idle_cycles;
  reg  [1:0]  buffer_count;

  wire [1:0]  read_block   = read_index[11:10];
  wire [1:0]  next_part    = read_index[9:8];
  wire [1:0]  read_dest    = chip_id + read_block;
  wire        sending      = (token_state == TOKEN_SEND);

  // Reads moving east return sooner, so they wait 2 cycles per partition
  wire [1:0]  part_step    = next_part - last_part;
  wire        east_move    = (next_part > last_part);
  wire [2:0]  gap_needed   = east_move ? {part_step, 1'b0} : 3'd0;
  wire        gap_open     = (idle_cycles >= gap_needed);
  wire [4:0]  words_owed   = {1'b0, outstanding} + {3'd0, buffer_count};
  wire        credit_open  = (words_owed < BUFFER_DEPTH);
  wire        block_open   = (read_block == 2'd0) | (sending & credit_open);
  wire        read_launch   = readout_pending & block_ready & ~read_finished & gap_open & block_open;

  wire        index_clock;
  wire        launch_clock;

  vct_clock_gate u_index_clock_gate (
    .clk         (core_clk),
    .enable      (block_finished | read_launch),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  vct_clock_gate u_launch_clock_gate (
    .clk         (core_clk),
    .enable      (read_launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clock)
  );

  always @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_index    <= 12'd0;
      read_finished <= 1'b0;
    end else if (block_finished) begin
      read_index    <= 12'd0;
      read_finished <= 1'b0;
    end else begin
      read_index    <= read_index + 12'd1;
      read_finished <= (&read_index);
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 3'd0;
      rd_valid    <= 1'b0;
    end else begin
      if (read_launch)
        idle_cycles <= 3'd0;
      else if (idle_cycles != 3'd7)
        idle_cycles <= idle_cycles + 3'd1;

      rd_valid <= read_launch;
    end
  end

  always @(posedge launch_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_part <= 2'd0;
      rd_part   <= 2'd0;
      rd_addr   <= 10'd0;
    end else begin
      last_part <= next_part;
      rd_part   <= next_part;
      rd_addr   <= {read_index[7:6], read_dest, read_index[5:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Returned words
  // --------------------------------------------------------------------------

  // Words return in command order, so a second index names each one
  reg  [11:0] return_index;

  wire        return_own  = chain_rd_data_valid & (return_index[11:10] == 2'd0);
  wire        return_send = chain_rd_data_valid & (return_index[11:10] != 2'd0);

  wire        return_clock;

  vct_clock_gate u_return_clock_gate (
    .clk         (core_clk),
    .enable      (block_finished | chain_rd_data_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always @(posedge return_clock or negedge rst_n) begin
    if (!rst_n)
      return_index <= 12'd0;
    else if (block_finished)
      return_index <= 12'd0;
    else
      return_index <= return_index + 12'd1;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding  <= 4'd0;
    end else begin
      if (read_launch & ~chain_rd_data_valid)
        outstanding <= outstanding + 4'd1;
      else if (~read_launch & chain_rd_data_valid)
        outstanding <= outstanding - 4'd1;
    end
  end

  assign own_valid      = return_own;
  assign own_word       = chain_rd_data;
  assign own_victim     = return_index[9:6];
  assign own_column     = return_index[5:2];
  assign own_tone_group = return_index[1:0];
  assign own_seq        = current_seq;

  // ==========================================================================
  // Packetizer
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------

  reg         buffer_write_pointer;
  reg         buffer_read_pointer;
  reg  [63:0] buffer_word0;
  reg  [63:0] buffer_word1;
  wire [1:0]  buffer_clock;
  wire        buffer_pop;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
      buffer_count         <= 2'd0;
    end else begin
      if (return_send)
        buffer_write_pointer <= ~buffer_write_pointer;
      if (buffer_pop)
        buffer_read_pointer <= ~buffer_read_pointer;
      if (return_send & ~buffer_pop)
        buffer_count <= buffer_count + 2'd1;
      else if (~return_send & buffer_pop)
        buffer_count <= buffer_count - 2'd1;
    end
  end

  vct_clock_gate u_buffer0_clock_gate (
    .clk         (core_clk),
    .enable      (return_send & ~buffer_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock[0])
  );

  vct_clock_gate u_buffer1_clock_gate (
    .clk         (core_clk),
    .enable      (return_send & buffer_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock[1])
  );

  always @(posedge buffer_clock[0] or negedge rst_n) begin
    if (!rst_n)
      buffer_word0 <= 64'd0;
    else
      buffer_word0 <= chain_rd_data;
  end

  always @(posedge buffer_clock[1] or negedge rst_n) begin
    if (!rst_n)
      buffer_word1 <= 64'd0;
    else
      buffer_word1 <= chain_rd_data;
  end

  wire [63:0] buffer_head = buffer_read_pointer ? buffer_word1 : buffer_word0;

  // --------------------------------------------------------------------------
  // Packet sequence
  // --------------------------------------------------------------------------

  reg  [1:0]  write_block;
  reg  [7:0]  write_pair;
  reg  [3:0]  write_word;
  reg  [5:0]  pace_count;
  reg         queue_loaded;

  wire        write_header  = (write_word == 4'd0);
  wire        write_high    = ~write_header & ~write_word[0];
  wire        word_ready    = write_header ? (pace_count == 6'd0) : (buffer_count != 2'd0);
  wire        output_free   = ~queue_loaded | queue_accept;
  wire        data_load     = sending & ~send_last & output_free & word_ready;
  wire        token_load    = (token_state == TOKEN_PASS) & ~token_loaded & output_free;
  wire        queue_load    = data_load | token_load;
  wire        packet_end    = data_load & (write_word == 4'd8);
  wire        block_end     = packet_end & (&write_pair);
  wire [1:0]  write_dest    = chip_id + write_block;

  assign buffer_pop = data_load & write_high;

  wire        pair_clock;

  vct_clock_gate u_pair_clock_gate (
    .clk         (core_clk),
    .enable      (start_send | packet_end),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_block <= 2'd1;
      write_word  <= 4'd0;
      send_last   <= 1'b0;
    end else begin
      if (start_send) begin
        write_block <= 2'd1;
        write_word  <= 4'd0;
      end else if (data_load) begin
        write_word <= packet_end ? 4'd0 : write_word + 4'd1;
        if (block_end)
          write_block <= write_block + 2'd1;
      end

      send_last <= block_end & (write_block == 2'd3);
    end
  end

  always @(posedge pair_clock or negedge rst_n) begin
    if (!rst_n)
      write_pair <= 8'd0;
    else if (start_send)
      write_pair <= 8'd0;
    else
      write_pair <= write_pair + 8'd1;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      pace_count <= 6'd0;
    else if (data_load & write_header)
      pace_count <= PACKET_CYCLES - 6'd1;
    else if (pace_count != 6'd0)
      pace_count <= pace_count - 6'd1;
  end

  // --------------------------------------------------------------------------
  // Queue output register
  // --------------------------------------------------------------------------

  // While the ring side is in reset the queue is not waited for: words are
  // dropped at the packet pace, so a ring reset cannot stretch the sending
  // time that the exchange timeout relies on.
  assign queue_accept = queue_loaded & (queue_ready | ring_tx_in_reset);
  assign queue_valid  = queue_loaded & ~ring_tx_in_reset;

  wire [31:0] data_header  = {1'b0, chip_id, held_seq, write_pair, write_dest, 11'd0};
  wire [31:0] token_header = {1'b1, chip_id, held_seq, 8'd0, chip_id + 2'd1, 11'd0};
  wire [31:0] payload_word = write_high ? buffer_head[63:32] : buffer_head[31:0];
  wire        queue_clock;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_loaded <= 1'b0;
      queue_first  <= 1'b0;
      token_loaded <= 1'b0;
    end else begin
      if (queue_load) begin
        queue_loaded <= 1'b1;
        queue_first  <= token_load | write_header;
      end else if (queue_accept) begin
        queue_loaded <= 1'b0;
      end

      if (token_load)
        token_loaded <= 1'b1;
      else if (pass_done)
        token_loaded <= 1'b0;
    end
  end

  vct_clock_gate u_queue_clock_gate (
    .clk         (core_clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n)
      queue_word <= 32'd0;
    else if (token_load)
      queue_word <= token_header;
    else if (write_header)
      queue_word <= data_header;
    else
      queue_word <= payload_word;
  end

endmodule
