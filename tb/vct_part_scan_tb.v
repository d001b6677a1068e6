`timescale 1ns/1ps
// ============================================================================
// vct_part_scan_tb.v  Scan shift through the partition netlist
// ============================================================================

module vct_part_scan_tb;

  // 25 MHz shift clock
  localparam real HALF_PERIOD = 20.0;
  localparam      MARGIN      = 64;
  localparam      MARK        = 32;
  localparam      REPORTED    = 8;

  reg          core_clk   = 1'b0;
  reg          core_rst_n = 1'b1;
  reg          scan_en    = 1'b1;
  reg          test_mode  = 1'b1;
  reg          scan_in    = 1'b0;
  wire         scan_out;
  wire         part_idle;
  wire         rd_data_valid;
  wire         upd_free;
  wire [63:0]  rd_data;

  vct_part dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .part_idle     (part_idle),
    .rd_data_valid (rd_data_valid),
    .rd_valid      (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_mode     (test_mode),
    .upd_free      (upd_free),
    .upd_valid     (1'b0),
    .part_id       (2'd0),
    .rd_addr       (10'd0),
    .rd_data       (rd_data),
    .rd_part       (2'd0),
    .upd_data      (32'd0),
    .upd_op        (2'd0),
    .upd_word      (5'd0)
  );

  always #(HALF_PERIOD) core_clk = ~core_clk;

  // Pattern segments
  integer chain_length;
  integer alternating_end;
  integer walking_one_end;
  integer walking_zero_end;
  integer pattern_end;

  function pattern_bit(input integer index);
    begin
      if (index < alternating_end)
        pattern_bit = index[0];
      else if (index < walking_one_end)
        pattern_bit = (index == alternating_end + MARK);
      else if (index < walking_zero_end)
        pattern_bit = (index != walking_one_end + MARK);
      else
        pattern_bit = 1'b0;
    end
  endfunction

  // Shift and compare
  integer shifts;
  integer checked;
  integer mismatches;
  integer zero_run;
  integer one_seen_at;
  reg     expected;

  initial begin
    if (!$value$plusargs("chain_length=%d", chain_length)) begin
      $display("SCAN FLUSH FAIL no +chain_length given");
      $finish;
    end
    alternating_end  = chain_length + MARGIN;
    walking_one_end  = alternating_end + chain_length + MARGIN;
    walking_zero_end = walking_one_end + chain_length + MARGIN;
    pattern_end      = walking_zero_end + chain_length + MARGIN;
    checked     = 0;
    mismatches  = 0;
    zero_run    = 0;
    one_seen_at = -1;

    // Inputs change at the falling edge, half a period from each capture.
    // After n rising edges the last register of the chain holds bit n - L.
    for (shifts = 0; shifts < pattern_end; shifts = shifts + 1) begin
      @(negedge core_clk);
      if (shifts >= alternating_end && shifts < walking_zero_end) begin
        if (scan_out === 1'b1 && zero_run >= MARK && one_seen_at < 0)
          one_seen_at = shifts;
        zero_run = (scan_out === 1'b0) ? zero_run + 1 : 0;
      end
      if (shifts >= chain_length) begin
        expected = pattern_bit(shifts - chain_length);
        checked  = checked + 1;
        if (scan_out !== expected) begin
          if (mismatches < REPORTED)
            $display("- shift %0d: scan_out %b, expected %b", shifts, scan_out, expected);
          mismatches = mismatches + 1;
        end
      end
      scan_in = pattern_bit(shifts);
    end

    // Verdict
    if (one_seen_at >= 0)
      $display("- walking one left the chain after %0d shifts", one_seen_at - alternating_end - MARK);
    else
      $display("- walking one never left the chain");
    if (mismatches == 0 && checked > 3 * chain_length && one_seen_at - alternating_end - MARK == chain_length)
      $display("SCAN FLUSH PASS chain of %0d registers, %0d shifts at 25 MHz, %0d bits compared",
               chain_length, pattern_end, checked);
    else
      $display("SCAN FLUSH FAIL chain of %0d registers, %0d of %0d bits wrong",
               chain_length, mismatches, checked);
    $finish;
  end

endmodule
