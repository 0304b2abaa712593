// ============================================================================
// hbmc_top_scan_tb.sv
// Scan shift bench of the top netlist with its slices
// ============================================================================

`timescale 1ns / 1ps

module hbmc_top_scan_tb;

  logic        clk;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  hbmc_scan_shift #(
    .LEVEL  ("hbmc_top"),
    .CHAINS (12)
  ) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The tester drives both clock pins with the shift clock. Every other
  // input floats, which the scan muxes keep out of the chains.
  hbmc_top u_dut (
    .clk      (clk),
    .aclk     (clk),
    .rst_n    (1'b1),
    .aresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
