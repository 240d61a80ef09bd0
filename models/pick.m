-- SIZES AND TIMING

const
  ENTRIES: 3;
  BANKS: 2;
  ROWS: 2;

  BL: 2;                                -- burst length shortened from 8
  CL: 2;
  T_RCD: 2;
  T_RAS: 2;
  T_RP: 1;
  T_RC: 4;
  T_RRD: 2;
  T_WR: 1;
  T_RFC: 3;
  T_TURN: BL + 1 + CL;                  -- READ to WRITE
  T_MAX: BL + 1 + CL;

  WAIT_LIMIT: 35;                       -- cycles a watched entry may stay queued

type
  entry_t: 0..ENTRIES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  timer_t: 0..T_MAX;
  op_t: enum { RD, WR };
  command_t: enum { NOP, ACT, PRE, READ, WRITE, REF };

  entry_data_t: record
    op: op_t;
    bank: bank_t;
    row: row_t;
    depends: array [entry_t] of boolean; -- waits for an older entry of the same burst
  end;

-- STATE

var
  -- command queue, oldest first
  entry: array [entry_t] of entry_data_t;
  count: 0..ENTRIES;

  -- bank table
  open: array [bank_t] of boolean;
  open_row: array [bank_t] of row_t;

  -- per-bank timers, a command may issue when its timer is 0
  rcd: array [bank_t] of timer_t;
  ras: array [bank_t] of timer_t;
  rc: array [bank_t] of timer_t;
  rp: array [bank_t] of timer_t;
  to_pre: array [bank_t] of timer_t;    -- read to precharge and write recovery

  -- global timers
  rrd: timer_t;
  burst: timer_t;
  turn: timer_t;
  rfc: timer_t;
  refresh_due: boolean;

  -- device view: cycles since each command, saturating
  since_act: array [bank_t] of timer_t;
  since_pre: array [bank_t] of timer_t;
  since_read: array [bank_t] of timer_t;
  since_write: array [bank_t] of timer_t;
  since_any_act: timer_t;
  since_column: timer_t;
  since_any_read: timer_t;
  since_ref: timer_t;

  -- one watched entry, its wait, and whether a refresh came while it waited
  watched: boolean;
  refreshed: boolean;
  watched_at: entry_t;
  waited: 0..WAIT_LIMIT;

-- HELPERS

function hits(i: entry_t): boolean;
begin
  return open[entry[i].bank] & open_row[entry[i].bank] = entry[i].row;
end;

function needs_precharge(i: entry_t): boolean;
begin
  return open[entry[i].bank] & open_row[entry[i].bank] != entry[i].row;
end;

function older_hit(i: entry_t): boolean;
begin
  for j: entry_t do
    if j < i & entry[j].bank = entry[i].bank & hits(j) then
      return true;
    end;
  end;
  return false;
end;

-- A row hit is held back while an older entry waits to close that bank,
-- or a stream of younger hits keeps the precharge out for good.
function bank_closing(i: entry_t): boolean;
begin
  for k: entry_t do
    if k < i & entry[k].bank = entry[i].bank & needs_precharge(k) & !older_hit(k) then
      return true;
    end;
  end;
  return false;
end;

-- A read is held back while an older write waits only for the read to
-- write turnaround, or a stream of younger reads keeps the write out.
function write_waits(i: entry_t): boolean;
begin
  for k: entry_t do
    if k < i & entry[k].op = WR & hits(k) & rcd[entry[k].bank] = 0 & !bank_closing(k) then
      if forall j: entry_t do !entry[k].depends[j] end then
        return true;
      end;
    end;
  end;
  return false;
end;

function column_ready(i: entry_t): boolean;
var b: bank_t;
begin
  b := entry[i].bank;
  if !hits(i) | rcd[b] != 0 | burst != 0 | bank_closing(i) then
    return false;
  end;
  if entry[i].op = WR & turn != 0 then
    return false;
  end;
  if entry[i].op = RD & turn != 0 & write_waits(i) then
    return false;
  end;
  for j: entry_t do
    if entry[i].depends[j] then
      return false;
    end;
  end;
  return true;
end;

