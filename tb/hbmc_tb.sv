// ============================================================================
// hbmc_tb.sv
// Self-checking top-level testbench of hbmc_top
// ============================================================================

`timescale 1ns/1ps

module hbmc_tb;

  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic aclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic aresetn = 1'b0;

  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // --------------------------------------------------------------------------
  // TM ports
  // --------------------------------------------------------------------------
  logic         tm_wr0_valid;
  logic         tm_wr0_ready;
  logic [255:0] tm_wr0_data;
  logic         tm_wr0_sop;
  logic         tm_wr0_ptr_valid;
  logic [31:0]  tm_wr0_ptr;
  logic         tm_wr1_valid;
  logic         tm_wr1_ready;
  logic [255:0] tm_wr1_data;
  logic         tm_wr1_sop;
  logic         tm_wr1_ptr_valid;
  logic [31:0]  tm_wr1_ptr;
  logic         tm_rd0_valid;
  logic         tm_rd0_ready;
  logic [255:0] tm_rd0_data;
  logic         tm_rd0_last;
  logic [22:0]  tm_rd0_ptr;
  logic         tm_rd1_valid;
  logic         tm_rd1_ready;
  logic [255:0] tm_rd1_data;
  logic         tm_rd1_last;
  logic [22:0]  tm_rd1_ptr;
  logic         tm_rreq_valid;
  logic         tm_rreq_ready;
  logic [31:0]  tm_rreq_ptr;
  logic         tm_rcy_valid;
  logic         tm_rcy_ready;
  logic [31:0]  tm_rcy_ptr;

  // --------------------------------------------------------------------------
  // PHY ports, slice s in [s*W +: W]
  // --------------------------------------------------------------------------
  logic [3:0]    dfi_row_valid;
  logic [7:0]    dfi_row_cmd;
  logic [7:0]    dfi_row_bg;
  logic [7:0]    dfi_row_bank;
  logic [59:0]   dfi_row_addr;
  logic [3:0]    dfi_col_valid;
  logic [3:0]    dfi_col_write;
  logic [3:0]    dfi_col_ap;
  logic [7:0]    dfi_col_bg;
  logic [7:0]    dfi_col_bank;
  logic [19:0]   dfi_col_addr;
  logic [3:0]    dfi_wrdata_en;
  logic [1023:0] dfi_wrdata;
  logic [3:0]    dfi_rddata_valid;
  logic [1023:0] dfi_rddata;
  logic [127:0]  return_ptr;
  logic [11:0]   return_beat;

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  hbmc_top dut (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_n),
    .aresetn           (aresetn),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .tm_wr0_valid      (tm_wr0_valid),
    .tm_wr0_ready      (tm_wr0_ready),
    .tm_wr0_data       (tm_wr0_data),
    .tm_wr0_sop        (tm_wr0_sop),
    .tm_wr0_ptr_valid  (tm_wr0_ptr_valid),
    .tm_wr0_ptr        (tm_wr0_ptr),
    .tm_wr1_valid      (tm_wr1_valid),
    .tm_wr1_ready      (tm_wr1_ready),
    .tm_wr1_data       (tm_wr1_data),
    .tm_wr1_sop        (tm_wr1_sop),
    .tm_wr1_ptr_valid  (tm_wr1_ptr_valid),
    .tm_wr1_ptr        (tm_wr1_ptr),
    .tm_rd0_valid      (tm_rd0_valid),
    .tm_rd0_ready      (tm_rd0_ready),
    .tm_rd0_data       (tm_rd0_data),
    .tm_rd0_last       (tm_rd0_last),
    .tm_rd0_ptr        (tm_rd0_ptr),
    .tm_rd1_valid      (tm_rd1_valid),
    .tm_rd1_ready      (tm_rd1_ready),
    .tm_rd1_data       (tm_rd1_data),
    .tm_rd1_last       (tm_rd1_last),
    .tm_rd1_ptr        (tm_rd1_ptr),
    .tm_rreq_valid     (tm_rreq_valid),
    .tm_rreq_ready     (tm_rreq_ready),
    .tm_rreq_ptr       (tm_rreq_ptr),
    .tm_rcy_valid      (tm_rcy_valid),
    .tm_rcy_ready      (tm_rcy_ready),
    .tm_rcy_ptr        (tm_rcy_ptr),
    .dfi0_row_valid    (dfi_row_valid[0]),
    .dfi0_row_cmd      (dfi_row_cmd[1:0]),
    .dfi0_row_bg       (dfi_row_bg[1:0]),
    .dfi0_row_bank     (dfi_row_bank[1:0]),
    .dfi0_row_addr     (dfi_row_addr[14:0]),
    .dfi0_col_valid    (dfi_col_valid[0]),
    .dfi0_col_write    (dfi_col_write[0]),
    .dfi0_col_ap       (dfi_col_ap[0]),
    .dfi0_col_bg       (dfi_col_bg[1:0]),
    .dfi0_col_bank     (dfi_col_bank[1:0]),
    .dfi0_col_addr     (dfi_col_addr[4:0]),
    .dfi0_wrdata_en    (dfi_wrdata_en[0]),
    .dfi0_wrdata       (dfi_wrdata[255:0]),
    .dfi0_rddata_valid (dfi_rddata_valid[0]),
    .dfi0_rddata       (dfi_rddata[255:0]),
    .dfi1_row_valid    (dfi_row_valid[1]),
    .dfi1_row_cmd      (dfi_row_cmd[3:2]),
    .dfi1_row_bg       (dfi_row_bg[3:2]),
    .dfi1_row_bank     (dfi_row_bank[3:2]),
    .dfi1_row_addr     (dfi_row_addr[29:15]),
    .dfi1_col_valid    (dfi_col_valid[1]),
    .dfi1_col_write    (dfi_col_write[1]),
    .dfi1_col_ap       (dfi_col_ap[1]),
    .dfi1_col_bg       (dfi_col_bg[3:2]),
    .dfi1_col_bank     (dfi_col_bank[3:2]),
    .dfi1_col_addr     (dfi_col_addr[9:5]),
    .dfi1_wrdata_en    (dfi_wrdata_en[1]),
    .dfi1_wrdata       (dfi_wrdata[511:256]),
    .dfi1_rddata_valid (dfi_rddata_valid[1]),
    .dfi1_rddata       (dfi_rddata[511:256]),
    .dfi2_row_valid    (dfi_row_valid[2]),
    .dfi2_row_cmd      (dfi_row_cmd[5:4]),
    .dfi2_row_bg       (dfi_row_bg[5:4]),
    .dfi2_row_bank     (dfi_row_bank[5:4]),
    .dfi2_row_addr     (dfi_row_addr[44:30]),
    .dfi2_col_valid    (dfi_col_valid[2]),
    .dfi2_col_write    (dfi_col_write[2]),
    .dfi2_col_ap       (dfi_col_ap[2]),
    .dfi2_col_bg       (dfi_col_bg[5:4]),
    .dfi2_col_bank     (dfi_col_bank[5:4]),
    .dfi2_col_addr     (dfi_col_addr[14:10]),
    .dfi2_wrdata_en    (dfi_wrdata_en[2]),
    .dfi2_wrdata       (dfi_wrdata[767:512]),
    .dfi2_rddata_valid (dfi_rddata_valid[2]),
    .dfi2_rddata       (dfi_rddata[767:512]),
    .dfi3_row_valid    (dfi_row_valid[3]),
    .dfi3_row_cmd      (dfi_row_cmd[7:6]),
    .dfi3_row_bg       (dfi_row_bg[7:6]),
    .dfi3_row_bank     (dfi_row_bank[7:6]),
    .dfi3_row_addr     (dfi_row_addr[59:45]),
    .dfi3_col_valid    (dfi_col_valid[3]),
    .dfi3_col_write    (dfi_col_write[3]),
    .dfi3_col_ap       (dfi_col_ap[3]),
    .dfi3_col_bg       (dfi_col_bg[7:6]),
    .dfi3_col_bank     (dfi_col_bank[7:6]),
    .dfi3_col_addr     (dfi_col_addr[19:15]),
    .dfi3_wrdata_en    (dfi_wrdata_en[3]),
    .dfi3_wrdata       (dfi_wrdata[1023:768]),
    .dfi3_rddata_valid (dfi_rddata_valid[3]),
    .dfi3_rddata       (dfi_rddata[1023:768]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // PHY models and command checkers
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_channel
    hbmc_tb_phy u_phy (
      .clk              (clk),
      .channel          (2'(s)),
      .dfi_row_valid    (dfi_row_valid[s]),
      .dfi_row_cmd      (dfi_row_cmd[s*2 +: 2]),
      .dfi_row_bg       (dfi_row_bg[s*2 +: 2]),
      .dfi_row_bank     (dfi_row_bank[s*2 +: 2]),
      .dfi_row_addr     (dfi_row_addr[s*15 +: 15]),
      .dfi_col_valid    (dfi_col_valid[s]),
      .dfi_col_write    (dfi_col_write[s]),
      .dfi_col_ap       (dfi_col_ap[s]),
      .dfi_col_bg       (dfi_col_bg[s*2 +: 2]),
      .dfi_col_bank     (dfi_col_bank[s*2 +: 2]),
      .dfi_col_addr     (dfi_col_addr[s*5 +: 5]),
      .dfi_wrdata_en    (dfi_wrdata_en[s]),
      .dfi_wrdata       (dfi_wrdata[s*256 +: 256]),
      .dfi_rddata_valid (dfi_rddata_valid[s]),
      .dfi_rddata       (dfi_rddata[s*256 +: 256]),
      .return_ptr       (return_ptr[s*32 +: 32]),
      .return_beat      (return_beat[s*3 +: 3])
    );

    hbmc_tb_slice_check u_slice_check (
      .clk           (clk),
      .rst_n         (rst_n),
      .channel       (2'(s)),
      .dfi_row_valid (dfi_row_valid[s]),
      .dfi_row_cmd   (dfi_row_cmd[s*2 +: 2]),
      .dfi_row_bg    (dfi_row_bg[s*2 +: 2]),
      .dfi_row_bank  (dfi_row_bank[s*2 +: 2]),
      .dfi_col_valid (dfi_col_valid[s]),
      .dfi_col_write (dfi_col_write[s]),
      .dfi_col_ap    (dfi_col_ap[s]),
      .dfi_col_bg    (dfi_col_bg[s*2 +: 2]),
      .dfi_col_bank  (dfi_col_bank[s*2 +: 2]),
      .dfi_col_addr  (dfi_col_addr[s*5 +: 5])
    );
  end

  // --------------------------------------------------------------------------
  // Traffic manager and AXI master
  // --------------------------------------------------------------------------
  hbmc_tb_tm u_tm (
    .clk              (clk),
    .rst_n            (rst_n),
    .tm_wr0_valid     (tm_wr0_valid),
    .tm_wr0_ready     (tm_wr0_ready),
    .tm_wr0_data      (tm_wr0_data),
    .tm_wr0_sop       (tm_wr0_sop),
    .tm_wr0_ptr_valid (tm_wr0_ptr_valid),
    .tm_wr0_ptr       (tm_wr0_ptr),
    .tm_wr1_valid     (tm_wr1_valid),
    .tm_wr1_ready     (tm_wr1_ready),
    .tm_wr1_data      (tm_wr1_data),
    .tm_wr1_sop       (tm_wr1_sop),
    .tm_wr1_ptr_valid (tm_wr1_ptr_valid),
    .tm_wr1_ptr       (tm_wr1_ptr),
    .tm_rd0_valid     (tm_rd0_valid),
    .tm_rd0_ready     (tm_rd0_ready),
    .tm_rd0_data      (tm_rd0_data),
    .tm_rd0_last      (tm_rd0_last),
    .tm_rd0_ptr       (tm_rd0_ptr),
    .tm_rd1_valid     (tm_rd1_valid),
    .tm_rd1_ready     (tm_rd1_ready),
    .tm_rd1_data      (tm_rd1_data),
    .tm_rd1_last      (tm_rd1_last),
    .tm_rd1_ptr       (tm_rd1_ptr),
    .tm_rreq_valid    (tm_rreq_valid),
    .tm_rreq_ready    (tm_rreq_ready),
    .tm_rreq_ptr      (tm_rreq_ptr),
    .tm_rcy_valid     (tm_rcy_valid),
    .tm_rcy_ready     (tm_rcy_ready),
    .tm_rcy_ptr       (tm_rcy_ptr),
    .dfi_row_valid    (dfi_row_valid),
    .dfi_row_cmd      (dfi_row_cmd),
    .dfi_row_bg       (dfi_row_bg),
    .dfi_row_bank     (dfi_row_bank),
    .dfi_row_addr     (dfi_row_addr),
    .dfi_col_valid    (dfi_col_valid),
    .dfi_col_write    (dfi_col_write),
    .dfi_col_bg       (dfi_col_bg),
    .dfi_col_bank     (dfi_col_bank),
    .dfi_col_addr     (dfi_col_addr),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .return_ptr       (return_ptr),
    .return_beat      (return_beat)
  );

  hbmc_tb_axi u_axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Clock generation
  // --------------------------------------------------------------------------
  // aclk toggles in the same step as every other rising edge of clk, so the
  // two clocks rise together.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      edge_ps = longint'((real'(edge_count) - 0.5) * period_ns * 1000.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  string       test_name = "workload";
  int unsigned seed      = 1;
  longint      max_cycles;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_cycles = 60000;

    // backpressure runs four sequences in turn, and collide ends with a sweep
    // of all 64 banks, so their watchdog allows twice the usual length
    if (test_name == "backpressure" || test_name == "collide") max_cycles = 120000;

    start_up();
    case (test_name)
      "workload":    test_workload();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "backpressure": test_backpressure();
      "fill_order":  test_fill_order();
      "collide":     test_collide();
      "refresh":     test_refresh();
      "single":      test_single();
      "regs":        test_regs();
      "full":        test_full();
      "turnaround":  test_turnaround();
      "stress":      test_stress();
      "race":        test_race();
      "oldest_latency": test_oldest_latency();
      "port_stall":  test_port_stall();
      default:       fail("tb", $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  always @(posedge clk) begin
    if (now_cycle() > max_cycles) begin
      fail("tb", $sformatf("watchdog: test %s still running at cycle %0d", test_name, now_cycle()));
      finish_run();
    end
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // ACT spacing of one busy bank
  // --------------------------------------------------------------------------
  // While only one bank of each slice has traffic and tRC is the longest of
  // its rules, an ACT whose cell has surely waited issues exactly tRC after
  // the bank's last ACT. A REFpb near that time may take the cycle instead.
  bit          spacing_watch;
  int          watch_bank;
  longint      watch_act    [4];
  longint      watch_ref    [4];
  longint      watch_alloc  [4][$];
  int          watch_acts   [4];
  int          spacing_checks [4];

  always @(posedge clk) begin
    longint cycle;
    cycle = now_cycle();
    if (!spacing_watch) begin
      for (int s = 0; s < 4; s++) begin
        watch_act[s]      = -1;
        watch_ref[s]      = -1;
        watch_acts[s]     = 0;
        spacing_checks[s] = 0;
        watch_alloc[s].delete();
      end
    end
    else begin
      if (tm_wr0_ptr_valid === 1'b1) watch_alloc[tm_wr0_ptr[1:0]].push_back(cycle);
      if (tm_wr1_ptr_valid === 1'b1) watch_alloc[tm_wr1_ptr[1:0]].push_back(cycle);
      for (int s = 0; s < 4; s++) begin
        if (dfi_row_valid[s] === 1'b1 && dfi_row_cmd[s*2 +: 2] == ROW_REFPB) watch_ref[s] = cycle;
        if (dfi_row_valid[s] === 1'b1 && dfi_row_cmd[s*2 +: 2] == ROW_ACT) begin
          longint due;
          if ({dfi_row_bg[s*2 +: 2], dfi_row_bank[s*2 +: 2]} != 4'(watch_bank)) begin
            fail("tb", $sformatf("ACT to bank %0d of pc%0d while only bank %0d has traffic",
                                 {dfi_row_bg[s*2 +: 2], dfi_row_bank[s*2 +: 2]}, s, watch_bank));
          end
          due = watch_act[s] + cfg_force.t_rc;
          if (watch_act[s] >= 0 && watch_alloc[s].size() > watch_acts[s] &&
              watch_alloc[s][watch_acts[s]] <= due - 40 && watch_ref[s] < due - 12) begin
            spacing_checks[s]++;
            if (cycle != due) begin
              fail($sformatf("dfi%0d", s), $sformatf("ACT to bank %0d at cycle %0d, %0d cycles after the last, tRC is %0d and its cell waited",
                                                     watch_bank, cycle, cycle - watch_act[s], cfg_force.t_rc));
            end
          end
          watch_act[s] = cycle;
          watch_acts[s]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // First ACT of each slice
  // --------------------------------------------------------------------------
  bit          act_watch    [4];
  int          watched_bank [4];
  logic [14:0] watched_row  [4];
  longint      watched_tick [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (act_watch[s] && dfi_row_valid[s] === 1'b1 && dfi_row_cmd[s*2 +: 2] == ROW_ACT) begin
        watched_bank[s] = {dfi_row_bg[s*2 +: 2], dfi_row_bank[s*2 +: 2]};
        watched_row[s]  = dfi_row_addr[s*15 +: 15];
        watched_tick[s] = now_cycle();
        act_watch[s]    = 0;
      end
    end
  end

  task automatic finish_run();
    if (u_tm.cells_read > 0 && u_tm.latency_checked == 0) fail("tb", "the read latency bound was never applicable");
    $display("test %s: %0d cells written, %0d read, %0d latency checks (%0d not applicable), %0d errors",
             test_name, u_tm.cells_written, u_tm.cells_read, u_tm.latency_checked, u_tm.latency_void,
             error_count);
    $display("latency checks with a younger cell of the other pseudo-channel on the port %0d, with its data back %0d",
             u_tm.latency_on_port, u_tm.latency_behind_ready);
    $display("cells per read port %0d %0d, cycles with both pseudo-channels of a port returning their oldest cells %0d %0d",
             u_tm.cells_on_port[0], u_tm.cells_on_port[1], u_tm.race_events[0], u_tm.race_events[1]);
    $display("%0d batch ends, %0d read ACTs, %0d ACTs past a waiting oldest read and %0d waiting writes judged", u_tm.batch_checks,
             u_tm.reserve_checks, u_tm.blocked_checks, u_tm.priority_checks);
    $display("%0d batch tail columns judged", g_channel[0].u_slice_check.tail_checks +
             g_channel[1].u_slice_check.tail_checks + g_channel[2].u_slice_check.tail_checks +
             g_channel[3].u_slice_check.tail_checks);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_up();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    cycles(10);
    armed = 1;
    cycles(10);
    #(period_ns * 0.3);
    aresetn = 1'b1;
    cycles(2);
    #(period_ns * 0.6);
    rst_n     = 1'b1;
    cfg_force = cfg_staged;
    cycles(8);
  endtask

  task automatic core_reset(int length);
    #(period_ns * 0.37);
    rst_n            = 1'b0;
    enable_allowed   = 0;
    enable_off_cycle = now_cycle();
    cycles(length);
    cfg_force = cfg_staged;
    cfg_force.enable = 1'b0;
    #(period_ns * 0.55);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int length);
    @(posedge aclk);
    #(period_ns * 0.8);
    aresetn    = 1'b0;
    cfg_staged = CFG_DEFAULT;
    repeat (length) @(posedge aclk);
    #(period_ns * 1.3);
    aresetn = 1'b1;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [1:0] expected = RESP_OKAY,
                           logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    u_axi.write(addr, data, strb, resp);
    if (resp !== expected) fail("axi", $sformatf("write %03h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp !== expected) fail("axi", $sformatf("read %03h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail("axi", $sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic set_enable(bit enable, bit apply = 0);
    if (enable) begin
      enable_allowed = 1;
      if (apply) cfg_force = cfg_staged;
    end
    reg_write(REG_CTRL, {30'd0, apply, enable});
    if (!enable) begin
      enable_allowed   = 0;
      enable_off_cycle = now_cycle();
      if (apply) begin
        cycles(4);
        cfg_force = cfg_staged;
      end
    end
    cfg_force.enable = enable;
  endtask

  // Staged register write, mirrored for the checkers.
  task automatic stage(logic [11:0] addr, int value);
    reg_write(addr, value);
    case (addr)
      REG_TRCD:    cfg_staged.t_rcd    = value;
      REG_TRP:     cfg_staged.t_rp     = value;
      REG_TRAS:    cfg_staged.t_ras    = value;
      REG_TRC:     cfg_staged.t_rc     = value;
      REG_TWR:     cfg_staged.t_wr     = value;
      REG_TWTR:    cfg_staged.t_wtr    = value;
      REG_TRTW:    cfg_staged.t_rtw    = value;
      REG_TRRD:    cfg_staged.t_rrd    = value;
      REG_TFAW:    cfg_staged.t_faw    = value;
      REG_TCCDS:   cfg_staged.t_ccd_s  = value;
      REG_TCCDL:   cfg_staged.t_ccd_l  = value;
      REG_TRFCPB:  cfg_staged.t_rfcpb  = value;
      REG_TRTP:    cfg_staged.t_rtp    = value;
      REG_TRREFD:  cfg_staged.t_rrefd  = value;
      REG_WL:      cfg_staged.wl       = value;
      REG_RL:      cfg_staged.rl       = value;
      REG_COLWIN:  cfg_staged.col_win  = value;
      REG_BATCHWR: cfg_staged.batch_wr = value;
      REG_BATCHRD: cfg_staged.batch_rd = value;
      REG_TREFI:   cfg_staged.t_refi   = value;
      default: ;
    endcase
  endtask

  task automatic check_counters();
    reg_expect(REG_CNT_WR, u_tm.model.count_alloc, "CNT_WR");
    reg_expect(REG_CNT_RD, u_tm.model.count_delivered, "CNT_RD");
    reg_expect(REG_CNT_RCY, u_tm.model.count_recycle, "CNT_RCY");
    reg_expect(REG_CNT_RREQ, u_tm.model.count_request, "CNT_RREQ");
  endtask

  // Default traffic: both write ports, random reads of written pointers.
  task automatic traffic_on();
    u_tm.wr_on[0]     = 1;
    u_tm.wr_on[1]     = 1;
    u_tm.wr_budget[0] = -1;
    u_tm.wr_budget[1] = -1;
    u_tm.rreq_mode    = u_tm.READ_RANDOM;
    u_tm.read_budget  = -1;
    u_tm.rcy_on       = 1;
  endtask

  // Stop new cells, read every written pointer, then wait for quiet ports.
  task automatic drain(int limit = 20000);
    longint start;
    @(negedge clk);
    u_tm.wr_on[0]     = 0;
    u_tm.wr_on[1]     = 0;
    u_tm.rreq_mode    = u_tm.READ_RANDOM;
    u_tm.rreq_gap_pct = 0;
    u_tm.read_min_age = 0;
    u_tm.read_budget  = -1;
    u_tm.reread_pct   = 0;
    u_tm.read_pc_mask = 4'hf;
    u_tm.rcy_on       = 1;
    start = now_cycle();
    while (!(u_tm.writers_idle() && u_tm.readable.size() == 0 && u_tm.reads_idle())) begin
      cycles(16);
      if (now_cycle() - start > limit) begin
        fail("tb", $sformatf("drain incomplete after %0d cycles: %0d+%0d cells unallocated, %0d unread, %0d reads open",
                             limit, u_tm.model.pending[0].size(), u_tm.model.pending[1].size(),
                             u_tm.readable.size(), u_tm.model.next_request - u_tm.model.oldest));
        return;
      end
    end
    @(negedge clk);
    u_tm.rcy_on = 0;
    cycles(200);
    check_counters();
    @(negedge clk);
    u_tm.rcy_on = 1;
  endtask


  // --------------------------------------------------------------------------
  // workload: sustained random traffic and the throughput figure
  // --------------------------------------------------------------------------
  int warm_cycles   = 4000;
  int window_cycles = 30000;

  task automatic test_workload();
    int fewest;
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);
    set_enable(1);
    u_tm.wr_gap_pct   = 2;
    u_tm.read_min_age = 64;
    u_tm.mix_limit    = 256;
    traffic_on();
    cycles(warm_cycles);

    @(negedge clk);
    u_tm.window_cells = '{0, 0, 0, 0};
    u_tm.window_start = now_cycle();
    u_tm.measuring    = 1;
    cycles(window_cycles);
    @(negedge clk);
    u_tm.measuring  = 0;
    u_tm.window_end = now_cycle();

    fewest = u_tm.window_cells[0];
    for (int s = 1; s < 4; s++) if (u_tm.window_cells[s] < fewest) fewest = u_tm.window_cells[s];
    $display("window %0d cycles, cells per slice %0d %0d %0d %0d", u_tm.window_end - u_tm.window_start,
             u_tm.window_cells[0], u_tm.window_cells[1], u_tm.window_cells[2], u_tm.window_cells[3]);
    if (fewest == 0) fail("workload", "a slice completed no cell in the window");
    else $display("FIGURE slice_cycles_per_cell %0.2f", real'(u_tm.window_end - u_tm.window_start) / fewest);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core reset alone with reads in flight at the PHY
  // --------------------------------------------------------------------------
  task automatic test_reset_core();
    longint waited;
    phy_rl = 40;
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);
    stage(REG_RL, 40);
    set_enable(1, 1);
    u_tm.read_min_age = 32;
    traffic_on();
    cycles(2500);

    // reset a few cycles after an RD, so its data comes back after reset
    waited = 0;
    while (!(|(dfi_col_valid & ~dfi_col_write))) begin
      cycles(1);
      if (++waited > 2000) begin
        fail("reset_core", "no RD seen before the reset");
        break;
      end
    end
    cycles(3);
    if (u_tm.model.next_request == u_tm.model.oldest) fail("reset_core", "no read outstanding at the reset");
    u_tm.probe_after_reset = 1;
    core_reset(16);

    // enable is written while the core is still in its aligned reset
    set_enable(1);
    reg_expect(REG_RL, 40, "RL after core reset");
    reg_expect(REG_CTRL, 1, "CTRL after core reset");
    cycles(3000);
    drain();
    reset_with_fetched_cells();
  endtask

  // Twelve fetched cells per slice wait behind stalled read ports when the
  // core is reset, so at least eleven reorder slots of each slice hold
  // arrived beats. After the reset ten reads per slice take the lowest
  // reorder slots, less the one cell of each port that the top holds. One
  // more read per slice then takes the next slot with tRCD at 200, and the
  // ports are released at its ACT. It reaches the head of its slice long
  // before its data, and must wait for it.
  localparam int FETCHED_BEFORE = 12;
  localparam int LATE_TRCD      = 200;

  // Reads of count written cells per slice, taken in turn from each slice
  function automatic void read_per_slice(int count);
    int unsigned chosen [4][$];
    foreach (u_tm.readable[i]) begin
      int unsigned ptr;
      ptr = u_tm.readable[i];
      if (chosen[ptr[1:0]].size() < count) chosen[ptr[1:0]].push_back(ptr);
    end
    for (int s = 0; s < 4; s++) begin
      if (chosen[s].size() < count) fail("reset_core", $sformatf("only %0d written cells of pc%0d to read", chosen[s].size(), s));
    end

    for (int i = 0; i < count; i++) begin
      for (int s = 0; s < 4; s++) if (i < chosen[s].size()) u_tm.read_next.push_back(chosen[s][i]);
    end
  endfunction

  // Every pointer of the pool is listed first. Gaps between cells keep
  // the allocations of both ports from falling in step with the rotation
  // of ties, which would leave two slices without cells.
  task automatic write_cells(int count);
    int unsigned written_base;
    longint      start;
    written_base = u_tm.cells_written;
    @(negedge clk);
    u_tm.rcy_on = 1;
    start = now_cycle();
    while (u_tm.to_recycle.size() > 0 && now_cycle() - start < 1000) cycles(8);
    cycles(8);
    u_tm.rreq_mode  = u_tm.READ_OFF;
    u_tm.wr_gap_pct = 20;
    u_tm.wr_budget  = '{count / 2, count - count / 2};
    u_tm.wr_on      = '{1, 1};
    start = now_cycle();
    while (u_tm.cells_written - written_base < count && now_cycle() - start < 3000) cycles(8);
    if (u_tm.cells_written - written_base < count) begin
      fail("reset_core", $sformatf("only %0d of %0d cells written", u_tm.cells_written - written_base, count));
    end
  endtask

  task automatic reset_with_fetched_cells();
    longint start;
    fresh_start();
    u_tm.pool_random(4, 4'hf, u_tm.ORDER_SHUFFLED);
    u_tm.packet_max = 1;
    write_cells(96);
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_RANDOM, u_tm.READY_RANDOM};
    u_tm.ready_drop_pct = '{100, 100};
    read_per_slice(FETCHED_BEFORE);
    cycles(600);

    @(negedge clk);
    u_tm.rcy_on = 0;
    core_reset(20);
    set_enable(1);
    @(negedge clk);
    u_tm.pool_random(4, 4'hf, u_tm.ORDER_SHUFFLED);
    write_cells(96);
    set_enable(0);
    stage(REG_TRCD, LATE_TRCD);
    set_enable(1, 1);

    @(negedge clk);
    read_per_slice(2);
    cycles(400);
    @(negedge clk);
    read_per_slice(8);
    cycles(700);
    @(negedge clk);
    act_watch = '{1, 1, 1, 1};
    read_per_slice(1);
    start = now_cycle();
    while ((act_watch[0] || act_watch[1] || act_watch[2] || act_watch[3]) && now_cycle() - start < 300) cycles(1);
    if (act_watch[0] || act_watch[1] || act_watch[2] || act_watch[3]) begin
      fail("reset_core", "the last read of a slice was not activated within 300 cycles");
    end
    @(negedge clk);
    act_watch       = '{0, 0, 0, 0};
    u_tm.ready_mode = '{u_tm.READY_ALWAYS, u_tm.READY_ALWAYS};
    drain();
    set_enable(0);
    stage(REG_TRCD, DEF_T_RCD);
    set_enable(1, 1);
  endtask

  // --------------------------------------------------------------------------
  // reset_axi: AXI reset alone; enable and shadow survive
  // --------------------------------------------------------------------------
  task automatic test_reset_axi();
    int unsigned progress_mark;
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);
    stage(REG_TRCD, 14);
    stage(REG_TRAS, 29);
    set_enable(1, 1);
    traffic_on();
    cycles(1500);
    stage(REG_TRCD, 20);

    axi_reset(6);
    reg_expect(REG_TRCD, 14, "TRCD shadow after AXI reset");
    reg_expect(REG_CTRL, 1, "CTRL after AXI reset");
    reg_expect(REG_STATUS, 2, "STATUS after AXI reset");
    progress_mark = u_tm.cells_read + u_tm.cells_written;
    cycles(600);
    if (u_tm.cells_read + u_tm.cells_written == progress_mark) fail("reset_axi", "traffic stopped after the AXI reset");

    // the staged copy went back to its defaults
    set_enable(0);
    cycles(50);
    set_enable(1, 1);
    reg_expect(REG_TRCD, DEF_T_RCD, "TRCD after apply of the reset staged copy");
    reg_expect(REG_TRAS, DEF_T_RAS, "TRAS after apply of the reset staged copy");
    cycles(1500);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // backpressure: read ports drop ready, in mid-cell too
  // --------------------------------------------------------------------------
  // The PHY answers after 8 cycles, so RL is set to match.
  task automatic test_backpressure();
    phy_rl = 8;
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);
    stage(REG_RL, 8);
    set_enable(1, 1);
    traffic_on();
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_RANDOM, u_tm.READY_RANDOM};
    u_tm.ready_drop_pct = '{25, 25};
    cycles(2500);

    // one port at a time, in turns of 1 to 12 cycles
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_ALTERNATE, u_tm.READY_ALTERNATE};
    u_tm.ready_drop_pct = '{10, 10};
    cycles(2000);

    // port 1 pauses after each of its cells
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_RANDOM, u_tm.READY_CELL_GAP};
    u_tm.ready_drop_pct = '{40, 0};
    cycles(1500);
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_ALWAYS, u_tm.READY_ALWAYS};
    cycles(1500);

    // both ports stopped, so later cells wait in the reorder buffers
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_RANDOM, u_tm.READY_RANDOM};
    u_tm.ready_drop_pct = '{100, 100};
    cycles(500);
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_ALWAYS, u_tm.READY_ALWAYS};
    cycles(500);
    drain();

    // race, oldest cell and port stall sequences
    default_knobs();
    test_race();
    default_knobs();
    test_oldest_latency();
    default_knobs();
    fresh_start();
    test_port_stall();
  endtask

  // Knobs and RL back to their values at start-up. The staged RL takes
  // effect at the next core reset, which each following sequence begins with.
  task automatic default_knobs();
    @(negedge clk);
    phy_rl                 = DEF_RL;
    u_tm.wr_budget         = '{-1, -1};
    u_tm.wr_gap_pct        = 10;
    u_tm.wr_gap_max        = 3;
    u_tm.packet_min        = 1;
    u_tm.packet_max        = 4;
    u_tm.wr_pause          = '{0, 0};
    u_tm.rreq_gap_pct      = 0;
    u_tm.read_min_age      = 0;
    u_tm.reread_pct        = 0;
    u_tm.read_pc_mask      = 4'hf;
    u_tm.rcy_in_order      = 0;
    u_tm.ready_mode        = '{u_tm.READY_ALWAYS, u_tm.READY_ALWAYS};
    u_tm.ready_drop_pct    = '{0, 0};
    u_tm.ready_burst_max   = 12;
    u_tm.ready_period      = '{1, 1};
    u_tm.mix_limit         = 0;
    stage(REG_RL, DEF_RL);
  endtask

  // --------------------------------------------------------------------------
  // fill_order: counting order, then one bank at a time with packets
  // --------------------------------------------------------------------------
  task automatic test_fill_order();
    longint start;
    u_tm.pool_counting(2048);
    u_tm.rcy_in_order = 1;
    set_enable(1);
    start = now_cycle();
    while (u_tm.listed_total() < 1024 && now_cycle() - start < 4000) cycles(16);
    if (u_tm.listed_total() < 1024) fail("fill_order", $sformatf("only %0d pointers listed", u_tm.listed_total()));
    @(negedge clk);
    u_tm.wr_gap_pct = 0;
    traffic_on();
    cycles(2500);
    drain();

    @(negedge clk);
    u_tm.rcy_on = 0;
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_BANK_MAJOR);
    core_reset(20);
    u_tm.rcy_in_order = 1;
    u_tm.packet_min   = 2;
    u_tm.wr_gap_pct   = 0;
    traffic_on();
    set_enable(1);
    cycles(3000);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // collide: requests meeting on one bank, pointer or credit
  // --------------------------------------------------------------------------
  task automatic test_collide();
    int bank6;
    bank6 = $urandom_range(63, 0);
    u_tm.pool_one_bank(bank6, 40);
    set_enable(1);
    u_tm.wr_gap_pct = 0;
    traffic_on();
    u_tm.rreq_mode = u_tm.READ_IMMEDIATE;
    cycles(2000);

    // the last queue credit of the bank
    for (int round = 0; round < 3; round++) begin
      set_enable(0);
      cycles(300);
      set_enable(1);
      cycles(400);
    end
    drain();

    u_tm.pool_one_bank(bank6 ^ 6'h10, 24);
    traffic_on();
    u_tm.rreq_mode  = u_tm.READ_IMMEDIATE;
    u_tm.reread_pct = 10;
    cycles(1500);
    drain();
    u_tm.reread_pct = 0;
    collide_blocked_read();
    collide_row_match();
    collide_full_queue();
    collide_bank_share();
    collide_bank_sweep();
  endtask

  // A write may not pass an older read in its bank queue whose row has the
  // same low four bits and whose cell is the same, even though the rows
  // differ. Seventeen reads of pc0 behind stalled read ports fill the top's
  // one cell and every reorder slot, so no other read can start. A read to each of eight banks
  // is then queued, and behind it a write to the matching cell of another
  // row. Nothing may start until the ports are released, and the first ACT
  // of each bank must then be its read's. Two rounds cover the 16 banks,
  // within the slice's 32 read credits.
  localparam int MATCH_ROW  = 12'h123;
  localparam int HELD_READS = 17;
  localparam int ROUND_BANKS = 8;

  bit          row_watch;
  bit [15:0]   row_seen;
  logic [14:0] first_row [16];

  always @(posedge clk) begin
    if (!row_watch) row_seen = '0;
    else if (dfi_row_valid[0] === 1'b1 && dfi_row_cmd[1:0] == ROW_ACT) begin
      int bank;
      bank = {dfi_row_bg[1:0], dfi_row_bank[1:0]};
      if (!row_seen[bank]) first_row[bank] = dfi_row_addr[14:0];
      row_seen[bank] = 1'b1;
    end
  end

  task automatic collide_row_match();
    for (int first_bank = 0; first_bank < 16; first_bank += ROUND_BANKS) begin
      int unsigned held [$];
      int unsigned older [$];
      int unsigned written_base;
      int          started;
      longint      start;

      // seventeen cells to hold and one older cell in each bank of the round
      fresh_start();
      u_tm.universe.delete();
      for (int i = 0; i < HELD_READS; i++) held.push_back(bank_ptr(0, i % 16, 400 + i, i % 4));
      for (int bank = first_bank; bank < first_bank + ROUND_BANKS; bank++) older.push_back(bank_ptr(0, bank, MATCH_ROW, 2));
      u_tm.universe = {held, older};
      u_tm.restart_pool();
      u_tm.rcy_in_order = 1;
      u_tm.rcy_on       = 1;
      u_tm.rreq_mode    = u_tm.READ_OFF;
      u_tm.packet_max   = 1;
      u_tm.wr_gap_pct   = 0;
      u_tm.wr_budget    = '{HELD_READS + ROUND_BANKS, 0};
      u_tm.wr_on        = '{1, 0};
      written_base      = u_tm.cells_written;
      wait_written(written_base + HELD_READS + ROUND_BANKS, 3000, "collide");

      // every reorder slot of pc0 taken
      @(negedge clk);
      u_tm.ready_mode     = '{u_tm.READY_RANDOM, u_tm.READY_RANDOM};
      u_tm.ready_drop_pct = '{100, 100};
      foreach (held[i]) u_tm.read_next.push_back(held[i]);
      cycles(600);
      started = 0;
      foreach (u_tm.requests[0][i]) if (!u_tm.requests[0][i].write && u_tm.requests[0][i].start >= 0) started++;
      if (started != HELD_READS) fail("collide", $sformatf("%0d of %0d held reads of pc0 started", started, HELD_READS));

      // the reads, then the writes behind them
      @(negedge clk);
      foreach (older[i]) u_tm.read_next.push_back(older[i]);
      cycles(100);
      @(negedge clk);
      row_watch = 1;
      for (int i = 0; i < ROUND_BANKS; i += 2) begin
        write_pair(bank_ptr(0, first_bank + i, MATCH_ROW + 16, 2), bank_ptr(0, first_bank + i + 1, MATCH_ROW + 16, 2),
                   "collide");
      end
      cycles(300);
      if (row_seen != '0) begin
        for (int bank = 0; bank < 16; bank++) begin
          if (row_seen[bank]) fail("dfi0", $sformatf("ACT to bank %0d row %04h while every reorder slot was held and its read waited",
                                                     bank, first_row[bank]));
        end
      end

      @(negedge clk);
      u_tm.ready_mode = '{u_tm.READY_ALWAYS, u_tm.READY_ALWAYS};
      start = now_cycle();
      while (row_seen[first_bank +: ROUND_BANKS] != '1 && now_cycle() - start < 1500) cycles(4);
      for (int bank = first_bank; bank < first_bank + ROUND_BANKS; bank++) begin
        if (!row_seen[bank]) fail("collide", $sformatf("no ACT to bank %0d of pc0 within 1500 cycles of releasing the ports", bank));
        else if (first_row[bank] != 15'(MATCH_ROW)) begin
          fail("dfi0", $sformatf("first ACT to bank %0d was to row %04h, while the read of row %04h waited ahead of the write to row %04h",
                                 bank, first_row[bank], MATCH_ROW, MATCH_ROW + 16));
        end
      end
      row_watch = 0;
      drain();
    end
  endtask

  // A read as the last entry of a full bank queue. With the enable off, a
  // read of another bank is queued in every slice, and then four banks of
  // every slice each take three writes and a read of a cell stored earlier,
  // so that read is the fourth entry of its queue. The slice is in a read
  // batch with that read eligible, so the first cell of each bank must be its
  // read. Four rounds cover the 16 banks.
  //
  // The first read keeps the slice in a read batch while the writes arrive.
  // Without it the slice turns to a write batch with the enable off, and a
  // write batch runs on while its writes are eligible. A slice whose first
  // column after the enable is a write was not in a read batch, so its
  // round is counted and not checked.
  localparam int FULL_ROUND_BANKS = 4;

  bit          queue_watch;
  bit [15:0]   queue_seen  [4];
  bit [15:0]   queue_write [4];
  bit [3:0]    slice_seen;
  bit [3:0]    slice_first_write;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!queue_watch) begin
        queue_seen[s] = '0;
        slice_seen[s] = 1'b0;
      end
      else if (dfi_col_valid[s] === 1'b1) begin
        int bank;
        bank = {dfi_col_bg[s*2 +: 2], dfi_col_bank[s*2 +: 2]};
        if (!queue_seen[s][bank]) queue_write[s][bank] = dfi_col_write[s];
        queue_seen[s][bank] = 1'b1;
        if (!slice_seen[s]) slice_first_write[s] = dfi_col_write[s];
        slice_seen[s] = 1'b1;
      end
    end
  end

  task automatic collide_full_queue();
    int unsigned checked;
    int unsigned skipped;
    checked = 0;
    skipped = 0;
    for (int first_bank = 0; first_bank < 16; first_bank += FULL_ROUND_BANKS) begin
      int unsigned stored [$];
      int unsigned batch_read [$];
      int unsigned allocated;
      int unsigned written_base;
      longint      start;
      bit          all_seen;

      // one stored cell in each bank of the round, and one more to read first
      fresh_start();
      u_tm.universe.delete();
      for (int s = 0; s < 4; s++) begin
        for (int bank = first_bank; bank < first_bank + FULL_ROUND_BANKS; bank++) stored.push_back(bank_ptr(s, bank, 500 + bank));
        batch_read.push_back(bank_ptr(s, (first_bank + FULL_ROUND_BANKS) % 16, 540));
      end
      u_tm.universe = {stored, batch_read};
      u_tm.restart_pool();
      u_tm.rcy_on     = 1;
      u_tm.rreq_mode  = u_tm.READ_OFF;
      u_tm.packet_max = 1;
      u_tm.wr_gap_pct = 0;
      u_tm.wr_budget  = '{10, 10};
      u_tm.wr_on      = '{1, 1};
      written_base    = u_tm.cells_written;
      wait_written(written_base + 20, 2000, "collide");

      // a read of another bank waiting in every slice
      cycles(20);
      set_enable(0);
      @(negedge clk);
      foreach (batch_read[i]) u_tm.read_next.push_back(batch_read[i]);
      start = now_cycle();
      while (!(u_tm.read_next.size() == 0 && !tm_rreq_valid) && now_cycle() - start < 500) cycles(4);
      cycles(60);

      // three writes to each bank, then the reads behind them
      allocated = u_tm.model.count_alloc;
      @(negedge clk);
      for (int s = 0; s < 4; s++) begin
        for (int bank = first_bank; bank < first_bank + FULL_ROUND_BANKS; bank++) begin
          for (int i = 1; i < 4; i++) u_tm.to_recycle.push_back(bank_ptr(s, bank, 600 + 16 * i + bank, i));
        end
      end
      u_tm.wr_budget = '{24, 24};
      u_tm.wr_on     = '{1, 1};
      start = now_cycle();
      while (!(u_tm.model.count_alloc - allocated == 48 && u_tm.writers_idle()) && now_cycle() - start < 1000) cycles(4);
      if (u_tm.model.count_alloc - allocated != 48) begin
        fail("collide", $sformatf("only %0d of 48 writes to full queues allocated", u_tm.model.count_alloc - allocated));
      end
      cycles(20);
      @(negedge clk);
      foreach (stored[i]) u_tm.read_next.push_back(stored[i]);
      start = now_cycle();
      while (!(u_tm.read_next.size() == 0 && !tm_rreq_valid) && now_cycle() - start < 500) cycles(4);
      cycles(60);

      @(negedge clk);
      queue_watch = 1;
      set_enable(1);
      start = now_cycle();
      do begin
        cycles(4);
        all_seen = 1;
        for (int s = 0; s < 4; s++) if (queue_seen[s][first_bank +: FULL_ROUND_BANKS] != '1) all_seen = 0;
      end while (!all_seen && now_cycle() - start < 1500);
      for (int s = 0; s < 4; s++) begin
        if (slice_seen[s] && slice_first_write[s]) begin
          skipped++;
          continue;
        end
        checked++;
        for (int bank = first_bank; bank < first_bank + FULL_ROUND_BANKS; bank++) begin
          if (!queue_seen[s][bank]) fail("collide", $sformatf("no column to bank %0d of pc%0d within 1500 cycles of the enable", bank, s));
          else if (queue_write[s][bank]) begin
            fail($sformatf("dfi%0d", s), $sformatf("first cell of bank %0d was a write, while a read batch held its eligible read behind three writes",
                                                   bank));
          end
        end
      end
      @(negedge clk);
      queue_watch = 0;
      drain();
    end

    $display("collide: full queues checked in %0d slice rounds, %0d skipped with a write as the first column", checked,
             skipped);
    if (checked == 0) fail("collide", "no slice was in a read batch when the enable set, so no full queue was checked");
  endtask

  // Writes keep a share of one bank against its reads (C13). Only one list
  // has free pointers, so the slice has no other bank to offer, and both
  // write ports send cells back to back until the bank queue is full. A cell
  // of the bank is then read every 40 cycles, about the bank's cell rate at
  // a tRC of 41, so a read waits on the bank throughout.
  localparam int SHARE_BANK   = 6'h10;
  localparam int SHARE_PERIOD = 40;
  localparam int SHARE_CYCLES = 5000;

  task automatic collide_bank_share();
    fresh_start();
    u_tm.pool_one_bank(SHARE_BANK, 96);
    u_tm.rcy_in_order = 1;
    u_tm.rcy_on       = 1;
    u_tm.rreq_mode    = u_tm.READ_OFF;
    u_tm.wr_gap_pct   = 0;
    u_tm.wr_budget    = '{-1, -1};
    u_tm.wr_on        = '{1, 1};
    cycles(600);

    // reads of the bank against both write ports
    @(negedge clk);
    credit_bank   = SHARE_BANK;
    credit_watch  = 1;
    bank_reads_on = 1;
    fork
      read_bank(SHARE_BANK, SHARE_PERIOD);
    join_none
    cycles(SHARE_CYCLES);
    @(negedge clk);
    bank_reads_on = 0;
    judge_bank_share("collide", SHARE_CYCLES, 1);
    credit_watch = 0;
    drain();
  endtask

  // Every bank of every slice in turn as the one bank with free pointers,
  // with the queue full of writes and a read of the bank every 40 cycles.
  // Each bank is judged on the credit bound of section 3.1 and on the
  // longest run of write cells while a read of it waits.
  localparam int SWEEP_FILL   = 150;
  localparam int SWEEP_CYCLES = 400;

  task automatic collide_bank_sweep();
    int unsigned unjudged;
    int unsigned judged;
    int          worst_credit;
    int          worst_run;
    longint      start;
    unjudged     = 0;
    judged       = 0;
    worst_credit = 0;
    worst_run    = 0;
    for (int bank6 = 0; bank6 < 64; bank6++) begin
      fresh_start();
      u_tm.pool_one_bank(bank6, 32);
      u_tm.rcy_in_order = 1;
      u_tm.rcy_on       = 1;
      u_tm.rreq_mode    = u_tm.READ_OFF;
      u_tm.wr_gap_pct   = 0;
      u_tm.wr_budget    = '{-1, -1};
      u_tm.wr_on        = '{1, 1};
      cycles(SWEEP_FILL);

      @(negedge clk);
      credit_bank   = bank6;
      credit_watch  = 1;
      run_watch     = 1;
      bank_reads_on = 1;
      fork
        read_bank(bank6, SHARE_PERIOD);
      join_none
      cycles(SWEEP_CYCLES);
      @(negedge clk);
      bank_reads_on = 0;
      if (credit_judged == 0) unjudged++;
      if (credit_judged == 0 && unjudged == 1) begin
        fail("collide", $sformatf("no credit of %s returned while a write waited, so the bound was never applied", bank_name(bank6)));
      end
      if (run_accepted == 0) fail("collide", $sformatf("no read of %s accepted in the sweep", bank_name(bank6)));
      judged += credit_judged;
      if (credit_missed_worst > worst_credit) worst_credit = credit_missed_worst;
      if (run_writes_worst > worst_run) worst_run = run_writes_worst;
      credit_watch = 0;
      run_watch    = 0;

      // The stored cells of the bank are not read back, because the next
      // bank's pool starts after a core reset and a full drain would double
      // the sweep.
      @(negedge clk);
      u_tm.wr_on = '{0, 0};
      start = now_cycle();
      while (!(u_tm.writers_idle() && u_tm.reads_idle()) && now_cycle() - start < WAIT_LIMIT) cycles(8);
      if (!(u_tm.writers_idle() && u_tm.reads_idle())) begin
        fail("collide", $sformatf("writes and reads of %s not finished in %0d cycles", bank_name(bank6), WAIT_LIMIT));
      end
    end
    drain();
    $display("collide: 64 banks swept, %0d credits judged, at most %0d between allocations, at most %0d write cells while a read waited, %0d banks unjudged",
             judged, worst_credit, worst_run, unjudged);
  endtask

  // The oldest read of pc0 waits on the write to its own cell in bank 15,
  // with younger reads of other banks behind it. Both read ports are held,
  // so the slice keeps enough activated reads to send.
  task automatic collide_blocked_read();
    int unsigned    blocked_ptr;
    int unsigned    stored [$];
    longint         start;
    int             older;
    bit             write_open;
    bit             read_open;

    // two cells in each other bank of pc0
    fresh_start();
    u_tm.pool_banks(64'h0111_1111_1111_1111, 2);
    u_tm.rcy_on     = 1;
    u_tm.rreq_mode  = u_tm.READ_OFF;
    u_tm.packet_max = 1;
    u_tm.wr_gap_pct = 0;
    u_tm.wr_budget  = '{15, 15};
    u_tm.wr_on      = '{1, 1};
    start = now_cycle();
    while (!(u_tm.writers_idle() && u_tm.readable.size() == 30) && now_cycle() - start < 3000) cycles(8);
    cycles(200);
    stored = u_tm.readable;

    // ten reads activated and held in the reorder buffer
    @(negedge clk);
    u_tm.ready_mode     = '{u_tm.READY_RANDOM, u_tm.READY_RANDOM};
    u_tm.ready_drop_pct = '{100, 100};
    for (int i = 0; i < 10; i++) u_tm.read_next.push_back(stored[i]);
    cycles(250);
    set_enable(0);

    // The write, then its read and six younger reads. The write's last
    // beats are held until the reads are queued, because a write that is
    // eligible while no read waits would end the read batch by itself.
    blocked_ptr = u_tm.make_ptr(60, 300, 1);
    @(negedge clk);
    u_tm.to_recycle.push_back(blocked_ptr);
    u_tm.wr_pause  = '{1, 0};
    u_tm.wr_budget = '{1, 0};
    u_tm.wr_on     = '{1, 0};
    start = now_cycle();
    while (!u_tm.alloc_cycle.exists(blocked_ptr) && now_cycle() - start < 500) cycles(4);
    @(negedge clk);
    u_tm.read_next.push_back(blocked_ptr);
    for (int i = 10; i < 16; i++) u_tm.read_next.push_back(stored[i]);
    cycles(60);
    @(negedge clk);
    u_tm.wr_pause = '{0, 0};
    start = now_cycle();
    while (!u_tm.writers_idle() && now_cycle() - start < 500) cycles(4);
    cycles(40);

    // the setup holds only if every older read has started
    older      = 0;
    write_open = 0;
    read_open  = 0;
    foreach (u_tm.requests[0][i]) begin
      bit     write;
      longint begun;
      write = u_tm.requests[0][i].write;
      begun = u_tm.requests[0][i].start;
      if (u_tm.requests[0][i].ptr == blocked_ptr && begun < 0) begin
        if (write) write_open = 1;
        else read_open = 1;
      end
      if (!write && u_tm.requests[0][i].ptr != blocked_ptr && begun >= 0) older++;
    end
    if (older != 10 || !write_open || !read_open) begin
      fail("collide", $sformatf("blocked read not set up: %0d older reads started, write open %0d, read open %0d",
                                older, write_open, read_open));
    end

    u_tm.blocked_watch = 1;
    set_enable(1);
    cycles(400);
    @(negedge clk);
    u_tm.blocked_watch  = 0;
    u_tm.ready_mode     = '{u_tm.READY_ALWAYS, u_tm.READY_ALWAYS};
    u_tm.ready_drop_pct = '{0, 0};
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Writes and reads on the credits of one bank
  // --------------------------------------------------------------------------
  // A write that waits on a bank gets the first or second credit that the
  // bank returns while it waits. An entry leaves its bank queue at its ACT,
  // so each ACT of the bank returns one credit, and two ACTs of one bank are
  // at least tRC (41) apart, far more than the allocator needs to take a
  // credit. A third ACT of the bank after the write began to wait, with no
  // cell allocated to the bank, therefore breaks the bound.
  //
  // An ACT counts only when a cell has waited on a write port from 8 cycles
  // before it to 12 cycles after it, and the bank's slice was open from 20
  // cycles before it to 12 after: no cell allocated to it and a free slot in
  // its write buffer (16 cells, a slot held from allocation to the cell's
  // eighth WR column). The margins cover the few cycles between the queue
  // and the PHY port and the return of a write-buffer credit. A bank whose
  // free list was empty in the last 200 cycles is left out, because a
  // pointer recycled into an empty list has no stated latency.
  localparam int CREDIT_LEAD       = 8;
  localparam int CREDIT_LAG        = 12;
  localparam int CREDIT_SLICE_GAP  = 20;
  localparam int CREDIT_LIST_GAP   = 200;
  localparam int CREDITS_TO_WRITE  = 2;
  localparam int RECYCLE_ENTRY_MAX = 16;
  localparam int WBUF_SLOTS        = 16;

  // While the recycle waits, a cell goes to another bank of the held bank's
  // slice only with two write-buffer slots free. The check starts 8 cycles
  // after the recycle is held and skips 12 cycles after each freed slot,
  // because the bench sees both a few cycles after the allocator does.
  localparam int HOLD_SETTLE       = 8;
  localparam int WBUF_KEPT_FREE    = 2;

  // Neither a cell that lost its bank to the other port (C1) nor a held
  // recycle that waits for room (C6) has a stated bound. Both must go on,
  // and 2,000 cycles are about 25 cell times of a bank shared by reads and
  // writes.
  localparam int WAIT_LIMIT = 2000;

  function automatic string bank_name(int bank6);
    return $sformatf("bank %0d of group %0d of pc%0d", bank6 / 16, (bank6 / 4) % 4, bank6 % 4);
  endfunction

  bit          credit_watch;
  int          credit_bank;
  longint      credit_waiting  [2];
  longint      credit_slice_cell;
  longint      credit_wbuf_full;
  int          wbuf_cells [4];
  longint      wbuf_freed [4];
  int unsigned slot_failures;
  longint      credit_list_empty;
  longint      credit_acts_open [$];
  int          credit_missed;
  int          credit_missed_worst;
  int unsigned credit_judged;
  int unsigned credit_acts;
  int unsigned credit_read_cells;
  int unsigned credit_write_cells;
  int unsigned credit_allocated [2];
  int unsigned credit_failures;
  longint      recycle_held;
  longint      recycle_room;
  int unsigned recycle_holds;
  bit          recycle_reported;
  bit          wait_reported [2];

  always @(posedge clk) begin
    longint cycle;
    int     pc;
    int     slice_cells;
    cycle       = now_cycle();
    pc          = credit_bank % 4;
    slice_cells = wbuf_cells[pc];

    // write-buffer slots in use per slice
    for (int s = 0; s < 4; s++) begin
      if (rst_n !== 1'b1) begin
        wbuf_cells[s] = 0;
        wbuf_freed[s] = -1000;
      end
      else begin
        if (tm_wr0_ptr_valid === 1'b1 && tm_wr0_ptr[1:0] == 2'(s)) wbuf_cells[s]++;
        if (tm_wr1_ptr_valid === 1'b1 && tm_wr1_ptr[1:0] == 2'(s)) wbuf_cells[s]++;
        if (dfi_col_valid[s] === 1'b1 && dfi_col_write[s] === 1'b1 && dfi_col_ap[s] === 1'b1) begin
          wbuf_cells[s]--;
          wbuf_freed[s] = cycle;
        end
      end
    end

    if (!credit_watch) begin
      credit_waiting      = '{-1, -1};
      credit_slice_cell   = -1000;
      credit_wbuf_full    = -1000;
      credit_list_empty   = -1000;
      credit_acts_open.delete();
      credit_missed       = 0;
      credit_missed_worst = 0;
      credit_judged       = 0;
      credit_acts         = 0;
      credit_read_cells   = 0;
      credit_write_cells  = 0;
      credit_allocated    = '{0, 0};
      credit_failures     = 0;
      slot_failures       = 0;
      recycle_held        = -1;
      recycle_room        = -1;
      recycle_holds       = 0;
      recycle_reported    = 0;
      wait_reported       = '{0, 0};
    end
    else begin
      logic [1:0]  valid;
      logic [31:0] ptr [2];
      valid = {tm_wr1_ptr_valid === 1'b1, tm_wr0_ptr_valid === 1'b1};
      ptr   = '{tm_wr0_ptr, tm_wr1_ptr};
      if (u_tm.model.listed_per_bank[credit_bank] == 0) credit_list_empty = cycle;
      if (wbuf_cells[pc] >= WBUF_SLOTS) credit_wbuf_full = cycle;

      // allocations and waiting cells
      for (int p = 0; p < 2; p++) begin
        if (valid[p]) begin
          if (ptr[p][1:0] == 2'(pc)) credit_slice_cell = cycle;
          if (ptr[p][1:0] == 2'(pc) && ptr[p][5:0] != 6'(credit_bank) && recycle_held >= 0 && recycle_room < 0 &&
              cycle - recycle_held >= HOLD_SETTLE && cycle - wbuf_freed[pc] > CREDIT_LAG &&
              WBUF_SLOTS - slice_cells < WBUF_KEPT_FREE) begin
            slot_failures++;
            if (slot_failures == 1) begin
              fail($sformatf("tm_wr%0d", p), $sformatf("cell allocated to %s with %0d of %0d write-buffer slots free, while the recycle waited on %s",
                                                     bank_name(int'(ptr[p][5:0])), WBUF_SLOTS - slice_cells, WBUF_SLOTS,
                                                     bank_name(credit_bank)));
            end
          end
          if (ptr[p][5:0] == 6'(credit_bank)) begin
            credit_allocated[p]++;
            credit_missed = 0;
            if (recycle_held >= 0 && recycle_room < 0) recycle_room = cycle;
          end
          credit_waiting[p] = -1;
          wait_reported[p]  = 0;
        end
        else if (u_tm.model.pending[p].size() == 0) begin
          credit_waiting[p] = -1;
          wait_reported[p]  = 0;
        end
        else if (credit_waiting[p] < 0) begin
          credit_waiting[p] = cycle;
        end
        if (credit_waiting[p] >= 0 && cycle - credit_waiting[p] > WAIT_LIMIT && !wait_reported[p]) begin
          fail($sformatf("tm_wr%0d", p), $sformatf("cell waiting since cycle %0d not allocated in %0d cycles, while %s had free pointers",
                                                 credit_waiting[p], WAIT_LIMIT, bank_name(credit_bank)));
          wait_reported[p] = 1;
        end
      end

      // ACTs of the bank, and the direction of each cell from its first column
      if (dfi_row_valid[pc] === 1'b1 && dfi_row_cmd[pc*2 +: 2] == ROW_ACT &&
          {dfi_row_bank[pc*2 +: 2], dfi_row_bg[pc*2 +: 2]} == 4'(credit_bank / 4)) begin
        credit_acts_open.push_back(cycle);
        credit_acts++;
      end
      if (dfi_col_valid[pc] === 1'b1 && dfi_col_addr[pc*5 +: 3] == 3'd0 &&
          {dfi_col_bank[pc*2 +: 2], dfi_col_bg[pc*2 +: 2]} == 4'(credit_bank / 4)) begin
        if (dfi_col_write[pc]) credit_write_cells++;
        else credit_read_cells++;
      end

      // credits returned while a write waited with its slice open
      while (credit_acts_open.size() > 0 && credit_acts_open[0] + CREDIT_LAG <= cycle) begin
        longint act;
        bit     waited;
        act    = credit_acts_open.pop_front();
        waited = 0;
        for (int p = 0; p < 2; p++) begin
          if (credit_waiting[p] >= 0 && credit_waiting[p] <= act - CREDIT_LEAD) waited = 1;
        end
        if (waited && credit_slice_cell < act - CREDIT_SLICE_GAP && credit_wbuf_full < act - CREDIT_SLICE_GAP &&
            credit_list_empty < act - CREDIT_LIST_GAP) begin
          credit_judged++;
          credit_missed++;
          if (credit_missed > credit_missed_worst) credit_missed_worst = credit_missed;
          if (credit_missed > CREDITS_TO_WRITE) begin
            credit_failures++;
            if (credit_failures == 1) begin
              fail($sformatf("dfi%0d", pc), $sformatf("ACT at cycle %0d returned credit %0d of %s while a write waited on it, and no cell was allocated to it",
                                                      act, credit_missed, bank_name(credit_bank)));
            end
          end
        end
      end

      // a recycle held on the bank's full list enters once an allocation makes room
      if (u_tm.model.listed_per_bank[credit_bank] > 16) begin
        if (recycle_held < 0) begin
          recycle_held = cycle;
          recycle_holds++;
        end
      end
      else if (recycle_room < 0) begin
        recycle_held = -1;
      end
      if (recycle_room >= 0 && tm_rcy_ready === 1'b1) begin
        recycle_held = -1;
        recycle_room = -1;
      end
      if (recycle_held >= 0 && !recycle_reported) begin
        if (recycle_room >= 0 && cycle - recycle_room > RECYCLE_ENTRY_MAX) begin
          fail("tm_rcy", $sformatf("recycle held on the full list of %s since cycle %0d did not enter within %0d cycles of the allocation at cycle %0d",
                                   bank_name(credit_bank), recycle_held, RECYCLE_ENTRY_MAX, recycle_room));
          recycle_reported = 1;
        end
        else if (cycle - recycle_held > WAIT_LIMIT) begin
          fail("tm_rcy", $sformatf("recycle held on the full list of %s since cycle %0d, %0d cycles, while reads of the bank went on",
                                   bank_name(credit_bank), recycle_held, WAIT_LIMIT));
          recycle_reported = 1;
        end
      end
    end
  end

  // While a read of the bank waits, it takes the first or second returning
  // credit (C13). The queue may hold four writes and one activated write
  // when the read is accepted, so more than QUEUE_DEPTH + 2 write cells of
  // the bank in a row, with a read of it waiting, break the turns. Every read
  // of the phase goes to the watched bank.
  localparam int WRITE_RUN_MAX = QUEUE_DEPTH + CREDITS_TO_WRITE;

  bit          run_watch;
  int unsigned run_accepted;
  int unsigned run_read_cells;
  int          run_writes;
  int          run_writes_worst;
  int unsigned run_failures;

  always @(posedge clk) begin
    int pc;
    pc = credit_bank % 4;
    if (!credit_watch || !run_watch) begin
      run_accepted     = 0;
      run_read_cells   = 0;
      run_writes       = 0;
      run_writes_worst = 0;
      run_failures     = 0;
    end
    else begin
      if (tm_rreq_valid === 1'b1 && tm_rreq_ready === 1'b1) begin
        if (run_accepted == run_read_cells) run_writes = 0;
        run_accepted++;
      end
      if (dfi_col_valid[pc] === 1'b1 && dfi_col_addr[pc*5 +: 3] == 3'd0 &&
          {dfi_col_bank[pc*2 +: 2], dfi_col_bg[pc*2 +: 2]} == 4'(credit_bank / 4)) begin
        if (dfi_col_write[pc] !== 1'b1) begin
          run_read_cells++;
          run_writes = 0;
        end
        else if (run_accepted > run_read_cells) begin
          run_writes++;
          if (run_writes > run_writes_worst) run_writes_worst = run_writes;
          if (run_writes > WRITE_RUN_MAX) begin
            run_failures++;
            if (run_failures == 1) begin
              fail($sformatf("dfi%0d", pc), $sformatf("%0d write cells of %s in a row while a read of it waited, at most %0d allowed",
                                                      run_writes, bank_name(credit_bank), WRITE_RUN_MAX));
            end
          end
        end
      end
    end
  end

  // One read of the bank every period cycles: a stored cell not yet read,
  // or else one whose read is outstanding, which no recycle can take (C9).
  bit bank_reads_on;

  task automatic read_bank(int bank6, int period);
    while (bank_reads_on) begin
      @(negedge clk);
      if (u_tm.read_next.size() == 0 && tm_rreq_valid !== 1'b1) begin
        int unsigned ptr;
        bit          found;
        found = 0;
        foreach (u_tm.readable[i]) begin
          if (!found && u_tm.readable[i][5:0] == 6'(bank6)) begin
            ptr   = u_tm.readable[i];
            found = 1;
          end
        end
        if (!found) begin
          foreach (u_tm.reading[key]) begin
            if (!found && key[5:0] == 6'(bank6)) begin
              ptr   = key;
              found = 1;
            end
          end
        end
        if (found) u_tm.read_next.push_back(ptr);
      end
      cycles(period - 1);
    end
  endtask

  // Share of the bank's cells and credits over one phase. Reads and writes
  // take returning credits in turn while both wait, so each direction gets
  // at least half of the cells, less one credit and the four entries that
  // the queue held at the start or holds at the end.
  task automatic judge_bank_share(string test, int cycles_run, bit bound_exercised);
    int unsigned fewest;
    $display("%s: %s, %0d cycles, %0d ACTs, %0d read and %0d write cells, %0d+%0d cells allocated, %0d credits judged, at most %0d between allocations, %0d recycles held",
             test, bank_name(credit_bank), cycles_run, credit_acts, credit_read_cells, credit_write_cells,
             credit_allocated[0], credit_allocated[1], credit_judged, credit_missed_worst, recycle_holds);
    if (bound_exercised && credit_judged == 0) fail(test, "no credit of the bank returned while a write waited, so the bound was never applied");
    fewest = (credit_acts > 2 * (QUEUE_DEPTH + 1)) ? (credit_acts - 2 * (QUEUE_DEPTH + 1)) / 2 : 0;
    if (credit_read_cells < fewest) begin
      fail(test, $sformatf("%0d read cells of %0d on %s, while reads of it waited throughout", credit_read_cells, credit_acts,
                           bank_name(credit_bank)));
    end
  endtask

  // --------------------------------------------------------------------------
  // refresh: frequent refresh under load, reads aimed at refreshed banks
  // --------------------------------------------------------------------------
  task automatic test_refresh();
    longint boundary;
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);

    // Four steps fall due while the enable is off for less than four steps,
    // so the slices must refresh before their next ACT.
    set_enable(1);
    traffic_on();
    cycles(600);
    boundary = g_channel[0].u_slice_check.next_step_cycle(now_cycle());
    if (boundary - now_cycle() < 80) boundary += cfg_force.t_refi;
    cycles(int'(boundary - now_cycle()) - 60);
    set_enable(0);
    cycles(int'(boundary + 3 * cfg_force.t_refi + 90 - now_cycle()));
    set_enable(1);
    cycles(600);

    set_enable(0);
    stage(REG_TREFI, 100);
    set_enable(1, 1);
    traffic_on();
    u_tm.rreq_mode = u_tm.READ_REFRESHED;
    cycles(5000);
    if (g_channel[0].u_slice_check.ref_count < 40 || g_channel[1].u_slice_check.ref_count < 40 ||
        g_channel[2].u_slice_check.ref_count < 40 || g_channel[3].u_slice_check.ref_count < 40) begin
      fail("refresh", "fewer than 40 REFpb in a pseudo-channel");
    end
    drain();

    // idle slices, where REFpb follow the steps
    cycles(1200);
  endtask

  // --------------------------------------------------------------------------
  // single: lone cells with gaps
  // --------------------------------------------------------------------------
  task automatic test_single();
    u_tm.pool_random(8, 4'hf, u_tm.ORDER_SHUFFLED);
    set_enable(1);
    u_tm.packet_max   = 1;
    u_tm.rreq_mode    = u_tm.READ_RANDOM;
    u_tm.read_min_age = 60;
    for (int count = 0; count < 48; count++) begin
      int port;
      port = $urandom_range(1, 0);
      @(negedge clk);
      u_tm.wr_budget[port] = 1;
      u_tm.wr_on[port]     = 1;
      cycles($urandom_range(160, 40));
    end
    drain();

    // Five writes to one bank of each slice at a time, with a long tRC, so
    // each ACT is timed by tRC. Every bank has its own timer.
    fresh_start();
    set_enable(0);
    stage(REG_TRC, 100);
    set_enable(1, 1);
    u_tm.pool_banks('0, 0);
    u_tm.rcy_on     = 1;
    u_tm.rreq_mode  = u_tm.READ_OFF;
    u_tm.packet_max = 4;
    u_tm.wr_gap_pct = 0;
    u_tm.wr_budget  = '{-1, -1};
    u_tm.wr_on      = '{1, 1};
    for (int bank = 0; bank < 16; bank++) begin
      longint start;
      @(negedge clk);
      watch_bank    = bank;
      spacing_watch = 1;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 5; i++) begin
          u_tm.to_recycle.push_back(u_tm.make_ptr({bank[1:0], bank[3:2], s[1:0]}, 400 + 16 * i + bank, i % 4));
        end
      end
      start = now_cycle();
      while ((watch_acts[0] < 5 || watch_acts[1] < 5 || watch_acts[2] < 5 || watch_acts[3] < 5) &&
             now_cycle() - start < 1000) cycles(8);
      cycles(100);
      @(negedge clk);
      spacing_watch = 0;
      for (int s = 0; s < 4; s++) begin
        if (spacing_checks[s] == 0) fail("single", $sformatf("no ACT to bank %0d of pc%0d timed by tRC", bank, s));
      end
    end
    push_pop_sweep();
    drain();
    set_enable(0);
    stage(REG_TRC, DEF_T_RC);
    set_enable(1, 1);
    u_tm.packet_max = 1;

    // A long tCCD_S, and gaps longer than its counters reach. A cell then
    // keeps its bank for about 1,000 cycles, so TREFI is raised to keep the
    // owed refresh steps within four.
    set_enable(0);
    stage(REG_TCCDS, 130);
    stage(REG_TREFI, 1500);
    set_enable(1, 1);
    u_tm.rreq_mode = u_tm.READ_OFF;
    for (int count = 0; count < 4; count++) begin
      @(negedge clk);
      u_tm.wr_budget[0] = 1;
      u_tm.wr_on[0]     = 1;
      cycles(1200);
    end
    u_tm.rreq_mode    = u_tm.READ_RANDOM;
    u_tm.read_min_age = 0;
    for (int count = 0; count < 4; count++) begin
      @(negedge clk);
      u_tm.read_budget = 1;
      cycles(1200);
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Push and pop of one bank queue in one cycle
  // --------------------------------------------------------------------------
  // While tRC is the longest rule, the ACTs of one busy bank come exactly tRC
  // apart. One new pointer is recycled per ACT, a cycle later against the
  // next ACT each time, so the request it brings reaches the queue in the
  // cycle of some pop. The queue then holds two or three cells, and the
  // scoreboard sees any cell that is lost or served twice.
  localparam int SWEEP_BANK      = 4;
  localparam int SWEEP_LEAD_MAX  = 40;
  localparam int SWEEP_LEAD_MIN  = 4;

  task automatic push_pop_sweep();
    @(negedge clk);
    watch_bank    = SWEEP_BANK;
    spacing_watch = 1;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 3; i++) u_tm.to_recycle.push_back(sweep_ptr(s, i));
    end

    fork
      sweep_slice(0);
      sweep_slice(1);
      sweep_slice(2);
      sweep_slice(3);
    join

    cycles(4 * DEF_T_RC);
    @(negedge clk);
    spacing_watch = 0;
    for (int s = 0; s < 4; s++) begin
      if (spacing_checks[s] < (SWEEP_LEAD_MAX - SWEEP_LEAD_MIN) / 2) begin
        fail("single", $sformatf("only %0d ACTs of bank %0d of pc%0d timed by tRC in the push and pop sweep",
                                 spacing_checks[s], SWEEP_BANK, s));
      end
    end
  endtask

  task automatic sweep_slice(int s);
    int     seen;
    longint due;
    seen = 0;
    for (int lead = SWEEP_LEAD_MAX; lead >= SWEEP_LEAD_MIN; lead--) begin
      due = now_cycle() + 4 * cfg_force.t_rc;
      while (watch_acts[s] == seen && now_cycle() < due) cycles(1);
      if (watch_acts[s] == seen) begin
        fail("single", $sformatf("no ACT to bank %0d of pc%0d for %0d cycles in the push and pop sweep", SWEEP_BANK, s,
                                 4 * cfg_force.t_rc));
        return;
      end
      seen = watch_acts[s];
      due  = watch_act[s] + cfg_force.t_rc - lead;
      while (now_cycle() < due) cycles(1);
      u_tm.to_recycle.push_back(sweep_ptr(s, 3 + SWEEP_LEAD_MAX - lead));
    end
  endtask

  function automatic int unsigned sweep_ptr(int s, int index);
    return u_tm.make_ptr({2'(SWEEP_BANK % 4), 2'(SWEEP_BANK / 4), 2'(s)}, 700 + index, index % 4);
  endfunction

  // --------------------------------------------------------------------------
  // regs: register file, apply and enable rules, AXI held off in core reset
  // --------------------------------------------------------------------------
  logic [11:0] timing_addr [20] = '{REG_TRCD, REG_TRP, REG_TRAS, REG_TRC, REG_TWR, REG_TWTR, REG_TRTW,
                                    REG_TRRD, REG_TFAW, REG_TCCDS, REG_TCCDL, REG_TRFCPB, REG_TRTP,
                                    REG_TRREFD, REG_WL, REG_RL, REG_COLWIN, REG_BATCHWR, REG_BATCHRD,
                                    REG_TREFI};
  // Reset values as published, not taken from the design's package
  int          timing_default [20] = '{13, 13, 28, 41, 16, 29, 6, 2, 26, 1, 4, 137, 5, 7, 5, 24, 15, 16, 32, 207};
  int          timing_slow [20]    = '{15, 14, 30, 44, 17, 31, 7, 3, 160, 3, 5, 140, 6, 8, 5, 24, 14, 8, 12, 150};
  logic [11:0] unmapped_addr [6]   = '{12'h008, 12'h00c, 12'h060, 12'h07c, 12'h090, 12'hffc};

  task automatic test_regs();
    int          written [20];
    logic [31:0] data;
    longint      write_done;
    longint      release_cycle;

    // reset values
    for (int i = 0; i < 20; i++) reg_expect(timing_addr[i], timing_default[i], "default");
    reg_expect(REG_CTRL, 0, "CTRL after reset");
    reg_expect(REG_STATUS, 0, "STATUS after reset");
    for (int i = 0; i < 4; i++) reg_expect(REG_CNT_WR + 4 * i, 0, "counter after reset");

    // unmapped addresses
    for (int i = 0; i < 6; i++) begin
      reg_write(unmapped_addr[i], 32'hffff_ffff, RESP_SLVERR);
      reg_read(unmapped_addr[i], data, RESP_SLVERR);
      if (data !== 0) fail("regs", $sformatf("unmapped %03h reads %08h", unmapped_addr[i], data));
    end

    // staged writes do not reach the shadow while enabled
    set_enable(1);
    for (int i = 0; i < 20; i++) begin
      written[i] = (i == 19) ? $urandom_range(4095, 1) : $urandom_range(255, 1);
      reg_write(timing_addr[i], 32'h5a5a_0000 | written[i]);
    end
    reg_write(REG_CTRL, 32'h3);
    for (int i = 0; i < 20; i++) reg_expect(timing_addr[i], timing_default[i], "shadow while enabled");
    reg_expect(REG_CTRL, 1, "CTRL reads apply as 0");
    reg_expect(REG_STATUS, 2, "STATUS enable in force");

    // apply while disabled
    set_enable(0);
    reg_write(REG_CTRL, 32'h2);
    for (int i = 0; i < 20; i++) reg_expect(timing_addr[i], written[i], "shadow after apply");
    reg_expect(REG_CTRL, 0, "CTRL after apply");
    reg_expect(REG_STATUS, 0, "STATUS disabled");

    // byte strobes
    reg_write(REG_TREFI, 32'h0000_0abc, RESP_OKAY, 4'b0001);
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_TREFI, (written[19] & 32'hf00) | 32'hbc, "TREFI after low-byte write");
    reg_write(REG_TREFI, 32'h0000_0a00, RESP_OKAY, 4'b0010);
    reg_write(REG_TRCD, 32'h0000_0077, RESP_OKAY, 4'b1110);
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_TREFI, 32'ha00 | 32'hbc, "TREFI after second-byte write");
    reg_expect(REG_TRCD, written[0], "TRCD after a write without byte 0");

    // read-only registers ignore writes
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_CNT_WR, 32'h1234_5678);
    reg_expect(REG_STATUS, 0, "STATUS after write");
    reg_expect(REG_CNT_WR, 0, "CNT_WR after write");

    // traffic with slower timing than the defaults
    for (int i = 0; i < 20; i++) stage(timing_addr[i], timing_slow[i]);
    set_enable(1, 1);
    for (int i = 0; i < 20; i++) reg_expect(timing_addr[i], timing_slow[i], "slow timing in force");
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);
    traffic_on();
    cycles(2500);
    drain();

    // AXI write during core reset is held off, then takes effect
    fork
      begin
        core_reset(40);
        release_cycle = now_cycle();
      end
      begin
        cycles(8);
        reg_write(REG_CTRL, 32'h1);
        write_done = now_cycle();
      end
    join
    enable_allowed = 1;
    if (write_done < release_cycle - 1) begin
      fail("regs", $sformatf("AXI write completed at cycle %0d during core reset (released %0d)", write_done,
                             release_cycle));
    end
    reg_expect(REG_CTRL, 1, "CTRL written during core reset");
    for (int i = 0; i < 20; i++) reg_expect(timing_addr[i], timing_slow[i], "shadow after core reset");
    traffic_on();
    cycles(1500);
    activate_window();
    count_held_requests();
  endtask

  // --------------------------------------------------------------------------
  // A read request in the holding register is counted
  // --------------------------------------------------------------------------
  // With the enable off, 37 reads of stored cells of pc0 spread over its 16
  // banks. The slice's 32 read credits take the first 32, its read queue in
  // the top the next four, and the 37th is accepted into the holding
  // register (C14). A 38th must then wait on the port, and CNT_RREQ counts
  // every transfer on tm_rreq, the held one included.
  localparam int SLICE_READ_CREDITS = 32;
  localparam int SLICE_READ_QUEUE   = 4;
  localparam int HELD_REQUESTS      = SLICE_READ_CREDITS + SLICE_READ_QUEUE + 1;
  localparam int HELD_WAIT          = 300;

  task automatic count_held_requests();
    int unsigned stored [$];
    int unsigned written;
    longint      start;
    bit          ready_seen;

    // three stored cells in each bank of pc0, at the default timing
    for (int i = 0; i < 20; i++) stage(timing_addr[i], timing_default[i]);
    fresh_start();
    u_tm.universe.delete();
    for (int i = 0; i < 48; i++) u_tm.universe.push_back(bank_ptr(0, i % 16, 800 + i, i % 4));
    u_tm.restart_pool();
    u_tm.rcy_in_order = 1;
    u_tm.rcy_on       = 1;
    u_tm.rreq_mode    = u_tm.READ_OFF;
    u_tm.packet_max   = 1;
    u_tm.wr_gap_pct   = 0;
    u_tm.wr_budget    = '{24, 24};
    u_tm.wr_on        = '{1, 1};
    written = u_tm.cells_written;
    wait_written(written + 48, 3000, "regs");
    stored = u_tm.readable;

    // requests with nothing issued
    set_enable(0);
    @(negedge clk);
    for (int i = 0; i < HELD_REQUESTS; i++) u_tm.read_next.push_back(stored[i]);
    start = now_cycle();
    while (u_tm.model.count_request < HELD_REQUESTS && now_cycle() - start < 500) cycles(1);
    if (u_tm.model.count_request != HELD_REQUESTS) begin
      fail("tm_rreq", $sformatf("%0d of %0d read requests accepted with the enable off", u_tm.model.count_request,
                                HELD_REQUESTS));
    end
    @(negedge clk);
    u_tm.read_next.push_back(stored[HELD_REQUESTS]);
    ready_seen = 0;
    repeat (HELD_WAIT) begin
      @(posedge clk);
      if (tm_rreq_ready !== 1'b0) ready_seen = 1;
    end
    if (ready_seen) fail("tm_rreq", $sformatf("ready high with %0d reads of pc0 held and the enable off", HELD_REQUESTS));
    reg_expect(REG_CNT_RREQ, HELD_REQUESTS, "CNT_RREQ with a read in the holding register");

    // every request served in order
    set_enable(1);
    start = now_cycle();
    while (!u_tm.reads_idle() && now_cycle() - start < 3000) cycles(8);
    if (!u_tm.reads_idle()) begin
      fail("regs", $sformatf("%0d of %0d held reads open 3000 cycles after the enable", u_tm.model.next_request - u_tm.model.oldest,
                             HELD_REQUESTS + 1));
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Full activate window
  // --------------------------------------------------------------------------
  // Each slice holds many buffered write cells in distinct banks when the
  // scheduler is enabled, and tFAW is far longer than four tRRD. Four ACT or
  // REFpb must then issue early in the window, because nothing but tRRD and
  // tRREFD can hold them back.
  localparam int WINDOW_TFAW  = 250;
  localparam int WINDOW_SPAN  = 80;

  bit window_watch;
  int window_rows [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!window_watch) window_rows[s] = 0;
      else if (dfi_row_valid[s] === 1'b1 && dfi_row_cmd[s*2 +: 2] != ROW_PREA) window_rows[s]++;
    end
  end

  task automatic activate_window();
    longint      start;
    int unsigned allocated;

    // cells queued while disabled
    drain();
    set_enable(0);
    stage(REG_TFAW, WINDOW_TFAW);
    stage(REG_TREFI, 4095);
    set_enable(0, 1);
    allocated = u_tm.model.count_alloc;
    u_tm.pool_banks({64{1'b1}}, 1);
    @(negedge clk);
    u_tm.rreq_mode = u_tm.READ_OFF;
    u_tm.wr_gap_pct = 0;
    u_tm.wr_budget = '{32, 32};
    u_tm.wr_on     = '{1, 1};
    start = now_cycle();
    while (!(u_tm.writers_idle() && u_tm.model.count_alloc - allocated == 64)) begin
      cycles(8);
      if (now_cycle() - start > 3000) begin
        fail("regs", $sformatf("only %0d of 64 cells allocated while disabled", u_tm.model.count_alloc - allocated));
        break;
      end
    end
    cycles(40);

    // first window after enable
    @(negedge clk);
    window_watch = 1;
    set_enable(1);
    cycles(WINDOW_SPAN);
    for (int s = 0; s < 4; s++) begin
      if (window_rows[s] < 4) begin
        fail($sformatf("dfi%0d", s), $sformatf("%0d ACT or REFpb within %0d cycles of enable with 16 write cells waiting, tFAW %0d allows 4",
                                               window_rows[s], WINDOW_SPAN, WINDOW_TFAW));
      end
    end
    window_watch = 0;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // full: empty and full free lists, queues, write buffer, reorder slots
  // --------------------------------------------------------------------------
  task automatic test_full();
    int bank6;
    int unsigned allocated;
    int listed;
    int unsigned written_base;
    longint start;

    // empty free list holds the writers
    bank6 = $urandom_range(63, 0);
    @(negedge clk);
    u_tm.rcy_on = 0;
    u_tm.pool_one_bank(bank6, 48);
    set_enable(1);
    @(negedge clk);
    u_tm.wr_on[0] = 1;
    u_tm.wr_on[1] = 1;
    cycles(300);
    if (u_tm.model.count_alloc != 0) fail("full", "allocation with empty free lists");
    traffic_on();
    u_tm.rreq_mode = u_tm.READ_IMMEDIATE;
    cycles(800);

    // full bank queue: nothing issues, so only four cells are allocated
    drain();
    set_enable(0);
    @(negedge clk);
    u_tm.rreq_mode = u_tm.READ_OFF;
    u_tm.wr_on[0]  = 1;
    u_tm.wr_on[1]  = 1;
    allocated = u_tm.model.count_alloc;
    cycles(400);
    if (u_tm.model.count_alloc - allocated != 4) begin
      fail("full", $sformatf("%0d cells allocated to one bank while disabled, queue depth is 4",
                             u_tm.model.count_alloc - allocated));
    end
    @(negedge clk);
    u_tm.rreq_mode = u_tm.READ_RANDOM;
    cycles(200);
    set_enable(1);
    cycles(800);
    drain();

    // full free lists of one pseudo-channel
    @(negedge clk);
    u_tm.rcy_on    = 0;
    u_tm.wr_on[0]  = 0;
    u_tm.wr_on[1]  = 0;
    u_tm.rreq_mode = u_tm.READ_OFF;
    core_reset(20);
    set_enable(1);
    @(negedge clk);
    u_tm.pool_random(24, 4'b0001, u_tm.ORDER_INTERLEAVED);
    u_tm.rcy_in_order = 1;
    u_tm.rcy_on       = 1;
    cycles(1200);
    if (u_tm.listed_total() != 257) fail("full", $sformatf("%0d pointers accepted into 16 full lists and the holding register",
                                                         u_tm.listed_total()));

    // a held recycle steers the next allocation to its full list
    written_base = u_tm.cells_written - u_tm.model.count_alloc;
    for (int round = 0; round < 4; round++) begin
      int held;
      held      = -1;
      allocated = u_tm.model.count_alloc;
      foreach (u_tm.model.listed_per_bank[b]) if (u_tm.model.listed_per_bank[b] > 16) held = b;
      if (held < 0) begin
        fail("full", "no recycle held by a full list");
        break;
      end
      @(negedge clk);
      u_tm.wr_budget[0] = 1;
      u_tm.wr_on[0]     = 1;
      while (u_tm.model.count_alloc == allocated && now_cycle() < max_cycles) cycles(1);
      if (u_tm.last_allocated[5:0] != 6'(held)) begin
        fail("full", $sformatf("cell allocated to bank %0d while a recycle waits on the full list of bank %0d",
                               u_tm.last_allocated[5:0], held));
      end
      cycles(40);
    end
    start = now_cycle();
    while (u_tm.cells_written - written_base != u_tm.model.count_alloc && now_cycle() - start < 2000) cycles(8);

    // full write buffer and reorder slots while disabled
    set_enable(0);
    @(negedge clk);
    u_tm.wr_on[0] = 1;
    u_tm.wr_on[1] = 1;
    u_tm.wr_budget = '{16, 16};
    allocated = u_tm.model.count_alloc;
    cycles(400);
    if (u_tm.model.count_alloc - allocated != 16) begin
      fail("full", $sformatf("%0d cells allocated to one slice while disabled, write buffer holds 16",
                             u_tm.model.count_alloc - allocated));
    end
    @(negedge clk);
    u_tm.rreq_mode    = u_tm.READ_RANDOM;
    u_tm.read_min_age = 0;
    cycles(400);
    set_enable(1);
    cycles(1500);
    drain();

    // every listed pointer is given out again
    @(negedge clk);
    u_tm.rcy_on = 0;
    cycles(4);
    listed = u_tm.listed_total() + int'(tm_rcy_valid);
    @(negedge clk);
    u_tm.wr_budget    = '{listed / 2, listed - listed / 2};
    u_tm.wr_on        = '{1, 1};
    u_tm.rreq_mode    = u_tm.READ_RANDOM;
    u_tm.rreq_gap_pct = 0;
    u_tm.read_min_age = 0;
    start = now_cycle();
    while (!(u_tm.writers_idle() && u_tm.listed_total() == 0 && !tm_rcy_valid) && now_cycle() - start < 8000) cycles(8);
    if (u_tm.listed_total() != 0 || tm_rcy_valid) begin
      fail("full", $sformatf("%0d of %0d listed pointers not allocated to %0d cells", u_tm.listed_total() + int'(tm_rcy_valid),
                             listed, listed));
    end
    drain();
    last_reorder_slot();
    full_held_recycle();
    full_recycle_preference();
  endtask

  // Sixteen reads of pc0 wait at stalled read ports, one of them in the
  // top, which leaves one reorder slot. The next read waits behind a write whose beats are held
  // back, and a younger read to bank 1 of group 0 must not take the slot.
  task automatic last_reorder_slot();
    int unsigned younger;
    int unsigned held;
    int unsigned allocated;
    int unsigned written_base;
    longint      start;
    @(negedge clk);
    u_tm.rcy_on = 0;
    core_reset(20);
    set_enable(1);
    @(negedge clk);
    u_tm.universe.delete();
    for (int i = 0; i < 16; i++) begin
      int bank;
      bank = 3 + i % 13;
      u_tm.universe.push_back(u_tm.make_ptr({bank[1:0], bank[3:2], 2'd0}, 400 + i, i % 4));
    end
    younger = u_tm.make_ptr(6'h10, 500, 1);
    held    = u_tm.make_ptr(6'h20, 600, 2);
    u_tm.universe.push_back(younger);
    u_tm.restart_pool();
    u_tm.rcy_in_order = 1;
    u_tm.rcy_on       = 1;
    u_tm.rreq_mode    = u_tm.READ_OFF;
    u_tm.packet_max   = 1;
    u_tm.wr_gap_pct   = 0;
    u_tm.wr_budget    = '{17, 0};
    u_tm.wr_on        = '{1, 0};
    written_base      = u_tm.cells_written;
    start = now_cycle();
    while (u_tm.cells_written - written_base < 17 && now_cycle() - start < 3000) cycles(8);
    if (u_tm.cells_written - written_base < 17) begin
      fail("full", $sformatf("only %0d of 17 cells written to pc0", u_tm.cells_written - written_base));
    end

    // fill the reorder slots behind stalled read ports
    @(negedge clk);
    foreach (u_tm.readable[i]) if (u_tm.readable[i] == younger) u_tm.readable.delete(i);
    u_tm.ready_mode     = '{u_tm.READY_RANDOM, u_tm.READY_RANDOM};
    u_tm.ready_drop_pct = '{100, 100};
    u_tm.rreq_mode      = u_tm.READ_RANDOM;
    u_tm.rreq_gap_pct   = 0;
    u_tm.read_min_age   = 0;
    u_tm.read_budget    = 16;
    cycles(600);

    // the oldest read waits for the held beats, then the younger read
    @(negedge clk);
    u_tm.to_recycle.push_back(held);
    u_tm.wr_pause[0]  = 1;
    u_tm.rreq_mode    = u_tm.READ_IMMEDIATE;
    u_tm.read_budget  = 1;
    allocated         = u_tm.model.count_alloc;
    u_tm.wr_budget[0] = 1;
    start = now_cycle();
    while (u_tm.model.count_alloc == allocated && now_cycle() - start < 500) cycles(1);
    cycles(20);
    @(negedge clk);
    u_tm.readable.push_back(younger);
    u_tm.rreq_mode   = u_tm.READ_RANDOM;
    u_tm.read_budget = 1;
    cycles(400);

    // release the beats and the read ports
    @(negedge clk);
    u_tm.wr_pause[0] = 0;
    u_tm.ready_mode  = '{u_tm.READY_ALWAYS, u_tm.READY_ALWAYS};
    u_tm.read_budget = -1;
    drain();
    u_tm.packet_max = 4;
  endtask

  // Every list full, and a recycle of one more pointer of a bank held in the
  // holding register while that bank is read every 40 cycles (C6). The held
  // recycle stops the recycles of every other list, so a returning credit of
  // the bank must reach a write, which makes room for it.
  //
  // The credit bound is judged in the collide run, where that bank holds the
  // only free pointers. Here every other list has pointers and both ports
  // run back to back, so a cell at the head is placed in another slice
  // within a few cycles, which is an allowed miss. An ACT does not fix the
  // allocation cycle closer than the monitor's window, so no credit can be
  // judged and the never-applied guard is not used. The held recycle must
  // still enter, writes and reads must go on, and the write-buffer slots
  // are checked.
  localparam int HELD_BANK   = 6'h25;
  localparam int HELD_CYCLES = 4000;

  task automatic full_held_recycle();
    int unsigned written;
    int unsigned recycled;
    int          queued;
    longint      start;

    // stored cells of the bank to read
    fresh_start();
    u_tm.pool_one_bank(HELD_BANK, 12);
    u_tm.rcy_in_order = 1;
    u_tm.rcy_on       = 1;
    u_tm.rreq_mode    = u_tm.READ_OFF;
    u_tm.wr_gap_pct   = 0;
    u_tm.wr_budget    = '{6, 6};
    u_tm.wr_on        = '{1, 1};
    written = u_tm.cells_written;
    wait_written(written + 12, 2000, "full");

    // all 64 lists full
    @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      for (int bank6 = 0; bank6 < 64; bank6++) u_tm.to_recycle.push_back(u_tm.make_ptr(bank6, 1000 + i, 0));
    end
    start = now_cycle();
    while (u_tm.listed_total() < 1024 && now_cycle() - start < 4000) cycles(8);
    if (u_tm.listed_total() != 1024) fail("full", $sformatf("%0d of 1024 pointers listed", u_tm.listed_total()));

    // reads of the bank and cells on both ports, then its list topped up and one more
    @(negedge clk);
    credit_bank   = HELD_BANK;
    credit_watch  = 1;
    bank_reads_on = 1;
    fork
      read_bank(HELD_BANK, SHARE_PERIOD);
    join_none
    u_tm.wr_budget = '{-1, -1};
    u_tm.wr_on     = '{1, 1};
    cycles(300);
    @(negedge clk);
    for (int i = u_tm.model.listed_per_bank[HELD_BANK]; i <= 16; i++) u_tm.to_recycle.push_back(u_tm.make_ptr(HELD_BANK, 3000 + i, 0));
    for (int i = 0; i < 16; i++) u_tm.to_recycle.push_back(u_tm.make_ptr((HELD_BANK + 4 * i + 1) % 64, 3100 + i, 0));
    queued   = u_tm.to_recycle.size() + int'(tm_rcy_valid);
    recycled = u_tm.model.count_recycle;
    cycles(HELD_CYCLES);

    @(negedge clk);
    bank_reads_on = 0;
    judge_bank_share("full", HELD_CYCLES, 0);
    if (recycle_holds == 0) fail("full", $sformatf("no recycle was held on the full list of %s", bank_name(HELD_BANK)));
    if (u_tm.model.count_recycle - recycled < queued) begin
      fail("tm_rcy", $sformatf("%0d of %0d pointers queued behind the held recycle entered in %0d cycles",
                               u_tm.model.count_recycle - recycled, queued, HELD_CYCLES));
    end
    credit_watch = 0;
    drain();
  endtask

  // Every list full, then for each bank in turn one recycle held on its list
  // and one cell on port 0. The held bank is eligible, because nothing else
  // is queued, so the cell must go to it (C6) and the recycle must enter.
  localparam int PREFER_WAIT = 100;

  task automatic full_recycle_preference();
    longint      start;
    int unsigned missed;
    int unsigned written;
    logic [31:0] taken;
    bit          seen;
    missed = 0;

    fresh_start();
    u_tm.universe.delete();
    u_tm.restart_pool();
    u_tm.rcy_in_order = 1;
    u_tm.rcy_on       = 1;
    u_tm.rreq_mode    = u_tm.READ_OFF;
    u_tm.wr_gap_pct   = 0;
    u_tm.wr_on        = '{0, 0};
    u_tm.packet_max   = 1;
    @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      for (int bank6 = 0; bank6 < 64; bank6++) u_tm.to_recycle.push_back(u_tm.make_ptr(bank6, 1000 + i, 0));
    end
    start = now_cycle();
    while (u_tm.listed_total() < 1024 && now_cycle() - start < 4000) cycles(8);
    if (u_tm.listed_total() != 1024) fail("full", $sformatf("%0d of 1024 pointers listed", u_tm.listed_total()));

    for (int bank6 = 0; bank6 < 64; bank6++) begin
      @(negedge clk);
      u_tm.to_recycle.push_back(u_tm.make_ptr(bank6, 2000 + bank6, 0));
      start = now_cycle();
      while (u_tm.model.listed_per_bank[bank6] <= 16 && now_cycle() - start < PREFER_WAIT) cycles(1);
      if (u_tm.model.listed_per_bank[bank6] <= 16) begin
        fail("full", $sformatf("recycle to the full list of %s not held", bank_name(bank6)));
        break;
      end
      cycles(HOLD_SETTLE);

      @(negedge clk);
      written          = u_tm.cells_written;
      u_tm.wr_budget   = '{1, 0};
      u_tm.wr_on       = '{1, 0};
      seen             = 0;
      start            = now_cycle();
      while (!seen && now_cycle() - start < PREFER_WAIT) begin
        @(posedge clk);
        if (tm_wr0_ptr_valid === 1'b1) begin
          seen  = 1;
          taken = tm_wr0_ptr;
        end
      end
      if (!seen) begin
        fail("full", $sformatf("cell not allocated in %0d cycles while a recycle waited on %s", PREFER_WAIT, bank_name(bank6)));
        break;
      end
      if (taken[5:0] != 6'(bank6)) begin
        missed++;
        if (missed == 1) begin
          fail("tm_wr0", $sformatf("cell allocated to %s while a recycle waited on the full list of %s, which was eligible",
                                   bank_name(int'(taken[5:0])), bank_name(bank6)));
        end
      end

      start = now_cycle();
      while ((u_tm.model.listed_per_bank[bank6] > 16 || tm_rcy_valid === 1'b1) && now_cycle() - start < WAIT_LIMIT) cycles(1);
      if (u_tm.model.listed_per_bank[bank6] > 16) begin
        fail("tm_rcy", $sformatf("recycle held on the full list of %s did not enter in %0d cycles", bank_name(bank6), WAIT_LIMIT));
        break;
      end
      wait_written(written + 1, WAIT_LIMIT, "full");
      @(negedge clk);
      u_tm.wr_on = '{0, 0};
    end
    $display("full: recycle preference swept over 64 banks, %0d cells placed elsewhere", missed);
    u_tm.packet_max = 4;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // turnaround: write bursts then reads, read bursts then writes
  // --------------------------------------------------------------------------
  task automatic test_turnaround();
    longint start;
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);
    set_enable(1);
    u_tm.wr_gap_pct = 0;
    for (int round = 0; round < 3; round++) begin

      // write burst
      @(negedge clk);
      u_tm.rreq_mode = u_tm.READ_OFF;
      u_tm.wr_budget = '{40, 40};
      u_tm.wr_on     = '{1, 1};
      start = now_cycle();
      while (!(u_tm.writers_idle() && u_tm.cells_written == u_tm.model.count_alloc)) begin
        cycles(8);
        if (now_cycle() - start > 5000) begin
          fail("turnaround", "write burst not issued after 5000 cycles");
          break;
        end
      end

      // read burst, with writes joining part way
      @(negedge clk);
      u_tm.rreq_mode    = u_tm.READ_RANDOM;
      u_tm.rreq_gap_pct = 0;
      u_tm.read_min_age = 0;
      cycles(40 + 30 * round);
      @(negedge clk);
      u_tm.wr_budget = '{20, 20};
      cycles(600);
    end
    drain();
    for (int s = 0; s < 4; s++) begin
      int unsigned turns;
      case (s)
        0: turns = g_channel[0].u_phy.u_check.write_to_read + g_channel[0].u_phy.u_check.read_to_write;
        1: turns = g_channel[1].u_phy.u_check.write_to_read + g_channel[1].u_phy.u_check.read_to_write;
        2: turns = g_channel[2].u_phy.u_check.write_to_read + g_channel[2].u_phy.u_check.read_to_write;
        default: turns = g_channel[3].u_phy.u_check.write_to_read + g_channel[3].u_phy.u_check.read_to_write;
      endcase
      if (turns < 6) fail("turnaround", $sformatf("only %0d bus turnarounds on pc%0d", turns, s));
    end
  endtask

  // --------------------------------------------------------------------------
  // stress: piled-up queues, allocation choice, hot banks, refresh order
  // --------------------------------------------------------------------------
  // Core reset between phases, so no pointer of the last pool stays listed
  task automatic fresh_start();
    @(negedge clk);
    u_tm.rcy_on = 0;
    core_reset(20);
    set_enable(1);
    @(negedge clk);
  endtask

  task automatic test_stress();
    longint start;
    u_tm.pool_random(8, 4'hf, u_tm.ORDER_SHUFFLED);
    set_enable(1);

    // stored cells to read back later
    @(negedge clk);
    u_tm.wr_gap_pct = 0;
    u_tm.rreq_mode  = u_tm.READ_OFF;
    u_tm.wr_budget  = '{64, 64};
    u_tm.wr_on      = '{1, 1};
    start = now_cycle();
    while (!(u_tm.writers_idle() && u_tm.cells_written == u_tm.model.count_alloc) && now_cycle() - start < 5000) cycles(8);

    // reads and writes pile up in the bank queues, then start at once
    for (int round = 0; round < 3; round++) begin
      set_enable(0);
      @(negedge clk);
      u_tm.rreq_mode    = u_tm.READ_RANDOM;
      u_tm.rreq_gap_pct = 0;
      u_tm.read_min_age = 0;
      u_tm.read_budget  = 48;
      u_tm.wr_budget    = '{24, 24};
      cycles(500);
      set_enable(1);
      cycles(700);
    end
    drain();

    // packets on one port rotate over the pseudo-channels
    fresh_start();
    u_tm.pool_random(4, 4'hf, u_tm.ORDER_SHUFFLED);
    u_tm.rcy_on = 1;
    start = now_cycle();
    while (u_tm.listed_total() < 256 && now_cycle() - start < 2000) cycles(8);
    @(negedge clk);
    u_tm.packet_min     = 2;
    u_tm.packet_max     = 6;
    u_tm.wr_gap_pct     = 20;
    u_tm.rotation_check = 1;
    traffic_on();
    u_tm.wr_on[1]     = 0;
    u_tm.read_min_age = 0;
    cycles(2500);
    drain();
    if (u_tm.rotation_checks < 50) fail("stress", $sformatf("only %0d cells checked for rotation", u_tm.rotation_checks));
    @(negedge clk);
    u_tm.rotation_check = 0;
    u_tm.packet_min     = 1;
    u_tm.packet_max     = 4;

    // lone cells go to the least-occupied bank while nothing issues
    fresh_start();
    u_tm.pool_banks(64'h0000_0000_0000_f000, 4);
    u_tm.rreq_mode  = u_tm.READ_OFF;
    u_tm.packet_max = 1;
    u_tm.rcy_on     = 1;
    cycles(100);
    set_enable(0);
    begin
      int occupancy [4];
      occupancy = '{0, 0, 0, 0};
      for (int count = 0; count < 16; count++) begin
        int unsigned allocated;
        int          fewest;
        fewest = occupancy[0];
        for (int pc = 1; pc < 4; pc++) if (occupancy[pc] < fewest) fewest = occupancy[pc];
        allocated = u_tm.model.count_alloc;
        @(negedge clk);
        u_tm.wr_budget[0] = 1;
        u_tm.wr_on[0]     = 1;
        start = now_cycle();
        while (u_tm.model.count_alloc == allocated && now_cycle() - start < 500) cycles(1);
        if (u_tm.model.count_alloc == allocated) begin
          fail("stress", $sformatf("lone cell %0d not allocated, %0d pointers listed, %0d %0d %0d %0d queued", count,
                                   u_tm.listed_total(), occupancy[0], occupancy[1], occupancy[2], occupancy[3]));
          break;
        end
        if (occupancy[u_tm.last_allocated[1:0]] != fewest) begin
          fail("stress", $sformatf("cell allocated to pc%0d with %0d cells queued in its only bank, another holds %0d",
                                   u_tm.last_allocated[1:0], occupancy[u_tm.last_allocated[1:0]], fewest));
        end
        occupancy[u_tm.last_allocated[1:0]]++;
        cycles(30);
      end
    end
    set_enable(1);
    drain();
    u_tm.packet_max = 4;

    // a few hot banks in every slice
    fresh_start();
    u_tm.pool_banks(64'h0f00_0000_f000_00f0, 24);
    traffic_on();
    u_tm.read_min_age = 0;
    u_tm.wr_gap_pct   = 30;
    cycles(4000);
    drain();

    // refresh rounds with busy banks, one bank of light traffic and idle banks
    stage(REG_TREFI, 48);
    fresh_start();
    u_tm.pool_banks(64'hff00_ff00_ff00_f000, 16);
    for (int pc = 0; pc < 4; pc++) begin
      for (int i = 0; i < 3; i++) u_tm.universe.push_back(u_tm.make_ptr(8 + pc, 300 + i, i));
    end
    u_tm.shuffle_universe();
    u_tm.restart_pool();
    traffic_on();
    u_tm.read_min_age = 100;
    u_tm.wr_gap_pct   = 10;
    cycles(8000);
    drain();
    if (u_tm.refresh_order_checks < 20) fail("stress", $sformatf("only %0d REFpb to banks with requests queued",
                                                                 u_tm.refresh_order_checks));
    aged_queue_first();
  endtask

  // --------------------------------------------------------------------------
  // An old bank queue is served first
  // --------------------------------------------------------------------------
  // Two slices at a time, with the enable off, a write waits in bank X for
  // 64 cycles and a newer one in bank X + 8 for about 20. The first ACT
  // after the enable must take bank X, whose queue has passed the age limit
  // of 48 cycles. The last ACT of each slice was to bank X + 7, so the round
  // robin alone would start at bank X + 8. Every bank takes the part of X
  // once, and TREFI is raised so that no owed refresh step delays the ACT.
  localparam int AGE_LIMIT = 48;
  localparam int AGE_WAIT  = 64;

  function automatic int unsigned bank_ptr(int s, int bank, int row, int cell_in_row = 0);
    return u_tm.make_ptr({2'(bank % 4), 2'(bank / 4), 2'(s)}, row, cell_in_row);
  endfunction

  // Cells to the given pointers, one per write port, returned once their
  // last beats are accepted
  task automatic write_pair(int unsigned first_ptr, int unsigned second_ptr, string test);
    int unsigned allocated;
    longint      start;
    allocated = u_tm.model.count_alloc;
    @(negedge clk);
    u_tm.to_recycle.push_back(first_ptr);
    u_tm.to_recycle.push_back(second_ptr);
    u_tm.wr_budget = '{1, 1};
    u_tm.wr_on     = '{1, 1};
    start = now_cycle();
    while (!(u_tm.model.count_alloc - allocated == 2 && u_tm.writers_idle())) begin
      cycles(1);
      if (now_cycle() - start > 300) begin
        fail(test, $sformatf("writes of %08h and %08h not taken in 300 cycles", first_ptr, second_ptr));
        return;
      end
    end
  endtask

  task automatic wait_written(int unsigned target, int limit, string test);
    longint start;
    start = now_cycle();
    while (u_tm.cells_written < target && now_cycle() - start < limit) cycles(4);
    if (u_tm.cells_written < target) fail(test, $sformatf("%0d cells not written in %0d cycles", target - u_tm.cells_written, limit));
  endtask

  task automatic aged_queue_first();
    longint      queued_at;
    int unsigned written;
    stage(REG_TREFI, 4095);
    fresh_start();
    u_tm.universe.delete();
    u_tm.restart_pool();
    u_tm.rreq_mode  = u_tm.READ_OFF;
    u_tm.packet_max = 1;
    u_tm.wr_gap_pct = 0;
    u_tm.rcy_on     = 1;

    // the round robin of every slice after bank 7
    written = u_tm.cells_written;
    write_pair(bank_ptr(0, 7, 880), bank_ptr(1, 7, 880), "stress");
    write_pair(bank_ptr(2, 7, 880), bank_ptr(3, 7, 880), "stress");
    wait_written(written + 4, 400, "stress");

    for (int aged = 0; aged < 16; aged++) begin
      for (int pair = 0; pair < 2; pair++) begin
        int fresh;
        fresh = (aged + 8) % 16;
        set_enable(0);
        write_pair(bank_ptr(2 * pair, aged, 900 + aged), bank_ptr(2 * pair + 1, aged, 900 + aged), "stress");
        cycles(AGE_WAIT);
        queued_at = now_cycle();
        write_pair(bank_ptr(2 * pair, fresh, 920 + aged), bank_ptr(2 * pair + 1, fresh, 920 + aged), "stress");
        @(negedge clk);
        act_watch[2 * pair]     = 1;
        act_watch[2 * pair + 1] = 1;
        written = u_tm.cells_written;
        set_enable(1);
        wait_written(written + 4, 400, "stress");
        for (int s = 2 * pair; s < 2 * pair + 2; s++) begin
          if (act_watch[s]) begin
            fail("stress", $sformatf("no ACT on pc%0d after two queued writes", s));
            act_watch[s] = 0;
          end
          else if (watched_bank[s] != aged) begin
            fail($sformatf("dfi%0d", s), $sformatf("first ACT to bank %0d, while bank %0d had waited over %0d cycles, past the age limit of %0d",
                                                   watched_bank[s], aged, watched_tick[s] - queued_at + AGE_WAIT, AGE_LIMIT));
          end
          else if (watched_tick[s] - queued_at > AGE_LIMIT - 8) begin
            fail("stress", $sformatf("the newer write to bank %0d of pc%0d may have aged, %0d cycles", fresh, s,
                                     watched_tick[s] - queued_at));
          end
        end
      end
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // race: both pseudo-channels of a port return their oldest cells at once
  // --------------------------------------------------------------------------
  // The two slices of the port get the same writes and then the same reads
  // while the enable is off. After the enable they issue the same columns in
  // the same cycles, so the beats of their oldest cells reach the port
  // together while its ready toggles. TREFI is raised so that no refresh
  // step sets the slices apart.
  localparam int RACE_BANKS = 8;

  task automatic test_race();
    stage(REG_TREFI, 4095);
    for (int port = 0; port < 2; port++) begin
      for (int round = 0; round < 3; round++) begin
        int unsigned mark;
        int unsigned written;
        longint      start;

        // the same cells in both slices
        fresh_start();
        u_tm.universe.delete();
        u_tm.restart_pool();
        u_tm.rreq_mode  = u_tm.READ_OFF;
        u_tm.packet_max = 1;
        u_tm.wr_gap_pct = 0;
        u_tm.rcy_on     = 1;
        written = u_tm.cells_written;
        for (int bank = 0; bank < RACE_BANKS; bank++) begin
          write_pair(race_ptr(2 * port, bank), race_ptr(2 * port + 1, bank), "race");
        end
        wait_written(written + 2 * RACE_BANKS, 1000, "race");
        cycles(200);

        // the same reads queued in both slices
        set_enable(0);
        @(negedge clk);
        for (int bank = 0; bank < RACE_BANKS; bank++) begin
          u_tm.read_next.push_back(race_ptr(2 * port, bank));
          u_tm.read_next.push_back(race_ptr(2 * port + 1, bank));
        end
        start = now_cycle();
        while (!(u_tm.read_next.size() == 0 && !tm_rreq_valid) && now_cycle() - start < 500) cycles(4);
        cycles(60);

        @(negedge clk);
        case (round)
          0: begin
            u_tm.ready_mode[port]   = u_tm.READY_TOGGLE;
            u_tm.ready_period[port] = 1;
          end
          1: begin
            u_tm.ready_mode[port]   = u_tm.READY_TOGGLE;
            u_tm.ready_period[port] = 3;
          end
          default: begin
            u_tm.ready_mode[port]     = u_tm.READY_RANDOM;
            u_tm.ready_drop_pct[port] = 50;
            u_tm.ready_burst_max      = 2;
          end
        endcase
        mark = u_tm.race_events[port];
        set_enable(1);
        start = now_cycle();
        while (!u_tm.reads_idle() && now_cycle() - start < 2000) cycles(4);
        if (u_tm.race_events[port] == mark) begin
          fail("race", $sformatf("pc%0d and pc%0d never returned beats of their oldest cells in the same cycle",
                                 2 * port, 2 * port + 1));
        end
        $display("race: tm_rd%0d round %0d, %0d cycles with both oldest cells returning", port, round,
                 u_tm.race_events[port] - mark);

        @(negedge clk);
        u_tm.ready_mode[port]     = u_tm.READY_ALWAYS;
        u_tm.ready_drop_pct[port] = 0;
        u_tm.ready_burst_max      = 12;
        drain();
      end
    end

    // Random traffic on one port's pseudo-channels. Its ready drops only
    // briefly, because a port that falls behind its two slices delivers
    // only cells whose data came back long before.
    stage(REG_TREFI, DEF_T_REFI);
    for (int port = 0; port < 2; port++) begin
      int unsigned mark;
      fresh_start();
      u_tm.pool_random(32, (port == 0) ? 4'b0011 : 4'b1100, u_tm.ORDER_SHUFFLED);
      mark = u_tm.race_events[port];
      traffic_on();
      @(negedge clk);
      u_tm.ready_mode[port]     = u_tm.READY_RANDOM;
      u_tm.ready_drop_pct[port] = 10;
      u_tm.ready_burst_max      = 2;
      cycles(2500);
      @(negedge clk);
      u_tm.ready_mode[port]     = u_tm.READY_ALWAYS;
      u_tm.ready_drop_pct[port] = 0;
      u_tm.ready_burst_max      = 12;
      drain();
      if (u_tm.race_events[port] == mark) begin
        fail("race", $sformatf("no cycle with both oldest cells of pc%0d and pc%0d returning under random traffic",
                               2 * port, 2 * port + 1));
      end
    end
  endtask

  function automatic int unsigned race_ptr(int s, int bank);
    return bank_ptr(s, bank, 300 + bank, 1);
  endfunction

  // --------------------------------------------------------------------------
  // oldest_latency: the block's oldest cell against a busy port
  // --------------------------------------------------------------------------
  // The oldest read waits on the write to its own cell, whose beats are held
  // back, while younger reads of the other pseudo-channel of its port leave
  // on the port. Once the beats are released, the oldest cell's data reaches
  // the PHY port while younger cells are back or on the port, and each of its
  // beats must still leave within the bound.
  localparam int YOUNG_CELLS = 48;

  task automatic test_oldest_latency();
    int unsigned on_port;
    int unsigned behind;
    for (int round = 0; round < 4; round++) begin
      int          young_pc;
      int unsigned young [$];
      int unsigned oldest_ptr;
      int unsigned checked;
      int unsigned written;
      longint      start;
      young_pc   = round ^ 1;
      oldest_ptr = bank_ptr(round, 5, 700, 1);

      // stored cells of the younger pseudo-channel
      fresh_start();
      young.delete();
      u_tm.universe.delete();
      for (int i = 0; i < YOUNG_CELLS; i++) young.push_back(bank_ptr(young_pc, i % 16, 400 + i, i % 4));
      u_tm.universe = young;
      u_tm.restart_pool();
      u_tm.rcy_in_order = 1;
      u_tm.rcy_on       = 1;
      u_tm.rreq_mode    = u_tm.READ_OFF;
      u_tm.packet_max   = 1;
      u_tm.wr_gap_pct   = 0;
      u_tm.wr_budget    = '{YOUNG_CELLS / 2, YOUNG_CELLS / 2};
      u_tm.wr_on        = '{1, 1};
      written = u_tm.cells_written;
      wait_written(written + YOUNG_CELLS, 3000, "oldest_latency");
      cycles(100);

      // the oldest read waits on its own write, whose beats 1 to 7 are held
      @(negedge clk);
      u_tm.to_recycle.push_back(oldest_ptr);
      u_tm.wr_pause  = '{1, 0};
      u_tm.wr_budget = '{1, 0};
      u_tm.wr_on     = '{1, 0};
      start = now_cycle();
      while (!u_tm.alloc_cycle.exists(oldest_ptr) && now_cycle() - start < 500) cycles(1);
      if (!u_tm.alloc_cycle.exists(oldest_ptr)) fail("oldest_latency", $sformatf("%08h not allocated", oldest_ptr));
      @(negedge clk);
      u_tm.read_next.push_back(oldest_ptr);
      foreach (young[i]) u_tm.read_next.push_back(young[i]);
      cycles(60);

      // release the write while the younger cells leave
      checked = u_tm.latency_checked;
      on_port = u_tm.latency_on_port;
      behind  = u_tm.latency_behind_ready;
      @(negedge clk);
      u_tm.wr_pause = '{0, 0};
      start = now_cycle();
      while (!(u_tm.reads_idle() && u_tm.read_next.size() == 0) && now_cycle() - start < 3000) cycles(4);
      $display("oldest_latency: pc%0d oldest, pc%0d younger, %0d latency checks, %0d with a younger cell on the port, %0d with its data back",
               round, young_pc, u_tm.latency_checked - checked, u_tm.latency_on_port - on_port,
               u_tm.latency_behind_ready - behind);
      if (u_tm.latency_on_port == on_port && u_tm.latency_behind_ready == behind) begin
        fail("oldest_latency", $sformatf("no latency check of %08h on pc%0d applied while pc%0d had a younger cell back or on the port",
                                         oldest_ptr, round, young_pc));
      end
      drain();
    end

    // random traffic on one port's pseudo-channels
    fresh_start();
    u_tm.pool_random(32, 4'b0011, u_tm.ORDER_SHUFFLED);
    on_port = u_tm.latency_on_port;
    traffic_on();
    cycles(3000);
    drain();
    if (u_tm.latency_on_port == on_port) begin
      fail("oldest_latency", "no latency check applied with a younger cell of the other pseudo-channel on the port");
    end
  endtask

  // --------------------------------------------------------------------------
  // port_stall: one read port held for hundreds of cycles
  // --------------------------------------------------------------------------
  // The held port stops in mid-cell. Reads of every pseudo-channel go on for
  // a while, and then the TM reads only cells of the other port. That port
  // must deliver a cell in every window that starts with the oldest cell of
  // one of its pseudo-channels fully back from the PHY. A younger cell that
  // is back may wait for an older one of its pseudo-channel, which can sit
  // in its bank queue behind a write batch. Both ports are then held in turn
  // while the TM reads every pseudo-channel, so requests for the running port
  // can wait behind the held one, and every cell must arrive after the
  // release.
  localparam int STALL_CYCLES = 800;
  localparam int STALL_WINDOW = 100;
  localparam int STALL_FEWEST = 20;

  function automatic bit mid_cell(int port);
    longint index;
    index = u_tm.model.port_cell[port];
    if (index < 0) return 0;
    return u_tm.model.reads[index].delivered inside {[1:6]};
  endfunction

  task automatic test_port_stall();
    u_tm.pool_random(32, 4'hf, u_tm.ORDER_SHUFFLED);
    set_enable(1);
    traffic_on();
    cycles(1500);

    for (int held = 0; held < 2; held++) begin
      int          running;
      int unsigned total;
      longint      start;
      running = 1 - held;

      // hold the port in mid-cell
      start = now_cycle();
      do @(negedge clk);
      while (!mid_cell(held) && now_cycle() - start < 2000);
      if (!mid_cell(held)) fail("port_stall", $sformatf("no cell in progress on tm_rd%0d to stop", held));
      u_tm.ready_mode[held]     = u_tm.READY_RANDOM;
      u_tm.ready_drop_pct[held] = 100;
      cycles(100);

      // only the running port's cells are read
      @(negedge clk);
      u_tm.read_pc_mask = (running == 0) ? 4'b0011 : 4'b1100;
      total = 0;
      for (int window = 0; window < STALL_CYCLES / STALL_WINDOW; window++) begin
        int unsigned mark;
        bit          back;
        back = 0;
        for (int pc = 2 * running; pc < 2 * running + 2; pc++) begin
          if (u_tm.model.channel_order[pc].size() > 0
              && u_tm.model.reads[u_tm.model.channel_order[pc][0]].returned == 8'hff) back = 1;
        end
        mark = u_tm.cells_on_port[running];
        cycles(STALL_WINDOW);
        total += u_tm.cells_on_port[running] - mark;
        if (back && u_tm.cells_on_port[running] == mark) begin
          fail($sformatf("tm_rd%0d", running), $sformatf("no cell left in %0d cycles with the oldest cell of a pseudo-channel fully back from the PHY, while tm_rd%0d was held",
                                                       STALL_WINDOW, held));
        end
      end
      $display("port_stall: tm_rd%0d held %0d cycles, %0d cells left on tm_rd%0d meanwhile", held, STALL_CYCLES + 100,
               total, running);
      if (total < STALL_FEWEST) begin
        fail($sformatf("tm_rd%0d", running), $sformatf("only %0d cells left in %0d cycles while tm_rd%0d was held", total,
                                                     STALL_CYCLES, held));
      end

      @(negedge clk);
      u_tm.ready_mode[held]     = u_tm.READY_ALWAYS;
      u_tm.ready_drop_pct[held] = 0;
      u_tm.read_pc_mask         = 4'hf;
      cycles(1000);
    end

    // held while the TM reads every pseudo-channel
    for (int held = 0; held < 2; held++) begin
      @(negedge clk);
      u_tm.ready_mode[held]     = u_tm.READY_RANDOM;
      u_tm.ready_drop_pct[held] = 100;
      cycles(600);
      @(negedge clk);
      u_tm.ready_mode[held]     = u_tm.READY_ALWAYS;
      u_tm.ready_drop_pct[held] = 0;
      cycles(1000);
    end
    drain();
  endtask

endmodule
