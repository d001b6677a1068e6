`timescale 1ns/1ps
// ============================================================================
// vct_tb.v  Self-checking top-level testbench of vct
// ============================================================================

module vct_tb;

  // --------------------------------------------------------------------------
  // Script codes (see model/vct_model.py)
  // --------------------------------------------------------------------------

  localparam [7:0] OP_END            = 8'h00;
  localparam [7:0] OP_CFG_WRITE      = 8'h01;
  localparam [7:0] OP_CFG_READ       = 8'h02;
  localparam [7:0] OP_SET_MASK       = 8'h03;
  localparam [7:0] OP_WAIT_CLOCKS    = 8'h04;
  localparam [7:0] OP_RESET_ASSERT   = 8'h05;
  localparam [7:0] OP_RESET_RELEASE  = 8'h06;
  localparam [7:0] OP_REPORTS        = 8'h07;
  localparam [7:0] OP_WAIT_REPORTS   = 8'h08;
  localparam [7:0] OP_WAIT_WB        = 8'h09;
  localparam [7:0] OP_WAIT_OWN       = 8'h0A;
  localparam [7:0] OP_WAIT_RING      = 8'h0B;
  localparam [7:0] OP_SIGNAL         = 8'h0C;
  localparam [7:0] OP_SET_PHASE      = 8'h0D;
  localparam [7:0] OP_CHECK_WB       = 8'h0E;
  localparam [7:0] OP_CHECK_TX       = 8'h0F;
  localparam [7:0] OP_POLL           = 8'h10;
  localparam [7:0] OP_READY_AFTER_WB = 8'h11;
  localparam [7:0] OP_CHECK_QUIET    = 8'h13;
  localparam [7:0] OP_CFG_START      = 8'h14;
  localparam [7:0] OP_CFG_FINISH     = 8'h15;
  localparam [7:0] OP_SET_JITTER     = 8'h16;
  localparam [7:0] OP_MEASURE        = 8'h17;
  localparam [7:0] OP_SET_ID         = 8'h19;
  localparam [7:0] OP_CHECK_FORWARD  = 8'h1A;
  localparam [7:0] OP_NOTE           = 8'h1B;
  localparam [7:0] OP_WAIT_TIME      = 8'h1C;
  localparam [7:0] OP_MONITORS       = 8'h1D;
  localparam [7:0] OP_SET_TIMEOUT    = 8'h1E;
  localparam [7:0] OP_WATCHDOG       = 8'h1F;
  localparam [7:0] OP_SET_ALTERNATE  = 8'h20;
  localparam [7:0] OP_CFG_READ_CLEAN = 8'h21;
  localparam [7:0] OP_TEST_MODE      = 8'h22;
  localparam [7:0] OP_CHECK_COLLISION = 8'h23;
  localparam [7:0] OP_CHECK_PHASES   = 8'h24;
  localparam [7:0] OP_RESET_PULSE    = 8'h25;

  localparam CONTROL_DEPTH = 16384;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  reg  core_clk    = 1'b0;
  reg  ring_tx_clk = 1'b0;
  reg  ring_rx_clk = 1'b0;
  reg  cfg_clk     = 1'b0;

  real core_half_ns    = 3.53825;
  real period_argument = 0.0;
  real rx_phase_ns     = 3.0;
  real rx_jitter_ns    = 0.0;
  real rx_last_rise    = -100.0;
  real rx_next_rise    = 0.0;
  real tx_rise         = 5.0;
  reg  [15:0] jitter_lfsr = 16'hACE1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      if (period_argument > 1.0)
        core_half_ns = period_argument / 2.0;
    end
    forever begin
      #(core_half_ns);
      core_clk = ~core_clk;
    end
  end

  // ring reference, rising edges at 10k + 5 ns
  initial begin
    forever begin
      #5.0;
      ring_tx_clk = ~ring_tx_clk;
    end
  end

  initial begin
    forever begin
      #10.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // The upstream chip runs from the same oscillator, so its forwarded clock
  // has the reference frequency and a phase set by the script. Each rising
  // edge is placed at a reference edge plus phase and jitter, never less
  // than 7 ns after the previous one.
  initial begin
    tx_rise = 5.0;
    forever begin
      rx_next_rise = tx_rise + rx_phase_ns + jitter_offset(rx_jitter_ns);
      while (rx_next_rise < rx_last_rise + 7.0 || rx_next_rise < $realtime) begin
        tx_rise = tx_rise + 10.0;
        rx_next_rise = tx_rise + rx_phase_ns + jitter_offset(rx_jitter_ns);
      end
      #(rx_next_rise - $realtime);
      ring_rx_clk  = 1'b1;
      rx_last_rise = rx_next_rise;
      #5.0;
      ring_rx_clk  = 1'b0;
      tx_rise = tx_rise + 10.0;
    end
  end

  real tx_last_rise  = -100.0;
  real cfg_last_rise = -100.0;

  always @(posedge ring_tx_clk)
    tx_last_rise = $realtime;

  always @(posedge cfg_clk)
    cfg_last_rise = $realtime;

  function real jitter_offset(input real amplitude);
    integer step;
    begin
      jitter_lfsr = {jitter_lfsr[14:0], jitter_lfsr[15] ^ jitter_lfsr[13] ^ jitter_lfsr[12] ^ jitter_lfsr[10]};
      step = jitter_lfsr % 201;
      jitter_offset = amplitude * (step - 100) / 100.0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Every reset stays released for the first 100 ns while the clocks run, so
  // each reset synchronizer fills with ones before the script asserts a
  // reset. One that powers up at zero gives no edge to its registers, and a
  // register behind a closed clock gate then keeps its power-up value in
  // simulation.
  localparam real POWER_UP_NS = 100.0;

  reg  core_reset_n_script = 1'b1;
  reg  rx_reset_n_script   = 1'b1;
  reg  tx_reset_n_script   = 1'b1;
  reg  cfg_reset_n_script  = 1'b1;
  wire rx_reset_request;
  wire tx_reset_request;

  wire core_rst_n    = core_reset_n_script;
  wire ring_rx_rst_n = rx_reset_n_script & ~rx_reset_request;
  wire ring_tx_rst_n = tx_reset_n_script & ~tx_reset_request;
  wire cfg_rst_n     = cfg_reset_n_script;

  // Test mode takes every reset straight from its pin
  reg  test_mode_script = 1'b0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  wire          err_valid;
  wire          err_ready;
  wire          err_first;
  wire [5:0]    err_symbol;
  wire [7:0]    err_seq;
  wire [63:0]   err_data;
  wire          wb_valid;
  wire [11:0]   wb_addr;
  wire [127:0]  wb_data;
  wire [7:0]    ring_rx_data;
  wire          ring_rx_frame;
  wire [7:0]    ring_tx_data;
  wire          ring_tx_frame;
  wire          ring_tx_fwd_clk;
  wire          cfg_req;
  wire          cfg_write;
  wire [7:0]    cfg_addr;
  wire [31:0]   cfg_wdata;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire [4:0]    scan_out;

  vct dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_rx_clk     (ring_rx_clk),
    .ring_rx_rst_n   (ring_rx_rst_n),
    .ring_tx_clk     (ring_tx_clk),
    .ring_tx_rst_n   (ring_tx_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .err_valid       (err_valid),
    .err_ready       (err_ready),
    .err_first       (err_first),
    .err_symbol      (err_symbol),
    .err_seq         (err_seq),
    .err_data        (err_data),
    .wb_valid        (wb_valid),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .ring_rx_data    (ring_rx_data),
    .ring_rx_frame   (ring_rx_frame),
    .ring_tx_data    (ring_tx_data),
    .ring_tx_frame   (ring_tx_frame),
    .ring_tx_fwd_clk (ring_tx_fwd_clk),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .test_mode       (test_mode_script),
    .scan_en         (1'b0),
    .scan_in         (5'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench agents
  // --------------------------------------------------------------------------

  reg  [31:0] reports_allowed = 32'd0;
  reg         measure_on      = 1'b0;
  reg  [1:0]  chip_id_view    = 2'd0;
  reg         master_view     = 1'b0;
  reg  [31:0] main_marker     = 32'd0;
  reg         judge_wb        = 1'b0;
  reg         judge_ring      = 1'b0;
  reg         judge_ports     = 1'b0;

  wire [31:0] reports_done;
  wire [31:0] beats_done;
  wire [31:0] firsts_done;
  wire [31:0] interval_sum;
  wire [31:0] interval_count;
  wire [31:0] reporter_errors;
  wire [31:0] wb_beats;
  wire [31:0] wb_errors;
  wire [31:0] ring_marker;
  wire [31:0] own_tokens;
  wire [31:0] own_packets;
  wire [31:0] forwarded_packets;
  wire [31:0] own_matched;
  wire [31:0] own_cuts;
  wire [31:0] ring_errors;
  wire [31:0] host_errors;
  wire [31:0] passthrough_max_ps;
  wire [31:0] passthrough_count;

  vct_tb_reporter reporter (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .judge          (judge_ports),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_first      (err_first),
    .err_symbol     (err_symbol),
    .err_seq        (err_seq),
    .err_data       (err_data),
    .allowed        (reports_allowed),
    .measure_on     (measure_on),
    .reports_done   (reports_done),
    .beats_done     (beats_done),
    .firsts_done    (firsts_done),
    .interval_sum   (interval_sum),
    .interval_count (interval_count),
    .error_count    (reporter_errors)
  );

  vct_tb_writeback writeback (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .judge       (judge_wb),
    .chip_id     (chip_id_view),
    .wb_valid    (wb_valid),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data),
    .beats_seen  (wb_beats),
    .error_count (wb_errors)
  );

  vct_tb_ring ring (
    .ring_rx_clk        (ring_rx_clk),
    .ring_rx_data       (ring_rx_data),
    .ring_rx_frame      (ring_rx_frame),
    .ring_tx_fwd_clk    (ring_tx_fwd_clk),
    .ring_tx_data       (ring_tx_data),
    .ring_tx_frame      (ring_tx_frame),
    .ring_rx_rst_n      (ring_rx_rst_n),
    .ring_tx_rst_n      (ring_tx_rst_n),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .rx_reset_request   (rx_reset_request),
    .tx_reset_request   (tx_reset_request),
    .chip_id            (chip_id_view),
    .judge              (judge_ring),
    .main_marker        (main_marker),
    .reports_done       (reports_done),
    .ring_marker        (ring_marker),
    .own_tokens         (own_tokens),
    .own_packets        (own_packets),
    .forwarded_packets  (forwarded_packets),
    .own_matched        (own_matched),
    .own_cuts           (own_cuts),
    .passthrough_max_ps (passthrough_max_ps),
    .passthrough_count  (passthrough_count),
    .error_count        (ring_errors)
  );

  vct_tb_host host (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .core_rst_n  (core_rst_n),
    .judge       (judge_ports),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .error_count (host_errors)
  );

  // --------------------------------------------------------------------------
  // Port rules while in reset
  // --------------------------------------------------------------------------

  integer rule_errors = 0;

  // Assertion times are set before the reset pins change, so a check at a
  // clock edge in the same time step can leave that reset alone.
  real core_assert_time = -1.0;
  real tx_assert_time   = -1.0;
  real cfg_assert_time  = -1.0;

  always @(negedge core_clk) begin
    if (judge_ports && !core_rst_n && $realtime > core_assert_time) begin
      if (err_ready !== 1'b0) begin
        $display("ERROR %0d ns: err_ready is %b while core_rst_n is asserted", $time, err_ready);
        rule_errors = rule_errors + 1;
      end
      if (wb_valid !== 1'b0) begin
        $display("ERROR %0d ns: wb_valid is %b while core_rst_n is asserted", $time, wb_valid);
        rule_errors = rule_errors + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control script
  // --------------------------------------------------------------------------

  reg  [63:0]    control [0:CONTROL_DEPTH-1];
  reg  [8*48:1]  test_name;
  reg  [8*64:1]  case_folder;
  reg  [8*96:1]  control_path;
  reg  [63:0]    word;
  reg  [7:0]     op;
  reg  [23:0]    argument_a;
  reg  [31:0]    argument_b;
  reg  [31:0]    read_mask      = 32'hFFFF_FFFF;
  reg  [31:0]    alternate      = 32'd0;
  reg  [31:0]    read_data      = 32'd0;
  reg  [31:0]    expected       = 32'd0;
  reg            ack_before     = 1'b0;
  reg  [31:0]    cuts_checked   = 32'd0;
  integer        word_index     = 0;
  integer        wait_limit_ns  = 2000000;
  integer        watchdog_us    = 20000;
  integer        count          = 0;
  integer        script_errors  = 0;
  integer        error_limit    = 40;
  integer        total_errors   = 0;
  reg            running        = 1'b1;
  real           sync_mean      = 0.0;
  real           passthrough    = 0.0;
  real           wait_start     = 0.0;
  real           pulse_start    = 0.0;
  real           pulse_end      = 0.0;
  reg            pulse_placed   = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 40;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    $sformat(control_path, "%0s/%0s/control.hex", case_folder, test_name);

    // A script that cannot be read would leave OP_END in the first word
    // and pass, so that word starts with an unknown op.
    control[0] = {8'hFF, 56'd0};
    $readmemh(control_path, control);
    if (control[0][63:56] === 8'hFF) begin
      $display("ERROR: no control script in %0s", control_path);
      script_errors = script_errors + 1;
      running       = 1'b0;
    end
    $display("vct_tb: run %0s", test_name);
    #(POWER_UP_NS);

    while (running) begin
      word       = control[word_index];
      op         = word[63:56];
      argument_a = word[55:32];
      argument_b = word[31:0];
      word_index = word_index + 1;
      execute;
      check_error_limit;
    end

    finish_run;
  end

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > 1000.0 * watchdog_us) begin
        $display("ERROR %0d ns: watchdog, control script stopped at word %0d", $time, word_index - 1);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  task check_error_limit;
    begin
      total_errors = script_errors + rule_errors + reporter_errors + wb_errors + ring_errors + host_errors;
      if (total_errors > error_limit) begin
        $display("BENCH FAIL after %0d errors", total_errors);
        $finish;
      end
    end
  endtask

  task script_error;
    input [8*64:1] message;
    begin
      $display("ERROR %0d ns: %0s (control word %0d, a=%0h b=%0h)", $time, message, word_index - 1, argument_a, argument_b);
      script_errors = script_errors + 1;
    end
  endtask

  task wait_expired;
    output expired;
    begin
      expired = ($realtime - wait_start) > 1.0 * wait_limit_ns;
    end
  endtask

  task execute;
    reg expired;
    begin
      wait_start = $realtime;
      expired    = 1'b0;
      case (op)

        OP_END: begin
          running = 1'b0;
        end

        // token_new gives the master a token without one arriving
        OP_CFG_WRITE: begin
          host.access(1'b1, argument_a[7:0], argument_b, read_data, ack_before);
          if (master_view && argument_a[7:0] == 8'h02 && argument_b[1])
            ring.token_in_time = $realtime;
        end

        OP_CFG_READ: begin
          host.access(1'b0, argument_a[7:0], 32'd0, read_data, ack_before);
          if ((read_data & read_mask) !== (argument_b & read_mask)) begin
            $display("ERROR %0d ns: register 0x%02h reads %08h, expected %08h under mask %08h (control word %0d)",
                     $time, argument_a[7:0], read_data, argument_b, read_mask, word_index - 1);
            script_errors = script_errors + 1;
          end
        end

        // expected value depends on whether the last access finished before a reset
        OP_CFG_READ_CLEAN: begin
          expected = ack_before ? argument_b : alternate;
          host.access(1'b0, argument_a[7:0], 32'd0, read_data, ack_before);
          if ((read_data & read_mask) !== (expected & read_mask)) begin
            $display("ERROR %0d ns: register 0x%02h reads %08h, expected %08h under mask %08h (control word %0d)",
                     $time, argument_a[7:0], read_data, expected, read_mask, word_index - 1);
            script_errors = script_errors + 1;
          end
        end

        // collision is expected exactly when an own packet was cut since the last check
        OP_CHECK_COLLISION: begin
          expected = argument_b & ~32'h0000_0400;
          if (own_cuts != cuts_checked)
            expected = expected | 32'h0000_0400;
          host.access(1'b0, argument_a[7:0], 32'd0, read_data, ack_before);
          if ((read_data & read_mask) !== (expected & read_mask)) begin
            $display("ERROR %0d ns: register 0x%02h reads %08h, expected %08h under mask %08h after %0d cut own packets (control word %0d)",
                     $time, argument_a[7:0], read_data, expected, read_mask, own_cuts - cuts_checked, word_index - 1);
            script_errors = script_errors + 1;
          end
          cuts_checked = own_cuts;
        end

        OP_CHECK_PHASES: begin
          ring.check_phases(argument_b);
        end

        OP_SET_MASK: begin
          read_mask = argument_b;
        end

        OP_SET_ALTERNATE: begin
          alternate = argument_b;
        end

        OP_WAIT_CLOCKS: begin
          for (count = 0; count < argument_b; count = count + 1) begin
            case (argument_a[1:0])
              2'd0: @(posedge core_clk);
              2'd1: @(posedge ring_rx_clk);
              2'd2: @(posedge ring_tx_clk);
              default: @(posedge cfg_clk);
            endcase
          end
        end

        OP_WAIT_TIME: begin
          #(argument_b / 1000.0);
        end

        OP_RESET_ASSERT: begin
          if (argument_a[0]) core_assert_time = $realtime;
          if (argument_a[2]) tx_assert_time   = $realtime;
          if (argument_a[3]) cfg_assert_time  = $realtime;
          if (argument_a[0]) core_reset_n_script = 1'b0;
          if (argument_a[1]) rx_reset_n_script   = 1'b0;
          if (argument_a[2]) tx_reset_n_script   = 1'b0;
          if (argument_a[3]) cfg_reset_n_script  = 1'b0;
        end

        // A pulse shorter than every clock period, placed 1 ns after a
        // core_clk edge at the first edge whose window holds no rising edge
        // of another clock, so that no register samples it as a level.
        OP_RESET_PULSE: begin
          pulse_placed = 1'b0;
          while (!pulse_placed) begin
            @(posedge core_clk);
            pulse_start  = $realtime + 1.0;
            pulse_end    = pulse_start + argument_b / 1000.0;
            pulse_placed = pulse_end + 0.5 < $realtime + 2.0 * core_half_ns &&
                           edge_clear(tx_last_rise + 10.0) &&
                           edge_clear(rx_last_rise + 10.0) &&
                           edge_clear(cfg_last_rise + 20.0);
          end
          #1.0;
          if (argument_a[0]) core_assert_time = $realtime;
          if (argument_a[2]) tx_assert_time   = $realtime;
          if (argument_a[0]) core_reset_n_script = 1'b0;
          if (argument_a[1]) rx_reset_n_script   = 1'b0;
          if (argument_a[2]) tx_reset_n_script   = 1'b0;
          #(argument_b / 1000.0);
          if (argument_a[0]) core_reset_n_script = 1'b1;
          if (argument_a[1]) rx_reset_n_script   = 1'b1;
          if (argument_a[2]) tx_reset_n_script   = 1'b1;
          $display("vct_tb: %0d ns reset pulse of %0d ps on domains %0h", $time, argument_b, argument_a[3:0]);
        end

        OP_RESET_RELEASE: begin
          if (argument_a[0]) core_reset_n_script = 1'b1;
          if (argument_a[1]) rx_reset_n_script   = 1'b1;
          if (argument_a[2]) tx_reset_n_script   = 1'b1;
          if (argument_a[3]) cfg_reset_n_script  = 1'b1;
        end

        OP_REPORTS: begin
          reports_allowed = reports_allowed + argument_b;
        end

        OP_WAIT_REPORTS: begin
          while (!expired && progress(argument_a[1:0]) < argument_b) begin
            @(posedge core_clk);
            wait_expired(expired);
          end
          if (expired) script_error("reports not taken in time");
        end

        OP_WAIT_WB: begin
          while (!expired && wb_beats < argument_b) begin
            @(posedge core_clk);
            wait_expired(expired);
          end
          if (expired) script_error("write-back beats missing");
        end

        OP_WAIT_OWN: begin
          while (!expired && own_progress(argument_a[1:0]) < argument_b) begin
            @(posedge ring_tx_clk);
            wait_expired(expired);
          end
          if (expired) script_error("transmitted packets missing");
        end

        OP_WAIT_RING: begin
          while (!expired && ring_marker < argument_b) begin
            @(posedge ring_tx_clk);
            wait_expired(expired);
          end
          if (expired) script_error("ring script did not reach its marker");
        end

        OP_SIGNAL: begin
          main_marker = argument_b;
        end

        OP_SET_PHASE: begin
          rx_phase_ns = argument_b / 1000.0;
        end

        OP_SET_JITTER: begin
          rx_jitter_ns = argument_b / 1000.0;
        end

        OP_CHECK_WB: begin
          writeback.check_groups(argument_b[7:0]);
        end

        OP_CHECK_TX: begin
          ring.check_own(argument_b);
        end

        OP_CHECK_FORWARD: begin
          ring.check_forwarded;
        end

        OP_POLL: begin
          host.access(1'b0, argument_a[7:0], 32'd0, read_data, ack_before);
          while (!expired && (read_data & read_mask) !== (argument_b & read_mask)) begin
            host.access(1'b0, argument_a[7:0], 32'd0, read_data, ack_before);
            wait_expired(expired);
          end
          if (expired) begin
            $display("ERROR %0d ns: register 0x%02h still reads %08h, expected %08h under mask %08h (control word %0d)",
                     $time, argument_a[7:0], read_data, argument_b, read_mask, word_index - 1);
            script_errors = script_errors + 1;
          end
        end

        OP_CHECK_QUIET: begin
          quiet(argument_a[1:0], argument_b);
        end

        OP_READY_AFTER_WB: begin
          ready_after_wb(argument_a, argument_b);
        end

        OP_CFG_START: begin
          host.start(argument_a[8], argument_a[7:0], argument_b);
        end

        OP_CFG_FINISH: begin
          host.finish(read_data, ack_before);
          case (argument_a[1:0])
            2'd0: if ((read_data & read_mask) !== (argument_b & read_mask)) begin
              $display("ERROR %0d ns: read returned %08h, expected %08h under mask %08h (control word %0d)",
                       $time, read_data, argument_b, read_mask, word_index - 1);
              script_errors = script_errors + 1;
            end
            2'd3: if ((read_data & read_mask) !== ((ack_before ? argument_b : alternate) & read_mask)) begin
              $display("ERROR %0d ns: read returned %08h, expected %08h (acknowledged %0s the reset) under mask %08h (control word %0d)",
                       $time, read_data, ack_before ? argument_b : alternate, ack_before ? "before" : "after", read_mask, word_index - 1);
              script_errors = script_errors + 1;
            end
            2'd2: if (((read_data & read_mask) !== (argument_b & read_mask)) &&
                      ((read_data & read_mask) !== (alternate & read_mask))) begin
              $display("ERROR %0d ns: read returned %08h, expected %08h or %08h under mask %08h (control word %0d)",
                       $time, read_data, argument_b, alternate, read_mask, word_index - 1);
              script_errors = script_errors + 1;
            end
            default: ;
          endcase
        end

        OP_MEASURE: begin
          measure_on = (argument_a[1:0] == 2'd1);
        end

        OP_SET_ID: begin
          chip_id_view = argument_a[1:0];
          master_view  = argument_b[0];
        end

        OP_NOTE: begin
          $display("vct_tb: %0d ns step %0d", $time, argument_b);
        end

        OP_MONITORS: begin
          judge_wb    = argument_a[0];
          judge_ring  = argument_a[1];
          judge_ports = argument_a[2];
        end

        OP_SET_TIMEOUT: begin
          wait_limit_ns = argument_b;
        end

        OP_WATCHDOG: begin
          watchdog_us = argument_b;
        end

        OP_TEST_MODE: begin
          test_mode_script = argument_b[0];
        end

        default: begin
          script_error("unknown control op");
          running = 1'b0;
        end

      endcase
    end
  endtask

  function [31:0] progress(input [1:0] kind);
    begin
      case (kind)
        2'd0:    progress = reports_done;
        2'd1:    progress = beats_done;
        default: progress = firsts_done;
      endcase
    end
  endfunction

  function [31:0] own_progress(input [1:0] kind);
    begin
      case (kind)
        2'd0:    own_progress = own_tokens;
        2'd1:    own_progress = own_packets;
        default: own_progress = own_matched;
      endcase
    end
  endfunction

  function edge_clear(input real edge_time);
    begin
      edge_clear = edge_time < pulse_start - 0.5 || edge_time > pulse_end + 0.5;
    end
  endfunction

  // nothing of the named kind for a number of core cycles
  task quiet;
    input [1:0]  kind;
    input [31:0] cycles;
    reg   [31:0] wb_start;
    reg   [31:0] own_start;
    integer      cycle;
    begin
      wb_start  = wb_beats;
      own_start = own_tokens + own_packets;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge core_clk);
        if (kind == 2'd2 && err_ready !== 1'b0) begin
          script_error("err_ready rose in a quiet window");
          cycle = cycles;
        end
        if (kind == 2'd3 && ring_tx_frame !== 1'b0) begin
          script_error("ring_tx frame in a quiet window");
          cycle = cycles;
        end
      end
      if (kind == 2'd0 && wb_beats != wb_start)
        script_error("write-back beats in a quiet window");
      if (kind[0] && own_tokens + own_packets != own_start)
        script_error("own packets sent in a quiet window");
    end
  endtask

  // err_ready low until a write-back count, then high within a deadline
  task ready_after_wb;
    input [23:0] deadline;
    input [31:0] beats;
    integer      cycle;
    reg          risen;
    begin
      risen = 1'b0;
      for (cycle = 0; cycle < deadline && !risen; cycle = cycle + 1) begin
        @(negedge core_clk);
        if (err_ready === 1'b1) begin
          risen = 1'b1;
          if (wb_beats < beats) begin
            $display("ERROR %0d ns: err_ready rose after %0d write-back beats, expected %0d first (control word %0d)",
                     $time, wb_beats, beats, word_index - 1);
            script_errors = script_errors + 1;
          end
        end
      end
      if (!risen) begin
        $display("ERROR %0d ns: err_ready still low %0d cycles after the write-back check began (control word %0d)",
                 $time, deadline, word_index - 1);
        script_errors = script_errors + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task finish_run;
    begin
      if (interval_count != 0) begin
        sync_mean = 1.0 * interval_sum / interval_count;
        $display("FIGURE sync_cycles %.2f", sync_mean);
      end
      if (passthrough_count != 0) begin
        passthrough = passthrough_max_ps / 10000.0;
        $display("FIGURE passthrough_clocks %.2f", passthrough);
      end
      $display("vct_tb: %0d reports, %0d write-back beats, %0d own packets, %0d own tokens, %0d forwarded packets",
               reports_done, wb_beats, own_packets, own_tokens, forwarded_packets);
      total_errors = script_errors + rule_errors + reporter_errors + wb_errors + ring_errors + host_errors;
      if (total_errors != 0) begin
        $display("BENCH FAIL with %0d errors", total_errors);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
  endtask

endmodule
