// ============================================================================
// hbmc_xcheck_tb.sv
// Four-state check of the top control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module hbmc_xcheck_tb;

  localparam time CLK_HALF     = 0.588ns;
  localparam int  WINDOW       = 200;
  localparam int  READ_LATENCY = 24;
  localparam int  TIMEOUT      = 400;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // aclk is clk divided by two with rising edges aligned.
  initial begin
    aclk = 1'b0;
    forever begin
      @(posedge clk);
      aclk = ~aclk;
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic [11:0]  scan_out;
  logic         tm_wr0_valid;
  logic         tm_wr0_ready;
  logic [255:0] tm_wr0_data;
  logic         tm_wr0_sop;
  logic         tm_wr0_ptr_valid;
  logic [31:0]  tm_wr0_ptr;
  logic         tm_wr1_ready;
  logic         tm_wr1_ptr_valid;
  logic [31:0]  tm_wr1_ptr;
  logic         tm_rd0_valid;
  logic [255:0] tm_rd0_data;
  logic         tm_rd0_last;
  logic [22:0]  tm_rd0_ptr;
  logic         tm_rd1_valid;
  logic [255:0] tm_rd1_data;
  logic         tm_rd1_last;
  logic [22:0]  tm_rd1_ptr;
  logic         tm_rreq_valid;
  logic         tm_rreq_ready;
  logic [31:0]  tm_rreq_ptr;
  logic         tm_rcy_valid;
  logic         tm_rcy_ready;
  logic [31:0]  tm_rcy_ptr;

  logic         row_valid    [4];
  logic [1:0]   row_cmd      [4];
  logic [1:0]   row_bg       [4];
  logic [1:0]   row_bank     [4];
  logic [14:0]  row_addr     [4];
  logic         col_valid    [4];
  logic         col_write    [4];
  logic         col_ap       [4];
  logic [1:0]   col_bg       [4];
  logic [1:0]   col_bank     [4];
  logic [4:0]   col_addr     [4];
  logic         wrdata_en    [4];
  logic [255:0] wrdata       [4];
  logic         rddata_valid [4];
  logic [255:0] rddata       [4];

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  hbmc_top u_dut (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_n),
    .aresetn          (aresetn),
    .scan_en          (1'b0),
    .scan_in          (12'h000),
    .scan_out         (scan_out),
    .tm_wr0_valid     (tm_wr0_valid),
    .tm_wr0_ready     (tm_wr0_ready),
    .tm_wr0_data      (tm_wr0_data),
    .tm_wr0_sop       (tm_wr0_sop),
    .tm_wr0_ptr_valid (tm_wr0_ptr_valid),
    .tm_wr0_ptr       (tm_wr0_ptr),
    .tm_wr1_valid     (1'b0),
    .tm_wr1_ready     (tm_wr1_ready),
    .tm_wr1_data      (256'h0),
    .tm_wr1_sop       (1'b0),
    .tm_wr1_ptr_valid (tm_wr1_ptr_valid),
    .tm_wr1_ptr       (tm_wr1_ptr),
    .tm_rd0_valid     (tm_rd0_valid),
    .tm_rd0_ready     (1'b1),
    .tm_rd0_data      (tm_rd0_data),
    .tm_rd0_last      (tm_rd0_last),
    .tm_rd0_ptr       (tm_rd0_ptr),
    .tm_rd1_valid     (tm_rd1_valid),
    .tm_rd1_ready     (1'b1),
    .tm_rd1_data      (tm_rd1_data),
    .tm_rd1_last      (tm_rd1_last),
    .tm_rd1_ptr       (tm_rd1_ptr),
    .tm_rreq_valid    (tm_rreq_valid),
    .tm_rreq_ready    (tm_rreq_ready),
    .tm_rreq_ptr      (tm_rreq_ptr),
    .tm_rcy_valid     (tm_rcy_valid),
    .tm_rcy_ready     (tm_rcy_ready),
    .tm_rcy_ptr       (tm_rcy_ptr),
    .dfi0_row_valid    (row_valid[0]),
    .dfi0_row_cmd      (row_cmd[0]),
    .dfi0_row_bg       (row_bg[0]),
    .dfi0_row_bank     (row_bank[0]),
    .dfi0_row_addr     (row_addr[0]),
    .dfi0_col_valid    (col_valid[0]),
    .dfi0_col_write    (col_write[0]),
    .dfi0_col_ap       (col_ap[0]),
    .dfi0_col_bg       (col_bg[0]),
    .dfi0_col_bank     (col_bank[0]),
    .dfi0_col_addr     (col_addr[0]),
    .dfi0_wrdata_en    (wrdata_en[0]),
    .dfi0_wrdata       (wrdata[0]),
    .dfi0_rddata_valid (rddata_valid[0]),
    .dfi0_rddata       (rddata[0]),
    .dfi1_row_valid    (row_valid[1]),
    .dfi1_row_cmd      (row_cmd[1]),
    .dfi1_row_bg       (row_bg[1]),
    .dfi1_row_bank     (row_bank[1]),
    .dfi1_row_addr     (row_addr[1]),
    .dfi1_col_valid    (col_valid[1]),
    .dfi1_col_write    (col_write[1]),
    .dfi1_col_ap       (col_ap[1]),
    .dfi1_col_bg       (col_bg[1]),
    .dfi1_col_bank     (col_bank[1]),
    .dfi1_col_addr     (col_addr[1]),
    .dfi1_wrdata_en    (wrdata_en[1]),
    .dfi1_wrdata       (wrdata[1]),
    .dfi1_rddata_valid (rddata_valid[1]),
    .dfi1_rddata       (rddata[1]),
    .dfi2_row_valid    (row_valid[2]),
    .dfi2_row_cmd      (row_cmd[2]),
    .dfi2_row_bg       (row_bg[2]),
    .dfi2_row_bank     (row_bank[2]),
    .dfi2_row_addr     (row_addr[2]),
    .dfi2_col_valid    (col_valid[2]),
    .dfi2_col_write    (col_write[2]),
    .dfi2_col_ap       (col_ap[2]),
    .dfi2_col_bg       (col_bg[2]),
    .dfi2_col_bank     (col_bank[2]),
    .dfi2_col_addr     (col_addr[2]),
    .dfi2_wrdata_en    (wrdata_en[2]),
    .dfi2_wrdata       (wrdata[2]),
    .dfi2_rddata_valid (rddata_valid[2]),
    .dfi2_rddata       (rddata[2]),
    .dfi3_row_valid    (row_valid[3]),
    .dfi3_row_cmd      (row_cmd[3]),
    .dfi3_row_bg       (row_bg[3]),
    .dfi3_row_bank     (row_bank[3]),
    .dfi3_row_addr     (row_addr[3]),
    .dfi3_col_valid    (col_valid[3]),
    .dfi3_col_write    (col_write[3]),
    .dfi3_col_ap       (col_ap[3]),
    .dfi3_col_bg       (col_bg[3]),
    .dfi3_col_bank     (col_bank[3]),
    .dfi3_col_addr     (col_addr[3]),
    .dfi3_wrdata_en    (wrdata_en[3]),
    .dfi3_wrdata       (wrdata[3]),
    .dfi3_rddata_valid (rddata_valid[3]),
    .dfi3_rddata       (rddata[3]),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // PHY
  // --------------------------------------------------------------------------
  // Each read column returns one beat a fixed latency later.
  for (genvar channel = 0; channel < 4; channel++) begin : g_phy
    logic [READ_LATENCY-1:0] pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else begin
        pending <= {pending[READ_LATENCY-2:0], col_valid[channel] === 1'b1 && col_write[channel] === 1'b0};
      end
    end

    assign rddata_valid[channel] = rst_n ? pending[READ_LATENCY-1] : 1'b0;
    assign rddata[channel]       = {8{32'hc0de_0000 | channel}};
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int CONTROLS = 25;

  string names [CONTROLS] = '{
    "tm_wr0_ready", "tm_wr1_ready", "tm_wr0_ptr_valid", "tm_wr1_ptr_valid",
    "tm_rd0_valid", "tm_rd1_valid", "tm_rreq_ready", "tm_rcy_ready",
    "dfi0_row_valid", "dfi1_row_valid", "dfi2_row_valid", "dfi3_row_valid",
    "dfi0_col_valid", "dfi1_col_valid", "dfi2_col_valid", "dfi3_col_valid",
    "dfi0_wrdata_en", "dfi1_wrdata_en", "dfi2_wrdata_en", "dfi3_wrdata_en",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"
  };

  function automatic logic [CONTROLS-1:0] controls();
    return {
      axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
      wrdata_en[3], wrdata_en[2], wrdata_en[1], wrdata_en[0],
      col_valid[3], col_valid[2], col_valid[1], col_valid[0],
      row_valid[3], row_valid[2], row_valid[1], row_valid[0],
      tm_rcy_ready, tm_rreq_ready, tm_rd1_valid, tm_rd0_valid,
      tm_wr1_ptr_valid, tm_wr0_ptr_valid, tm_wr1_ready, tm_wr0_ready
    };
  endfunction

  // Checked at every falling edge from the first cycle after reset
  bit checking;
  int cycles_checked;
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    checking = 0;
    cycles_checked = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      logic [CONTROLS-1:0] sample;
      sample = controls();
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(sample[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = cycles_checked;
          end
          unknown[index]++;
        end
      end
      cycles_checked++;
    end
  end

  // --------------------------------------------------------------------------
  // Traffic seen
  // --------------------------------------------------------------------------
  int pointers_returned;
  int requests_taken;
  int columns_written;
  int columns_read;
  int beats_delivered;

  initial begin
    pointers_returned = 0;
    requests_taken = 0;
    columns_written = 0;
    columns_read = 0;
    beats_delivered = 0;
  end

  always @(posedge clk) begin
    if (checking) begin
      pointers_returned += tm_wr0_ptr_valid === 1'b1;
      requests_taken += tm_rreq_valid && tm_rreq_ready === 1'b1;
      beats_delivered += (tm_rd0_valid === 1'b1) + (tm_rd1_valid === 1'b1);
      for (int channel = 0; channel < 4; channel++) begin
        columns_written += col_valid[channel] === 1'b1 && col_write[channel] === 1'b1;
        columns_read += col_valid[channel] === 1'b1 && col_write[channel] === 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite write
  // --------------------------------------------------------------------------
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge aclk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_bready  = 1'b1;
    waited      = 0;
    while (axi_awvalid || axi_wvalid) begin
      bit address_taken;
      bit data_taken;
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken    = axi_wvalid && axi_wready === 1'b1;
      @(negedge aclk);
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken)    axi_wvalid  = 1'b0;
      if (++waited > TIMEOUT) begin
        $display("FAIL  xcheck/axi  write to %03h not accepted", address);
        $error("AXI write not accepted");
        $finish;
      end
    end
    while (axi_bvalid !== 1'b1 && waited++ < TIMEOUT) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    axi_bready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Traffic manager handshakes
  // --------------------------------------------------------------------------
  // Each returns after the cycle in which ready met valid, or after TIMEOUT.
  task automatic recycle(input logic [31:0] pointer);
    int waited;
    @(negedge clk);
    tm_rcy_valid = 1'b1;
    tm_rcy_ptr   = pointer;
    waited       = 0;
    while (tm_rcy_ready !== 1'b1 && waited++ < TIMEOUT) @(negedge clk);
    @(negedge clk);
    tm_rcy_valid = 1'b0;
  endtask

  task automatic write_cell(output logic [31:0] pointer);
    int waited;
    waited = 0;
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      tm_wr0_valid = 1'b1;
      tm_wr0_sop   = beat == 0;
      tm_wr0_data  = {8{32'h5a00_0000 | beat}};
      while (tm_wr0_ready !== 1'b1 && waited++ < TIMEOUT) @(negedge clk);
    end
    @(negedge clk);
    tm_wr0_valid = 1'b0;
    tm_wr0_sop   = 1'b0;
    while (tm_wr0_ptr_valid !== 1'b1 && waited++ < TIMEOUT) @(negedge clk);
    pointer = tm_wr0_ptr;
  endtask

  task automatic read_request(input logic [31:0] pointer);
    int waited;
    @(negedge clk);
    tm_rreq_valid = 1'b1;
    tm_rreq_ptr   = pointer;
    waited        = 0;
    while (tm_rreq_ready !== 1'b1 && waited++ < TIMEOUT) @(negedge clk);
    @(negedge clk);
    tm_rreq_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  // +test=idle leaves every input idle after reset. +test=traffic enables
  // the controller, returns one pointer, writes one cell and reads it back.
  string test;
  logic [31:0] pointer;
  int failures;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "idle";
    end
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    tm_wr0_valid  = 1'b0;
    tm_wr0_sop    = 1'b0;
    tm_wr0_data   = '0;
    tm_rreq_valid = 1'b0;
    tm_rreq_ptr   = '0;
    tm_rcy_valid  = 1'b0;
    tm_rcy_ptr    = '0;
    axi_awvalid   = 1'b0;
    axi_awaddr    = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_araddr    = '0;
    axi_rready    = 1'b1;

    repeat (16) @(posedge clk);
    @(negedge aclk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    @(posedge clk);
    checking = 1;

    if (test == "traffic") begin
      axi_write(12'h000, 32'h0000_0003);
      recycle(32'h0000_0040);
      write_cell(pointer);
      read_request(pointer);
    end else if (test != "idle") begin
      $display("FAIL  xcheck/%s  no such test", test);
      $error("unknown test %s", test);
      $finish;
    end
    while (cycles_checked < WINDOW) @(posedge clk);
    if (test == "traffic") begin
      repeat (2 * WINDOW) @(posedge clk);
    end
    checking = 0;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("FAIL  xcheck/%s/%s  unknown in %0d of %0d cycles, first in cycle %0d after reset",
                 test, names[index], unknown[index], cycles_checked, first_unknown[index]);
      end
    end
    if (test == "traffic") begin
      $display("      pointers %0d, read requests %0d, columns written %0d, read %0d, beats delivered %0d",
               pointers_returned, requests_taken, columns_written, columns_read, beats_delivered);
      if (pointers_returned != 1 || requests_taken != 1 || beats_delivered != 8) begin
        failures++;
        $display("FAIL  xcheck/traffic/transfers  %0d pointers, %0d requests, %0d beats  1, 1 and 8",
                 pointers_returned, requests_taken, beats_delivered);
      end
    end
    if (failures == 0) begin
      $display("PASS  xcheck/%s  %0d control outputs known in all %0d cycles after reset",
               test, CONTROLS, cycles_checked);
    end else begin
      $error("%0d items failed after reset", failures);
    end
    $finish;
  end

endmodule
