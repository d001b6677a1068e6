`timescale 1ns/1ps
// ============================================================================
// vct_tb_host.v  Host model of the four-phase register port
// ============================================================================

module vct_tb_host (
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         core_rst_n,
  input  wire         judge,
  output reg          cfg_req,
  output reg          cfg_write,
  output reg  [7:0]   cfg_addr,
  output reg  [31:0]  cfg_wdata,
  input  wire         cfg_ack,
  input  wire [31:0]  cfg_rdata,
  output reg  [31:0]  error_count
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] RELEASE = 2'd2;

  // The block answers 1 to 5 cycles after the edge that samples the request,
  // a register set by that edge counting as one. Counted in host edges from
  // the one that drives the request, that is the 2nd to 6th. After a reset
  // the synchronizers add a few more cycles.
  localparam MIN_SAMPLES       = 2;
  localparam MAX_SAMPLES       = 6;
  localparam MAX_AFTER_RESET   = 12;

  reg  [1:0]   state        = IDLE;
  reg          pending      = 1'b0;
  reg          next_write   = 1'b0;
  reg  [7:0]   next_addr    = 8'd0;
  reg  [31:0]  next_wdata   = 32'd0;
  reg  [31:0]  result       = 32'd0;
  reg          result_clean = 1'b0;
  reg          disturbed    = 1'b0;
  reg          ack_seen     = 1'b0;
  reg          ack_judged   = 1'b0;
  reg  [31:0]  ack_data     = 32'd0;
  reg  [31:0]  done_count   = 32'd0;
  integer      samples      = 0;
  integer      quiet        = 0;
  reg          late         = 1'b0;
  reg          settled      = 1'b0;

  initial begin
    cfg_req     = 1'b0;
    cfg_write   = 1'b0;
    cfg_addr    = 8'd0;
    cfg_wdata   = 32'd0;
    error_count = 32'd0;
  end

  // --------------------------------------------------------------------------
  // Script interface
  // --------------------------------------------------------------------------

  task start;
    input        write;
    input [7:0]  address;
    input [31:0] data;
    begin
      while (pending)
        @(posedge cfg_clk);
      next_write = write;
      next_addr  = address;
      next_wdata = data;
      pending    = 1'b1;
    end
  endtask

  // ack_clean: the acknowledge came with no reset since the request rose
  task finish;
    output [31:0] data;
    output        ack_clean;
    begin
      while (pending)
        @(posedge cfg_clk);
      data      = result;
      ack_clean = result_clean;
    end
  endtask

  task access;
    input         write;
    input  [7:0]  address;
    input  [31:0] data;
    output [31:0] read_data;
    output        ack_clean;
    begin
      start(write, address, data);
      finish(read_data, ack_clean);
    end
  endtask

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // The request is driven at a falling edge from the acknowledge sampled at
  // the falling edge before, so the block takes it at the same rising edge
  // as a drive just after the rising edge between. A drive in a time step of
  // its own would cost every run a few percent of its time.
  initial begin
    forever begin
      ack_seen = cfg_ack;
      ack_data = cfg_rdata;
      if (!cfg_rst_n || !core_rst_n) begin
        disturbed = 1'b1;
        quiet     = 0;
      end else begin
        quiet = quiet + 1;
      end

      // reset values, unless the reset is asserted at this very edge
      settled = $realtime > vct_tb.core_assert_time && $realtime > vct_tb.cfg_assert_time;
      if (judge && (!cfg_rst_n || !core_rst_n) && settled && cfg_ack !== 1'b0) begin
        $display("ERROR %0d ns: cfg_ack is %b while a reset is asserted", $time, cfg_ack);
        error_count = error_count + 1;
      end
      if (judge && !cfg_rst_n && settled && cfg_rdata !== 32'd0) begin
        $display("ERROR %0d ns: cfg_rdata is %08h while cfg_rst_n is asserted", $time, cfg_rdata);
        error_count = error_count + 1;
      end

      // An acknowledge sampled before the reset acted is left alone, since
      // the block starts from random state.
      ack_judged = judge && settled;

      @(negedge cfg_clk);

      case (state)

        IDLE: begin
          if (ack_judged && ack_seen === 1'b1) begin
            $display("ERROR %0d ns: cfg_ack high without a request", $time);
            error_count = error_count + 1;
          end
          if (pending) begin
            cfg_write = next_write;
            cfg_addr  = next_addr;
            cfg_wdata = next_wdata;
            cfg_req   = 1'b1;
            samples   = 0;
            disturbed = !cfg_rst_n || !core_rst_n || quiet < 4;
            late      = 1'b0;
            state     = REQUEST;
          end
        end

        REQUEST: begin
          samples = samples + 1;
          if (ack_seen === 1'b1) begin
            if (judge && !disturbed && (samples < MIN_SAMPLES || samples > MAX_SAMPLES)) begin
              $display("ERROR %0d ns: cfg_ack rose %0d cycles after the sampling edge", $time, samples - 1);
              error_count = error_count + 1;
            end
            result       = ack_data;
            result_clean = !disturbed;
            cfg_req      = 1'b0;
            samples      = 0;
            disturbed    = 1'b0;
            state        = RELEASE;
          end else if (judge && disturbed && !late && quiet > MAX_AFTER_RESET) begin
            $display("ERROR %0d ns: no cfg_ack %0d cycles after the resets ended", $time, quiet);
            error_count = error_count + 1;
            late = 1'b1;
          end else if (judge && !disturbed && samples > MAX_SAMPLES) begin
            $display("ERROR %0d ns: no cfg_ack %0d cycles after the request", $time, samples);
            error_count = error_count + 1;
            disturbed = 1'b1;
            late      = 1'b1;
          end
        end

        default: begin
          samples = samples + 1;
          if (ack_seen !== 1'b1) begin
            if (judge && !disturbed && (samples < MIN_SAMPLES || samples > MAX_SAMPLES)) begin
              $display("ERROR %0d ns: cfg_ack fell %0d cycles after the sampling edge", $time, samples - 1);
              error_count = error_count + 1;
            end
            done_count = done_count + 1;
            pending    = 1'b0;
            state      = IDLE;
          end else begin
            if (judge && ack_data !== result) begin
              $display("ERROR %0d ns: cfg_rdata changed while cfg_ack was high", $time);
              error_count = error_count + 1;
            end
            if (judge && !disturbed && samples > MAX_SAMPLES) begin
              $display("ERROR %0d ns: cfg_ack still high %0d cycles after the request fell", $time, samples);
              error_count = error_count + 1;
              disturbed = 1'b1;
            end
          end
        end

      endcase
    end
  end

endmodule
