// ============================================================================
// vct_chan_stage.v  South strip register stage beside one partition
// ============================================================================

module vct_chan_stage (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  // Westward commands from the east neighbour
  input  wire        upd_valid_in,
  input  wire [1:0]  upd_op_in,
  input  wire [4:0]  upd_word_in,
  input  wire [31:0] upd_data_in,
  input  wire        rd_valid_in,
  input  wire [1:0]  rd_part_in,
  input  wire [9:0]  rd_addr_in,

  // Westward commands to the partition and the west neighbour
  output reg         upd_valid_out,
  output reg  [1:0]  upd_op_out,
  output reg  [4:0]  upd_word_out,
  output reg  [31:0] upd_data_out,
  output reg         rd_valid_out,
  output reg  [1:0]  rd_part_out,
  output reg  [9:0]  rd_addr_out,

  // Own partition
  input  wire        part_upd_free,
  input  wire        part_idle,
  input  wire        part_rd_data_valid,
  input  wire [63:0] part_rd_data,

  // Eastward chain from the west neighbour
  input  wire        chain_upd_free_in,
  input  wire        chain_part_idle_in,
  input  wire        chain_rd_data_valid_in,
  input  wire [63:0] chain_rd_data_in,

  // Eastward chain to the east neighbour
  output reg         chain_upd_free_out,
  output reg         chain_part_idle_out,
  output reg         chain_rd_data_valid_out,
  output reg  [63:0] chain_rd_data_out
);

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

  // --------------------------------------------------------------------------
  // Westward command stage
  // --------------------------------------------------------------------------

  wire upd_clock;
  wire rd_clock;

  vct_clock_gate u_upd_clock_gate (
    .clk         (core_clk),
    .enable      (upd_valid_in),
    .test_enable (scan_en),
    .gated_clk   (upd_clock)
  );

  vct_clock_gate u_rd_clock_gate (
    .clk         (core_clk),
    .enable      (rd_valid_in),
    .test_enable (scan_en),
    .gated_clk   (rd_clock)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid_out <= 1'b0;
      rd_valid_out  <= 1'b0;
    end else begin
      upd_valid_out <= upd_valid_in;
      rd_valid_out  <= rd_valid_in;
    end
  end

  always @(posedge upd_clock or negedge rst_n) begin
    if (!rst_n) begin
      upd_op_out   <= 2'd0;
      upd_word_out <= 5'd0;
      upd_data_out <= 32'd0;
    end else begin
      upd_op_out   <= upd_op_in;
      upd_word_out <= upd_word_in;
      upd_data_out <= upd_data_in;
    end
  end

  always @(posedge rd_clock or negedge rst_n) begin
    if (!rst_n) begin
      rd_part_out <= 2'd0;
      rd_addr_out <= 10'd0;
    end else begin
      rd_part_out <= rd_part_in;
      rd_addr_out <= rd_addr_in;
    end
  end

  // --------------------------------------------------------------------------
  // Eastward status and readout stage
  // --------------------------------------------------------------------------

  // Status resets low, so the east end sees no free buffer during reset
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_upd_free_out  <= 1'b0;
      chain_part_idle_out <= 1'b0;
    end else begin
      chain_upd_free_out  <= part_upd_free & chain_upd_free_in;
      chain_part_idle_out <= part_idle & chain_part_idle_in;
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      chain_rd_data_valid_out <= 1'b0;
    else
      chain_rd_data_valid_out <= part_rd_data_valid | chain_rd_data_valid_in;
  end

  // The data falls back to the chain input in the cycle after a valid word, so
  // the gate also stays open while chain_rd_data_valid_out is high. Input data
  // changes only in the cycle after a valid word in the stage to the west.
  wire chain_clock;

  vct_clock_gate u_chain_clock_gate (
    .clk         (core_clk),
    .enable      (part_rd_data_valid | chain_rd_data_valid_in | chain_rd_data_valid_out),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  always @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n)
      chain_rd_data_out <= 64'd0;
    else if (part_rd_data_valid)
      chain_rd_data_out <= part_rd_data;
    else
      chain_rd_data_out <= chain_rd_data_in;
  end

endmodule
