// ============================================================================
// hbmc_sched_view.sv
// Scheduler and PHY registers with defined outputs only
// ============================================================================

// Column fields count only with dfi_col_valid, the write buffer beat only
// with its read enable, and the returned beat's slot and index only while
// a read is outstanding. Other outputs are shown as they are.
module hbmc_sched_view (
  input  logic           clk,
  input  logic           rst_n,
  input  hbmc_pkg::cfg_t cfg,
  input  logic [15:0]    queued,
  input  logic [15:0]    read_valid,
  input  logic [95:0]    read_tag,
  input  logic [15:0]    read_blocked,
  input  logic [15:0]    write_valid,
  input  logic [63:0]    write_slot,
  input  logic [14:0]    pop_row,
  input  logic [1:0]     pop_cell,
  input  logic [5:0]     pop_tag,
  input  logic [3:0]     read_slot,
  input  logic           read_slot_return,
  input  logic [15:0]    slot_full,
  input  logic           ref_due,
  input  logic           ref_urgent,
  input  logic [3:0]     ref_bank,
  input  logic [255:0]   wbuf_rd_data,
  input  logic           dfi_rddata_valid,
  input  logic [255:0]   dfi_rddata,
  output logic           seen_pop_valid,
  output logic           seen_pop_write,
  output logic [3:0]     seen_pop_bank,
  output logic           seen_read_activate,
  output logic           seen_wbuf_rd_en,
  output logic [3:0]     seen_wbuf_rd_slot,
  output logic [2:0]     seen_wbuf_rd_beat,
  output logic           seen_wbuf_free_en,
  output logic [3:0]     seen_wbuf_free_slot,
  output logic           seen_ref_issue,
  output logic [3:0]     seen_ref_issue_bank,
  output logic [15:0]    seen_bank_idle,
  output logic           seen_dfi_row_valid,
  output logic [1:0]     seen_dfi_row_cmd,
  output logic [1:0]     seen_dfi_row_bg,
  output logic [1:0]     seen_dfi_row_bank,
  output logic [14:0]    seen_dfi_row_addr,
  output logic           seen_dfi_col_valid,
  output logic           seen_dfi_col_write,
  output logic           seen_dfi_col_ap,
  output logic [1:0]     seen_dfi_col_bg,
  output logic [1:0]     seen_dfi_col_bank,
  output logic [4:0]     seen_dfi_col_addr,
  output logic           seen_dfi_wrdata_en,
  output logic [255:0]   seen_dfi_wrdata,
  output logic           seen_beat_valid,
  output logic [3:0]     seen_beat_slot,
  output logic [2:0]     seen_beat_idx,
  output logic [255:0]   seen_beat_data,
  output logic           seen_rd_outstanding
);

  logic         pop_valid;
  logic         pop_write;
  logic [3:0]   pop_bank;
  logic         read_activate;
  logic         wbuf_rd_en;
  logic [3:0]   wbuf_rd_slot;
  logic [2:0]   wbuf_rd_beat;
  logic         wbuf_free_en;
  logic [3:0]   wbuf_free_slot;
  logic         ref_issue;
  logic [3:0]   ref_issue_bank;
  logic [15:0]  bank_idle;
  logic         row_valid;
  logic [1:0]   row_cmd;
  logic [1:0]   row_bg;
  logic [1:0]   row_bank;
  logic [14:0]  row_addr;
  logic         col_valid;
  logic         col_write;
  logic         col_ap;
  logic [1:0]   col_bg;
  logic [1:0]   col_bank;
  logic [4:0]   col_addr;
  logic [3:0]   col_slot;
  logic         dfi_row_valid;
  logic [1:0]   dfi_row_cmd;
  logic [1:0]   dfi_row_bg;
  logic [1:0]   dfi_row_bank;
  logic [14:0]  dfi_row_addr;
  logic         dfi_col_valid;
  logic         dfi_col_write;
  logic         dfi_col_ap;
  logic [1:0]   dfi_col_bg;
  logic [1:0]   dfi_col_bank;
  logic [4:0]   dfi_col_addr;
  logic         dfi_wrdata_en;
  logic [255:0] dfi_wrdata;
  logic         beat_valid;
  logic [3:0]   beat_slot;
  logic [2:0]   beat_idx;
  logic [255:0] beat_data;
  logic         rd_outstanding;

  hbmc_sched u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg              (cfg),
    .queued           (queued),
    .read_valid       (read_valid),
    .read_tag         (read_tag),
    .read_blocked     (read_blocked),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .pop_row          (pop_row),
    .pop_cell         (pop_cell),
    .pop_tag          (pop_tag),
    .read_slot        (read_slot),
    .read_slot_return (read_slot_return),
    .slot_full        (slot_full),
    .ref_due          (ref_due),
    .ref_urgent       (ref_urgent),
    .ref_bank         (ref_bank),
    .pop_valid        (pop_valid),
    .pop_write        (pop_write),
    .pop_bank         (pop_bank),
    .read_activate    (read_activate),
    .wbuf_rd_en       (wbuf_rd_en),
    .wbuf_rd_slot     (wbuf_rd_slot),
    .wbuf_rd_beat     (wbuf_rd_beat),
    .wbuf_free_en     (wbuf_free_en),
    .wbuf_free_slot   (wbuf_free_slot),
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

  hbmc_dfi u_dfi (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .rd_outstanding   (rd_outstanding)
  );

  assign seen_pop_valid         = pop_valid;
  assign seen_pop_write         = pop_write;
  assign seen_pop_bank          = pop_bank;
  assign seen_read_activate     = read_activate;
  assign seen_wbuf_rd_en        = wbuf_rd_en;
  assign seen_wbuf_rd_slot      = wbuf_rd_slot;
  assign seen_wbuf_rd_beat      = wbuf_rd_en ? wbuf_rd_beat : '0;
  assign seen_wbuf_free_en      = wbuf_free_en;
  assign seen_wbuf_free_slot    = wbuf_free_slot;
  assign seen_ref_issue         = ref_issue;
  assign seen_ref_issue_bank    = ref_issue_bank;
  assign seen_bank_idle         = bank_idle;
  assign seen_dfi_row_valid     = dfi_row_valid;
  assign seen_dfi_row_cmd       = dfi_row_cmd;
  assign seen_dfi_row_bg        = dfi_row_bg;
  assign seen_dfi_row_bank      = dfi_row_bank;
  assign seen_dfi_row_addr      = dfi_row_addr;
  assign seen_dfi_col_valid     = dfi_col_valid;
  assign seen_dfi_col_write     = dfi_col_write;
  assign seen_dfi_col_ap        = dfi_col_ap;
  assign seen_dfi_col_bg        = dfi_col_bg;
  assign seen_dfi_col_bank      = dfi_col_bank;
  assign seen_dfi_col_addr      = dfi_col_valid ? dfi_col_addr : '0;
  assign seen_dfi_wrdata_en     = dfi_wrdata_en;
  assign seen_dfi_wrdata        = dfi_wrdata;
  assign seen_beat_valid        = beat_valid;
  assign seen_beat_slot         = rd_outstanding ? beat_slot : '0;
  assign seen_beat_idx          = rd_outstanding ? beat_idx : '0;
  assign seen_beat_data         = beat_data;
  assign seen_rd_outstanding    = rd_outstanding;

endmodule
