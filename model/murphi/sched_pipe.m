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
  ENGINES         : 2;
  COLUMNS         : 2;
  BATCH           : 2;
  OWED_MAX        : 2;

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
  STALL_LIMIT     : 8;
  ARRIVALS        : 2 * BANKS;

type
  BankId    : 0..BANKS-1;
  GroupId   : 0..BANK_GROUPS-1;
  EngineId  : 0..ENGINES-1;
  Timer     : 0..TIMER_MAX;
  ColumnNo  : 0..COLUMNS;
  HistoryId : 0..COL_WINDOW-2;
  FawId     : 0..FAW_COMMANDS-1;

  Request : record
    valid : boolean;
    write : boolean;
  end;

  Engine : record
    active : boolean;
    bank   : BankId;
    write  : boolean;
    issued : ColumnNo;
  end;

  RowIssue : record
    valid : boolean;
    bank  : BankId;
  end;

  ColumnIssue : record
    valid  : boolean;
    group  : GroupId;
    write  : boolean;
    engine : EngineId;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- bank queues, depth one
  head           : array [BankId] of Request;

  -- timing state, cycles until the command is allowed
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

  -- issue pipeline registers
  engine         : array [EngineId] of Engine;
  last_row       : RowIssue;
  last_col       : ColumnIssue;
  last_engine    : EngineId;
  elig_act       : array [BankId] of boolean;
  elig_ref       : array [BankId] of boolean;
  elig_col       : array [EngineId] of boolean;
  elig_col_short : array [EngineId] of boolean;
  pre_faw        : 0..FAW_COMMANDS;
  pre_columns    : 0..COL_WINDOW;

  -- batching and refresh
  batch_write    : boolean;
  batch_started  : 0..BATCH;
  owed           : 0..OWED_MAX;
  refreshed      : array [BankId] of boolean;

  -- cycles with work waiting and no command issued
  stall          : 0..STALL_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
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

function bank_engaged(b : BankId) : boolean;
begin
  return exists e : EngineId do engine[e].active & engine[e].bank = b endexists;
end;

function free_engine() : 0..ENGINES;
begin
  for e : EngineId do
    if !engine[e].active then
      return e;
    end;
  endfor;
  return ENGINES;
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

-- Banks not yet refreshed in this round, preferring idle ones.
function refresh_target() : 0..BANKS;
begin
  for b : BankId do
    if !refreshed[b] & !head[b].valid & !bank_engaged(b) then
      return b;
    end;
  endfor;
  for b : BankId do
    if !refreshed[b] then
      return b;
    end;
  endfor;
  return BANKS;
end;

-- ----------------------------------------------------------------------------
-- Issue loop
-- ----------------------------------------------------------------------------

-- The loop sees only the registered eligibility and the previous cycle's
-- issue. Anything issued two or more cycles ago is already in the
-- eligibility.
function row_loop_ok(b : BankId) : boolean;
begin
  if last_row.valid then
    if last_row.bank = b | T_RRD > 1 then
      return false;
    end;
  end;
  return pre_faw + (last_row.valid ? 1 : 0) < FAW_COMMANDS;
end;

function act_ok(b : BankId) : boolean;
var e : 0..ENGINES;
begin
  if !elig_act[b] | !head[b].valid | head[b].write != batch_write then
    return false;
  end;
  if owed = OWED_MAX then
    return false;
  end;
  e := free_engine();
  if e = ENGINES then
    return false;
  end;
  if exists f : EngineId do
       engine[f].active & group_of(engine[f].bank) = group_of(b)
     endexists then
    return false;
  end;
  return row_loop_ok(b);
end;

function ref_ok(b : BankId) : boolean;
begin
  return owed > 0 & refresh_target() = b & elig_ref[b] & row_loop_ok(b);
end;

function col_ok(e : EngineId) : boolean;
var g : GroupId;
begin
  if !engine[e].active then
    return false;
  end;
  g := group_of(engine[e].bank);
  if last_col.valid then
    if last_col.group = g | last_col.write != engine[e].write then
      return false;
    end;
  end;
  if pre_columns + (last_col.valid ? 1 : 0) + 1 > COL_LIMIT then
    return false;
  end;
  return elig_col[e] | (elig_col_short[e] & last_col.valid);
