`timescale 1ns/1ps
// ============================================================================
// vct_tb_writeback.v  Write-back monitor against the expected beat set
// ============================================================================

module vct_tb_writeback (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          judge,
  input  wire [1:0]    chip_id,
  input  wire          wb_valid,
  input  wire [11:0]   wb_addr,
  input  wire [127:0]  wb_data,
  output reg  [31:0]   beats_seen,
  output reg  [31:0]   error_count
);

  // Expected beats, sorted by address: {flags[7:0], group[7:0], 4'b0,
  // address[11:0], data[127:0]}. The index gives {first[15:0], count[15:0]}
  // for each address. Flag 0 marks a beat that may be missing.
  localparam EXPECT_DEPTH = 32768;

  reg  [159:0]  expected [0:EXPECT_DEPTH-1];
  reg  [31:0]   index [0:4095];
  reg           seen [0:EXPECT_DEPTH-1];
  reg  [8*48:1] test_name;
  reg  [8*64:1] case_folder;
  reg  [8*96:1] path;

  reg  [15:0]   last_own_address = 16'hFFFF;
  reg  [1:0]    next_group [0:1023];
  integer       entry;
  integer       first;
  integer       count;
  integer       found;
  integer       other;
  integer       reported = 0;

  initial begin
    beats_seen  = 32'd0;
    error_count = 32'd0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    $sformat(path, "%0s/%0s/wb_expect.hex", case_folder, test_name);
    $readmemh(path, expected);
    $sformat(path, "%0s/%0s/wb_index.hex", case_folder, test_name);
    $readmemh(path, index);
    for (entry = 0; entry < EXPECT_DEPTH; entry = entry + 1)
      seen[entry] = 1'b0;
    for (entry = 0; entry < 1024; entry = entry + 1)
      next_group[entry] = 2'd0;
  end

  task report_error;
    begin
      error_count = error_count + 1;
      reported    = reported + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Beat check
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      last_own_address = 16'hFFFF;
      for (entry = 0; entry < 1024; entry = entry + 1)
        next_group[entry] = 2'd0;
    end

    if (judge && wb_valid === 1'b1) begin
      beats_seen = beats_seen + 1;
      first = index[wb_addr][31:16];
      count = index[wb_addr][15:0];
      found = -1;
      other = -1;
      for (entry = first; entry < first + count; entry = entry + 1) begin
        if (found < 0 && !seen[entry] && expected[entry][127:0] === wb_data)
          found = entry;
        if (other < 0 && !seen[entry])
          other = entry;
      end

      if (found >= 0) begin
        seen[found] = 1'b1;
      end else if (other >= 0) begin
        $display("ERROR %0d ns: write-back 0x%03h data %032h, expected %032h", $time, wb_addr, wb_data, expected[other][127:0]);
        report_error;
      end else if (count != 0) begin
        $display("ERROR %0d ns: write-back 0x%03h repeated, data %032h", $time, wb_addr, wb_data);
        report_error;
      end else begin
        $display("ERROR %0d ns: write-back 0x%03h not expected, data %032h", $time, wb_addr, wb_data);
        report_error;
      end

      // own block in victim, column, tone-group order
      if (wb_addr[11:10] == chip_id) begin
        if (last_own_address != 16'hFFFF && wb_addr[9:0] != 10'd0 &&
            {6'd0, wb_addr[9:0]} != last_own_address + 16'd1) begin
          $display("ERROR %0d ns: own-block write-back 0x%03h after 0x%03h", $time, wb_addr, last_own_address[9:0]);
          report_error;
        end
        last_own_address = (wb_addr[9:0] == 10'h3FF) ? 16'hFFFF : {6'd0, wb_addr[9:0]};
      end else begin
        // received packet beats in tone-group order
        if (wb_addr[1:0] != next_group[wb_addr[11:2]]) begin
          $display("ERROR %0d ns: write-back 0x%03h out of tone-group order", $time, wb_addr);
          report_error;
        end
        next_group[wb_addr[11:2]] = wb_addr[1:0] + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completeness
  // --------------------------------------------------------------------------

  task check_groups;
    input [7:0] group;
    integer missing;
    integer set;
    integer set_gap;
    begin
      missing = 0;
      for (entry = 0; entry < EXPECT_DEPTH; entry = entry + 1) begin
        if (expected[entry][159:152] === 8'hFF) begin
          entry = EXPECT_DEPTH;
        end else if (!seen[entry] && !expected[entry][152] && expected[entry][151:144] <= group) begin
          if (missing < 8)
            $display("ERROR %0d ns: write-back 0x%03h data %032h (group %0d) never seen", $time,
                     expected[entry][139:128], expected[entry][127:0], expected[entry][151:144]);
          missing = missing + 1;
        end
      end
      if (missing != 0) begin
        $display("ERROR %0d ns: %0d expected write-back beats missing up to group %0d", $time, missing, group);
        report_error;
      end

      // An optional set from group 128 up is one packet hit by a reset. Its
      // beats may stop early but come in tone-group order, so the beats seen
      // are a leading part of the set.
      for (set = 128; set < 256; set = set + 1) begin
        set_gap = 0;
        for (entry = 0; entry < EXPECT_DEPTH && expected[entry][159:152] !== 8'hFF; entry = entry + 1) begin
          if (expected[entry][151:144] == set) begin
            if (!seen[entry])
              set_gap = 1;
            else if (set_gap) begin
              $display("ERROR %0d ns: write-back 0x%03h of a packet seen after an earlier beat was missing (set %0d)",
                       $time, expected[entry][139:128], set);
              report_error;
            end
          end
        end
      end
    end
  endtask

endmodule
