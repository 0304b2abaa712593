// ============================================================================
// hbmc_reset_sync.sv
// Reset synchronizer with two aligning stages
// ============================================================================

module hbmc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic sync_first;
  logic sync_second;
  logic aligned_first;

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------
  // Asserts at once and releases on the second edge. These two flops stay
  // out of scan.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // --------------------------------------------------------------------------
  // Aligning stages
  // --------------------------------------------------------------------------
  // Plain flops, so assertion reaches the logic on a clock edge as well and
  // is timed like release.
  always_ff @(posedge clk) begin
    aligned_first <= sync_second;
    rst_sync_n    <= aligned_first;
  end

endmodule