end;

-- ----------------------------------------------------------------------------
-- HBM3 rules on the issued commands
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
  if last_row.valid & last_row.bank = b then
    error "row command to the previous row command's bank";
  end;
  if refresh & bank_engaged(b) then
    error "REFpb to a bank with a cell in progress";
  end;
end;

procedure check_column(e : EngineId);
var b : BankId;
    g : GroupId;
begin
  b := engine[e].bank;
  g := group_of(b);
  if !open[b] | col_wait[b] > 0 then
    error "column before tRCD";
  end;
  if ccd_wait[g] > 0 & !(other_between[g] & ccd_short_wait[g] = 0) then
    error "tCCD_L broken";
  end;
  if engine[e].write & rtw_wait > 0 then
    error "tRTW broken";
  end;
  if !engine[e].write & wtr_wait > 0 then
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
    elig_act[b] := false;
    elig_ref[b] := false;
    refreshed[b] := false;
  endfor;
  rrd_wait := 0;
  rrefd_act_wait := 0;
  rrefd_ref_wait := 0;
  for f : FawId do
    faw_age[f] := 0;
  endfor;
  for g : GroupId do
    ccd_wait[g] := 0;
    ccd_short_wait[g] := 0;
    other_between[g] := false;
  endfor;
  wtr_wait := 0;
  rtw_wait := 0;
  for h : HistoryId do
    col_history[h] := false;
  endfor;
  for e : EngineId do
    undefine engine[e];
    engine[e].active := false;
    elig_col[e] := false;
    elig_col_short[e] := false;
  endfor;
  undefine last_row;
  last_row.valid := false;
  undefine last_col;
  last_col.valid := false;
  last_engine := 0;
  pre_faw := 0;
  pre_columns := 0;
  batch_write := false;
  batch_started := 0;
  owed := 0;
  stall := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs per cycle: arrival 0 is none, then a read or a write for each
-- bank. A write arrives with its beats buffered, because a late beat only
-- delays its arrival at the head. The ACT choice stands for whatever
-- priority the RTL uses among eligible banks.
ruleset arrival : 0..ARRIVALS; due : boolean; act_choice : BankId do
rule "cycle"
  (arrival = 0 | !head[(arrival - 1) % BANKS].valid)
  & (!due | owed < OWED_MAX)
  & (act_ok(act_choice) | (act_choice = 0 & !exists b : BankId do act_ok(b) endexists))
==>
var row         : RowIssue;
    row_refresh : boolean;
    col         : ColumnIssue;
    col_engine  : 0..ENGINES;
    target      : 0..BANKS;
    b           : BankId;
    g           : GroupId;
    e           : EngineId;
    any_dir     : boolean;
    other_dir   : boolean;
    placed      : boolean;