function activate_ready(i: entry_t): boolean;
var b: bank_t;
begin
  b := entry[i].bank;
  return !open[b] & rp[b] = 0 & rc[b] = 0 & rrd = 0 & rfc = 0;
end;

function precharge_ready(b: bank_t): boolean;
begin
  return open[b] & ras[b] = 0 & to_pre[b] = 0;
end;

function bump(t: timer_t; limit: timer_t): timer_t;
begin
  return t < limit ? t + 1 : limit;
end;

function later(t: timer_t; d: timer_t): timer_t;
begin
  return t > d ? t : d;
end;

procedure remove(i: entry_t);
begin
  for j: entry_t do
    if j >= i & j < ENTRIES-1 then
      entry[j] := entry[j+1];
    end;
  end;
  undefine entry[ENTRIES-1];
  count := count - 1;
  for j: entry_t do
    if j < count then
      for k: entry_t do
        if k >= i & k < ENTRIES-1 then
          entry[j].depends[k] := entry[j].depends[k+1];
        end;
      end;
      entry[j].depends[ENTRIES-1] := false;
    end;
  end;
  if watched then
    if watched_at = i then
      watched := false;
      refreshed := false;
      undefine watched_at;
      waited := 0;
    elsif watched_at > i then
      watched_at := watched_at - 1;
    end;
  end;
end;

-- START STATE

startstate "idle"
  undefine entry;
  count := 0;
  for b: bank_t do
    open[b] := false;
    undefine open_row[b];
    rcd[b] := 0;
    ras[b] := 0;
    rc[b] := 0;
    rp[b] := 0;
    to_pre[b] := 0;
    since_act[b] := T_RC;
    since_pre[b] := T_RP;
    since_read[b] := BL;
    since_write[b] := BL + T_WR;
  end;
  rrd := 0;
  burst := 0;
  turn := 0;
  rfc := 0;
  refresh_due := false;
  since_any_act := T_RRD;
  since_column := BL;
  since_any_read := T_TURN;
  since_ref := T_RFC;
  watched := false;
  refreshed := false;
  undefine watched_at;
  waited := 0;
end;

-- ONE CYCLE
-- The choices are the command that arrives in this cycle (if any), whether
-- the refresh timer fires, and whether the new entry is the watched one.

