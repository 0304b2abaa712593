// ============================================================================
// hbmc_tb_slice_check.sv
// Slice command rules in core cycles
// ============================================================================

`timescale 1ns/1ps

module hbmc_tb_slice_check (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  channel,

  input logic        dfi_row_valid,
  input logic [1:0]  dfi_row_cmd,
  input logic [1:0]  dfi_row_bg,
  input logic [1:0]  dfi_row_bank,
  input logic        dfi_col_valid,
  input logic        dfi_col_write,
  input logic        dfi_col_ap,
  input logic [1:0]  dfi_col_bg,
  input logic [1:0]  dfi_col_bank,
  input logic [4:0]  dfi_col_addr
);

  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;

  localparam longint NEVER = -1000000;

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------
  bit       open_bank   [16];
  longint   act_cycle   [16];
  longint   ref_cycle   [16];
  longint   ap_ready    [16];
  int       col_count   [16];
  bit       col_write   [16];
  int       col_cell    [16];
  bit [7:0] col_beats   [16];

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  longint   row_hist_cycle [$];
  int       row_hist_bank  [$];
  int       row_hist_kind  [$];
  longint   last_row_cycle;
  int       last_row_bank;
  longint   col_cycle_any;
  longint   col_cycle_bg   [4];
  bit       other_between  [4];
  longint   wr_cycle;
  longint   rd_cycle;
  bit [15:0] col_window;

  bit       need_prea;
  bit       prea_seen;
  longint   prea_cycle;
  longint   release_cycle;
  int       reset_edges;
  int       released_edges;
  bit [15:0] round_mask;
  int unsigned refs_since_reset;
  real      enabled_steps;
  bit       owed_reported;

  int unsigned ref_count;

  // --------------------------------------------------------------------------
  // Refresh rate and column issue state
  // --------------------------------------------------------------------------
  longint   steps_base_cycle;
  longint   steps_base_due;
  int       steps_refi;
  longint   last_ref_any;
  longint   last_busy_cycle;
  longint   refi_change_cycle;
  longint   enable_change_cycle;
  bit       enable_seen;
  longint   col_times [$];

  // Steps surely due, for the owed-step limit
  longint   sure_base_cycle;
  longint   sure_base_due;
  bit       debt_judged;

  // --------------------------------------------------------------------------
  // Cells for the batch tail order
  // --------------------------------------------------------------------------
  // Cells are numbered at their ACT and kept in a ring of CELL_RING. The
  // direction of a cell is known only at its first column, so each column
  // is judged once every cell open around it has shown its direction.
  localparam int CELL_RING = 32;

  typedef struct {
    longint    cycle;
    int        pick;
    bit        write;
    longint    next_cell;
    bit [31:0] present;
    bit [31:0] legal;
  } tail_column_t;

  longint    cell_next;
  int        cell_of_bank  [16];
  int        cell_bank     [CELL_RING];
  longint    cell_act      [CELL_RING];
  int        cell_write    [CELL_RING];
  int        cell_columns  [CELL_RING];
  longint    cell_col      [CELL_RING][8];
  bit [31:0] cell_recent;
  longint    owed_cycle;
  tail_column_t tail_pending [$];
  int unsigned  tail_checks;

  function automatic void clear();
    for (int b = 0; b < 16; b++) begin
      open_bank[b] = 0;
      act_cycle[b] = NEVER;
      ref_cycle[b] = NEVER;
      ap_ready[b]  = NEVER;
      col_count[b] = 0;
      col_beats[b] = '0;
    end
    for (int g = 0; g < 4; g++) begin
      col_cycle_bg[g]  = NEVER;
      other_between[g] = 0;
    end
    row_hist_cycle.delete();
    row_hist_bank.delete();
    row_hist_kind.delete();
    last_row_cycle   = NEVER;
    last_row_bank    = -1;
    col_cycle_any    = NEVER;
    wr_cycle         = NEVER;
    rd_cycle         = NEVER;
    col_window       = '0;
    need_prea        = 1;
    prea_seen        = 0;
    prea_cycle       = NEVER;
    round_mask       = '0;
    refs_since_reset = 0;
    enabled_steps    = 0.0;
    owed_reported    = 0;
    steps_base_due   = 0;
    steps_refi       = cfg_force.t_refi;
    last_ref_any     = NEVER;
    last_busy_cycle  = NEVER;
    col_times.delete();
    sure_base_due    = 0;
    debt_judged      = 1;
    cell_recent      = '0;
    owed_cycle       = NEVER;
    tail_pending.delete();
    for (int b = 0; b < 16; b++) cell_of_bank[b] = -1;
  endfunction

  initial clear();

  function automatic void error(string message);
    fail($sformatf("slice pc%0d", channel), message);
  endfunction

  function automatic string where_text(string kind, int bank, longint cycle);
    return $sformatf("%s bg %0d bank %0d at cycle %0d", kind, bank / 4, bank % 4, cycle);
  endfunction

  function automatic void spacing(string kind, int bank, longint cycle, string rule, longint from,
                                  int span);
    if (from != NEVER && cycle - from < span) begin
      error($sformatf("%s: %s is %0d cycles, needs %0d", where_text(kind, bank, cycle), rule, cycle - from,
                      span));
    end
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Refresh steps
  // --------------------------------------------------------------------------
  // Steps fall due every TREFI cycles from the end of reset, so no more REFpb
  // than steps can have been issued. A change of TREFI may let one step fall
  // due at once.
  function automatic longint steps_due(longint cycle);
    return steps_base_due + (cycle - steps_base_cycle) / steps_refi;
  endfunction

  // A step surely falls due in the slice by STEP_LAG cycles after the
  // bench's count, which covers the reset stages before the slice and the
  // register write that changes TREFI.
  localparam int STEP_LAG = 64;

  function automatic longint steps_sure(longint cycle);
    if (cycle - sure_base_cycle < STEP_LAG) return sure_base_due;
    return sure_base_due + (cycle - sure_base_cycle - STEP_LAG) / steps_refi;
  endfunction

  function automatic longint next_step_cycle(longint cycle);
    return steps_base_cycle + (steps_due(cycle) - steps_base_due + 1) * steps_refi;
  endfunction

  // Four owed steps stop every ACT until the owed bank is refreshed. The
  // count in the slice stops at its ceiling while the enable is off, so the
  // rule is not judged again before the next reset once seven steps may
  // have been owed.
  function automatic void owed_limit(int bank, longint cycle);
    longint owed;
    if (steps_refi == 0) return;
    owed = steps_sure(cycle) - longint'(refs_since_reset);
    if (debt_judged && owed >= 4) begin
      error($sformatf("%s: %0d refresh steps owed, at most 4 before the owed bank is refreshed",
                      where_text("ACT", bank, cycle), owed));
    end
  endfunction

  function automatic void refresh_rate(int bank, longint cycle);
    if (steps_refi > 0 && longint'(refs_since_reset) > steps_due(cycle) + 1) begin
      error($sformatf("%s: REFpb number %0d, only %0d refresh steps due since reset (TREFI %0d)",
                      where_text("REFpb", bank, cycle), refs_since_reset, steps_due(cycle), steps_refi));
    end

    // In an idle slice no step is postponed, so REFpb are at most TREFI apart.
    if (last_ref_any != NEVER && prea_seen && last_busy_cycle < last_ref_any - 300 &&
        prea_cycle < last_ref_any - 300 && refi_change_cycle < last_ref_any - 300 &&
        enable_change_cycle < last_ref_any - 300 && enable_allowed &&
        cycle - last_ref_any > cfg_force.t_refi + 1) begin
      error($sformatf("%s: %0d cycles after the last REFpb in an idle slice, TREFI is %0d",
                      where_text("REFpb", bank, cycle), cycle - last_ref_any, cfg_force.t_refi));
    end
    last_ref_any = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Column issue
  // --------------------------------------------------------------------------
  // A column issues in the first cycle in which the oldest open cell may
  // take one, so no cycle without a column passes while the next column of
  // an open cell is legal. A cell whose direction is not yet known is not
  // judged, nor one that an older cell of the other direction may hold back.
  function automatic bit window_free(longint cycle);
    int count;
    count = 0;
    foreach (col_times[i]) if (col_times[i] >= cycle - 15 && col_times[i] < cycle) count++;
    return count + 1 <= cfg_force.col_win;
  endfunction

  function automatic void column_issue(int now_bank, bit now_write, longint cycle);
    if (col_cycle_any == NEVER || !enable_allowed || enable_change_cycle > col_cycle_any - 8) return;
    for (int b = 0; b < 16; b++) begin
      bit     write;
      bit     judged;
      longint earliest;
      int     group;
      if (!open_bank[b]) continue;
      if (col_count[b] == 0 && b != now_bank) continue;
      write  = (col_count[b] == 0) ? now_write : col_write[b];
      judged = 1;
      for (int other = 0; other < 16; other++) begin
        if (other != b && open_bank[other] && act_cycle[other] <= act_cycle[b]) begin
          if (col_count[other] == 0 || col_write[other] != write) judged = 0;
        end
      end
      if (!judged) continue;

      group    = b / 4;
      earliest = col_cycle_any + 1;
      if (act_cycle[b] + cfg_force.t_rcd > earliest) earliest = act_cycle[b] + cfg_force.t_rcd;
      if (col_cycle_any + cfg_force.t_ccd_s > earliest) earliest = col_cycle_any + cfg_force.t_ccd_s;
      if (col_cycle_bg[group] != NEVER) begin
        longint spacing_l;
        spacing_l = cfg_force.t_ccd_l;
        if (other_between[group] && spacing_l > 2) spacing_l = 2;
        if (col_cycle_bg[group] + spacing_l > earliest) earliest = col_cycle_bg[group] + spacing_l;
      end
      if (write && rd_cycle != NEVER && rd_cycle + cfg_force.t_rtw > earliest) earliest = rd_cycle + cfg_force.t_rtw;
      if (!write && wr_cycle != NEVER && wr_cycle + cfg_force.t_wtr > earliest) earliest = wr_cycle + cfg_force.t_wtr;

      for (longint c = earliest; c < cycle; c++) begin
        if (window_free(c)) begin
          error($sformatf("%s: no column at cycle %0d, when the next column of the cell was legal",
                          where_text(write ? "WR" : "RD", b, cycle), c));
          break;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Column order at a batch tail
  // --------------------------------------------------------------------------
  // Once a cell of the new direction has been activated, the cells of the
  // old direction in the bank group with the most beats left go first, then
  // the rest, each in order of activation. The order lags the columns by one
  // or two cycles, so a column is judged only when both lags give the same
  // group. A refresh step that may be owed puts its bank first instead, and
  // no column near one is judged.
  function automatic void cell_opened(int bank, longint cycle);
    int ring;
    ring = int'(cell_next % CELL_RING);
    cell_bank[ring]    = bank;
    cell_act[ring]     = cycle;
    cell_write[ring]   = -1;
    cell_columns[ring] = 0;
    cell_of_bank[bank] = ring;
    cell_recent[ring]  = 1'b1;
    cell_next++;
  endfunction

  function automatic void cell_column(int bank, bit write, longint cycle);
    int ring;
    ring = cell_of_bank[bank];
    if (ring < 0 || cell_columns[ring] >= 8) return;
    if (cell_columns[ring] == 0) cell_write[ring] = write;
    cell_col[ring][cell_columns[ring]] = cycle;
    cell_columns[ring]++;
  endfunction

  function automatic bit cell_open_at(int ring, longint cycle);
    return cell_act[ring] < cycle && (cell_columns[ring] < 8 || cell_col[ring][7] >= cycle);
  endfunction

  function automatic int beats_left(int ring, longint cycle);
    int left;
    left = 8;
    for (int i = 0; i < cell_columns[ring]; i++) if (cell_col[ring][i] < cycle) left--;
    return left;
  endfunction

  // Group with the most beats left in cells of one direction, or -1 on a tie
  function automatic int most_group(tail_column_t column, longint cycle);
    int left [4];
    int most;
    left = '{0, 0, 0, 0};
    for (int ring = 0; ring < CELL_RING; ring++) begin
      if (column.present[ring] && cell_write[ring] == int'(column.write) && cell_open_at(ring, cycle)) begin
        left[cell_bank[ring] / 4] += beats_left(ring, cycle);
      end
    end
    most = 0;
    for (int g = 1; g < 4; g++) if (left[g] > left[most]) most = g;
    for (int g = 0; g < 4; g++) if (g != most && left[g] == left[most]) return -1;
    return (left[most] > 0) ? most : -1;
  endfunction

  function automatic void tail_record(int bank, bit write, longint cycle);
    tail_column_t column;
    bit           waiting;
    if (cell_of_bank[bank] < 0 || owed_cycle >= cycle - 4 || !enable_allowed || enable_change_cycle > cycle - 8) return;

    // only a cell with no column yet can be of the new direction
    waiting = 0;
    for (int ring = 0; ring < CELL_RING; ring++) begin
      if (cell_recent[ring] && cell_columns[ring] == 0 && cell_act[ring] <= cycle - 2) waiting = 1;
    end
    if (!waiting) return;
    column.cycle     = cycle;
    column.pick      = cell_of_bank[bank];
    column.write     = write;
    column.next_cell = cell_next;
    column.present   = cell_recent;
    column.legal     = '0;
    for (int b = 0; b < 16; b++) begin
      longint earliest;
      int     group;
      if (!open_bank[b] || cell_of_bank[b] < 0) continue;
      group    = b / 4;
      earliest = act_cycle[b] + cfg_force.t_rcd;
      if (col_cycle_bg[group] != NEVER) begin
        longint spacing_l;
        spacing_l = cfg_force.t_ccd_l;
        if (other_between[group] && spacing_l > 2) spacing_l = 2;
        if (col_cycle_bg[group] + spacing_l > earliest) earliest = col_cycle_bg[group] + spacing_l;
      end
      if (earliest <= cycle) column.legal[cell_of_bank[b]] = 1'b1;
    end
    tail_pending.push_back(column);
  endfunction

  function automatic void tail_judge(tail_column_t column);
    longint cycle;
    bit     tail;
    int     group;
    int     pick;
    int     ahead;
    cycle = column.cycle;
    pick  = column.pick;

    tail = 0;
    for (int ring = 0; ring < CELL_RING; ring++) begin
      if (column.present[ring] && cell_write[ring] >= 0 && cell_write[ring] != int'(column.write) &&
          cell_act[ring] <= cycle - 2) tail = 1;
    end
    if (!tail) return;
    group = most_group(column, cycle - 1);
    if (group < 0 || most_group(column, cycle - 2) != group) return;
    tail_checks++;

    // the cell that should have gone
    ahead = -1;
    for (int ring = 0; ring < CELL_RING; ring++) begin
      bit first;
      bit first_pick;
      if (!column.legal[ring] || ring == pick || cell_write[ring] != int'(column.write)) continue;
      first      = (cell_bank[ring] / 4 == group);
      first_pick = (cell_bank[pick] / 4 == group);
      if ((first && !first_pick) || (first == first_pick && cell_act[ring] < cell_act[pick])) begin
        if (ahead < 0 || cell_act[ring] < cell_act[ahead]) ahead = ring;
      end
    end
    if (ahead >= 0) begin
      error($sformatf("%s: batch tail went to bank group %0d, while the cell of bg %0d bank %0d (ACT at cycle %0d) could issue and bank group %0d had the most beats left",
                      where_text(column.write ? "WR" : "RD", cell_bank[pick], cycle), cell_bank[pick] / 4,
                      cell_bank[ahead] / 4, cell_bank[ahead] % 4, cell_act[ahead], group));
    end
  endfunction

  // Columns are judged in order, and dropped if a cell never shows its
  // direction (a reset) or the ring has moved on.
  function automatic void tail_resolve(longint cycle);
    while (tail_pending.size() > 0) begin
      tail_column_t column;
      bit           known;
      column = tail_pending[0];
      if (cell_next - column.next_cell > CELL_RING / 2 || cycle - column.cycle > 2000) begin
        void'(tail_pending.pop_front());
        continue;
      end
      known = 1;
      for (int ring = 0; ring < CELL_RING; ring++) begin
        if (column.present[ring] && cell_write[ring] < 0 && cell_act[ring] < column.cycle) known = 0;
      end
      if (!known) break;
      tail_judge(column);
      void'(tail_pending.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // ACT and REFpb against the other banks
  // --------------------------------------------------------------------------
  function automatic void row_rules(string kind, int code, int bank, longint cycle);
    if (last_row_cycle == cycle - 1 && last_row_bank == bank) begin
      error($sformatf("%s: row command to the bank of the previous cycle", where_text(kind, bank, cycle)));
    end
    if (prea_seen) begin
      spacing(kind, bank, cycle, "PREA after reset -> ACT/REFpb (tRP)", prea_cycle, cfg_force.t_rp);
    end
    foreach (row_hist_cycle[i]) begin
      if (row_hist_bank[i] != bank) begin
        spacing(kind, bank, cycle, $sformatf("row command to bank %0d -> this (tRRD)", row_hist_bank[i]),
                row_hist_cycle[i], cfg_force.t_rrd);
        if (row_hist_kind[i] != code) begin
          spacing(kind, bank, cycle, $sformatf("REFpb/ACT to bank %0d -> this (tRREFD)", row_hist_bank[i]),
                  row_hist_cycle[i], cfg_force.t_rrefd);
        end
      end
    end
    if (row_hist_cycle.size() == 4) begin
      spacing(kind, bank, cycle, "fifth ACT/REFpb (tFAW)", row_hist_cycle[0], cfg_force.t_faw);
      void'(row_hist_cycle.pop_front());
      void'(row_hist_bank.pop_front());
      void'(row_hist_kind.pop_front());
    end
    row_hist_cycle.push_back(cycle);
    row_hist_bank.push_back(bank);
    row_hist_kind.push_back(code);
  endfunction

  always @(posedge clk) begin
    longint cycle;
    bit     allowed;
    cycle = now_cycle();

    // reset windows
    if (!rst_n) begin
      reset_edges++;
      released_edges = 0;
    end
    else begin
      if (released_edges == 0) begin
        clear();
        release_cycle = cycle;
      end
      reset_edges = 0;
      released_edges++;
    end
    allowed = enable_allowed || (cycle <= enable_off_cycle + 8);
    if (enable_allowed && released_edges > 0 && cycle > 0 && cfg_force.t_refi != 0) begin
      enabled_steps += 1.0 / real'(cfg_force.t_refi);
    end
    if (enable_allowed != enable_seen) enable_change_cycle = cycle;
    enable_seen = enable_allowed;
    if (released_edges == 1) begin
      steps_base_cycle  = cycle;
      sure_base_cycle   = cycle;
      refi_change_cycle = cycle;
    end
    else if (rst_n && cfg_force.t_refi != steps_refi) begin
      sure_base_due     = steps_sure(cycle);
      sure_base_cycle   = cycle;
      steps_base_due    = steps_due(cycle) + 1;
      steps_base_cycle  = cycle;
      steps_refi        = cfg_force.t_refi;
      refi_change_cycle = cycle;
    end
    if (rst_n && released_edges > 0 && steps_refi > 0 && steps_due(cycle) - longint'(refs_since_reset) >= 7) begin
      debt_judged = 0;
    end

    if (armed) begin

      // The bench's count of steps leads the slice's, so a step may be owed
      // whenever it exceeds the REFpb seen.
      if (!rst_n || steps_refi == 0 || steps_due(cycle) > longint'(refs_since_reset)) owed_cycle = cycle;

      // nothing while the slice is held in reset
      if (!rst_n && reset_edges > 8 && (dfi_row_valid || dfi_col_valid)) begin
        error($sformatf("command at cycle %0d while the core is in reset", cycle));
      end

      // row command
      if (dfi_row_valid && (rst_n || reset_edges <= 8)) begin
        int bank;
        bank = {dfi_row_bg, dfi_row_bank};
        if (dfi_row_cmd == ROW_PREA) begin
          if (!need_prea) begin
            error($sformatf("second PREA at cycle %0d", cycle));
          end
          else if (rst_n) begin
            spacing("PREA", 0, cycle, "end of reset -> PREA, max(tRFCpb, RL)", release_cycle,
                    max2(cfg_force.t_rfcpb, cfg_force.rl));
          end
          need_prea  = 0;
          prea_seen  = 1;
          prea_cycle = cycle;
          for (int b = 0; b < 16; b++) begin
            open_bank[b] = 0;
            col_count[b] = 0;
            col_beats[b] = '0;
            cell_of_bank[b] = -1;
          end
          cell_recent = '0;
          tail_pending.delete();
          last_row_cycle = cycle;
          last_row_bank  = -1;
        end
        else if (need_prea && rst_n) begin
          error($sformatf("%s before the PREA that follows reset", where_text("row command", bank, cycle)));
        end
        else if (dfi_row_cmd == ROW_ACT) begin
          if (!allowed) error($sformatf("%s while enable is 0", where_text("ACT", bank, cycle)));
          if (open_bank[bank]) error($sformatf("%s: bank is open", where_text("ACT", bank, cycle)));
          spacing("ACT", bank, cycle, "8th column -> ACT (auto-precharge)", ap_ready[bank], 0);
          spacing("ACT", bank, cycle, "ACT -> ACT (tRC)", act_cycle[bank], cfg_force.t_rc);
          spacing("ACT", bank, cycle, "REFpb -> ACT (tRFCpb)", ref_cycle[bank], cfg_force.t_rfcpb);
          row_rules("ACT", ROW_ACT, bank, cycle);
          owed_limit(bank, cycle);
          last_busy_cycle = cycle;
          open_bank[bank] = 1;
          act_cycle[bank] = cycle;
          cell_opened(bank, cycle);
          col_count[bank] = 0;
          col_beats[bank] = '0;
          last_row_cycle  = cycle;
          last_row_bank   = bank;
        end
        else if (dfi_row_cmd == ROW_REFPB) begin
          ref_count++;
          if (!allowed) error($sformatf("%s while enable is 0", where_text("REFpb", bank, cycle)));
          if (open_bank[bank]) error($sformatf("%s: bank is open", where_text("REFpb", bank, cycle)));
          spacing("REFpb", bank, cycle, "8th column -> REFpb (auto-precharge)", ap_ready[bank], 0);
          spacing("REFpb", bank, cycle, "REFpb -> REFpb (tRFCpb)", ref_cycle[bank], cfg_force.t_rfcpb);
          row_rules("REFpb", ROW_REFPB, bank, cycle);
          ref_cycle[bank] = cycle;
          last_row_cycle  = cycle;
          last_row_bank   = bank;
          if (round_mask[bank]) begin
            error($sformatf("%s: bank refreshed twice in one round of 16 steps", where_text("REFpb", bank, cycle)));
          end
          round_mask[bank] = 1'b1;
          if (round_mask == 16'hffff) round_mask = '0;
          refs_since_reset++;
          refresh_rate(bank, cycle);
        end
      end

      // column command
      if (dfi_col_valid && (rst_n || reset_edges <= 8)) begin
        int    bank;
        int    bg;
        int    window_count;
        string kind;
        bank = {dfi_col_bg, dfi_col_bank};
        bg   = dfi_col_bg;
        kind = dfi_col_write ? "WR" : "RD";
        if (need_prea && rst_n) error($sformatf("%s before the PREA that follows reset", where_text(kind, bank, cycle)));
        if (!allowed) error($sformatf("%s while enable is 0", where_text(kind, bank, cycle)));
        if (!open_bank[bank]) error($sformatf("%s: bank is not open", where_text(kind, bank, cycle)));
        spacing(kind, bank, cycle, "ACT -> column (tRCD)", act_cycle[bank], cfg_force.t_rcd);
        spacing(kind, bank, cycle, "column -> column (tCCD_S)", col_cycle_any, cfg_force.t_ccd_s);
        if (col_cycle_bg[bg] != NEVER && cycle - col_cycle_bg[bg] < cfg_force.t_ccd_l) begin
          if (!other_between[bg] || cycle - col_cycle_bg[bg] < 2) begin
            error($sformatf("%s: same bank group %0d cycles after the last column%s, needs %0d",
                            where_text(kind, bank, cycle), cycle - col_cycle_bg[bg],
                            other_between[bg] ? "" : " with none to another group between", cfg_force.t_ccd_l));
          end
        end
        if (dfi_col_write) spacing(kind, bank, cycle, "RD -> WR (tRTW)", rd_cycle, cfg_force.t_rtw);
        else spacing(kind, bank, cycle, "WR -> RD (tWTR)", wr_cycle, cfg_force.t_wtr);
        window_count = $countones(col_window[14:0]) + 1;
        if (window_count > cfg_force.col_win) begin
          error($sformatf("%s: %0d columns in 16 cycles, at most %0d", where_text(kind, bank, cycle),
                          window_count, cfg_force.col_win));
        end

        if (rst_n && prea_seen) begin
          column_issue(bank, dfi_col_write, cycle);
          tail_record(bank, dfi_col_write, cycle);
        end
        cell_column(bank, dfi_col_write, cycle);
        last_busy_cycle = cycle;
        col_times.push_back(cycle);
        if (col_times.size() > 16) void'(col_times.pop_front());

        // the eight columns of one cell
        if (col_count[bank] == 0) begin
          col_write[bank] = dfi_col_write;
          col_cell[bank]  = dfi_col_addr[4:3];
        end
        else if (col_write[bank] != dfi_col_write || col_cell[bank] != dfi_col_addr[4:3]) begin
          error($sformatf("%s: column of another cell or direction before the open cell's eighth",
                          where_text(kind, bank, cycle)));
        end
        if (col_beats[bank][dfi_col_addr[2:0]]) begin
          error($sformatf("%s: beat %0d of the cell issued twice", where_text(kind, bank, cycle), dfi_col_addr[2:0]));
        end
        col_beats[bank][dfi_col_addr[2:0]] = 1'b1;
        col_count[bank]++;
        if (dfi_col_ap != (col_count[bank] == 8)) begin
          error($sformatf("%s: auto-precharge %b on column %0d of the cell", where_text(kind, bank, cycle),
                          dfi_col_ap, col_count[bank]));
        end
        if (dfi_col_ap || col_count[bank] == 8) begin
          open_bank[bank] = 0;
          col_count[bank] = 0;
          col_beats[bank] = '0;
          if (dfi_col_write) begin
            ap_ready[bank] = cycle + cfg_force.wl + 4 + cfg_force.t_wr + cfg_force.t_rp + 1;
          end
          else begin
            ap_ready[bank] = cycle + cfg_force.t_rtp + cfg_force.t_rp + 1;
          end
        end

        for (int g = 0; g < 4; g++) begin
          if (g != bg) other_between[g] = 1;
        end
        other_between[bg] = 0;
        col_cycle_bg[bg]  = cycle;
        col_cycle_any     = cycle;
        if (dfi_col_write) wr_cycle = cycle;
        else rd_cycle = cycle;
      end
      col_window = {col_window[14:0], dfi_col_valid === 1'b1 && (rst_n || reset_edges <= 8)};

      // batch tail columns whose cells are all known
      for (int ring = 0; ring < CELL_RING; ring++) begin
        if (cell_recent[ring] && cell_columns[ring] == 8 && cell_col[ring][7] < cycle - 4) cell_recent[ring] = 1'b0;
      end
      tail_resolve(cycle);

      // refresh steps owed
      if (rst_n && cfg_force.t_refi != 0) begin
        longint due;
        due = longint'($floor(enabled_steps));
        if (due > longint'(refs_since_reset) + 5 && !owed_reported) begin
          owed_reported = 1;
          error($sformatf("%0d refresh steps owed at cycle %0d (at most 4)", due - refs_since_reset, cycle));
        end
      end
    end
  end

endmodule
