// ============================================================================
// hbmc_sched.sv
// Row and column command scheduler of one slice
// ============================================================================

module hbmc_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  hbmc_pkg::cfg_t cfg,

  input  logic [15:0]  head_valid,
  input  logic [15:0]  head_write,
  input  logic [95:0]  head_tag,
  input  logic [15:0]  read_behind,
  output logic         pop_valid,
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

  localparam int BANKS   = hbmc_pkg::NUM_BANKS;
  localparam int ENGINES = 2;
  localparam int WAYS    = 3;

  function automatic logic [7:0] saturate_increment(input logic [7:0] value);
    return (value == 8'hFF) ? value : value + 8'd1;
  endfunction

  function automatic logic [1:0] way_after(input logic [1:0] way, input logic [1:0] steps);
    logic [2:0] sum;
    sum = 3'(way) + 3'(steps);
    return (sum >= 3'(WAYS)) ? 2'(sum - 3'(WAYS)) : 2'(sum);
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
  // Engine slots
  // --------------------------------------------------------------------------
  // Each column engine owns a ring of slots, the cell it streams and the
  // activated cells behind it. The bank is set at the pick and the rest of
  // the entry a cycle later, from the popped queue head (filled).
  logic [WAYS-1:0]  slot_valid  [ENGINES];
  logic [WAYS-1:0]  slot_filled [ENGINES];
  logic [WAYS-1:0]  slot_write  [ENGINES];
  logic [3:0]       slot_bank   [ENGINES][WAYS];
  logic [1:0]       slot_cell   [ENGINES][WAYS];
  logic [3:0]       slot_buffer [ENGINES][WAYS];
  logic [7:0]       slot_rcd    [ENGINES][WAYS];
  logic [1:0]       current     [ENGINES];
  logic [2:0]       beat        [ENGINES];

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
  logic             last_engine;

  // The refresh interval is used by the planner
  logic unused_refi;

  assign unused_refi = ^cfg.t_refi;

  always_ff @(posedge clk) begin
    enable <= cfg.enable;
  end

  // --------------------------------------------------------------------------
  // Engine summary
  // --------------------------------------------------------------------------
  logic [ENGINES-1:0] engine_has_room;
  logic [1:0]         engine_load   [ENGINES];
  logic [3:0]         engine_groups [ENGINES];
  logic [3:0]         group_fits    [ENGINES];
  logic               leftover;
  logic               preferred;

  always_comb begin
    leftover = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_has_room[e] = !(&slot_valid[e]);
      engine_load[e]     = '0;
      engine_groups[e]   = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (slot_valid[e][w]) begin
          engine_load[e] = engine_load[e] + 2'd1;
          engine_groups[e][slot_bank[e][w][3:2]] = 1'b1;
          if (slot_write[e][w] != write_batch) begin
            leftover = 1'b1;
          end
        end
      end
    end

    for (int e = 0; e < ENGINES; e++) begin
      group_fits[e] = engine_has_room[e] ? ~engine_groups[1 - e] : 4'b0000;
    end
  end

  // The engine with fewer cells is filled first, then the one nearer the
  // end of its current cell
  always_comb begin
    if (engine_load[0] != engine_load[1]) begin
      preferred = (engine_load[1] < engine_load[0]);
    end else begin
      preferred = (beat[1] > beat[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Row pick
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] act_candidates;
  logic [BANKS-1:0] act_masked;
  logic [BANKS-1:0] act_onehot;
  logic [3:0]       act_index;
  logic [1:0]       act_group;
  logic             act_engine;
  logic [1:0]       act_way;
  logic             act_go;
  logic             ref_go;
  logic             prea_go;
  logic             row_go;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      act_candidates[b] = (write_batch ? eligible_write[b] : eligible_read[b])
                          && (group_fits[0][b / 4] || group_fits[1][b / 4]);
    end
  end

  // Round robin over banks, starting after the last bank activated
  always_comb begin
    act_masked = act_candidates & rotate_mask;
    if (act_masked == '0) begin
      act_masked = act_candidates;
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

  assign act_group  = act_index[3:2];
  assign act_engine = group_fits[preferred][act_group] ? preferred : !preferred;
  assign act_way    = way_after(current[act_engine], engine_load[act_engine]);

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
  logic [ENGINES-1:0] col_legal;
  logic               col_engine;
  logic               col_go;
  logic [1:0]         col_way;
  logic [3:0]         col_index;
  logic               col_is_write;
  logic               col_last;

  logic [ENGINES-1:0] current_ready;
  logic [ENGINES-1:0] current_write;
  logic [3:0]         current_bank   [ENGINES];
  logic [1:0]         current_cell   [ENGINES];
  logic [3:0]         current_buffer [ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      current_ready[e]  = 1'b0;
      current_write[e]  = 1'b0;
      current_bank[e]   = '0;
      current_cell[e]   = '0;
      current_buffer[e] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (current[e] == 2'(w)) begin
          current_ready[e]  = slot_valid[e][w] && slot_filled[e][w] && (slot_rcd[e][w] == 8'd0);
          current_write[e]  = slot_write[e][w];
          current_bank[e]   = slot_bank[e][w];
          current_cell[e]   = slot_cell[e][w];
          current_buffer[e] = slot_buffer[e][w];
        end
      end
    end
  end

  // After a batch switch the new direction waits until the cells of the old
  // one have finished, so the bus turns around once.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      col_legal[e] = enable
                     && current_ready[e]
                     && group_allowed[current_bank[e][3:2]]
                     && ccds_allowed
                     && window_allowed
                     && (current_write[e] ? write_allowed : read_allowed)
                     && !(leftover && (current_write[e] == write_batch));
    end
  end

  // Engines alternate when both can go, so each group sees a column of the
  // other group between two of its own.
  assign col_engine   = (col_legal == 2'b11) ? !last_engine : col_legal[1];
  assign col_go       = |col_legal;
  assign col_way      = current[col_engine];
  assign col_index    = current_bank[col_engine];
  assign col_is_write = current_write[col_engine];
  assign col_last     = (beat[col_engine] == 3'd7);

  // --------------------------------------------------------------------------
  // Engine slot update
  // --------------------------------------------------------------------------
  logic             fill_pending;
  logic             fill_engine;
  logic [1:0]       fill_way;
  logic             stage_valid;
  logic [1:0]       stage_cmd;
  logic [3:0]       stage_bank;
  logic             stage_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        slot_valid[e]  <= '0;
        slot_filled[e] <= '0;
        current[e]     <= '0;
        beat[e]        <= '0;
      end
      last_engine <= 1'b0;
    end else begin
      if (col_go) begin
        beat[col_engine] <= beat[col_engine] + 3'd1;
        last_engine      <= col_engine;
        if (col_last) begin
          current[col_engine] <= way_after(col_way, 2'd1);
        end
      end

      for (int e = 0; e < ENGINES; e++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (col_go && col_last && (col_engine == 1'(e)) && (col_way == 2'(w))) begin
            slot_valid[e][w]  <= 1'b0;
            slot_filled[e][w] <= 1'b0;
          end
          if (act_go && (act_engine == 1'(e)) && (act_way == 2'(w))) begin
            slot_valid[e][w] <= 1'b1;
          end
          if (fill_pending && (fill_engine == 1'(e)) && (fill_way == 2'(w))) begin
            slot_filled[e][w] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (act_go && (act_engine == 1'(e)) && (act_way == 2'(w))) begin
          slot_bank[e][w]  <= act_index;
          slot_write[e][w] <= write_batch;
          slot_rcd[e][w]   <= rcd_load;
        end else if (slot_rcd[e][w] != 8'd0) begin
          slot_rcd[e][w] <= slot_rcd[e][w] - 8'd1;
        end

        if (fill_pending && (fill_engine == 1'(e)) && (fill_way == 2'(w))) begin
          slot_cell[e][w]   <= pop_cell;
          slot_buffer[e][w] <= stage_write ? pop_tag[3:0] : read_slot;
        end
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
      fill_engine  <= 1'b0;
      fill_way     <= '0;
    end else begin
      stage_valid  <= row_go;
      stage_write  <= write_batch;
      fill_pending <= act_go;
      fill_engine  <= act_engine;
      fill_way     <= act_way;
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
        col_addr  <= {current_cell[col_engine], beat[col_engine]};
        col_slot  <= current_buffer[col_engine];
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
  localparam int RING        = 64;
  localparam int READ_WINDOW = hbmc_pkg::ROB_SLOTS;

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
  // Head age
  // --------------------------------------------------------------------------
  // Round robin alone can pass over a bank whose group rarely fits an
  // engine, so a head that has waited AGE_LIMIT cycles is served first. So
  // is a write with a read queued behind it, because that read holds its
  // reorder slot and every later one until it is delivered.
  localparam int AGE_LIMIT = 48;

  logic [5:0]       head_age [BANKS];
  logic [BANKS-1:0] head_aged;
  logic [BANKS-1:0] aged_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        head_age[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (!head_valid[b] || (pop_valid && (pop_bank == 4'(b)))) begin
          head_age[b] <= '0;
        end else if (!head_aged[b]) begin
          head_age[b] <= head_age[b] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_aged[b]  = (head_age[b] >= 6'(AGE_LIMIT)) || (head_write[b] && read_behind[b]);
      aged_ready[b] = head_aged[b] && bank_free[b]
                      && (head_write[b] == write_batch)
                      && (group_fits[0][b / 4] || group_fits[1][b / 4]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [5:0] distance;
      distance        = head_tag[6*b +: 6] - read_base;
      read_oldest[b]  = head_valid[b] && !head_write[b] && (distance < 6'd2);
      read_first[b]   = (distance == 6'd0);
      read_window[b]  = (distance < 6'(READ_WINDOW));
      oldest_ready[b] = read_oldest[b] && bank_free[b]
                        && (group_fits[0][b / 4] || group_fits[1][b / 4]);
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
        full         = slot_full[head_tag[6*b +: 4]];
        reserve_now  = reserve_two || (reserve_one && read_first[b]);
        reserve_next = act_read ? (reserve_three || (reserve_two && read_first[b])) : reserve_now;
        waiting_read[b]   <= head_valid[b] && !head_write[b] && reserve_now && read_window[b];
        waiting_write[b]  <= head_valid[b] && head_write[b] && full;
        eligible_read[b]  <= head_valid[b] && !head_write[b] && bank_free_next[b] && reserve_next
                             && read_window[b]
                             && (read_oldest[b] || (oldest_ready == '0))
                             && (head_aged[b] || (aged_ready == '0) || (oldest_ready != '0));
        eligible_write[b] <= head_valid[b] && head_write[b] && full && bank_free_next[b]
                             && (head_aged[b] || (aged_ready == '0));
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
  logic       own_waiting;
  logic       other_waiting;
  logic [7:0] batch_limit;
  logic       batch_switch;

  // A batch stays open while a head of its direction waits for a bank that
  // is closing, but not for one in refresh, which can take tRFCpb.
  assign own_waiting   = write_batch ? ((waiting_write & ~bank_refreshing) != '0)
                                     : ((waiting_read & ~bank_refreshing) != '0);
  assign other_waiting = write_batch ? (waiting_read != '0) : (waiting_write != '0);
  assign batch_limit   = write_batch ? cfg.batch_wr : cfg.batch_rd;
  assign batch_switch  = !leftover && other_waiting
                         && (!own_waiting || (batch_started >= batch_limit));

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
  assign rrd_ok_next      = row_go ? (cfg.t_rrd <= 8'd1) : (since_row >= less_one(cfg.t_rrd));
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
