// ============================================================================
// hbmc_top.sv
// Four-pseudo-channel HBM3 packet-buffer controller
// ============================================================================

module hbmc_top (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         scan_en,
  // Chains 0 to 3 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,

  input  logic         tm_wr0_valid,
  output logic         tm_wr0_ready,
  input  logic [255:0] tm_wr0_data,
  input  logic         tm_wr0_sop,
  output logic         tm_wr0_ptr_valid,
  output logic [31:0]  tm_wr0_ptr,

  input  logic         tm_wr1_valid,
  output logic         tm_wr1_ready,
  input  logic [255:0] tm_wr1_data,
  input  logic         tm_wr1_sop,
  output logic         tm_wr1_ptr_valid,
  output logic [31:0]  tm_wr1_ptr,

  output logic         tm_rd0_valid,
  input  logic         tm_rd0_ready,
  output logic [255:0] tm_rd0_data,
  output logic         tm_rd0_last,
  output logic [22:0]  tm_rd0_ptr,

  output logic         tm_rd1_valid,
  input  logic         tm_rd1_ready,
  output logic [255:0] tm_rd1_data,
  output logic         tm_rd1_last,
  output logic [22:0]  tm_rd1_ptr,

  input  logic         tm_rreq_valid,
  output logic         tm_rreq_ready,
  input  logic [31:0]  tm_rreq_ptr,

  input  logic         tm_rcy_valid,
  output logic         tm_rcy_ready,
  input  logic [31:0]  tm_rcy_ptr,

  output logic         dfi0_row_valid,
  output logic [1:0]   dfi0_row_cmd,
  output logic [1:0]   dfi0_row_bg,
  output logic [1:0]   dfi0_row_bank,
  output logic [14:0]  dfi0_row_addr,
  output logic         dfi0_col_valid,
  output logic         dfi0_col_write,
  output logic         dfi0_col_ap,
  output logic [1:0]   dfi0_col_bg,
  output logic [1:0]   dfi0_col_bank,
  output logic [4:0]   dfi0_col_addr,
  output logic         dfi0_wrdata_en,
  output logic [255:0] dfi0_wrdata,
  input  logic         dfi0_rddata_valid,
  input  logic [255:0] dfi0_rddata,

  output logic         dfi1_row_valid,
  output logic [1:0]   dfi1_row_cmd,
  output logic [1:0]   dfi1_row_bg,
  output logic [1:0]   dfi1_row_bank,
  output logic [14:0]  dfi1_row_addr,
  output logic         dfi1_col_valid,
  output logic         dfi1_col_write,
  output logic         dfi1_col_ap,
  output logic [1:0]   dfi1_col_bg,
  output logic [1:0]   dfi1_col_bank,
  output logic [4:0]   dfi1_col_addr,
  output logic         dfi1_wrdata_en,
  output logic [255:0] dfi1_wrdata,
  input  logic         dfi1_rddata_valid,
  input  logic [255:0] dfi1_rddata,

  output logic         dfi2_row_valid,
  output logic [1:0]   dfi2_row_cmd,
  output logic [1:0]   dfi2_row_bg,
  output logic [1:0]   dfi2_row_bank,
  output logic [14:0]  dfi2_row_addr,
  output logic         dfi2_col_valid,
  output logic         dfi2_col_write,
  output logic         dfi2_col_ap,
  output logic [1:0]   dfi2_col_bg,
  output logic [1:0]   dfi2_col_bank,
  output logic [4:0]   dfi2_col_addr,
  output logic         dfi2_wrdata_en,
  output logic [255:0] dfi2_wrdata,
  input  logic         dfi2_rddata_valid,
  input  logic [255:0] dfi2_rddata,

  output logic         dfi3_row_valid,
  output logic [1:0]   dfi3_row_cmd,
  output logic [1:0]   dfi3_row_bg,
  output logic [1:0]   dfi3_row_bank,
  output logic [14:0]  dfi3_row_addr,
  output logic         dfi3_col_valid,
  output logic         dfi3_col_write,
  output logic         dfi3_col_ap,
  output logic [1:0]   dfi3_col_bg,
  output logic [1:0]   dfi3_col_bank,
  output logic [4:0]   dfi3_col_addr,
  output logic         dfi3_wrdata_en,
  output logic [255:0] dfi3_wrdata,
  input  logic         dfi3_rddata_valid,
  input  logic [255:0] dfi3_rddata,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic                 core_rst_n;
  logic                 axi_rst_n;
  logic [3:0]           slice_rst_n_q;

  hbmc_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  hbmc_reset_sync u_axi_reset (
    .clk         (aclk),
    .rst_async_n (aresetn),
    .rst_sync_n  (axi_rst_n)
  );

  // One stage per slice, placed next to it
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {4{core_rst_n}};
  end

  // --------------------------------------------------------------------------
  // Nets between the units and the slices
  // --------------------------------------------------------------------------
  logic [1:0]           head_valid;
  logic [1:0]           head_sop;
  logic [1:0]           grant;
  logic [3:0]           grant_slice;
  logic [3:0]           slice_busy;

  logic [3:0]           wr_req_valid;
  logic [15:0]          wr_req_bank;
  logic [59:0]          wr_req_row;
  logic [7:0]           wr_req_cell;

  logic                 rd_req_valid;
  logic [1:0]           rd_req_slice;
  logic [3:0]           rd_req_bank;
  logic [14:0]          rd_req_row;
  logic [1:0]           rd_req_cell;
  logic                 rd_req_ready;

  logic [63:0]          bank_credit_ok;
  logic [191:0]         bank_occupancy;
  logic [3:0]           wbuf_credit_ok;
  logic [3:0]           wbuf_spare;
  logic [63:0]          credit_wait;

  logic [3:0]           list_push_valid;
  logic [3:0]           list_push_bank;
  logic [16:0]          list_push_entry;
  logic [3:0]           list_pop_valid;
  logic [15:0]          list_pop_bank;
  logic [63:0]          list_head_valid;
  logic [1087:0]        list_head_entry;
  logic [63:0]          list_full;

  logic [1:0]           evt_wr_alloc;
  logic                 evt_rcy;
  logic                 evt_rreq;
  logic [1:0]           evt_rd_cell;
  logic [164:0]         cfg;

  logic [3:0]           xb_req_valid;
  logic [3:0]           xb_req_write;
  logic [7:0]           xb_req_bg;
  logic [7:0]           xb_req_bank;
  logic [59:0]          xb_req_row;
  logic [7:0]           xb_req_cell;
  logic [3:0]           xb_wr_valid;
  logic [1023:0]        xb_wr_data;
  logic [3:0]           xb_rd_credit;
  logic [3:0]           xb_bank_free;
  logic [15:0]          xb_bank_free_id;
  logic [3:0]           xb_wbuf_free;
  logic [3:0]           xb_rob_free;
  logic [3:0]           xb_rd_valid;
  logic [1023:0]        xb_rd_data;
  logic [3:0]           xb_rd_odd;
  logic [83:0]          xb_rd_tag;
  logic [3:0]           xb_rd_due;
  logic [3:0]           xb_rd_complete;

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------
  hbmc_wr_xbar u_wr_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tm_wr0_valid (tm_wr0_valid),
    .tm_wr0_sop   (tm_wr0_sop),
    .tm_wr0_data  (tm_wr0_data),
    .tm_wr0_ready (tm_wr0_ready),
    .tm_wr1_valid (tm_wr1_valid),
    .tm_wr1_sop   (tm_wr1_sop),
    .tm_wr1_data  (tm_wr1_data),
    .tm_wr1_ready (tm_wr1_ready),
    .head_valid   (head_valid),
    .head_sop     (head_sop),
    .grant        (grant),
    .grant_slice  (grant_slice),
    .slice_busy   (slice_busy),
    .xb_wr_valid  (xb_wr_valid),
    .xb_wr_data   (xb_wr_data)
  );

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  hbmc_alloc #(
    .QUEUE_DEPTH (hbmc_pkg::QUEUE_DEPTH)
  ) u_alloc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_valid       (head_valid),
    .head_sop         (head_sop),
    .slice_busy       (slice_busy),
    .grant            (grant),
    .grant_slice      (grant_slice),
    .tm_wr0_ptr_valid (tm_wr0_ptr_valid),
    .tm_wr0_ptr       (tm_wr0_ptr),
    .tm_wr1_ptr_valid (tm_wr1_ptr_valid),
    .tm_wr1_ptr       (tm_wr1_ptr),
    .tm_rcy_valid     (tm_rcy_valid),
    .tm_rcy_ptr       (tm_rcy_ptr),
    .tm_rcy_ready     (tm_rcy_ready),
    .bank_credit_ok   (bank_credit_ok),
    .bank_occupancy   (bank_occupancy),
    .wbuf_credit_ok   (wbuf_credit_ok),
    .wbuf_spare       (wbuf_spare),
    .credit_wait      (credit_wait),
    .wr_req_valid     (wr_req_valid),
    .wr_req_bank      (wr_req_bank),
    .wr_req_row       (wr_req_row),
    .wr_req_cell      (wr_req_cell),
    .evt_wr_alloc     (evt_wr_alloc),
    .evt_rcy          (evt_rcy),
    .list_push_valid  (list_push_valid),
    .list_push_bank   (list_push_bank),
    .list_push_entry  (list_push_entry),
    .list_pop_valid   (list_pop_valid),
    .list_pop_bank    (list_pop_bank),
    .list_head_valid  (list_head_valid),
    .list_head_entry  (list_head_entry),
    .list_full        (list_full)
  );

  // Free lists, one macro per pseudo-channel
  for (genvar s = 0; s < 4; s++) begin : g_list
    hbmc_freelist u_freelist (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .push_valid (list_push_valid[s]),
      .push_bank  (list_push_bank),
      .push_entry (list_push_entry),
      .pop_valid  (list_pop_valid[s]),
      .pop_bank   (list_pop_bank[s*4 +: 4]),
      .head_valid (list_head_valid[s*16 +: 16]),
      .head_entry (list_head_entry[s*272 +: 272]),
      .full       (list_full[s*16 +: 16])
    );
  end

  // --------------------------------------------------------------------------
  // Credits and request channels
  // --------------------------------------------------------------------------
  hbmc_credit #(
    .QUEUE_DEPTH (hbmc_pkg::QUEUE_DEPTH)
  ) u_credit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_req_valid    (wr_req_valid),
    .wr_req_bank     (wr_req_bank),
    .wr_req_row      (wr_req_row),
    .wr_req_cell     (wr_req_cell),
    .rd_req_valid    (rd_req_valid),
    .rd_req_slice    (rd_req_slice),
    .rd_req_bank     (rd_req_bank),
    .rd_req_row      (rd_req_row),
    .rd_req_cell     (rd_req_cell),
    .rd_req_ready    (rd_req_ready),
    .xb_bank_free    (xb_bank_free),
    .xb_bank_free_id (xb_bank_free_id),
    .xb_wbuf_free    (xb_wbuf_free),
    .xb_rob_free     (xb_rob_free),
    .credit_wait     (credit_wait),
    .bank_credit_ok  (bank_credit_ok),
    .bank_occupancy  (bank_occupancy),
    .wbuf_credit_ok  (wbuf_credit_ok),
    .wbuf_spare      (wbuf_spare),
    .xb_req_valid    (xb_req_valid),
    .xb_req_write    (xb_req_write),
    .xb_req_bg       (xb_req_bg),
    .xb_req_bank     (xb_req_bank),
    .xb_req_row      (xb_req_row),
    .xb_req_cell     (xb_req_cell)
  );

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------
  hbmc_rd_gather u_rd_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tm_rreq_valid (tm_rreq_valid),
    .tm_rreq_ptr   (tm_rreq_ptr),
    .tm_rreq_ready (tm_rreq_ready),
    .rd_req_valid  (rd_req_valid),
    .rd_req_slice  (rd_req_slice),
    .rd_req_bank   (rd_req_bank),
    .rd_req_row    (rd_req_row),
    .rd_req_cell   (rd_req_cell),
    .rd_req_ready  (rd_req_ready),
    .xb_rd_valid    (xb_rd_valid),
    .xb_rd_data     (xb_rd_data),
    .xb_rd_odd      (xb_rd_odd),
    .xb_rd_tag      (xb_rd_tag),
    .xb_rd_due      (xb_rd_due),
    .xb_rd_complete (xb_rd_complete),
    .xb_rd_credit   (xb_rd_credit),
    .tm_rd0_valid  (tm_rd0_valid),
    .tm_rd0_data   (tm_rd0_data),
    .tm_rd0_last   (tm_rd0_last),
    .tm_rd0_ptr    (tm_rd0_ptr),
    .tm_rd0_ready  (tm_rd0_ready),
    .tm_rd1_valid  (tm_rd1_valid),
    .tm_rd1_data   (tm_rd1_data),
    .tm_rd1_last   (tm_rd1_last),
    .tm_rd1_ptr    (tm_rd1_ptr),
    .tm_rd1_ready  (tm_rd1_ready),
    .evt_rreq      (evt_rreq),
    .evt_rd_cell   (evt_rd_cell)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  hbmc_axi_regs u_axi_regs (
    .aclk         (aclk),
    .arst_n       (axi_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .evt_wr_alloc (evt_wr_alloc),
    .evt_rcy      (evt_rcy),
    .evt_rreq     (evt_rreq),
    .evt_rd_cell  (evt_rd_cell),
    .cfg          (cfg)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  hbmc_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),

    .xb_req_valid     (xb_req_valid[0]),
    .xb_req_write     (xb_req_write[0]),
    .xb_req_bg        (xb_req_bg[1:0]),
    .xb_req_bank      (xb_req_bank[1:0]),
    .xb_req_row       (xb_req_row[14:0]),
    .xb_req_cell      (xb_req_cell[1:0]),
    .xb_wr_valid      (xb_wr_valid[0]),
    .xb_wr_data       (xb_wr_data[255:0]),
    .xb_rd_credit     (xb_rd_credit[0]),
    .xb_cfg           (cfg),
    .xb_bank_free     (xb_bank_free[0]),
    .xb_bank_free_id  (xb_bank_free_id[3:0]),
    .xb_wbuf_free     (xb_wbuf_free[0]),
    .xb_rob_free      (xb_rob_free[0]),
    .xb_rd_valid      (xb_rd_valid[0]),
    .xb_rd_data       (xb_rd_data[255:0]),
    .xb_rd_odd        (xb_rd_odd[0]),
    .xb_rd_tag        (xb_rd_tag[20:0]),
    .xb_rd_due        (xb_rd_due[0]),
    .xb_rd_complete   (xb_rd_complete[0]),

    .dfi_row_valid     (dfi0_row_valid),
    .dfi_row_cmd       (dfi0_row_cmd),
    .dfi_row_bg        (dfi0_row_bg),
    .dfi_row_bank      (dfi0_row_bank),
    .dfi_row_addr      (dfi0_row_addr),
    .dfi_col_valid     (dfi0_col_valid),
    .dfi_col_write     (dfi0_col_write),
    .dfi_col_ap        (dfi0_col_ap),
    .dfi_col_bg        (dfi0_col_bg),
    .dfi_col_bank      (dfi0_col_bank),
    .dfi_col_addr      (dfi0_col_addr),
    .dfi_wrdata_en     (dfi0_wrdata_en),
    .dfi_wrdata        (dfi0_wrdata),
    .dfi_rddata_valid  (dfi0_rddata_valid),
    .dfi_rddata        (dfi0_rddata)
  );

  hbmc_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),

    .xb_req_valid     (xb_req_valid[1]),
    .xb_req_write     (xb_req_write[1]),
    .xb_req_bg        (xb_req_bg[3:2]),
    .xb_req_bank      (xb_req_bank[3:2]),
    .xb_req_row       (xb_req_row[29:15]),
    .xb_req_cell      (xb_req_cell[3:2]),
    .xb_wr_valid      (xb_wr_valid[1]),
    .xb_wr_data       (xb_wr_data[511:256]),
    .xb_rd_credit     (xb_rd_credit[1]),
    .xb_cfg           (cfg),
    .xb_bank_free     (xb_bank_free[1]),
    .xb_bank_free_id  (xb_bank_free_id[7:4]),
    .xb_wbuf_free     (xb_wbuf_free[1]),
    .xb_rob_free      (xb_rob_free[1]),
    .xb_rd_valid      (xb_rd_valid[1]),
    .xb_rd_data       (xb_rd_data[511:256]),
    .xb_rd_odd        (xb_rd_odd[1]),
    .xb_rd_tag        (xb_rd_tag[41:21]),
    .xb_rd_due        (xb_rd_due[1]),
    .xb_rd_complete   (xb_rd_complete[1]),

    .dfi_row_valid     (dfi1_row_valid),
    .dfi_row_cmd       (dfi1_row_cmd),
    .dfi_row_bg        (dfi1_row_bg),
    .dfi_row_bank      (dfi1_row_bank),
    .dfi_row_addr      (dfi1_row_addr),
    .dfi_col_valid     (dfi1_col_valid),
    .dfi_col_write     (dfi1_col_write),
    .dfi_col_ap        (dfi1_col_ap),
    .dfi_col_bg        (dfi1_col_bg),
    .dfi_col_bank      (dfi1_col_bank),
    .dfi_col_addr      (dfi1_col_addr),
    .dfi_wrdata_en     (dfi1_wrdata_en),
    .dfi_wrdata        (dfi1_wrdata),
    .dfi_rddata_valid  (dfi1_rddata_valid),
    .dfi_rddata        (dfi1_rddata)
  );

  hbmc_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),

    .xb_req_valid     (xb_req_valid[2]),
    .xb_req_write     (xb_req_write[2]),
    .xb_req_bg        (xb_req_bg[5:4]),
    .xb_req_bank      (xb_req_bank[5:4]),
    .xb_req_row       (xb_req_row[44:30]),
    .xb_req_cell      (xb_req_cell[5:4]),
    .xb_wr_valid      (xb_wr_valid[2]),
    .xb_wr_data       (xb_wr_data[767:512]),
    .xb_rd_credit     (xb_rd_credit[2]),
    .xb_cfg           (cfg),
    .xb_bank_free     (xb_bank_free[2]),
    .xb_bank_free_id  (xb_bank_free_id[11:8]),
    .xb_wbuf_free     (xb_wbuf_free[2]),
    .xb_rob_free      (xb_rob_free[2]),
    .xb_rd_valid      (xb_rd_valid[2]),
    .xb_rd_data       (xb_rd_data[767:512]),
    .xb_rd_odd        (xb_rd_odd[2]),
    .xb_rd_tag        (xb_rd_tag[62:42]),
    .xb_rd_due        (xb_rd_due[2]),
    .xb_rd_complete   (xb_rd_complete[2]),

    .dfi_row_valid     (dfi2_row_valid),
    .dfi_row_cmd       (dfi2_row_cmd),
    .dfi_row_bg        (dfi2_row_bg),
    .dfi_row_bank      (dfi2_row_bank),
    .dfi_row_addr      (dfi2_row_addr),
    .dfi_col_valid     (dfi2_col_valid),
    .dfi_col_write     (dfi2_col_write),
    .dfi_col_ap        (dfi2_col_ap),
    .dfi_col_bg        (dfi2_col_bg),
    .dfi_col_bank      (dfi2_col_bank),
    .dfi_col_addr      (dfi2_col_addr),
    .dfi_wrdata_en     (dfi2_wrdata_en),
    .dfi_wrdata        (dfi2_wrdata),
    .dfi_rddata_valid  (dfi2_rddata_valid),
    .dfi_rddata        (dfi2_rddata)
  );

  hbmc_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),

    .xb_req_valid     (xb_req_valid[3]),
    .xb_req_write     (xb_req_write[3]),
    .xb_req_bg        (xb_req_bg[7:6]),
    .xb_req_bank      (xb_req_bank[7:6]),
    .xb_req_row       (xb_req_row[59:45]),
    .xb_req_cell      (xb_req_cell[7:6]),
    .xb_wr_valid      (xb_wr_valid[3]),
    .xb_wr_data       (xb_wr_data[1023:768]),
    .xb_rd_credit     (xb_rd_credit[3]),
    .xb_cfg           (cfg),
    .xb_bank_free     (xb_bank_free[3]),
    .xb_bank_free_id  (xb_bank_free_id[15:12]),
    .xb_wbuf_free     (xb_wbuf_free[3]),
    .xb_rob_free      (xb_rob_free[3]),
    .xb_rd_valid      (xb_rd_valid[3]),
    .xb_rd_data       (xb_rd_data[1023:768]),
    .xb_rd_odd        (xb_rd_odd[3]),
    .xb_rd_tag        (xb_rd_tag[83:63]),
    .xb_rd_due        (xb_rd_due[3]),
    .xb_rd_complete   (xb_rd_complete[3]),

    .dfi_row_valid     (dfi3_row_valid),
    .dfi_row_cmd       (dfi3_row_cmd),
    .dfi_row_bg        (dfi3_row_bg),
    .dfi_row_bank      (dfi3_row_bank),
    .dfi_row_addr      (dfi3_row_addr),
    .dfi_col_valid     (dfi3_col_valid),
    .dfi_col_write     (dfi3_col_write),
    .dfi_col_ap        (dfi3_col_ap),
    .dfi_col_bg        (dfi3_col_bg),
    .dfi_col_bank      (dfi3_col_bank),
    .dfi_col_addr      (dfi3_col_addr),
    .dfi_wrdata_en     (dfi3_wrdata_en),
    .dfi_wrdata        (dfi3_wrdata),
    .dfi_rddata_valid  (dfi3_rddata_valid),
    .dfi_rddata        (dfi3_rddata)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out[3:0] = 4'd0;

endmodule
