// ============================================================================
// hbmc_tb_axi.sv
// AXI4-Lite master and ready checks
// ============================================================================

`timescale 1ns/1ps

module hbmc_tb_axi (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        rst_n,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import hbmc_tb_pkg::*;

  localparam int TIMEOUT = 4000;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------
  // Signals are driven and sampled at the falling edge. A handshake seen
  // there completes at the next rising edge, so valid drops one half cycle
  // after it.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp);
    int  waited;
    bit  address_done;
    bit  data_done;
    @(negedge aclk);
    axi_awvalid  = 1'b1;
    axi_awaddr   = addr;
    axi_wvalid   = 1'b1;
    axi_wdata    = data;
    axi_wstrb    = strb;
    address_done = 0;
    data_done    = 0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      bit address_now;
      bit data_now;
      address_now = axi_awvalid && axi_awready;
      data_now    = axi_wvalid && axi_wready;
      @(negedge aclk);
      if (address_now) begin
        address_done = 1;
        axi_awvalid  = 1'b0;
      end
      if (data_now) begin
        data_done  = 1;
        axi_wvalid = 1'b0;
      end
      if (++waited > TIMEOUT) begin
        fail("axi", $sformatf("write to %03h not accepted", addr));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    axi_bready = 1'b1;
    while (!axi_bvalid) begin
      @(negedge aclk);
      if (++waited > TIMEOUT) begin
        fail("axi", $sformatf("no write response for %03h", addr));
        axi_bready = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    resp = axi_bresp;
    @(negedge aclk);
    axi_bready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    @(negedge aclk);
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    waited = 0;
    while (!axi_arready) begin
      @(negedge aclk);
      if (++waited > TIMEOUT) begin
        fail("axi", $sformatf("read of %03h not accepted", addr));
        axi_arvalid = 1'b0;
        data = 'x;
        resp = 2'bxx;
        return;
      end
    end
    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    while (!axi_rvalid) begin
      @(negedge aclk);
      if (++waited > TIMEOUT) begin
        fail("axi", $sformatf("no read data for %03h", addr));
        axi_rready = 1'b0;
        data = 'x;
        resp = 2'bxx;
        return;
      end
    end
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge aclk);
    axi_rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Ready low through either reset and the first cycle after
  // --------------------------------------------------------------------------
  int axi_reset_edges;
  int axi_release_edges = 100;
  int core_reset_edges;
  int core_release_edges = 100;

  always @(posedge aclk) begin
    if (!aresetn) begin
      axi_reset_edges++;
      axi_release_edges = 0;
    end
    else begin
      axi_reset_edges = 0;
      axi_release_edges++;
    end
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end
    else begin
      core_reset_edges = 0;
      core_release_edges++;
    end

    if (armed) begin
      if ((axi_reset_edges > 3 || (axi_release_edges >= 1 && axi_release_edges <= 5 && axi_reset_edges == 0))
          && (axi_awready || axi_wready || axi_arready)) begin
        fail("axi", $sformatf("ready high (aw %b w %b ar %b) during or just after the AXI reset", axi_awready,
                              axi_wready, axi_arready));
      end
      if ((core_reset_edges > 3 || (core_release_edges >= 1 && core_release_edges <= 2 && core_reset_edges == 0))
          && (axi_awready || axi_wready || axi_arready)) begin
        fail("axi", $sformatf("ready high (aw %b w %b ar %b) during the core reset", axi_awready, axi_wready,
                              axi_arready));
      end
    end
  end

endmodule
