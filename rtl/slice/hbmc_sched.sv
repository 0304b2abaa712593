// ============================================================================
// hbmc_sched.sv
// Row and column command scheduler of one slice
// ============================================================================

module hbmc_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  hbmc_pkg::cfg_t cfg,

  input  logic [15:0]  queued,
  input  logic [15:0]  read_valid,
  input  logic [95:0]  read_tag,
  input  logic [15:0]  read_blocked,
  input  logic [15:0]  write_valid,
  input  logic [63:0]  write_slot,
  output logic         pop_valid,
  output logic         pop_write,
  output logic [3:0]   pop_bank,
  input  logic [14:0]  pop_row,
  input  logic [1:0]   pop_cell,
  input  logic [5:0]   pop_tag,

  output logic         read_activate,
  input  logic [3:0]   read_slot,
  input  logic         read_slot_return,

  input  logic [15:0]  slot_full,
  output logic         wbuf_rd_en,
  output logic [3:0]   wbuf_rd_slot,
  output logic [2:0]   wbuf_rd_beat,
  output logic         wbuf_free_en,
  output logic [3:0]   wbuf_free_slot,

  input  logic         ref_due,
  input  logic         ref_urgent,
  input  logic [3:0]   ref_bank,
  output logic         ref_issue,
  output logic [3:0]   ref_issue_bank,
  output logic [15:0]  bank_idle,

  output logic         row_valid,
  output logic [1:0]   row_cmd,
  output logic [1:0]   row_bg,
  output logic [1:0]   row_bank,
  output logic [14:0]  row_addr,
  output logic         col_valid,
  output logic         col_write,
  output logic         col_ap,
  output logic [1:0]   col_bg,
  output logic [1:0]   col_bank,
  output logic [4:0]   col_addr,
  output logic [3:0]   col_slot
);

  localparam int BANKS = hbmc_pkg::NUM_BANKS;
  localparam int CELLS = 6;

  function automatic logic [7:0] saturate_increment(input logic [7:0] value);
    return (value == 8'hFF) ? value : value + 8'd1;
  endfunction

  function automatic logic [7:0] less_one(input logic [7:0] value);
    return (value == 8'd0) ? value : value - 8'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Derived timing values
  // --------------------------------------------------------------------------
  // Timers count from the pick. A row command leaves one cycle after a
  // column command picked in the same cycle, because its address is read
  // from the queue in a second stage, so tRCD needs no extra cycle and the
  // close times after auto-precharge keep one cycle of margin.
  logic [8:0]  rc_load;
  logic [8:0]  ras_rp;
  logic [7:0]  refresh_load;
  logic [9:0]  read_close_load;
  logic [9:0]  write_close_load;
  logic [8:0]  quiet_load;
  logic [7:0]  rcd_load;
  logic [7:0]  faw_load;

  assign ras_rp = 9'(cfg.t_ras) + 9'(cfg.t_rp);

  always_ff @(posedge clk) begin
    rc_load          <= ((ras_rp > 9'(cfg.t_rc)) ? ras_rp : 9'(cfg.t_rc)) - 9'd1;
    refresh_load     <= less_one(cfg.t_rfcpb);
    read_close_load  <= 10'(cfg.t_rtp) + 10'(cfg.t_rp);
    write_close_load <= 10'(cfg.wl) + 10'(cfg.t_wr) + 10'(cfg.t_rp) + 10'd4;
    quiet_load       <= (cfg.t_rfcpb > cfg.rl) ? 9'(cfg.t_rfcpb) : 9'(cfg.rl);
    rcd_load         <= (cfg.t_rcd == 8'd0) ? 8'd1 : cfg.t_rcd;
    faw_load         <= less_one(cfg.t_faw);
  end

  // --------------------------------------------------------------------------
  // Cell slots
  // --------------------------------------------------------------------------
  // Every activated cell holds a slot until its eighth column. The bank is
  // set at the pick and the rest of the entry a cycle later, from the popped
  // queue entry (filled). slot_older[i][j] is set when slot j was activated
  // before slot i.
  logic [CELLS-1:0] slot_valid;
  logic [CELLS-1:0] slot_filled;
  logic [CELLS-1:0] slot_write;
  logic [CELLS-1:0] slot_older  [CELLS];
  logic [3:0]       slot_bank   [CELLS];
  logic [1:0]       slot_cell   [CELLS];
  logic [3:0]       slot_buffer [CELLS];
  logic [7:0]       slot_rcd    [CELLS];
  logic [2:0]       slot_beat   [CELLS];

  // --------------------------------------------------------------------------
  // Shared state
  // --------------------------------------------------------------------------
  logic             write_batch;
  logic [7:0]       batch_started;
  logic             prea_pending;
  logic             quiet_done;
  logic [8:0]       holdoff;
  logic             enable;

  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_refreshing;
  logic [8:0]       rc_timer    [BANKS];
  logic [9:0]       close_timer [BANKS];
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0] eligible_read;
  logic [BANKS-1:0] eligible_write;
  logic [BANKS-1:0] waiting_read;
  logic [BANKS-1:0] waiting_write;
  logic [BANKS-1:0] rotate_mask;

  logic             refresh_ready;
  logic [3:0]       refresh_target;

  logic             act_allowed;
  logic             ref_allowed;
  logic [7:0]       since_row;
  logic [7:0]       since_act;
  logic [7:0]       since_ref;
  logic [7:0]       faw_timer   [4];

  logic             ccds_allowed;
  logic [3:0]       group_allowed;
  logic             read_allowed;
  logic             write_allowed;
  logic             window_allowed;
  logic [7:0]       since_col;
  logic [7:0]       since_group [4];
  logic [3:0]       group_between;
  logic [7:0]       since_write;
  logic [7:0]       since_read;
  logic [14:0]      col_history;
  logic [4:0]       col_count;

  // The refresh interval is used by the planner
  logic unused_refi;

  assign unused_refi = ^cfg.t_refi;

  always_ff @(posedge clk) begin
    enable <= cfg.enable;
  end

  // --------------------------------------------------------------------------
  // Slot summary
  // --------------------------------------------------------------------------
  logic             leftover;
  logic             slot_room;
  logic [2:0]       free_slot;
  logic [3:0]       groups_active;
  logic [BANKS-1:0] banks_spread;

  always_comb begin
    leftover      = 1'b0;
    free_slot     = '0;
    groups_active = '0;
    for (int i = CELLS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_slot = 3'(i);
      end
    end
    for (int i = 0; i < CELLS; i++) begin
      if (slot_valid[i]) begin
        groups_active[slot_bank[i][3:2]] = 1'b1;
        if (slot_write[i] != write_batch) begin
          leftover = 1'b1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      banks_spread[b] = !groups_active[b / 4];
    end
  end

  assign slot_room = !(&slot_valid);

  // --------------------------------------------------------------------------
  // Batch tail
  // --------------------------------------------------------------------------
  // After a switch, the old direction's cells in the bank group with the
  // most beats left go ahead of older cells, so the groups run out together
  // and fewer columns are left alone at tCCD_L. The sums and the choice are
  // registered in turn, two cycles behind the columns, to keep them off the
  // column pick.
  logic [5:0]       group_count [4];
  logic [5:0]       group_left  [4];
  logic [3:0]       group_most;
  logic [CELLS-1:0] finish_first;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < CELLS; i++) begin
        if (slot_valid[i] && (slot_write[i] != write_batch) && (slot_bank[i][3:2] == 2'(g))) begin
          group_count[g] = group_count[g] + 6'(4'd8 - 4'(slot_beat[i]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_left <= group_count;
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_most[g] = 1'b1;
      for (int h = 0; h < 4; h++) begin
        if ((group_left[h] > group_left[g]) || ((h < g) && (group_left[h] == group_left[g]))) begin
          group_most[g] = 1'b0;
        end
      end
    end
  end

  // While a refresh step is owed, the cell in the planner's bank goes ahead
  // instead. A tail in one bank group could otherwise hold that bank until
  // more steps are owed than the planner allows.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CELLS; i++) begin
      finish_first[i] <= ref_due ? (slot_bank[i] == refresh_target)
                                 : (leftover && group_most[slot_bank[i][3:2]]);
    end
  end

  // --------------------------------------------------------------------------
  // Row pick
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] act_candidates;
  logic [BANKS-1:0] act_spread;
  logic [BANKS-1:0] act_pool;
  logic [BANKS-1:0] act_masked;
  logic [BANKS-1:0] act_onehot;
  logic [3:0]       act_index;
  logic             act_go;
  logic             ref_go;
  logic             prea_go;
  logic             row_go;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      act_candidates[b] = (write_batch ? eligible_write[b] : eligible_read[b]) && slot_room;
    end
  end

  // Banks of a group with no activated cell go first, so a lone cell soon
  // has a partner in another group and the columns can alternate.
  assign act_spread = act_candidates & banks_spread;
  assign act_pool   = (act_spread != '0) ? act_spread : act_candidates;

  // Round robin over banks, starting after the last bank activated
  always_comb begin
    act_masked = act_pool & rotate_mask;
    if (act_masked == '0) begin
      act_masked = act_pool;
    end
    act_onehot = act_masked & (~act_masked + 16'd1);
  end

  always_comb begin
    act_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (act_onehot[b]) begin
        act_index = 4'(b);
      end
    end
  end

  assign prea_go = prea_pending && quiet_done;
  assign ref_go  = !prea_pending && enable && refresh_ready && ref_allowed;
  assign act_go  = !prea_pending && enable && !refresh_ready && !ref_urgent
                   && act_allowed && (act_candidates != '0);
  assign row_go  = prea_go || ref_go || act_go;

  assign ref_issue      = ref_go;
  assign ref_issue_bank = refresh_target;

  // --------------------------------------------------------------------------
  // Column pick
  // --------------------------------------------------------------------------
  // The oldest slot that may issue this cycle goes, after any slot marked in
  // finish_first. When the oldest cell is held by tCCD_L, a younger cell of
  // another group fills the gap, so two cells in different groups alternate
  // at tCCD_S.
  logic [CELLS-1:0] col_legal;
  logic [CELLS-1:0] col_onehot;
  logic             col_go;
  logic [3:0]       col_index;
  logic             col_is_write;
  logic [1:0]       col_cell;
  logic [2:0]       col_beat;
  logic [3:0]       col_buffer;
  logic             col_last;
  logic [CELLS-1:0] col_ahead [CELLS];

  // Column order, from registers only so that it settles before col_legal
  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      for (int j = 0; j < CELLS; j++) begin
        col_ahead[i][j] = (finish_first[j] && !finish_first[i])
                          || ((finish_first[j] == finish_first[i]) && slot_older[i][j]);
      end
    end
  end

  // After a batch switch the new direction waits until the cells of the old
  // one have finished, so the bus turns around once.
  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      col_legal[i] = enable
                     && slot_valid[i]
                     && slot_filled[i]
                     && (slot_rcd[i] == 8'd0)
                     && group_allowed[slot_bank[i][3:2]]
                     && ccds_allowed
                     && window_allowed
                     && (slot_write[i] ? write_allowed : read_allowed)
                     && !(leftover && (slot_write[i] == write_batch));
    end
    for (int i = 0; i < CELLS; i++) begin
      col_onehot[i] = col_legal[i] && ((col_legal & col_ahead[i]) == '0);
    end
  end

  always_comb begin
    col_index    = '0;
    col_is_write = 1'b0;
    col_cell     = '0;
    col_beat     = '0;
    col_buffer   = '0;
    for (int i = 0; i < CELLS; i++) begin
      if (col_onehot[i]) begin
        col_index    = col_index | slot_bank[i];
        col_is_write = col_is_write | slot_write[i];
        col_cell     = col_cell | slot_cell[i];
        col_beat     = col_beat | slot_beat[i];
        col_buffer   = col_buffer | slot_buffer[i];
      end
    end
  end

  assign col_go   = |col_legal;
  assign col_last = (col_beat == 3'd7);

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------
  logic             fill_pending;
  logic [2:0]       fill_slot;
  logic             stage_valid;
  logic [1:0]       stage_cmd;
  logic [3:0]       stage_bank;
  logic             stage_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_filled <= '0;
      for (int i = 0; i < CELLS; i++) begin
        slot_older[i] <= '0;
        slot_beat[i]  <= '0;
      end
    end else begin
      for (int i = 0; i < CELLS; i++) begin
        if (col_go && col_onehot[i]) begin
          slot_beat[i] <= slot_beat[i] + 3'd1;
          if (col_last) begin
            slot_valid[i]  <= 1'b0;
            slot_filled[i] <= 1'b0;
          end
        end

        if (act_go && (free_slot == 3'(i))) begin
          slot_valid[i] <= 1'b1;
          slot_older[i] <= slot_valid;
        end else if (act_go) begin
          slot_older[i][free_slot] <= 1'b0;
        end

        if (fill_pending && (fill_slot == 3'(i))) begin
          slot_filled[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CELLS; i++) begin
      if (act_go && (free_slot == 3'(i))) begin
        slot_bank[i]  <= act_index;
        slot_write[i] <= write_batch;
        slot_rcd[i]   <= rcd_load;
      end else if (slot_rcd[i] != 8'd0) begin
        slot_rcd[i] <= slot_rcd[i] - 8'd1;
      end

      if (fill_pending && (fill_slot == 3'(i))) begin
        slot_cell[i]   <= pop_cell;
        slot_buffer[i] <= stage_write ? pop_tag[3:0] : read_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row command stages
  // --------------------------------------------------------------------------
  // Stage one holds the pick and pops the queue, stage two adds the row
  // address from the popped entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_cmd    <= hbmc_pkg::ROW_ACT;
      stage_bank   <= '0;
      stage_write  <= 1'b0;
      fill_pending <= 1'b0;
      fill_slot    <= '0;
    end else begin
      stage_valid  <= row_go;
      stage_write  <= write_batch;
      fill_pending <= act_go;
      fill_slot    <= free_slot;
      if (prea_go) begin
        stage_cmd  <= hbmc_pkg::ROW_PREA;
        stage_bank <= '0;
      end else if (ref_go) begin
        stage_cmd  <= hbmc_pkg::ROW_REFPB;
        stage_bank <= refresh_target;
      end else begin
        stage_cmd  <= hbmc_pkg::ROW_ACT;
        stage_bank <= act_index;
      end
    end
  end

  assign pop_valid     = stage_valid && (stage_cmd == hbmc_pkg::ROW_ACT);
  assign pop_write     = stage_write;
  assign pop_bank      = stage_bank;
  assign read_activate = pop_valid && !stage_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_cmd   <= hbmc_pkg::ROW_ACT;
      row_bg    <= '0;
      row_bank  <= '0;
      row_addr  <= '0;
    end else begin
      row_valid <= stage_valid;
      row_cmd   <= stage_cmd;
      row_bg    <= stage_bank[3:2];
      row_bank  <= stage_bank[1:0];
      row_addr  <= pop_valid ? pop_row : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Column command outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid      <= 1'b0;
      col_write      <= 1'b0;
      col_ap         <= 1'b0;
      col_bg         <= '0;
      col_bank       <= '0;
      col_addr       <= '0;
      col_slot       <= '0;
      wbuf_free_en   <= 1'b0;
      wbuf_free_slot <= '0;
    end else begin
      col_valid      <= col_go;
      wbuf_free_en   <= col_valid && col_write && col_ap;
      wbuf_free_slot <= col_slot;
      if (col_go) begin
        col_write <= col_is_write;
        col_ap    <= col_last;
        col_bg    <= col_index[3:2];
        col_bank  <= col_index[1:0];
        col_addr  <= {col_cell, col_beat};
        col_slot  <= col_buffer;
      end
    end
  end

  assign wbuf_rd_en   = col_valid && col_write;
  assign wbuf_rd_slot = col_slot;
  assign wbuf_rd_beat = col_addr[2:0];

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] close_now;
  logic [BANKS-1:0] refresh_now;
  logic [BANKS-1:0] bank_free_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      close_now[b]      = col_go && col_last && (col_index == 4'(b));
      refresh_now[b]    = ref_go && (refresh_target == 4'(b));
      bank_free_next[b] = !bank_open[b] && !(act_go && act_onehot[b])
                          && !refresh_now[b] && (rc_timer[b] <= 9'd1)
                          && (close_timer[b] <= 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open       <= '0;
      bank_refreshing <= '0;
      bank_free       <= '0;
      for (int b = 0; b < BANKS; b++) begin
        rc_timer[b]    <= '0;
        close_timer[b] <= '0;
      end
    end else begin
      bank_free       <= bank_free_next;
      for (int b = 0; b < BANKS; b++) begin
        if (act_go && act_onehot[b]) begin
          bank_open[b] <= 1'b1;
        end else if (close_now[b]) begin
          bank_open[b] <= 1'b0;
        end

        if (refresh_now[b]) begin
          bank_refreshing[b] <= 1'b1;
        end else if (rc_timer[b] <= 9'd1) begin
          bank_refreshing[b] <= 1'b0;
        end

        if (act_go && act_onehot[b]) begin
          rc_timer[b] <= rc_load;
        end else if (refresh_now[b]) begin
          rc_timer[b] <= 9'(refresh_load);
        end else if (rc_timer[b] != 9'd0) begin
          rc_timer[b] <= rc_timer[b] - 9'd1;
        end

        if (close_now[b]) begin
          close_timer[b] <= col_is_write ? write_close_load : read_close_load;
        end else if (close_timer[b] != 10'd0) begin
          close_timer[b] <= close_timer[b] - 10'd1;
        end
      end
    end
  end

  assign bank_idle = bank_free;

  // --------------------------------------------------------------------------
  // Oldest read
  // --------------------------------------------------------------------------
  // Reads carry their index in the slice's read order. read_base is the
  // oldest index not yet activated, and cells leave the slice in that
  // order, so a late read holds up every cell behind it. Only reads less
  // than READ_WINDOW places behind read_base are activated, because a young
  // read holds its reorder slot until every older one has been delivered.
  // The window is kept below the 16 slots so that young reads cannot take
  // the slots while the oldest ones wait for a write batch.
  localparam int RING        = 64;
  localparam int READ_WINDOW = 12;

  logic [RING-1:0]  read_started;
  logic [5:0]       read_base;
  logic [BANKS-1:0] read_oldest;
  logic [BANKS-1:0] read_first;
  logic [BANKS-1:0] read_window;
  logic [BANKS-1:0] oldest_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_started <= '0;
      read_base    <= '0;
    end else begin
      for (int i = 0; i < RING; i++) begin
        if (read_activate && (pop_tag == 6'(i))) begin
          read_started[i] <= 1'b1;
        end else if (read_started[read_base] && (read_base == 6'(i))) begin
          read_started[i] <= 1'b0;
        end
      end
      if (read_started[read_base]) begin
        read_base <= read_base + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reorder slot reserve
  // --------------------------------------------------------------------------
  // The count drops at the pick and rises a cycle after the reorder buffer
  // has taken a slot back, so it never exceeds the free slots. The last
  // free slot goes only to the oldest read not yet activated: every older
  // read then holds a slot, so the in-order drain cannot wait on a read
  // that is waiting for a slot.
  logic [4:0] slots_left;
  logic       act_read;
  logic       reserve_one;
  logic       reserve_two;
  logic       reserve_three;

  assign act_read = act_go && !write_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_left <= 5'(hbmc_pkg::ROB_SLOTS);
    end else begin
      slots_left <= slots_left - 5'(act_read) + 5'(read_slot_return);
    end
  end

  assign reserve_one   = (slots_left >= 5'd1);
  assign reserve_two   = (slots_left >= 5'd2);
  assign reserve_three = (slots_left >= 5'd3);

  // --------------------------------------------------------------------------
  // Queue age
  // --------------------------------------------------------------------------
  // The group preference and the round robin can pass over a bank for a
  // long time, so a bank whose oldest entry has waited AGE_LIMIT cycles is
  // served first. So is a write while a read of the same cell waits on it,
  // because that read holds up every later read of the slice.
  localparam int AGE_LIMIT = 48;

  logic [5:0]       queue_age [BANKS];
  logic [BANKS-1:0] queue_aged;
  logic [BANKS-1:0] aged_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        queue_age[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (!queued[b] || (pop_valid && (pop_bank == 4'(b)))) begin
          queue_age[b] <= '0;
        end else if (!queue_aged[b]) begin
          queue_age[b] <= queue_age[b] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_aged[b]  = (queue_age[b] >= 6'(AGE_LIMIT)) || (write_valid[b] && read_blocked[b]);
      aged_ready[b] = queue_aged[b] && bank_free[b]
                      && (write_batch ? write_valid[b] : read_valid[b])
                      && slot_room;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [5:0] distance;
      distance        = read_tag[6*b +: 6] - read_base;
      read_oldest[b]  = read_valid[b] && (distance < 6'd2);
      read_first[b]   = (distance == 6'd0);
      read_window[b]  = (distance < 6'(READ_WINDOW));
      oldest_ready[b] = read_oldest[b] && bank_free[b]
                        && slot_room;
    end
  end

  // --------------------------------------------------------------------------
  // Reads close to the drain
  // --------------------------------------------------------------------------
  // A write cell keeps its bank for about 70 cycles, so a write batch leaves
  // alone the banks of the READ_NEAR oldest reads not yet activated while
  // another write bank is open to it. Aged queues are exempt, so the age
  // rule cannot leave the batch with nothing eligible. bank_free is one
  // cycle old here, which keeps the reduction out of the pick loop.
  localparam int READ_NEAR = 4;

  logic [BANKS-1:0] write_avoid;
  logic [BANKS-1:0] write_open;
  logic             oldest_blocked;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [5:0] distance;
      distance       = read_tag[6*b +: 6] - read_base;
      write_avoid[b] = (read_valid[b] || read_blocked[b]) && (distance < 6'(READ_NEAR))
                       && !queue_aged[b];
      write_open[b]  = write_valid[b] && slot_full[write_slot[4*b +: 4]] && bank_free[b]
                       && !write_avoid[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_blocked <= 1'b0;
    end else begin
      oldest_blocked <= ((read_blocked & read_first) != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Bank eligibility, one cycle ahead
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_read  <= '0;
      eligible_write <= '0;
      waiting_read   <= '0;
      waiting_write  <= '0;
      rotate_mask    <= '1;
      refresh_ready  <= 1'b0;
      refresh_target <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic full;
        logic reserve_now;
        logic reserve_next;
        full         = slot_full[write_slot[4*b +: 4]];
        reserve_now  = reserve_two || (reserve_one && read_first[b]);
        reserve_next = act_read ? (reserve_three || (reserve_two && read_first[b])) : reserve_now;
        waiting_read[b]   <= read_valid[b] && reserve_now && read_window[b];
        waiting_write[b]  <= write_valid[b] && full;
        eligible_read[b]  <= read_valid[b] && bank_free_next[b] && reserve_next
                             && read_window[b]
                             && (read_oldest[b] || (oldest_ready == '0))
                             && (queue_aged[b] || (aged_ready == '0) || (oldest_ready != '0));
        eligible_write[b] <= write_valid[b] && full && bank_free_next[b]
                             && (queue_aged[b] || (aged_ready == '0))
                             && (!write_avoid[b] || (write_open == '0));
      end

      if (act_go) begin
        rotate_mask <= ~((act_onehot - 16'd1) | act_onehot);
      end

      refresh_target <= ref_bank;
      refresh_ready  <= ref_due && !ref_go && bank_free_next[ref_bank];
    end
  end

  // --------------------------------------------------------------------------
  // Batches
  // --------------------------------------------------------------------------
  // A read batch ends early when the oldest read not yet activated waits on
  // a write to its own cell, since only a write batch can release it.
  logic       own_waiting;
  logic       other_waiting;
  logic [7:0] batch_limit;
  logic       batch_switch;
  logic       drain_urgent;

  // A batch stays open while a head of its direction waits for a bank that
  // is closing, but not for one in refresh, which can take tRFCpb.
  assign own_waiting   = write_batch ? ((waiting_write & ~bank_refreshing) != '0)
                                     : ((waiting_read & ~bank_refreshing) != '0);
  assign other_waiting = write_batch ? (waiting_read != '0) : (waiting_write != '0);
  assign batch_limit   = write_batch ? cfg.batch_wr : cfg.batch_rd;
  assign drain_urgent  = !write_batch && oldest_blocked;
  assign batch_switch  = !leftover && other_waiting
                         && (!own_waiting || (batch_started >= batch_limit) || drain_urgent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_batch   <= 1'b0;
      batch_started <= '0;
    end else if (batch_switch) begin
      write_batch   <= !write_batch;
      batch_started <= '0;
    end else if (act_go) begin
      batch_started <= saturate_increment(batch_started);
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  // No command leaves for max(tRFCpb, RL) cycles after reset, so whatever
  // was sent before it has finished at the DRAM. PREA then closes every
  // bank, and ACT and REFpb wait tRP behind it.
  logic [8:0] quiet;

  assign quiet_done = (quiet >= quiet_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prea_pending <= 1'b1;
      quiet        <= '0;
      holdoff      <= '0;
    end else begin
      if (prea_go) begin
        prea_pending <= 1'b0;
      end
      if (prea_pending && !quiet_done) begin
        quiet <= quiet + 9'd1;
      end
      if (prea_go) begin
        holdoff <= 9'(less_one(cfg.t_rp));
      end else if (holdoff != 9'd0) begin
        holdoff <= holdoff - 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row spacing across banks
  // --------------------------------------------------------------------------
  // Each flag is the rule for the next cycle: both outcomes of the current
  // pick are compared from registers and the pick only selects one.
  logic       act_or_ref;
  logic [2:0] faw_busy;
  logic       faw_ok_next;
  logic       holdoff_ok_next;
  logic       rrd_ok_next;
  logic       act_spacing_next;
  logic       ref_spacing_next;
  logic [1:0] faw_free;

  assign act_or_ref = act_go || ref_go;

  always_comb begin
    faw_busy = '0;
    faw_free = '0;
    for (int i = 3; i >= 0; i--) begin
      if (faw_timer[i] > 8'd1) begin
        faw_busy = faw_busy + 3'd1;
      end else begin
        faw_free = 2'(i);
      end
    end
  end

  assign faw_ok_next      = act_or_ref ? (faw_busy < 3'd3) : (faw_busy < 3'd4);
  assign holdoff_ok_next  = !prea_go && !prea_pending && (holdoff <= 9'd1);
  // Two row commands never issue in adjacent cycles, whatever TRRD holds,
  // because the eligibility registers do not see the first one in time.
  assign rrd_ok_next      = row_go ? 1'b0 : (since_row >= less_one(cfg.t_rrd));
  assign act_spacing_next = ref_go ? (cfg.t_rrefd <= 8'd1) : (since_ref >= less_one(cfg.t_rrefd));
  assign ref_spacing_next = act_go ? (cfg.t_rrefd <= 8'd1) : (since_act >= less_one(cfg.t_rrefd));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_row   <= '1;
      since_act   <= '1;
      since_ref   <= '1;
      act_allowed <= 1'b0;
      ref_allowed <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        faw_timer[i] <= '0;
      end
    end else begin
      since_row   <= row_go ? 8'd1 : saturate_increment(since_row);
      since_act   <= act_go ? 8'd1 : saturate_increment(since_act);
      since_ref   <= ref_go ? 8'd1 : saturate_increment(since_ref);
      act_allowed <= holdoff_ok_next && rrd_ok_next && act_spacing_next && faw_ok_next;
      ref_allowed <= holdoff_ok_next && rrd_ok_next && ref_spacing_next && faw_ok_next;
      for (int i = 0; i < 4; i++) begin
        if (act_or_ref && (faw_free == 2'(i))) begin
          faw_timer[i] <= faw_load;
        end else if (faw_timer[i] != 8'd0) begin
          faw_timer[i] <= faw_timer[i] - 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column spacing
  // --------------------------------------------------------------------------
  logic [1:0] col_group;
  logic [4:0] window_base;

  assign col_group   = col_index[3:2];
  assign window_base = col_count - 5'(col_history[14]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_col      <= '1;
      since_write    <= '1;
      since_read     <= '1;
      group_between  <= '0;
      col_history    <= '0;
      col_count      <= '0;
      ccds_allowed   <= 1'b1;
      group_allowed  <= '1;
      read_allowed   <= 1'b1;
      write_allowed  <= 1'b1;
      window_allowed <= 1'b1;
      for (int g = 0; g < 4; g++) begin
        since_group[g] <= '1;
      end
    end else begin
      since_col      <= col_go ? 8'd1 : saturate_increment(since_col);
      since_write    <= (col_go && col_is_write) ? 8'd1 : saturate_increment(since_write);
      since_read     <= (col_go && !col_is_write) ? 8'd1 : saturate_increment(since_read);
      col_history    <= {col_history[13:0], col_go};
      col_count      <= window_base + 5'(col_go);

      ccds_allowed   <= col_go ? (cfg.t_ccd_s <= 8'd1) : (since_col >= less_one(cfg.t_ccd_s));
      read_allowed   <= (col_go && col_is_write) ? (cfg.t_wtr <= 8'd1)
                                                 : (since_write >= less_one(cfg.t_wtr));
      write_allowed  <= (col_go && !col_is_write) ? (cfg.t_rtw <= 8'd1)
                                                  : (since_read >= less_one(cfg.t_rtw));
      window_allowed <= col_go ? (8'(window_base) + 8'd1 < cfg.col_win)
                               : (8'(window_base) < cfg.col_win);

      for (int g = 0; g < 4; g++) begin
        if (col_go && (col_group == 2'(g))) begin
          since_group[g]   <= 8'd1;
          group_between[g] <= 1'b0;
          group_allowed[g] <= (cfg.t_ccd_l <= 8'd1);
        end else begin
          since_group[g]   <= saturate_increment(since_group[g]);
          group_between[g] <= group_between[g] || col_go;
          group_allowed[g] <= (since_group[g] >= less_one(cfg.t_ccd_l))
                              || ((group_between[g] || col_go) && (since_group[g] >= 8'd1));
        end
      end
    end
  end

endmodule
