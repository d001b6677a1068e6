`timescale 1ns/1ps
// ============================================================================
// vct_xcheck_tb.v  Four-state check of control outputs after reset
// ============================================================================

module vct_xcheck_tb;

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

  // Data inputs are unknown whenever their valid, frame or request is low,
  // so a control output that depends on them shows up as X.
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

  // resets left out on purpose, bit 0 core, 1 ring_rx, 2 ring_tx, 3 cfg
  reg  [3:0]   skip_reset = 4'd0;
  reg          judging    = 1'b0;
  integer      errors     = 0;
  integer      beat;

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
  // Control outputs
  // --------------------------------------------------------------------------

  task check;
    input [8*16:1] name;
    input [4:0]    value;
    begin
      if (judging && ^value === 1'bx) begin
        if (errors < 20)
          $display("ERROR %0t: %0s is %b after reset", $time, name, value[0]);
        errors = errors + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    check("err_ready", {4'd0, err_ready});
    check("wb_valid", {4'd0, wb_valid});
  end

  always @(negedge ring_tx_clk) begin
    check("ring_tx_frame", {4'd0, ring_tx_frame});
    check("ring_tx_fwd_clk", {4'd0, ring_tx_fwd_clk});
  end

  always @(posedge ring_tx_clk) begin
    #1.0;
    check("ring_tx_fwd_clk", {4'd0, ring_tx_fwd_clk});
  end

  always @(negedge cfg_clk) begin
    check("cfg_ack", {4'd0, cfg_ack});
    check("scan_out", scan_out);
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task register_read;
    input [7:0] address;
    begin
      @(posedge cfg_clk);
      #2.0;
      cfg_addr  = address;
      cfg_write = 1'b0;
      cfg_wdata = 32'd0;
      cfg_req   = 1'b1;
      while (cfg_ack !== 1'b1) @(posedge cfg_clk);
      #2.0;
      cfg_req   = 1'b0;
      cfg_addr  = 8'bx;
      cfg_write = 1'bx;
      cfg_wdata = 32'bx;
      while (cfg_ack !== 1'b0) @(posedge cfg_clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("skip_reset=%d", skip_reset))
      skip_reset = 4'd0;

    // every reset asserted at once, as at power-up
    #1.0;
    if (!skip_reset[0]) core_rst_n    = 1'b0;
    if (!skip_reset[1]) ring_rx_rst_n = 1'b0;
    if (!skip_reset[2]) ring_tx_rst_n = 1'b0;
    if (!skip_reset[3]) cfg_rst_n     = 1'b0;
    #100.0;
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    #200.0;
    ring_rx_rst_n = 1'b1;
    ring_tx_rst_n = 1'b1;
    #40.0;
    judging = 1'b1;

    // a register read, one report and a forwarded packet
    register_read(8'h00);
    register_read(8'h03);
    @(posedge core_clk);
    #1.0;
    for (beat = 0; beat < 8; beat = beat + 1) begin
      err_valid  = 1'b1;
      err_first  = (beat == 0);
      err_symbol = (beat == 0) ? 6'd0 : 6'bx;
      err_seq    = (beat == 0) ? 8'd7 : 8'bx;
      err_data   = {16{beat[3:0]}};
      @(posedge core_clk);
      while (err_ready !== 1'b1) @(posedge core_clk);
      #1.0;
    end
    err_valid  = 1'b0;
    err_first  = 1'b0;
    err_symbol = 6'bx;
    err_seq    = 8'bx;
    err_data   = 64'bx;

    @(negedge ring_rx_clk);
    for (beat = 0; beat < 36; beat = beat + 1) begin
      ring_rx_frame = 1'b1;
      // packet from chip 2 to chip 1, passed on by chip 0
      ring_rx_data  = (beat == 0 || beat == 35) ? 8'h98 : 8'h00;
      @(negedge ring_rx_clk);
    end
    ring_rx_frame = 1'b0;
    ring_rx_data  = 8'bx;

    #2000.0;
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL with %0d unknown control outputs", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000.0;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
