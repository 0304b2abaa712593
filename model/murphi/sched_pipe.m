-- ============================================================================
-- sched_pipe.m
-- Scheduler issue pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scaled parameters
-- ----------------------------------------------------------------------------
const
  BANK_GROUPS     : 2;
  GROUP_BANKS     : 2;
  BANKS           : 3;
  CELLS           : 3;
  COLUMNS         : 2;
  BATCH           : 2;
  OWED_MAX        : 2;
  OUTSTANDING     : BANKS + CELLS;

  -- Refresh multiplies the state space. The Makefile runs this model once
  -- without it and once with it and at most two requests.
  REFRESH         : false;

  T_RCD           : 2;
  T_RC            : 4;
  T_RTP           : 1;
  T_RP            : 1;
  T_WR            : 1;
  WL              : 1;
  BURST           : 1;
  T_RRD           : 2;
  T_RREFD         : 3;
  T_FAW           : 5;
  FAW_COMMANDS    : 2;
  T_CCD_L         : 3;
  T_CCD_L_BETWEEN : 2;
  T_WTR           : 3;
  T_RTW           : 2;
  T_RFCPB         : 3;
  COL_WINDOW      : 4;
  COL_LIMIT       : 3;

  TIMER_MAX       : 7;
  SINCE_MAX       : 2;
  STALL_LIMIT     : 8;
  ARRIVALS        : 2 * BANKS;

type
  BankId    : 0..BANKS-1;
  GroupId   : 0..BANK_GROUPS-1;
  CellId    : 0..CELLS-1;
  Timer     : 0..TIMER_MAX;
  Since     : 0..SINCE_MAX;
  ColumnNo  : 0..COLUMNS;
  HistoryId : 0..COL_WINDOW-2;
  FawId     : 0..FAW_COMMANDS-1;

  Request : record
    valid : boolean;
    write : boolean;
  end;

  -- cell slots are kept in activation order from slot 0
  Cell : record
    bank   : BankId;
    write  : boolean;
    issued : ColumnNo;
    rcd    : Timer;
  end;

  RowIssue : record
    valid   : boolean;
    bank    : BankId;
    refresh : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- bank queues, depth one
  head           : array [BankId] of Request;

  -- DRAM side, cycles until the command is allowed
  open           : array [BankId] of boolean;
  act_wait       : array [BankId] of Timer;
  col_wait       : array [BankId] of Timer;
  rrd_wait       : Timer;
  rrefd_act_wait : Timer;
  rrefd_ref_wait : Timer;
  faw_age        : array [FawId] of Timer;
  ccd_wait       : array [GroupId] of Timer;
  ccd_short_wait : array [GroupId] of Timer;
  other_between  : array [GroupId] of boolean;
  wtr_wait       : Timer;
  rtw_wait       : Timer;
  col_history    : array [HistoryId] of boolean;

  -- cell slots
  cell_count     : 0..CELLS;
  cell           : array [CellId] of Cell;

  -- bank state, counted from the pick
  bank_open      : array [BankId] of boolean;
  refreshing     : array [BankId] of boolean;
  rc_timer       : array [BankId] of Timer;
  close_timer    : array [BankId] of Timer;
  bank_free      : array [BankId] of boolean;
  eligible_read  : array [BankId] of boolean;
  eligible_write : array [BankId] of boolean;

  -- row spacing flags for the next cycle
  since_row      : Since;
  since_act      : Since;
  since_ref      : Since;
  faw_timer      : array [FawId] of Timer;
  act_allowed    : boolean;
  ref_allowed    : boolean;

  -- column spacing flags for the next cycle
  since_group    : array [GroupId] of Since;
  group_between  : array [GroupId] of boolean;
  group_allowed  : array [GroupId] of boolean;
  since_write    : Since;
  since_read     : Since;
  read_allowed   : boolean;
  write_allowed  : boolean;
  window_allowed : boolean;

  -- row command stage
  stage          : RowIssue;

  -- batching
  write_batch    : boolean;
  batch_started  : 0..BATCH;

  -- refresh planner
  owed           : 0..OWED_MAX;
  refreshed      : array [BankId] of boolean;
  ref_bank       : BankId;
  refresh_target : BankId;
  ref_due        : boolean;
  ref_urgent     : boolean;
  refresh_ready  : boolean;

  -- cycles with work waiting and no command issued
  stall          : 0..STALL_LIMIT;

