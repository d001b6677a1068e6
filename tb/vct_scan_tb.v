`timescale 1ns/1ps
// ============================================================================
// vct_scan_tb.v  Scan shift through every chain of the top netlist
// ============================================================================

module vct_scan_tb;

  // Every clock pin at 25 MHz. The phases are staggered, so that a chain
  // that crosses into another domain takes one bit too many or too few.
  localparam real HALF_PERIOD = 20.0;

  reg core_clk    = 1'b0;
  reg ring_rx_clk = 1'b0;
  reg ring_tx_clk = 1'b0;
  reg cfg_clk     = 1'b0;

  initial begin
    #(HALF_PERIOD);
    forever #(HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    #(HALF_PERIOD + 7.0);
    forever #(HALF_PERIOD) ring_rx_clk = ~ring_rx_clk;
  end

  initial begin
    #(HALF_PERIOD + 14.0);
    forever #(HALF_PERIOD) ring_tx_clk = ~ring_tx_clk;
  end

  initial begin
    #(HALF_PERIOD + 3.0);
    forever #(HALF_PERIOD) cfg_clk = ~cfg_clk;
  end

  // Device
  wire [4:0] scan_in;
  wire [4:0] scan_out;

  vct dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_rx_clk   (ring_rx_clk),
    .ring_rx_rst_n (1'b1),
    .ring_tx_clk   (ring_tx_clk),
    .ring_tx_rst_n (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .err_valid     (1'b0),
    .err_first     (1'b0),
    .err_symbol    (6'd0),
    .err_seq       (8'd0),
    .err_data      (64'd0),
    .ring_rx_data  (8'd0),
    .ring_rx_frame (1'b0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chains and their clocks
  wire [4:0] done;
  wire [4:0] pass;

  vct_scan_tb_chain #(.CHAIN(0), .CLOCK("core_clk")) u_chain0 (
    .clk      (core_clk),
    .scan_out (scan_out[0]),
    .scan_in  (scan_in[0]),
    .done     (done[0]),
    .pass     (pass[0])
  );

  vct_scan_tb_chain #(.CHAIN(1), .CLOCK("core_clk")) u_chain1 (
    .clk      (core_clk),
    .scan_out (scan_out[1]),
    .scan_in  (scan_in[1]),
    .done     (done[1]),
    .pass     (pass[1])
  );

  vct_scan_tb_chain #(.CHAIN(2), .CLOCK("ring_rx_clk")) u_chain2 (
    .clk      (ring_rx_clk),
    .scan_out (scan_out[2]),
    .scan_in  (scan_in[2]),
    .done     (done[2]),
    .pass     (pass[2])
  );

  vct_scan_tb_chain #(.CHAIN(3), .CLOCK("ring_tx_clk")) u_chain3 (
    .clk      (ring_tx_clk),
    .scan_out (scan_out[3]),
    .scan_in  (scan_in[3]),
    .done     (done[3]),
    .pass     (pass[3])
  );

  vct_scan_tb_chain #(.CHAIN(4), .CLOCK("cfg_clk")) u_chain4 (
    .clk      (cfg_clk),
    .scan_out (scan_out[4]),
    .scan_in  (scan_in[4]),
    .done     (done[4]),
    .pass     (pass[4])
  );

  // Verdict
  initial begin
    wait (&done);
    #1;
    if (&pass)
      $display("SCAN FLUSH PASS 5 chains, %0.0f us of shift at 25 MHz", $realtime / 1000.0);
    else
      $display("SCAN FLUSH FAIL %0d of 5 chains", 5 - (pass[0] + pass[1] + pass[2] + pass[3] + pass[4]));
    $finish;
  end

endmodule
