`timescale 1ns/1ps
// ============================================================================
// vct_tb_reporter.v  Backchannel model driving error reports
// ============================================================================

module vct_tb_reporter (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         judge,
  output reg          err_valid,
  input  wire         err_ready,
  output reg          err_first,
  output reg  [5:0]   err_symbol,
  output reg  [7:0]   err_seq,
  output reg  [63:0]  err_data,
  input  wire [31:0]  allowed,
  input  wire         measure_on,
  output reg  [31:0]  reports_done,
  output reg  [31:0]  beats_done,
  output reg  [31:0]  firsts_done,
  output reg  [31:0]  interval_sum,
  output reg  [31:0]  interval_count,
  output reg  [31:0]  error_count
);

  // Each report is a header word and eight beat words. Header fields:
  // [63:56] err_first per beat, [55:52] beat count, [51:46] symbol,
  // [45:38] sequence, [31:0] idle cycles before each beat, four bits each.
  localparam REPORT_DEPTH = 16384;

  reg  [63:0]   reports [0:REPORT_DEPTH-1];
  reg  [8*48:1] test_name;
  reg  [8*64:1] case_folder;
  reg  [8*96:1] path;

  reg  [63:0]   header        = 64'd0;
  reg  [31:0]   report_index  = 32'd0;
  reg  [3:0]    beat_index    = 4'd0;
  reg  [3:0]    beat_count    = 4'd0;
  reg  [3:0]    gap           = 4'd0;
  reg           active        = 1'b0;
  reg           offered       = 1'b0;
  reg           take          = 1'b0;
  reg           after_take    = 1'b0;
  reg  [31:0]   cycle         = 32'd0;
  reg  [31:0]   last_first    = 32'd0;
  reg           have_first    = 1'b0;

  initial begin
    err_valid      = 1'b0;
    err_first      = 1'b0;
    err_symbol     = 6'd0;
    err_seq        = 8'd0;
    err_data       = 64'd0;
    reports_done   = 32'd0;
    beats_done     = 32'd0;
    firsts_done    = 32'd0;
    interval_sum   = 32'd0;
    interval_count = 32'd0;
    error_count    = 32'd0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    $sformat(path, "%0s/%0s/reports.hex", case_folder, test_name);
    $readmemh(path, reports);
  end

  always @(posedge core_clk)
    cycle <= cycle + 32'd1;

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  // Inputs change and ready is sampled at the falling edge, half a cycle
  // after the edge that takes the beat. A separate time step after the
  // rising edge would cost every run about a tenth of its time.
  initial begin
    forever begin
      @(negedge core_clk);

      // transfer book-keeping
      if (take) begin
        beats_done = beats_done + 1;
        if (err_first) begin
          firsts_done = firsts_done + 1;
          if (measure_on && have_first) begin
            interval_sum   = interval_sum + (cycle - last_first);
            interval_count = interval_count + 1;
          end
          last_first = cycle;
          have_first = measure_on;
        end
        offered    = 1'b0;
        beat_index = beat_index + 4'd1;
        if (beat_index == beat_count) begin
          active       = 1'b0;
          reports_done = reports_done + 1;
          report_index = report_index + 1;
        end else begin
          gap = header[4 * beat_index +: 4];
        end
      end
      if (!measure_on)
        have_first = 1'b0;

      // next report
      if (!active && report_index < allowed) begin
        header     = reports[9 * report_index];
        beat_count = header[55:52];
        beat_index = 4'd0;
        gap        = header[3:0];
        active     = (beat_count != 4'd0);
        if (!active) report_index = report_index + 1;
      end

      // drive
      if (offered) begin
        err_valid = 1'b1;
      end else if (active && gap != 4'd0) begin
        gap        = gap - 4'd1;
        err_valid  = 1'b0;
        err_first  = 1'b0;
        err_symbol = ~header[51:46];
        err_seq    = ~header[45:38];
        err_data   = ~reports[9 * report_index + 1 + beat_index];
      end else if (active) begin
        offered    = 1'b1;
        err_valid  = 1'b1;
        err_first  = header[56 + beat_index];
        err_data   = reports[9 * report_index + 1 + beat_index];
        if (header[56 + beat_index]) begin
          err_symbol = header[51:46];
          err_seq    = header[45:38];
        end else begin
          err_symbol = ~header[51:46];
          err_seq    = ~header[45:38];
        end
      end else begin
        err_valid  = 1'b0;
        err_first  = 1'b0;
      end

      // ready for the next rising edge
      take = err_valid & err_ready;
      if (judge && after_take && err_ready) begin
        $display("ERROR %0d ns: err_ready high in the cycle after a transfer (report %0d beat %0d)", $time,
                 report_index, beat_index);
        error_count = error_count + 1;
      end
      after_take = take;
    end
  end

endmodule
