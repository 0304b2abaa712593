// ============================================================================
// hbmc_slice.sv
// One pseudo-channel slice of the packet buffer
// ============================================================================

module hbmc_slice #(
  parameter int QUEUE_DEPTH = hbmc_pkg::QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         xb_req_valid,
  input  logic         xb_req_write,
  input  logic [1:0]   xb_req_bg,
  input  logic [1:0]   xb_req_bank,
  input  logic [14:0]  xb_req_row,
  input  logic [1:0]   xb_req_cell,
  input  logic         xb_wr_valid,
  input  logic [255:0] xb_wr_data,
  input  logic         xb_rd_credit,
  input  logic [164:0] xb_cfg,
  output logic         xb_bank_free,
  output logic [3:0]   xb_bank_free_id,
  output logic         xb_wbuf_free,
  output logic         xb_rob_free,
  output logic         xb_rd_valid,
  output logic [255:0] xb_rd_data,
  output logic         xb_rd_odd,
  output logic [20:0]  xb_rd_tag,
  output logic         xb_rd_due,
  output logic         xb_rd_complete,

  output logic         dfi_row_valid,
  output logic [1:0]   dfi_row_cmd,
  output logic [1:0]   dfi_row_bg,
  output logic [1:0]   dfi_row_bank,
  output logic [14:0]  dfi_row_addr,
  output logic         dfi_col_valid,
  output logic         dfi_col_write,
  output logic         dfi_col_ap,
  output logic [1:0]   dfi_col_bg,
  output logic [1:0]   dfi_col_bank,
  output logic [4:0]   dfi_col_addr,
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  input  logic         dfi_rddata_valid,
  input  logic [255:0] dfi_rddata
);

  // Scan chains are stitched in the layout
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // The top drives these from reset flops one cycle ahead, so they need no
  // reset of their own and nothing stands between a pin and its flop.
  logic                rst_n_q;
  logic                req_valid;
  logic                req_write;
  logic [3:0]          req_bank;
  logic [14:0]         req_row;
  logic [1:0]          req_cell;
  logic                wr_valid;
  logic [255:0]        wr_data;
  logic                rd_credit;
  hbmc_pkg::cfg_t      cfg;

  always_ff @(posedge clk) begin
    rst_n_q   <= rst_n;
    req_valid <= xb_req_valid;
    req_write <= xb_req_write;
    req_bank  <= {xb_req_bg, xb_req_bank};
    req_row   <= xb_req_row;
    req_cell  <= xb_req_cell;
    wr_valid  <= xb_wr_valid;
    wr_data   <= xb_wr_data;
    rd_credit <= xb_rd_credit;
    cfg       <= hbmc_pkg::cfg_t'(xb_cfg);
  end

  // --------------------------------------------------------------------------
  // Request intake
  // --------------------------------------------------------------------------
  logic        wbuf_alloc;
  logic [3:0]  wbuf_alloc_slot;
  logic        rob_alloc;
  logic [5:0]  rob_alloc_index;

  assign wbuf_alloc = req_valid && req_write;
  assign rob_alloc  = req_valid && !req_write;

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------
  logic        pop_valid;
  logic        pop_write;
  logic [3:0]  pop_bank;
  logic [14:0] pop_row;
  logic [1:0]  pop_cell;
  logic [5:0]  pop_tag;
  logic [15:0] queued;
  logic [15:0] read_valid;
  logic [95:0] read_tag;
  logic [15:0] read_blocked;
  logic [15:0] write_valid;
  logic [63:0] write_slot;

  hbmc_bank_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank_queue (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .push_valid   (req_valid),
    .push_write   (req_write),
    .push_bank    (req_bank),
    .push_row     (req_row),
    .push_cell    (req_cell),
    .push_tag     (req_write ? {2'b00, wbuf_alloc_slot} : rob_alloc_index),
    .pop_valid    (pop_valid),
    .pop_write    (pop_write),
    .pop_bank     (pop_bank),
    .pop_row      (pop_row),
    .pop_cell     (pop_cell),
    .pop_tag      (pop_tag),
    .queued       (queued),
    .read_valid   (read_valid),
    .read_tag     (read_tag),
    .read_blocked (read_blocked),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .bank_free    (xb_bank_free),
    .bank_free_id (xb_bank_free_id)
  );

  // --------------------------------------------------------------------------
  // Refresh planner
  // --------------------------------------------------------------------------
  logic        ref_due;
  logic        ref_urgent;
  logic [3:0]  ref_bank;
  logic        ref_issue;
  logic [3:0]  ref_issue_bank;
  logic [15:0] bank_idle;

  hbmc_refresh u_refresh (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .t_refi         (cfg.t_refi),
    .bank_idle      (bank_idle),
    .bank_queued    (queued),
    .ref_issue      (ref_issue),
    .ref_issue_bank (ref_issue_bank),
    .ref_due        (ref_due),
    .ref_urgent     (ref_urgent),
    .ref_bank       (ref_bank)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  logic [15:0] slot_full;
  logic        read_activate;
  logic [3:0]  read_slot;
  logic        read_slot_return;
  logic        wbuf_rd_en;
  logic [3:0]  wbuf_rd_slot;
  logic [2:0]  wbuf_rd_beat;
  logic        wbuf_free_en;
  logic [3:0]  wbuf_free_slot;

  logic        row_valid;
  logic [1:0]  row_cmd;
  logic [1:0]  row_bg;
  logic [1:0]  row_bank;
  logic [14:0] row_addr;
  logic        col_valid;
  logic        col_write;
  logic        col_ap;
  logic [1:0]  col_bg;
  logic [1:0]  col_bank;
  logic [4:0]  col_addr;
  logic [3:0]  col_slot;

  hbmc_sched u_sched (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .cfg              (cfg),
    .queued           (queued),
    .read_valid       (read_valid),
    .read_tag         (read_tag),
    .read_blocked     (read_blocked),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .pop_valid        (pop_valid),
    .pop_write        (pop_write),
    .pop_bank         (pop_bank),
    .pop_row          (pop_row),
    .pop_cell         (pop_cell),
    .pop_tag          (pop_tag),
    .read_activate    (read_activate),
    .read_slot        (read_slot),
    .read_slot_return (read_slot_return),
    .slot_full        (slot_full),
    .wbuf_rd_en       (wbuf_rd_en),
    .wbuf_rd_slot     (wbuf_rd_slot),
    .wbuf_rd_beat     (wbuf_rd_beat),
    .wbuf_free_en     (wbuf_free_en),
    .wbuf_free_slot   (wbuf_free_slot),
    .ref_due          (ref_due),
    .ref_urgent       (ref_urgent),
    .ref_bank         (ref_bank),
    .ref_issue        (ref_issue),
    .ref_issue_bank   (ref_issue_bank),
    .bank_idle        (bank_idle),
    .row_valid        (row_valid),
    .row_cmd          (row_cmd),
    .row_bg           (row_bg),
    .row_bank         (row_bank),
    .row_addr         (row_addr),
    .col_valid        (col_valid),
    .col_write        (col_write),
    .col_ap           (col_ap),
    .col_bg           (col_bg),
    .col_bank         (col_bank),
    .col_addr         (col_addr),
    .col_slot         (col_slot)
  );

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------
  logic [255:0] wbuf_rd_data;

  hbmc_wbuf u_wbuf (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .alloc      (wbuf_alloc),
    .alloc_slot (wbuf_alloc_slot),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .slot_full  (slot_full),
    .rd_en      (wbuf_rd_en),
    .rd_slot    (wbuf_rd_slot),
    .rd_beat    (wbuf_rd_beat),
    .rd_data    (wbuf_rd_data),
    .free_en    (wbuf_free_en),
    .free_slot  (wbuf_free_slot),
    .free_pulse (xb_wbuf_free)
  );

  // --------------------------------------------------------------------------
  // PHY port
  // --------------------------------------------------------------------------
  logic         beat_valid;
  logic [3:0]   beat_slot;
  logic [2:0]   beat_idx;
  logic [255:0] beat_data;
  logic         unused_rd_outstanding;

  hbmc_dfi u_dfi (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .row_valid        (row_valid),
    .row_cmd          (row_cmd),
    .row_bg           (row_bg),
    .row_bank         (row_bank),
    .row_addr         (row_addr),
    .col_valid        (col_valid),
    .col_write        (col_write),
    .col_ap           (col_ap),
    .col_bg           (col_bg),
    .col_bank         (col_bank),
    .col_addr         (col_addr),
    .col_slot         (col_slot),
    .wbuf_rd_data     (wbuf_rd_data),
    .dfi_row_valid    (dfi_row_valid),
    .dfi_row_cmd      (dfi_row_cmd),
    .dfi_row_bg       (dfi_row_bg),
    .dfi_row_bank     (dfi_row_bank),
    .dfi_row_addr     (dfi_row_addr),
    .dfi_col_valid    (dfi_col_valid),
    .dfi_col_write    (dfi_col_write),
    .dfi_col_ap       (dfi_col_ap),
    .dfi_col_bg       (dfi_col_bg),
    .dfi_col_bank     (dfi_col_bank),
    .dfi_col_addr     (dfi_col_addr),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_idx         (beat_idx),
    .beat_data        (beat_data),
    .rd_outstanding   (unused_rd_outstanding)
  );

  // RD of a cell's beat 0, the start of its data's due time
  logic read_issue;

  assign read_issue = col_valid && !col_write && (col_addr[2:0] == 3'd0);

  // --------------------------------------------------------------------------
  // Read reorder buffer
  // --------------------------------------------------------------------------
  hbmc_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .alloc          (rob_alloc),
    .alloc_index    (rob_alloc_index),
    .activate       (read_activate),
    .activate_index (pop_tag),
    .activate_slot  (read_slot),
    .slot_return    (read_slot_return),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_idx       (beat_idx),
    .beat_data      (beat_data),
    .activate_tag   ({pop_cell, pop_row, pop_bank[1:0], pop_bank[3:2]}),
    .issue          (read_issue),
    .issue_slot     (col_slot),
    .rl             (cfg.rl),
    .land_credit    (rd_credit),
    .xb_rd_valid    (xb_rd_valid),
    .xb_rd_data     (xb_rd_data),
    .xb_rd_odd      (xb_rd_odd),
    .xb_rd_tag      (xb_rd_tag),
    .xb_rd_due      (xb_rd_due),
    .xb_rd_complete (xb_rd_complete),
    .rob_free_pulse (xb_rob_free)
  );

endmodule