ruleset arrive: boolean; op: op_t; bank: bank_t; row: row_t; refresh: boolean; watch: boolean do
  rule "cycle"
    (arrive | (op = RD & bank = 0 & row = 0 & !watch))
    & (!arrive | count < ENTRIES)
    & (!watch | !watched)
    & (!refresh | (!refresh_due & !refreshed))
  ==>
  var
    command: command_t;
    target: bank_t;
    chosen: entry_t;
    found: boolean;
  begin
    -- PICK
    command := NOP;
    undefine target;
    undefine chosen;
    found := false;
    if refresh_due then
      if rfc = 0 & !open[0] & !open[1] & rp[0] = 0 & rp[1] = 0 then
        command := REF;
      else
        for b: bank_t do
          if !found & precharge_ready(b) then
            command := PRE;
            target := b;
            found := true;
          end;
        end;
      end;
    else
      for i: entry_t do
        if !found & i < count & column_ready(i) then
          command := entry[i].op = RD ? READ : WRITE;
          chosen := i;
          target := entry[i].bank;
          found := true;
        end;
      end;
      for i: entry_t do
        if !found & i < count then
          if activate_ready(i) then
            command := ACT;
            chosen := i;
            target := entry[i].bank;
            found := true;
          elsif needs_precharge(i) & precharge_ready(entry[i].bank) & !older_hit(i) then
            command := PRE;
            chosen := i;
            target := entry[i].bank;
            found := true;
          end;
        end;
      end;
    end;

    -- DEVICE TIMING CHECKS
    switch command
    case ACT:
      assert !open[target] "ACTIVATE to an open bank";
      assert since_act[target] >= T_RC "tRC broken";
      assert since_pre[target] >= T_RP "tRP broken";
      assert since_any_act >= T_RRD "tRRD broken";
      assert since_ref >= T_RFC "tRFC broken";
    case PRE:
      assert open[target] "PRECHARGE to a closed bank";
      assert since_act[target] >= T_RAS "tRAS broken";
      assert since_read[target] >= BL "read to precharge broken";
      assert since_write[target] >= BL + T_WR "write recovery broken";
    case READ, WRITE:
      assert open[target] & open_row[target] = entry[chosen].row "column command to a closed row";
      assert since_act[target] >= T_RCD "tRCD broken";
      assert since_column >= BL "burst spacing broken";
      assert command = READ | since_any_read >= T_TURN "read to write turnaround broken";
      for j: entry_t do
        if j < chosen & entry[j].bank = target & entry[j].row = entry[chosen].row
           & (entry[j].op = WR | command = WRITE) then
          error "same-burst read and write issued out of order";
        end;
      end;
    case REF:
      assert !open[0] & !open[1] "AUTO REFRESH with a bank open";
      assert since_pre[0] >= T_RP & since_pre[1] >= T_RP "tRP before refresh broken";
      assert since_ref >= T_RFC "tRFC broken";
    else
    end;

    -- TIMERS COUNT DOWN
    for b: bank_t do
      rcd[b] := rcd[b] > 0 ? rcd[b] - 1 : 0;
      ras[b] := ras[b] > 0 ? ras[b] - 1 : 0;
      rc[b] := rc[b] > 0 ? rc[b] - 1 : 0;
      rp[b] := rp[b] > 0 ? rp[b] - 1 : 0;
      to_pre[b] := to_pre[b] > 0 ? to_pre[b] - 1 : 0;
      since_act[b] := bump(since_act[b], T_RC);
      since_pre[b] := bump(since_pre[b], T_RP);
      since_read[b] := bump(since_read[b], BL);
      since_write[b] := bump(since_write[b], BL + T_WR);
    end;
    rrd := rrd > 0 ? rrd - 1 : 0;
    burst := burst > 0 ? burst - 1 : 0;
    turn := turn > 0 ? turn - 1 : 0;
    rfc := rfc > 0 ? rfc - 1 : 0;
    since_any_act := bump(since_any_act, T_RRD);
    since_column := bump(since_column, BL);
    since_any_read := bump(since_any_read, T_TURN);
    since_ref := bump(since_ref, T_RFC);

    -- BANK STATE IN THE SAME CYCLE
    switch command
    case ACT:
      open[target] := true;
      open_row[target] := entry[chosen].row;
      rcd[target] := T_RCD - 1;
      ras[target] := T_RAS - 1;
      rc[target] := T_RC - 1;
      rrd := T_RRD - 1;
      since_act[target] := 1;
      since_any_act := 1;
    case PRE:
      open[target] := false;
      undefine open_row[target];
      rp[target] := T_RP - 1;
      since_pre[target] := 1;
    case READ:
      burst := BL - 1;
      turn := T_TURN - 1;
      to_pre[target] := later(to_pre[target], BL - 1);
      since_read[target] := 1;
      since_column := 1;
      since_any_read := 1;
      for j: entry_t do
        if j < count then
          entry[j].depends[chosen] := false;
        end;
      end;
      remove(chosen);
    case WRITE:
      burst := BL - 1;
      to_pre[target] := later(to_pre[target], BL + T_WR - 1);
      since_write[target] := 1;
      since_column := 1;
      for j: entry_t do
        if j < count then
          entry[j].depends[chosen] := false;
        end;
      end;
      remove(chosen);
    case REF:
      refresh_due := false;
      rfc := T_RFC - 1;
      since_ref := 1;
    else
    end;

    -- WAIT OF THE WATCHED ENTRY
    if watched then
      assert waited < WAIT_LIMIT "watched entry waited too long";
      waited := waited + 1;
    end;

    -- INSERTION AND REFRESH REQUEST
    if arrive then
      entry[count].op := op;
      entry[count].bank := bank;
      entry[count].row := row;
      for j: entry_t do
        entry[count].depends[j] := j < count & entry[j].bank = bank & entry[j].row = row
                                   & (entry[j].op = WR | op = WR);
      end;
      if watch then
        watched := true;
        watched_at := count;
        waited := 0;
        refreshed := refresh_due | refresh;
      end;
      count := count + 1;
    end;
    if refresh then
      refresh_due := true;
      refreshed := refreshed | watched;
    end;
  end;
end;
