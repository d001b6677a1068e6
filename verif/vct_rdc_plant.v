// ============================================================================
// vct_rdc_plant.v  Planted reset crossing for the crossing check
// ============================================================================

module vct_rdc_plant (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       ring_tx_clk,
  input  wire       ring_tx_rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       ring_event,
  output wire [2:0] observed
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire both_rst_n = ring_tx_rst_n & core_rst_n;
  wire ring_reset_n;
  wire core_reset_n;

  vct_reset_sync u_ring_reset_sync (
    .clk       (ring_tx_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  vct_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Ring flag
  // --------------------------------------------------------------------------

  reg ring_flag;

  always @(posedge ring_tx_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      ring_flag <= 1'b0;
    else
      ring_flag <= ring_event;
  end

  // --------------------------------------------------------------------------
  // Core copies
  // --------------------------------------------------------------------------

  // The synchronized copy is no crossing. core_copy takes the flag as data
  // and core_count through its clock gate's enable, and both must be found.
  wire ring_flag_synced;
  wire count_clk;

  vct_sync #(.WIDTH(1)) u_flag_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (ring_flag),
    .data_out (ring_flag_synced)
  );

  vct_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (ring_flag),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  reg core_seen;
  reg core_copy;
  reg core_count;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_seen <= 1'b0;
      core_copy <= 1'b0;
    end else begin
      core_seen <= ring_flag_synced;
      core_copy <= ring_flag;
    end
  end

  always @(posedge count_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      core_count <= 1'b0;
    else
      core_count <= ~core_count;
  end

  assign observed = {core_count, core_copy, core_seen};

endmodule