-- ----------------------------------------------------------------------------
-- Utility functions
-- ----------------------------------------------------------------------------
function group_of(b : BankId) : GroupId;
begin
  return b / GROUP_BANKS;
end;

function down(t : Timer) : Timer;
begin
  if t = 0 then
    return 0;
  end;
  return t - 1;
end;

-- The cycle counts saturate just above the largest spacing they are
-- compared with, to keep the state space small.
function up(t : Since) : Since;
begin
  if t = SINCE_MAX then
    return t;
  end;
  return t + 1;
end;

function outstanding() : 0..BANKS + CELLS;
var n : 0..BANKS + CELLS;
begin
  n := cell_count;
  for b : BankId do
    if head[b].valid then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function candidate(b : BankId) : boolean;
begin
  return write_batch ? eligible_write[b] : eligible_read[b];
end;

function faw_count() : 0..FAW_COMMANDS;
var n : 0..FAW_COMMANDS;
begin
  n := 0;
  for f : FawId do
    if faw_age[f] > 0 then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function window_count() : 0..COL_WINDOW;
var n : 0..COL_WINDOW;
begin
  n := 0;
  for h : HistoryId do
    if col_history[h] then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function leftover() : boolean;
begin
  return exists c : CellId do c < cell_count & cell[c].write != write_batch endexists;
end;

function column_legal(c : CellId) : boolean;
begin
  return cell[c].rcd = 0
         & group_allowed[group_of(cell[c].bank)]
         & window_allowed
         & (cell[c].write ? write_allowed : read_allowed)
         & !(leftover() & cell[c].write = write_batch);
end;

-- Banks left in the round: idle with no request, no request, idle, any.
function plan_bank(done : array [BankId] of boolean) : BankId;
begin
  for b : BankId do
    if !done[b] & !head[b].valid & bank_free[b] then return b; end;
  endfor;
  for b : BankId do
    if !done[b] & !head[b].valid then return b; end;
  endfor;
  for b : BankId do
    if !done[b] & bank_free[b] then return b; end;
  endfor;
  for b : BankId do
    if !done[b] then return b; end;
  endfor;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- HBM3 rules on the commands as they reach the DRAM
-- ----------------------------------------------------------------------------
procedure check_row(b : BankId; refresh : boolean);
begin
  if act_wait[b] > 0 then
    error "row command before the bank's precharge, tRC or tRFCpb";
  end;
  if open[b] then
    error "row command to an open bank";
  end;
  if rrd_wait > 0 then
    error "tRRD broken";
  end;
  if refresh & rrefd_ref_wait > 0 then
    error "tRREFD broken, ACT then REFpb";
  end;
  if !refresh & rrefd_act_wait > 0 then
    error "tRREFD broken, REFpb then ACT";
  end;
  if faw_count() >= FAW_COMMANDS then
    error "tFAW broken";
  end;
end;

procedure check_column(b : BankId; write : boolean);
var g : GroupId;
begin
  g := group_of(b);
  if !open[b] | col_wait[b] > 0 then
    error "column before tRCD";
  end;
  if ccd_wait[g] > 0 & !(other_between[g] & ccd_short_wait[g] = 0) then
    error "tCCD_L broken";
  end;
  if write & rtw_wait > 0 then
    error "tRTW broken";
  end;
  if !write & wtr_wait > 0 then
    error "tWTR broken";
  end;
  if window_count() + 1 > COL_LIMIT then
    error "column window broken";
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for b : BankId do
    undefine head[b];
    head[b].valid := false;
    open[b] := false;
    act_wait[b] := 0;
    col_wait[b] := 0;
    bank_open[b] := false;
    refreshing[b] := false;
    rc_timer[b] := 0;
    close_timer[b] := 0;
    bank_free[b] := false;
    eligible_read[b] := false;
    eligible_write[b] := false;
    refreshed[b] := false;
  endfor;
  rrd_wait := 0;
  rrefd_act_wait := 0;
  rrefd_ref_wait := 0;
  for f : FawId do
    faw_age[f] := 0;
    faw_timer[f] := 0;
  endfor;
  for g : GroupId do
    ccd_wait[g] := 0;
    ccd_short_wait[g] := 0;
    other_between[g] := false;
    since_group[g] := SINCE_MAX;
    group_between[g] := false;
    group_allowed[g] := true;
  endfor;
  wtr_wait := 0;
  rtw_wait := 0;
  for h : HistoryId do
    col_history[h] := false;
  endfor;
  cell_count := 0;
  undefine cell;
  since_row := SINCE_MAX;
  since_act := SINCE_MAX;
  since_ref := SINCE_MAX;
  act_allowed := false;
  ref_allowed := false;
  since_write := SINCE_MAX;
  since_read := SINCE_MAX;
  read_allowed := true;
  write_allowed := true;
  window_allowed := true;
  undefine stage;
  stage.valid := false;
  write_batch := false;
  batch_started := 0;
  owed := 0;
  ref_bank := 0;
  refresh_target := 0;
  ref_due := false;
  ref_urgent := false;
  refresh_ready := false;
  stall := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs per cycle: arrival 0 is none, then a read or a write for each
