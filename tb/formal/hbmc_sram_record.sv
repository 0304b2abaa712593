// ============================================================================
// hbmc_sram_record.sv
// Macro stand-in that records each access for proofs
// ============================================================================

// A proof compares two designs that share their write data, so equal
// accesses give equal contents. The stand-in returns the last cycle's
// enables and the addresses of enabled ports in place of data, starting
// from zero in both designs.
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

  logic        unused_data;
  logic [63:0] record = '0;

  assign unused_data = ^{wr_data, wr_mask};
  assign rd_data     = record;

  always_ff @(posedge clk) begin
    record <= {48'd0, rd_en, rd_en ? rd_addr : 7'd0, wr_en, wr_en ? wr_addr : 7'd0};
  end

endmodule
