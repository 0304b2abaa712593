// ============================================================================
// hbmc_sram_128x64.sv
// Two-port 128x64 register file macro wrapper
// ============================================================================

module hbmc_sram_128x64 (
  input  logic        clk,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read_clk;
  logic write_clk;

  // Port clocks
  // The macro spends the same energy on every clock edge, enabled or not,
  // so each port clock runs only in the cycles that access it. The macros
  // are on no scan chain, so the gates keep their enables in shift too.
  hbmc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (1'b0),
    .gated_clk (read_clk)
  );

  hbmc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .scan_en   (1'b0),
    .gated_clk (write_clk)
  );

  // Macro
  // A read and a write of the same word at one edge return the old contents.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