-- bank. A write arrives with its beats buffered, because a late beat only
-- delays its arrival at the queue head. The ACT choice stands for whatever
-- priority the RTL uses among eligible banks. Requests queued or in a cell
-- slot are limited to OUTSTANDING to bound the state space.
-- early stands for the slice's drain rules, which may end a batch before
-- its limit whenever the other direction waits. col_first stands for the
-- slot that a batch tail or an owed refresh puts ahead of older ones.
ruleset arrival : 0..ARRIVALS; due : boolean; act_choice : BankId; early : boolean; col_first : CellId do
rule "cycle"
  (arrival = 0
   | !head[(arrival - 1) % BANKS].valid & outstanding() < OUTSTANDING)
  & (!due | REFRESH & owed < OWED_MAX)
  & (candidate(act_choice) | (act_choice = 0 & !exists b : BankId do candidate(b) endexists))
==>
var act_go          : boolean;
    ref_go          : boolean;
    row             : RowIssue;
    col_go          : boolean;
    col_cell        : CellId;
    col_bank        : BankId;
    col_write       : boolean;
    col_last        : boolean;
    b               : BankId;
    g               : GroupId;
    busy            : 0..FAW_COMMANDS;
    base            : 0..COL_WINDOW;
    placed          : boolean;
    bank_free_next  : array [BankId] of boolean;
    done_next       : array [BankId] of boolean;
    waiting_read    : array [BankId] of boolean;
    waiting_write   : array [BankId] of boolean;
    owed_next       : 0..OWED_MAX;
    own_waiting     : boolean;
    other_waiting   : boolean;