begin
  -- row pick, refresh first
  undefine row;
  row.valid := false;
  row_refresh := false;
  target := refresh_target();
  if target != BANKS then
    if ref_ok(target) then
      row.valid := true;
      row.bank := target;
      row_refresh := true;
    end;
  end;
  if !row.valid & act_ok(act_choice) then
    row.valid := true;
    row.bank := act_choice;
  end;

  -- column pick, alternating engines
  col_engine := ENGINES;
  for c : EngineId do
    if col_ok(c) & (col_engine = ENGINES | c != last_engine) then
      col_engine := c;
    end;
  endfor;
  undefine col;
  col.valid := false;
  if col_engine != ENGINES then
    col.valid := true;
    col.group := group_of(engine[col_engine].bank);
    col.write := engine[col_engine].write;
    col.engine := col_engine;
  end;

  -- check against the rules
  if row.valid then
    check_row(row.bank, row_refresh);
  end;
  if col.valid then
    check_column(col.engine);
  end;

  -- eligibility for the next cycle, from the state before this issue
  for c : BankId do
    elig_act[c] := head[c].valid & !open[c] & act_wait[c] <= 1 & rrd_wait <= 1
                   & rrefd_act_wait <= 1;
    elig_ref[c] := !open[c] & !bank_engaged(c) & act_wait[c] <= 1
                   & rrd_wait <= 1 & rrefd_ref_wait <= 1;
  endfor;
  pre_faw := 0;
  for f : FawId do
    if faw_age[f] > 1 then
      pre_faw := pre_faw + 1;
    end;
  endfor;
  pre_columns := 0;
  for h : HistoryId do
    if h < COL_WINDOW - 2 & col_history[h] then
      pre_columns := pre_columns + 1;
    end;
  endfor;
  for c : EngineId do
    if engine[c].active then
      b := engine[c].bank;
      g := group_of(b);
      elig_col[c] := open[b] & col_wait[b] <= 1
                     & (ccd_wait[g] <= 1 | (other_between[g] & ccd_short_wait[g] <= 1))
                     & (engine[c].write -> rtw_wait <= 1)
                     & (!engine[c].write -> wtr_wait <= 1);
      elig_col_short[c] := open[b] & col_wait[b] <= 1 & ccd_short_wait[g] <= 1
                           & (engine[c].write -> rtw_wait <= 1)
                           & (!engine[c].write -> wtr_wait <= 1);
    else
      elig_col[c] := false;
      elig_col_short[c] := false;
    end;
  endfor;

  -- apply the row command
  if row.valid then
    b := row.bank;
    rrd_wait := T_RRD;
    placed := false;
    for f : FawId do
      if !placed & faw_age[f] = 0 then
        faw_age[f] := T_FAW;
        placed := true;
      end;
    endfor;
    if row_refresh then
      act_wait[b] := T_RFCPB;
      rrefd_act_wait := T_RREFD;
      refreshed[b] := true;
      owed := owed - 1;
      if forall c : BankId do refreshed[c] endforall then
        for c : BankId do
          refreshed[c] := false;
        endfor;
      end;
    else
      e := free_engine();
      engine[e].active := true;
      engine[e].bank := b;
      engine[e].write := head[b].write;
      engine[e].issued := 0;
      undefine head[b];
      head[b].valid := false;
      open[b] := true;
      act_wait[b] := T_RC;
      col_wait[b] := T_RCD;
      rrefd_ref_wait := T_RREFD;
      if batch_started < BATCH then
        batch_started := batch_started + 1;
      end;
    end;
  end;

  -- apply the column command, auto-precharge on the last
  if col.valid then
    e := col.engine;
    b := engine[e].bank;
    g := col.group;
    ccd_wait[g] := T_CCD_L;
    ccd_short_wait[g] := T_CCD_L_BETWEEN;
    other_between[g] := false;
    for c : GroupId do
      if c != g then
        other_between[c] := true;
      end;
    endfor;
    if col.write then
      wtr_wait := T_WTR;
    else
      rtw_wait := T_RTW;
    end;
    engine[e].issued := engine[e].issued + 1;
    if engine[e].issued = COLUMNS then
      open[b] := false;
      if col.write then
        act_wait[b] := WL + BURST + T_WR + T_RP + 1;
      else
        act_wait[b] := T_RTP + T_RP + 1;
      end;
      undefine engine[e];
      engine[e].active := false;
    end;
    last_engine := e;
  end;

  -- column window history
  for h := COL_WINDOW - 2 to 1 by -1 do
    col_history[h] := col_history[h - 1];
  endfor;
  col_history[0] := col.valid;

  -- timers advance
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

  last_row := row;
  last_col := col;

  -- batch direction
  any_dir := exists c : BankId do
               elig_act[c] & head[c].valid & head[c].write = batch_write
             endexists;
  other_dir := exists c : BankId do
                 head[c].valid & head[c].write != batch_write
               endexists;
  if other_dir & (!any_dir | batch_started = BATCH) then
    batch_write := !batch_write;
    batch_started := 0;
  end;

  -- progress
  if (owed > 0 | exists c : BankId do head[c].valid endexists
      | exists c : EngineId do engine[c].active endexists)
     & !last_row.valid & !last_col.valid then
    if stall = STALL_LIMIT - 1 then
      error "no command issued for too long with work waiting";
    end;
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- inputs
  if due then
    owed := owed + 1;
  end;
  if arrival > 0 then
    b := (arrival - 1) % BANKS;
    head[b].valid := true;
    head[b].write := arrival > BANKS;
  end;
end;
endruleset;
