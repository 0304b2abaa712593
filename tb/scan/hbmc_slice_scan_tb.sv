// ============================================================================
// hbmc_slice_scan_tb.sv
// Scan shift bench of the slice netlist
// ============================================================================

`timescale 1ns / 1ps

module hbmc_slice_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  hbmc_scan_shift #(
    .LEVEL  ("hbmc_slice"),
    .CHAINS (2)
  ) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Only the clock, reset and scan pins are driven. Every other input
  // floats, which the scan muxes keep out of the chains.
  hbmc_slice u_dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