begin
  -- row pick, refresh first
  ref_go := refresh_ready & ref_allowed;
  act_go := !refresh_ready & !ref_urgent & act_allowed & candidate(act_choice)
            & cell_count < CELLS;
  undefine row;
  row.valid := ref_go | act_go;
  if ref_go then
    row.bank := refresh_target;
    row.refresh := true;
  elsif act_go then
    row.bank := act_choice;
    row.refresh := false;
  end;

  -- column pick, oldest legal cell slot, except that a batch tail or an
  -- owed refresh may put any legal slot first
  col_go := false;
  if (leftover() | ref_due) & col_first < cell_count then
    if column_legal(col_first) then
      col_go := true;
      col_cell := col_first;
    end;
  end;
  for c : CellId do
    if !col_go & c < cell_count then
      if column_legal(c) then
        col_go := true;
        col_cell := c;
      end;
    end;
  endfor;
  if col_go then
    col_bank := cell[col_cell].bank;
    col_write := cell[col_cell].write;
    col_last := cell[col_cell].issued + 1 = COLUMNS;
  else
    col_last := false;
  end;

  -- commands reach the DRAM, the row command one cycle behind its pick
  if stage.valid then
    check_row(stage.bank, stage.refresh);
  end;
  if col_go then
    check_column(col_bank, col_write);
  end;

  -- DRAM state after the row command
  if stage.valid then
    b := stage.bank;
    rrd_wait := T_RRD;
    placed := false;
    for f : FawId do
      if !placed & faw_age[f] = 0 then
        faw_age[f] := T_FAW;
        placed := true;
      end;
    endfor;
    if stage.refresh then
      act_wait[b] := T_RFCPB;
      rrefd_act_wait := T_RREFD;
    else
      open[b] := true;
      act_wait[b] := T_RC;
      col_wait[b] := T_RCD;
      rrefd_ref_wait := T_RREFD;
    end;
  end;

  -- DRAM state after the column, auto-precharge on the last
  if col_go then
    g := group_of(col_bank);
    ccd_wait[g] := T_CCD_L;
    ccd_short_wait[g] := T_CCD_L_BETWEEN;
    other_between[g] := false;
    for h : GroupId do
      if h != g then
        other_between[h] := true;
      end;
    endfor;
    if col_write then
      wtr_wait := T_WTR;
    else
      rtw_wait := T_RTW;
    end;
    if col_last then
      open[col_bank] := false;
      if col_write then
        act_wait[col_bank] := WL + BURST + T_WR + T_RP + 1;
      else
        act_wait[col_bank] := T_RTP + T_RP + 1;
      end;
    end;
  end;

  -- bank state from the pick
  for c : BankId do
    bank_free_next[c] := !bank_open[c] & !(act_go & act_choice = c)
                         & !(ref_go & refresh_target = c)
                         & rc_timer[c] <= 1 & close_timer[c] <= 1;
  endfor;
  for c : BankId do
    if ref_go & refresh_target = c then
      refreshing[c] := true;
    elsif rc_timer[c] <= 1 then
      refreshing[c] := false;
    end;
    if act_go & act_choice = c then
      rc_timer[c] := T_RC - 1;
    elsif ref_go & refresh_target = c then
      rc_timer[c] := T_RFCPB - 1;
    else
      rc_timer[c] := down(rc_timer[c]);
    end;
    if col_go & col_last & col_bank = c then
      close_timer[c] := (col_write ? WL + T_WR + T_RP + BURST : T_RTP + T_RP);
    else
      close_timer[c] := down(close_timer[c]);
    end;
  endfor;
  if act_go then
    bank_open[act_choice] := true;
  end;
  if col_go & col_last then
    bank_open[col_bank] := false;
  end;

  -- row spacing flags
  busy := 0;
  for f : FawId do
    if faw_timer[f] > 1 then
      busy := busy + 1;
    end;
  endfor;
  act_allowed := (row.valid ? T_RRD <= 1 : since_row >= T_RRD - 1)
                 & (ref_go ? T_RREFD <= 1 : since_ref >= T_RREFD - 1)
                 & (row.valid ? busy < FAW_COMMANDS - 1 : busy < FAW_COMMANDS);
  ref_allowed := (row.valid ? T_RRD <= 1 : since_row >= T_RRD - 1)
                 & (act_go ? T_RREFD <= 1 : since_act >= T_RREFD - 1)
                 & (row.valid ? busy < FAW_COMMANDS - 1 : busy < FAW_COMMANDS);
  since_row := (row.valid ? 1 : up(since_row));
  since_act := (act_go ? 1 : up(since_act));
  since_ref := (ref_go ? 1 : up(since_ref));
  placed := false;
  for f : FawId do
    if row.valid & !placed & faw_timer[f] <= 1 then
      faw_timer[f] := T_FAW - 1;
      placed := true;
    else
      faw_timer[f] := down(faw_timer[f]);
    end;
  endfor;

  -- column spacing flags
  base := 0;
  for h : HistoryId do
    if h < COL_WINDOW - 2 & col_history[h] then
      base := base + 1;
    end;
  endfor;
  window_allowed := base + (col_go ? 1 : 0) < COL_LIMIT;
  read_allowed := (col_go & col_write ? T_WTR <= 1 : since_write >= T_WTR - 1);
  write_allowed := (col_go & !col_write ? T_RTW <= 1 : since_read >= T_RTW - 1);
  since_write := (col_go & col_write ? 1 : up(since_write));
  since_read := (col_go & !col_write ? 1 : up(since_read));
  for h : GroupId do
    if col_go & group_of(col_bank) = h then
      since_group[h] := 1;
      group_between[h] := false;
      group_allowed[h] := T_CCD_L <= 1;
    else
      group_allowed[h] := since_group[h] >= T_CCD_L - 1
                          | ((group_between[h] | col_go) & since_group[h] >= T_CCD_L_BETWEEN - 1);
      since_group[h] := up(since_group[h]);
      group_between[h] := group_between[h] | col_go;
    end;
  endfor;

  -- cell slots
  for c : CellId do
    if c < cell_count then
      cell[c].rcd := down(cell[c].rcd);
    end;
  endfor;
  if col_go then
    cell[col_cell].issued := cell[col_cell].issued + 1;
    if col_last then
      for c : CellId do
        if c >= col_cell & c + 1 < CELLS then
          cell[c] := cell[c + 1];
        end;
      endfor;
      cell_count := cell_count - 1;
      undefine cell[cell_count];
    end;
  end;
  if act_go then
    cell[cell_count].bank := act_choice;
    cell[cell_count].write := write_batch;
    cell[cell_count].issued := 0;
    cell[cell_count].rcd := T_RCD;
    cell_count := cell_count + 1;
  end;

  -- refresh planner
  owed_next := owed;
  if due & owed_next != OWED_MAX then
    owed_next := owed_next + 1;
  end;
  if ref_go & owed_next != 0 then
    owed_next := owed_next - 1;
  end;
  for c : BankId do
    done_next[c] := refreshed[c] | (ref_go & refresh_target = c);
  endfor;
  if forall c : BankId do done_next[c] endforall then
    for c : BankId do
      done_next[c] := false;
    endfor;
  end;
  -- The planner's choice is only used once a step is owed, so it is held
  -- at bank 0 otherwise, to keep the state space small.
  refresh_ready := ref_due & !ref_go & bank_free_next[ref_bank];
  refresh_target := (ref_due ? ref_bank : 0);
  ref_bank := (owed_next != 0 ? plan_bank(done_next) : 0);
  owed := owed_next;
  ref_due := owed_next != 0;
  ref_urgent := owed_next = OWED_MAX;
  refreshed := done_next;

  -- eligibility one cycle ahead, with the picked entry still queued
  for c : BankId do
    waiting_read[c] := head[c].valid & !head[c].write;
    waiting_write[c] := head[c].valid & head[c].write;
    eligible_read[c] := waiting_read[c] & bank_free_next[c];
    eligible_write[c] := waiting_write[c] & bank_free_next[c];
    bank_free[c] := bank_free_next[c];
  endfor;
  if act_go then
    undefine head[act_choice];
    head[act_choice].valid := false;
  end;

  -- batch direction
  own_waiting := exists c : BankId do
                   !refreshing[c] & (write_batch ? waiting_write[c] : waiting_read[c])
                 endexists;
  other_waiting := exists c : BankId do
                     (write_batch ? waiting_read[c] : waiting_write[c])
                   endexists;
  if !leftover() & other_waiting & (!own_waiting | batch_started = BATCH | early) then
    write_batch := !write_batch;
    batch_started := 0;
  elsif act_go & batch_started < BATCH then
    batch_started := batch_started + 1;
  end;

  -- DRAM timers advance
  for c : BankId do
    act_wait[c] := down(act_wait[c]);
    col_wait[c] := down(col_wait[c]);
  endfor;
  rrd_wait := down(rrd_wait);
  rrefd_act_wait := down(rrefd_act_wait);
  rrefd_ref_wait := down(rrefd_ref_wait);
  for f : FawId do
    faw_age[f] := down(faw_age[f]);
  endfor;
  for c : GroupId do
    ccd_wait[c] := down(ccd_wait[c]);
    ccd_short_wait[c] := down(ccd_short_wait[c]);
  endfor;
  wtr_wait := down(wtr_wait);
  rtw_wait := down(rtw_wait);
  for h := COL_WINDOW - 2 to 1 by -1 do
    col_history[h] := col_history[h - 1];
  endfor;
  col_history[0] := col_go;

  -- progress
  if (owed > 0 | exists c : BankId do head[c].valid endexists | cell_count > 0)
     & !row.valid & !col_go then
    if stall = STALL_LIMIT - 1 then
      error "no command issued for too long with work waiting";
    end;
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- stage and inputs
  stage := row;
  if arrival > 0 then
    b := (arrival - 1) % BANKS;
    head[b].valid := true;
    head[b].write := arrival > BANKS;
  end;
end;
endruleset;
