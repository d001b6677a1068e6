`timescale 1ns/1ps
// ============================================================================
// vct_scan_tb_chain.v  Shift and compare through one top scan chain
// ============================================================================

module vct_scan_tb_chain #(
  parameter integer CHAIN = 0,
  parameter         CLOCK = "core_clk"
) (
  input  wire clk,
  input  wire scan_out,
  output reg  scan_in,
  output reg  done,
  output reg  pass
);

  localparam MARGIN      = 64;
  localparam MARK        = 32;
  localparam REPORTED    = 4;
  localparam PATTERN_MAX = 65536;

  // The pattern opens with a random run seeded by the chain number, so that
  // two chains swapped or joined are told apart, then walks a one and a zero
  reg     pattern [0:PATTERN_MAX-1];
  reg     [15:0] lfsr;
  integer chain_length;
  integer inverted;
  integer random_end;
  integer walking_one_end;
  integer walking_zero_end;
  integer pattern_end;
  integer index;

  task fill_pattern;
    begin
      random_end       = chain_length + MARGIN;
      walking_one_end  = random_end + chain_length + MARGIN;
      walking_zero_end = walking_one_end + chain_length + MARGIN;
      pattern_end      = walking_zero_end + chain_length + MARGIN;
      lfsr = 16'hACE1 ^ (16'h1F3B * (CHAIN + 1));
      for (index = 0; index < pattern_end; index = index + 1) begin
        if (index < random_end) begin
          pattern[index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
        else if (index < walking_one_end)
          pattern[index] = (index == random_end + MARK);
        else if (index < walking_zero_end)
          pattern[index] = (index != walking_one_end + MARK);
        else
          pattern[index] = 1'b0;
      end
    end
  endtask

  // Shift and compare
  reg [8*16-1:0] traced_clock;
  integer        shifts;
  integer        checked;
  integer        mismatches;
  integer        zero_run;
  integer        one_seen_at;
  reg            observed;
  reg            expected;

  initial begin
    scan_in = 1'b0;
    done    = 1'b0;
    pass    = 1'b0;
    traced_clock = "";
    if (!$value$plusargs($sformatf("chain_length_%0d=%%d", CHAIN), chain_length)
        || !$value$plusargs($sformatf("chain_invert_%0d=%%d", CHAIN), inverted)
        || !$value$plusargs($sformatf("chain_clock_%0d=%%s", CHAIN), traced_clock)) begin
      $display("- chain %0d %-12s FAIL, no length, polarity or clock given", CHAIN, CLOCK);
      done = 1'b1;
    end
    else if (4 * (chain_length + MARGIN) > PATTERN_MAX) begin
      $display("- chain %0d %-12s FAIL, %0d registers exceed the pattern store", CHAIN, CLOCK, chain_length);
      done = 1'b1;
    end
    else begin
      fill_pattern;
      if (inverted != 0)
        $display("- chain %0d inverts, so scan_out is compared with the pattern inverted", CHAIN);
      checked     = 0;
      mismatches  = 0;
      zero_run    = 0;
      one_seen_at = -1;

      // Inputs change at the falling edge, half a period from each capture.
      // After n rising edges the last register of the chain holds bit n - L.
      for (shifts = 0; shifts < pattern_end; shifts = shifts + 1) begin
        @(negedge clk);
        observed = scan_out ^ inverted[0];
        if (shifts >= random_end && shifts < walking_zero_end) begin
          if (observed === 1'b1 && zero_run >= MARK && one_seen_at < 0)
            one_seen_at = shifts;
          zero_run = (observed === 1'b0) ? zero_run + 1 : 0;
        end
        if (shifts >= chain_length) begin
          expected = pattern[shifts - chain_length];
          checked  = checked + 1;
          if (observed !== expected) begin
            if (mismatches < REPORTED)
              $display("- chain %0d shift %0d: scan_out %b, expected %b", CHAIN, shifts,
                       scan_out, expected ^ inverted[0]);
            mismatches = mismatches + 1;
          end
        end
        scan_in = pattern[shifts];
      end

      // Verdict
      pass = traced_clock == CLOCK && mismatches == 0 && checked > 3 * chain_length
             && one_seen_at - random_end - MARK == chain_length;
      if (traced_clock != CLOCK)
        $display("- chain %0d %-12s FAIL, its registers are clocked from %0s", CHAIN, CLOCK, traced_clock);
      else if (pass)
        $display("- chain %0d %-12s PASS %5d registers, %0d bits compared, walking one out after %0d shifts",
                 CHAIN, CLOCK, chain_length, checked, one_seen_at - random_end - MARK);
      else if (one_seen_at < 0)
        $display("- chain %0d %-12s FAIL %5d registers, %0d of %0d bits wrong, walking one never came out",
                 CHAIN, CLOCK, chain_length, mismatches, checked);
      else
        $display("- chain %0d %-12s FAIL %5d registers, %0d of %0d bits wrong, walking one out after %0d shifts",
                 CHAIN, CLOCK, chain_length, mismatches, checked, one_seen_at - random_end - MARK);
      done = 1'b1;
    end
  end

endmodule
