`timescale 1ns/1ps
// ============================================================================
// vct_xcheck_gates_tb.v  Four-state check of every clock gate
// ============================================================================

module vct_xcheck_gates_tb;

  reg          core_clk      = 1'b0;
  reg          ring_rx_clk   = 1'b0;
  reg          ring_tx_clk   = 1'b0;
  reg          cfg_clk       = 1'b0;
  reg          core_rst_n    = 1'b1;
  reg          ring_rx_rst_n = 1'b1;
  reg          ring_tx_rst_n = 1'b1;
  reg          cfg_rst_n     = 1'b1;
  reg          err_valid     = 1'b0;
  reg          err_first     = 1'b0;
  reg          ring_rx_frame = 1'b0;
  reg          cfg_req       = 1'b0;

  // Data inputs are unknown whenever their valid, frame or request is low
  reg  [5:0]   err_symbol    = 6'bx;
  reg  [7:0]   err_seq       = 8'bx;
  reg  [63:0]  err_data      = 64'bx;
  reg  [7:0]   ring_rx_data  = 8'bx;
  reg          cfg_write     = 1'bx;
  reg  [7:0]   cfg_addr      = 8'bx;
  reg  [31:0]  cfg_wdata     = 32'bx;

  wire         err_ready;
  wire         wb_valid;
  wire [11:0]  wb_addr;
  wire [127:0] wb_data;
  wire [7:0]   ring_tx_data;
  wire         ring_tx_frame;
  wire         ring_tx_fwd_clk;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire [4:0]   scan_out;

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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (5'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #3.538 core_clk = ~core_clk;
  always #5.0 ring_tx_clk = ~ring_tx_clk;
  always #10.0 cfg_clk = ~cfg_clk;

  initial begin
    #3.0;
    forever #5.0 ring_rx_clk = ~ring_rx_clk;
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  localparam        GATES        = 150;
  localparam [7:0]  SEQUENCE     = 8'h5a;
  localparam real   PLANT_NS     = 50.0;

  localparam [7:0]  ADDRESS_ID           = 8'h00;
  localparam [7:0]  ADDRESS_RING_CTRL    = 8'h01;
  localparam [7:0]  ADDRESS_CTRL         = 8'h02;
  localparam [7:0]  ADDRESS_STATUS       = 8'h03;
  localparam [7:0]  ADDRESS_STEP         = 8'h04;
  localparam [7:0]  ADDRESS_HOLD_LIMIT   = 8'h05;
  localparam [7:0]  ADDRESS_XCHG_TIMEOUT = 8'h06;
  localparam [7:0]  ADDRESS_STEP_ACTIVE  = 8'h07;
  localparam [7:0]  ADDRESS_SEQ_STATE    = 8'h08;
  localparam [7:0]  ADDRESS_WALSH        = 8'h10;
  localparam [7:0]  ADDRESS_WALSH_ACTIVE = 8'h20;

  // Judging starts at each domain's reset release
  reg          judging_core  = 1'b0;
  reg          judging_tx    = 1'b0;
  reg          judging_cfg   = 1'b0;

  integer      gate_instances;
  reg  [8*64:1] plant_name;
  reg  [8*16:1] skip_name;
  event        plant_event;

  integer      output_errors = 0;
  integer      messages      = 0;
  reg          finished      = 1'b0;

  // --------------------------------------------------------------------------
  // Gate list
  // --------------------------------------------------------------------------

  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_clock;
  reg  [GATES-1:0] gate_domain;
  reg  [8*64:1]    gate_name    [0:GATES-1];
  integer          gate_opens   [0:GATES-1];
  integer          gate_unknown [0:GATES-1];
  integer          list_errors  = 0;

  // Domain 1 is ring_tx_clk and 0 is core_clk. The clock pin of every gate is
  // compared with the listed clock at 16 edges after reset, so a wrong entry
  // fails. A planted fault forces the enable of the gate named by +plant_x
  // unknown for a few cycles.
  `define WATCH(INDEX, DOMAIN, PATH) \
    assign gate_enable[INDEX] = dut.PATH.enable; \
    assign gate_clock[INDEX]  = dut.PATH.gated_clk; \
    initial begin \
      gate_name[INDEX]    = `"PATH`"; \
      gate_domain[INDEX]  = DOMAIN; \
      gate_opens[INDEX]   = 0; \
      gate_unknown[INDEX] = 0; \
    end \
    initial begin \
      @(posedge judging_tx); \
      repeat (16) begin \
        @(core_clk or ring_tx_clk); \
        #0.1; \
        if (dut.PATH.clk !== (DOMAIN ? ring_tx_clk : core_clk)) begin \
          $display("ERROR %0t: %0s is not clocked by its listed clock", $time, `"PATH`"); \
          list_errors = list_errors + 1; \
        end \
      end \
    end \
    always @(plant_event) \
      if (gate_name[INDEX] == plant_name) begin \
        force dut.PATH.enable = 1'bx; \
        #(PLANT_NS); \
        release dut.PATH.enable; \
      end

  `define CORE_GATE(INDEX, PATH) `WATCH(INDEX, 1'b0, PATH)
  `define RING_GATE(INDEX, PATH) `WATCH(INDEX, 1'b1, PATH)

  // Idle bank gates of the top
  `CORE_GATE(  0, u_regs.u_step_clock_gate)
  `CORE_GATE(  1, u_regs.u_hold_clock_gate)
  `CORE_GATE(  2, u_regs.u_timeout_clock_gate)
  `CORE_GATE(  3, u_regs.u_step_seq_clock_gate)
  `CORE_GATE(  4, u_regs.u_ring_event_clock_gate)
  `CORE_GATE(  5, u_regs.u_read_clock_gate)
  `CORE_GATE(  6, u_err_rx.u_report_clock_gate)
  `CORE_GATE(  7, u_err_rx.u_pilot_clock_gate)
  `CORE_GATE(  8, u_err_rx.u_upd_clock_gate)
  `CORE_GATE(  9, u_err_rx.u_commit_clock_gate)
  `CORE_GATE( 10, u_stage0.u_upd_clock_gate)
  `CORE_GATE( 11, u_stage0.u_rd_clock_gate)
  `CORE_GATE( 12, u_stage0.u_chain_clock_gate)
  `CORE_GATE( 13, u_stage1.u_upd_clock_gate)
  `CORE_GATE( 14, u_stage1.u_rd_clock_gate)
  `CORE_GATE( 15, u_stage1.u_chain_clock_gate)
  `CORE_GATE( 16, u_stage2.u_upd_clock_gate)
  `CORE_GATE( 17, u_stage2.u_rd_clock_gate)
  `CORE_GATE( 18, u_stage2.u_chain_clock_gate)
  `CORE_GATE( 19, u_stage3.u_upd_clock_gate)
  `CORE_GATE( 20, u_stage3.u_rd_clock_gate)
  `CORE_GATE( 21, u_stage3.u_chain_clock_gate)
  `CORE_GATE( 22, u_merge.u_current_clock_gate)
  `CORE_GATE( 23, u_merge.u_previous_clock_gate)
  `CORE_GATE( 24, u_merge.u_own_clock_gate)
  `CORE_GATE( 25, u_merge.u_header_clock_gate)
  `CORE_GATE( 26, u_merge.source_entry[1].u_clock_gate)
  `CORE_GATE( 27, u_merge.source_entry[2].u_clock_gate)
  `CORE_GATE( 28, u_merge.source_entry[3].u_clock_gate)
  `CORE_GATE( 29, u_merge.u_pair_clock_gate)
  `CORE_GATE( 30, u_merge.u_slot_clock_gate)
  `CORE_GATE( 31, u_merge.u_partial_clock_gate)
  `CORE_GATE( 32, u_merge.u_write_back_clock_gate)
  `CORE_GATE( 33, u_xchg.u_commit_clock_gate)
  `CORE_GATE( 34, u_xchg.u_sequence_clock_gate)
  `CORE_GATE( 35, u_xchg.u_held_clock_gate)
  `CORE_GATE( 36, u_xchg.u_sent_clock_gate)
  `CORE_GATE( 37, u_xchg.u_passed_clock_gate)
  `CORE_GATE( 38, u_xchg.u_prescale_clock_gate)
  `CORE_GATE( 39, u_xchg.u_units_clock_gate)
  `CORE_GATE( 40, u_xchg.u_settle_clock_gate)
  `CORE_GATE( 41, u_xchg.u_index_clock_gate)
  `CORE_GATE( 42, u_xchg.u_launch_clock_gate)
  `CORE_GATE( 43, u_xchg.u_return_clock_gate)
  `CORE_GATE( 44, u_xchg.u_pair_clock_gate)
  `RING_GATE( 45, u_drop.u_start_clock_gate)
  `RING_GATE( 46, u_drop.u_seq_clock_gate)

  // Earlier gates of the top
  `CORE_GATE( 47, u_regs.shadow[0].u_clock_gate)
  `CORE_GATE( 48, u_regs.shadow[1].u_clock_gate)
  `CORE_GATE( 49, u_regs.shadow[2].u_clock_gate)
  `CORE_GATE( 50, u_regs.shadow[3].u_clock_gate)
  `CORE_GATE( 51, u_regs.shadow[4].u_clock_gate)
  `CORE_GATE( 52, u_regs.shadow[5].u_clock_gate)
  `CORE_GATE( 53, u_regs.shadow[6].u_clock_gate)
  `CORE_GATE( 54, u_regs.shadow[7].u_clock_gate)
  `CORE_GATE( 55, u_regs.shadow[8].u_clock_gate)
  `CORE_GATE( 56, u_regs.shadow[9].u_clock_gate)
  `CORE_GATE( 57, u_regs.shadow[10].u_clock_gate)
  `CORE_GATE( 58, u_regs.shadow[11].u_clock_gate)
  `CORE_GATE( 59, u_regs.shadow[12].u_clock_gate)
  `CORE_GATE( 60, u_regs.shadow[13].u_clock_gate)
  `CORE_GATE( 61, u_regs.shadow[14].u_clock_gate)
  `CORE_GATE( 62, u_regs.shadow[15].u_clock_gate)
  `CORE_GATE( 63, u_regs.u_active_clock_gate)
  `CORE_GATE( 64, u_xchg.u_buffer0_clock_gate)
  `CORE_GATE( 65, u_xchg.u_buffer1_clock_gate)
  `CORE_GATE( 66, u_xchg.u_queue_clock_gate)
  `CORE_GATE( 67, u_txq.queue[0].u_entry_gate)
  `CORE_GATE( 68, u_txq.queue[1].u_entry_gate)
  `CORE_GATE( 69, u_txq.queue[2].u_entry_gate)
  `CORE_GATE( 70, u_txq.queue[3].u_entry_gate)
  `CORE_GATE( 71, u_txq.queue[4].u_entry_gate)
  `CORE_GATE( 72, u_txq.queue[5].u_entry_gate)
  `CORE_GATE( 73, u_txq.queue[6].u_entry_gate)
  `CORE_GATE( 74, u_txq.queue[7].u_entry_gate)
  `CORE_GATE( 75, u_txq.queue[8].u_entry_gate)
  `CORE_GATE( 76, u_txq.queue[9].u_entry_gate)
  `CORE_GATE( 77, u_txq.queue[10].u_entry_gate)
  `CORE_GATE( 78, u_txq.queue[11].u_entry_gate)
  `CORE_GATE( 79, u_txq.queue[12].u_entry_gate)
  `CORE_GATE( 80, u_txq.queue[13].u_entry_gate)
  `CORE_GATE( 81, u_txq.queue[14].u_entry_gate)
  `CORE_GATE( 82, u_txq.queue[15].u_entry_gate)
  `RING_GATE( 83, u_txq.u_send_gate)
  `CORE_GATE( 84, u_drop.u_word_gate)
  `RING_GATE( 85, u_ring_tx.u_beat_gate)

  // Partition gates, 16 in each copy
  `define PARTITION_GATES(BASE, PART) \
    `CORE_GATE(BASE +  0, PART.banks[0].u_bank.u_fetch_gate) \
    `CORE_GATE(BASE +  1, PART.banks[1].u_bank.u_fetch_gate) \
    `CORE_GATE(BASE +  2, PART.banks[2].u_bank.u_fetch_gate) \
    `CORE_GATE(BASE +  3, PART.banks[3].u_bank.u_fetch_gate) \
    `CORE_GATE(BASE +  4, PART.lane_groups[0].u_lane_gate) \
    `CORE_GATE(BASE +  5, PART.lane_groups[1].u_lane_gate) \
    `CORE_GATE(BASE +  6, PART.u_ctrl.load_buffer[0].u_word_gate) \
    `CORE_GATE(BASE +  7, PART.u_ctrl.load_buffer[1].u_word_gate) \
    `CORE_GATE(BASE +  8, PART.u_ctrl.load_buffer[2].u_word_gate) \
    `CORE_GATE(BASE +  9, PART.u_ctrl.load_buffer[3].u_word_gate) \
    `CORE_GATE(BASE + 10, PART.u_ctrl.load_buffer[4].u_word_gate) \
    `CORE_GATE(BASE + 11, PART.u_ctrl.load_buffer[5].u_word_gate) \
    `CORE_GATE(BASE + 12, PART.u_ctrl.u_command_gate) \
    `CORE_GATE(BASE + 13, PART.u_ctrl.u_count_gate) \
    `CORE_GATE(BASE + 14, PART.u_ctrl.u_active_gate) \
    `CORE_GATE(BASE + 15, PART.u_ctrl.u_request_gate)

  `PARTITION_GATES( 86, u_part0)
  `PARTITION_GATES(102, u_part1)
  `PARTITION_GATES(118, u_part2)
  `PARTITION_GATES(134, u_part3)

  // --------------------------------------------------------------------------
  // Gate checks
  // --------------------------------------------------------------------------

  task gate_fault;
    input integer  index;
    input [8*16:1] what;
    input          value;
    begin
      gate_unknown[index] = gate_unknown[index] + 1;
      if (messages < 20)
        $display("ERROR %0t: %0s %0s is %b", $time, gate_name[index], what, value);
      messages = messages + 1;
    end
  endtask

  // Whole domain at once, gate by gate only when something is unknown
  task sweep;
    input             domain;
    input [8*16:1]    what;
    input [GATES-1:0] values;
    integer index;
    begin
      if (^(values & (domain ? gate_domain : ~gate_domain)) === 1'bx)
        for (index = 0; index < GATES; index = index + 1)
          if (gate_domain[index] == domain && values[index] !== 1'b0 && values[index] !== 1'b1)
            gate_fault(index, what, values[index]);
    end
  endtask

  // Both edges of each gate's clock
  always @(core_clk) begin
    if (judging_core & ~finished)
      sweep(1'b0, "enable", gate_enable);
    #0.2;
    if (judging_core & ~finished)
      sweep(1'b0, "gated clock", gate_clock);
  end

  always @(ring_tx_clk) begin
    if (judging_tx & ~finished)
      sweep(1'b1, "enable", gate_enable);
    #0.2;
    if (judging_tx & ~finished)
      sweep(1'b1, "gated clock", gate_clock);
  end

  // A gated clock rises only where its latch took a high enable
  genvar gate;
  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : opening
      always @(posedge gate_clock[gate])
        if ((gate_domain[gate] ? judging_tx : judging_core) & ~finished & (gate_clock[gate] === 1'b1))
          gate_opens[gate] = gate_opens[gate] + 1;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  task check;
    input [8*16:1] name;
    input [4:0]    value;
    input          judging;
    begin
      if (judging & ~finished & (^value === 1'bx)) begin
        if (messages < 20)
          $display("ERROR %0t: %0s is %b after reset", $time, name, value);
        messages      = messages + 1;
        output_errors = output_errors + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    check("err_ready", {4'd0, err_ready}, judging_core);
    check("wb_valid", {4'd0, wb_valid}, judging_core);
  end

  always @(negedge ring_tx_clk) begin
    check("ring_tx_frame", {4'd0, ring_tx_frame}, judging_tx);
    check("ring_tx_fwd_clk", {4'd0, ring_tx_fwd_clk}, judging_tx);
  end

  always @(posedge ring_tx_clk) begin
    #1.0;
    check("ring_tx_fwd_clk", {4'd0, ring_tx_fwd_clk}, judging_tx);
  end

  always @(negedge cfg_clk) begin
    check("cfg_ack", {4'd0, cfg_ack}, judging_cfg);
    check("scan_out", scan_out, judging_cfg);
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task register_access;
    input         write;
    input  [7:0]  address;
    input  [31:0] value;
    output [31:0] read_value;
    begin
      @(posedge cfg_clk);
      #2.0;
      cfg_addr  = address;
      cfg_write = write;
      cfg_wdata = write ? value : 32'd0;
      cfg_req   = 1'b1;
      while (cfg_ack !== 1'b1) @(posedge cfg_clk);
      read_value = cfg_rdata;
      #2.0;
      cfg_req   = 1'b0;
      cfg_addr  = 8'bx;
      cfg_write = 1'bx;
      cfg_wdata = 32'bx;
      while (cfg_ack !== 1'b0) @(posedge cfg_clk);
    end
  endtask

  reg [31:0] read_value;

  task register_write;
    input [7:0]  address;
    input [31:0] value;
    begin
      register_access(1'b1, address, value, read_value);
    end
  endtask

  task register_read;
    input [7:0] address;
    begin
      register_access(1'b0, address, 32'd0, read_value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Error reports
  // --------------------------------------------------------------------------

  task error_report;
    input [5:0] symbol;
    input [7:0] sequence_number;
    integer beat;
    begin
      @(posedge core_clk);
      #1.0;
      for (beat = 0; beat < 8; beat = beat + 1) begin
        err_valid  = 1'b1;
        err_first  = (beat == 0);
        err_symbol = (beat == 0) ? symbol : 6'bx;
        err_seq    = (beat == 0) ? sequence_number : 8'bx;
        err_data   = {$random, $random};
        @(posedge core_clk);
        while (err_ready !== 1'b1) @(posedge core_clk);
        #1.0;
      end
      err_valid  = 1'b0;
      err_first  = 1'b0;
      err_symbol = 6'bx;
      err_seq    = 8'bx;
      err_data   = 64'bx;
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring packets
  // --------------------------------------------------------------------------

  // Beats change at the falling edge, inside the 4.2 to 5.8 ns window
  task ring_packet;
    input       token;
    input [1:0] destination;
    input [1:0] source;
    input [7:0] sequence_number;
    input [7:0] victim_column;
    integer     beat;
    integer     length;
    reg   [7:0] parity;
    reg   [7:0] value;
    begin
      length = token ? 3 : 36;
      parity = 8'd0;
      @(negedge ring_rx_clk);
      for (beat = 0; beat < length; beat = beat + 1) begin
        if (beat == 0)
          value = {1'b1, token, destination, source, 2'b00};
        else if (beat == 1)
          value = sequence_number;
        else if (beat == length - 1)
          value = parity;
        else if (beat == 2)
          value = victim_column;
        else
          value = $random;
        parity        = parity ^ value;
        ring_rx_frame = 1'b1;
        ring_rx_data  = value;
        @(negedge ring_rx_clk);
      end
      ring_rx_frame = 1'b0;
      ring_rx_data  = 8'bx;
      repeat (2) @(negedge ring_rx_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task finish_run;
    input [8*32:1] reason;
    integer index;
    integer unknown_gates;
    integer closed_gates;
    begin
      finished      = 1'b1;
      unknown_gates = 0;
      closed_gates  = 0;
      for (index = 0; index < GATES; index = index + 1) begin
        $display("GATE %-48s opens %7d  unknown %5d  %0s", gate_name[index], gate_opens[index], gate_unknown[index],
                 (gate_unknown[index] != 0) ? "UNKNOWN" : (gate_opens[index] == 0) ? "NEVER OPENED" : "ok");
        if (gate_unknown[index] != 0)
          unknown_gates = unknown_gates + 1;
        if (gate_opens[index] == 0)
          closed_gates = closed_gates + 1;
      end
      if (reason == 0 && unknown_gates == 0 && closed_gates == 0 && output_errors == 0 && list_errors == 0)
        $display("XCHECK GATES PASS");
      else
        $display("XCHECK GATES FAIL %0s%0d gates unknown, %0d never opened, %0d unknown control outputs, %0d list errors",
                 reason, unknown_gates, closed_gates, output_errors, list_errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  reg [31:0] status;
  reg [31:0] seq_state;
  integer    word;
  integer    symbol;
  event      sequence_started;

  initial begin
    if (!$value$plusargs("gate_instances=%d", gate_instances)) begin
      $display("XCHECK GATES FAIL no gate_instances count given");
      $finish;
    end
    if (gate_instances != GATES) begin
      $display("XCHECK GATES FAIL gate list holds %0d gates, the design has %0d", GATES, gate_instances);
      $finish;
    end
    if (!$value$plusargs("plant_x=%s", plant_name))
      plant_name = "";
    if (!$value$plusargs("skip=%s", skip_name))
      skip_name = "";

    // All resets at once, as at power-up
    #1.0;
    core_rst_n    = 1'b0;
    ring_rx_rst_n = 1'b0;
    ring_tx_rst_n = 1'b0;
    cfg_rst_n     = 1'b0;
    #100.0;
    cfg_rst_n    = 1'b1;
    core_rst_n   = 1'b1;
    judging_core = 1'b1;
    judging_cfg  = 1'b1;

    // Chip 0 as master, written while both ring domains are in reset
    register_write(ADDRESS_RING_CTRL, 32'h0000_0004);
    ring_rx_rst_n = 1'b1;
    ring_tx_rst_n = 1'b1;
    judging_tx    = 1'b1;
    #200.0;
    -> plant_event;

    // Limits, step and Walsh set. Line l gets Walsh index l.
    register_write(ADDRESS_XCHG_TIMEOUT, 32'h0000_0001);
    register_write(ADDRESS_HOLD_LIMIT, 32'h0000_0020);
    register_write(ADDRESS_STEP, 32'h0000_0035);
    for (word = 0; word < 16; word = word + 1)
      register_write(ADDRESS_WALSH + word, {2'd0, 6'(4 * word + 3), 2'd0, 6'(4 * word + 2), 2'd0, 6'(4 * word + 1), 2'd0, 6'(4 * word)});
    register_write(ADDRESS_CTRL, 32'h0000_0001);
    register_read(ADDRESS_ID);
    register_read(ADDRESS_RING_CTRL);
    register_read(ADDRESS_STEP);
    register_read(ADDRESS_HOLD_LIMIT);
    register_read(ADDRESS_XCHG_TIMEOUT);
    register_read(ADDRESS_STATUS);

    // One full pilot sequence, with ring traffic once it has started
    fork
      begin
        for (symbol = 0; symbol < 64; symbol = symbol + 1) begin
          error_report(symbol[5:0], SEQUENCE);
          if (symbol == 0)
            -> sequence_started;
        end
      end
      begin
        @(sequence_started);
        #500.0;
        // One packet passed on to chip 1 and one own packet returned
        ring_packet(1'b0, 2'd1, 2'd2, SEQUENCE, 8'h00);
        ring_packet(1'b0, 2'd2, 2'd0, SEQUENCE, 8'h00);
        // One packet for this chip from each other chip. A planted fault
        // (+skip=source2) leaves out the one from chip 2.
        ring_packet(1'b0, 2'd0, 2'd1, SEQUENCE, 8'h12);
        if (skip_name != "source2")
          ring_packet(1'b0, 2'd0, 2'd2, SEQUENCE, 8'h34);
        ring_packet(1'b0, 2'd0, 2'd3, SEQUENCE, 8'h56);
      end
    join
    register_read(ADDRESS_STEP_ACTIVE);
    register_read(ADDRESS_SEQ_STATE);
    register_read(ADDRESS_WALSH_ACTIVE + 8'd5);
    register_read(ADDRESS_WALSH + 8'd5);

    // Token once the block is pending and the exchange timer has run out
    status = 32'd0;
    while (status[4] !== 1'b1 || status[2] !== 1'b1) begin
      #2000.0;
      register_read(ADDRESS_STATUS);
      status = read_value;
    end
    register_write(ADDRESS_CTRL, 32'h0000_0002);

    // Three blocks sent and the token passed on
    seq_state = 32'd0;
    status    = 32'hffff_ffff;
    while (seq_state[31:24] !== SEQUENCE || status[3] !== 1'b0) begin
      #10000.0;
      register_read(ADDRESS_SEQ_STATE);
      seq_state = read_value;
      register_read(ADDRESS_STATUS);
      status = read_value;
    end

    register_write(ADDRESS_CTRL, 32'h0000_0004);
    register_read(ADDRESS_STATUS);
    #2000.0;
    finish_run("");
  end

  // A stuck exchange would never send, so the run gives up at this bound
  initial begin
    #1000000.0;
    finish_run("watchdog, ");
  end

endmodule
