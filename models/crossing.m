-- SIZES

const
  SLOTS: 2;                             -- slots in each buffer ring
  ADDRS: 2;                             -- bursts of the SDRAM
  DEPTH: 2;                             -- entries of each FIFO
  QUEUE: 2;                             -- entries of the mem-side command queue
  RESETS: 1;                            -- resets of each kind in a run

type
  slot_t: 0..SLOTS-1;
  addr_t: 0..ADDRS-1;
  ptr_t: 0..2*DEPTH-1;
  used_t: 0..2*DEPTH-1;
  value_t: 0..SLOTS+1;                  -- WB slot of the last write, SLOTS before any, SLOTS+1 unknown
  op_t: enum { RD, WR };

  command_t: record
    op: op_t;
    slot: slot_t;
    addr: addr_t;
    value: value_t;                     -- write data, or what a queued read must return
  end;

  fifo_t: record
    entry: array [0..DEPTH-1] of command_t;
    live: array [0..DEPTH-1] of boolean;
    wptr: ptr_t;                        -- writer domain
    rptr: ptr_t;                        -- reader domain
    wjump: boolean;                     -- wptr cleared, reader still sees wstale
    wstale: ptr_t;
    rjump: boolean;                     -- rptr cleared, writer still sees rstale
    rstale: ptr_t;
  end;

  rrb_t: enum { R_FREE, R_WAIT, R_FILLED, R_DONE };
  wb_t: enum { W_FREE, W_WAIT, W_WRITTEN, W_DONE };

-- STATE

var
  -- reset pins and the reset network
  core_rst: boolean;
  mem_rst: boolean;
  core_resets: 0..RESETS;
  mem_resets: 0..RESETS;
  mem_sees_core_rst: boolean;           -- core_rst through the mem-domain synchronizer
  core_sees_mem_rst: boolean;           -- mem_rst through the core-domain synchronizer
  core_sees_mem_cross: boolean;         -- mem-side crossing reset in the core domain
  core_block: boolean;
  mem_block: boolean;
  core_cross: boolean;                  -- crossing reset asserted in the core domain
  mem_cross: boolean;                   -- crossing reset asserted in the mem domain
  ports_open: boolean;

  -- channels
  cmd_fifo: fifo_t;                     -- core writes, mem reads
  cpl_fifo: fifo_t;                     -- mem writes, core reads

  -- core side: MC client and read-return ring
  mc_count: 0..SLOTS;                   -- accepted bursts not yet delivered
  mc_addr: array [0..SLOTS-1] of addr_t;
  mc_error: 0..SLOTS;                   -- oldest bursts to be answered with error beats
  rrb: array [slot_t] of rrb_t;
  rrb_addr: array [slot_t] of addr_t;
  rrb_head: slot_t;
  rrb_count: 0..SLOTS;

  -- core side: writer and write-buffer ring
  wb: array [slot_t] of wb_t;
  wb_addr: array [slot_t] of addr_t;
  wb_head: slot_t;
  wb_count: 0..SLOTS;
  dropped: 0..SLOTS*RESETS;

  -- mem side
  queue: array [0..QUEUE-1] of command_t;
  queue_count: 0..QUEUE;
  active: command_t;                    -- burst on the SDRAM pins
  active_valid: boolean;
  active_quiet: boolean;                -- buffer write and completion suppressed

  -- SDRAM contents and the value each burst holds after the writes queued so far
  memory: array [addr_t] of value_t;
  queued: array [addr_t] of value_t;

-- FIFO HELPERS

-- Synchronizer lag is left to the interleaving of rules. Only a pointer
-- cleared by a reset is held apart, as the stale value the other side
-- still sees.
function reader_used(f: fifo_t): used_t;
begin
  return ((f.wjump ? f.wstale : f.wptr) + 2*DEPTH - f.rptr) % (2*DEPTH);
end;

function writer_used(f: fifo_t): used_t;
begin
  return (f.wptr + 2*DEPTH - (f.rjump ? f.rstale : f.rptr)) % (2*DEPTH);
end;

procedure push(var f: fifo_t; c: command_t);
begin
  assert writer_used(f) <= DEPTH "writer pointer jumped";
  assert !f.live[f.wptr % DEPTH] "FIFO overwrote a live entry";
  f.entry[f.wptr % DEPTH] := c;
  f.live[f.wptr % DEPTH] := true;
  f.wptr := (f.wptr + 1) % (2*DEPTH);
end;

procedure pop(var f: fifo_t; var c: command_t);
begin
  assert reader_used(f) <= DEPTH "reader pointer jumped";
  assert f.live[f.rptr % DEPTH] "phantom FIFO entry";
  c := f.entry[f.rptr % DEPTH];
  undefine f.entry[f.rptr % DEPTH];
  f.live[f.rptr % DEPTH] := false;
  f.rptr := (f.rptr + 1) % (2*DEPTH);
end;

procedure forget_all(var f: fifo_t);
begin
  for i: 0..DEPTH-1 do
    undefine f.entry[i];
    f.live[i] := false;
  end;
end;

-- Entries the reader has already seen stay live after a writer reset,
-- because the reader may still take them before it blocks.
procedure clear_writer(var f: fifo_t; reader_in_reset: boolean);
begin
  if reader_in_reset then
    forget_all(f);
  else
    f.wjump := true;
    f.wstale := f.wptr;
  end;
  f.wptr := 0;
  f.rjump := false;
  undefine f.rstale;
end;

procedure clear_reader(var f: fifo_t; writer_in_reset: boolean);
begin
  forget_all(f);
  if !writer_in_reset then
    f.rjump := true;
    f.rstale := f.rptr;
  end;
  f.rptr := 0;
  f.wjump := false;
  undefine f.wstale;
end;

procedure init_fifo(var f: fifo_t);
begin
  f.wptr := 0;
  f.rptr := 0;
  f.wjump := false;
  f.rjump := false;
  undefine f.wstale;
  undefine f.rstale;
  forget_all(f);
end;

-- CORE-SIDE HELPERS

function rrb_tail(): slot_t;
begin
  return (rrb_head + rrb_count) % SLOTS;
end;

function wb_tail(): slot_t;
begin
  return (wb_head + wb_count) % SLOTS;
end;

procedure clear_core_crossing(by_mem_reset: boolean);
begin
  for s: slot_t do
    if by_mem_reset & (wb[s] = W_WAIT | wb[s] = W_WRITTEN) & dropped < SLOTS*RESETS then
      dropped := dropped + 1;
    end;
    rrb[s] := R_FREE;
    undefine rrb_addr[s];
    wb[s] := W_FREE;
    undefine wb_addr[s];
  end;
  rrb_head := 0;
  rrb_count := 0;
  wb_head := 0;
  wb_count := 0;
  if by_mem_reset then
    mc_error := mc_count;
  end;
  clear_writer(cmd_fifo, mem_cross);
  clear_reader(cpl_fifo, mem_cross);
end;

procedure clear_mc_client();
begin
  mc_count := 0;
  mc_error := 0;
  for i: 0..SLOTS-1 do
    undefine mc_addr[i];
  end;
end;

procedure mc_shift();
begin
  for i: 0..SLOTS-1 do
    if i + 1 < mc_count then
      mc_addr[i] := mc_addr[i+1];
    else
      undefine mc_addr[i];
    end;
  end;
  mc_count := mc_count - 1;
end;

-- MEM-SIDE HELPERS

-- A write already on the pins finishes when the mem domain keeps running,
-- and is cut short (contents unknown) when the mem domain itself resets.
procedure clear_mem_crossing(by_mem_reset: boolean);
begin
  for i: 0..QUEUE-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  if active_valid then
    if by_mem_reset then
      if active.op = WR then
        memory[active.addr] := SLOTS+1;
      end;
      active_valid := false;
      active_quiet := false;
      undefine active;
    else
      active_quiet := true;
    end;
  end;
  for a: addr_t do
    queued[a] := memory[a];
  end;
  if active_valid & active.op = WR then
    queued[active.addr] := active.value;
  end;
  clear_reader(cmd_fifo, core_cross);
  clear_writer(cpl_fifo, core_cross);
end;

function blocked_by_older(i: 0..QUEUE-1): boolean;
begin
  for j: 0..QUEUE-1 do
    if j < i & queue[j].addr = queue[i].addr & (queue[j].op = WR | queue[i].op = WR) then
      return true;
    end;
  end;
  return false;
end;

-- START STATE

startstate "idle"
  core_rst := false;
  mem_rst := false;
  core_resets := RESETS;
  mem_resets := RESETS;
  mem_sees_core_rst := false;
  core_sees_mem_rst := false;
  core_sees_mem_cross := false;
  core_block := false;
  mem_block := false;
  core_cross := false;
  mem_cross := false;
  ports_open := true;
  init_fifo(cmd_fifo);
  init_fifo(cpl_fifo);
  clear_mc_client();
  for s: slot_t do
    rrb[s] := R_FREE;
    undefine rrb_addr[s];
    wb[s] := W_FREE;
    undefine wb_addr[s];
  end;
  rrb_head := 0;
  rrb_count := 0;
  wb_head := 0;
  wb_count := 0;
  dropped := 0;
  for i: 0..QUEUE-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  undefine active;
  active_valid := false;
  active_quiet := false;
  for a: addr_t do
    memory[a] := SLOTS;
    queued[a] := SLOTS;
  end;
end;

-- CORE SIDE

ruleset a: addr_t do
  rule "mc request"
    !core_rst & ports_open & rrb_count < SLOTS & mc_count < SLOTS & writer_used(cmd_fifo) < DEPTH
  ==>
  var c: command_t;
  begin
    c.op := RD;
    c.slot := rrb_tail();
    c.addr := a;
    undefine c.value;
    rrb[c.slot] := R_WAIT;
    rrb_addr[c.slot] := a;
    rrb_count := rrb_count + 1;
    mc_addr[mc_count] := a;
    mc_count := mc_count + 1;
    push(cmd_fifo, c);
  end;
end;

ruleset a: addr_t do
  rule "rw request"
    !core_rst & ports_open & wb_count < SLOTS & writer_used(cmd_fifo) < DEPTH
  ==>
  var c: command_t;
  begin
    c.op := WR;
    c.slot := wb_tail();
    c.addr := a;
    c.value := c.slot;
    wb[c.slot] := W_WAIT;
    wb_addr[c.slot] := a;
    wb_count := wb_count + 1;
    push(cmd_fifo, c);
  end;
end;

rule "core takes a completion"
  !core_rst & !core_cross & !core_block & reader_used(cpl_fifo) > 0
==>
var c: command_t;
begin
  pop(cpl_fifo, c);
  if c.op = RD then
    assert rrb[c.slot] = R_FILLED "read completion for a slot that is not outstanding";
    rrb[c.slot] := R_DONE;
  else
    assert wb[c.slot] = W_WRITTEN "write completion for a slot that is not outstanding";
    wb[c.slot] := W_DONE;
  end;
end;

rule "mc error beats"
  !core_rst & mc_error > 0
==>
begin
  mc_error := mc_error - 1;
  mc_shift();
end;

rule "mc drain"
  !core_rst & !core_cross & mc_error = 0 & rrb_count > 0 & rrb[rrb_head] != R_WAIT & rrb[rrb_head] != R_FILLED
==>
begin
  assert rrb[rrb_head] = R_DONE "drain of a slot that is not done";
  assert mc_count > 0 & rrb_addr[rrb_head] = mc_addr[0] "MC burst delivered out of request order";
  rrb[rrb_head] := R_FREE;
  undefine rrb_addr[rrb_head];
  rrb_head := (rrb_head + 1) % SLOTS;
  rrb_count := rrb_count - 1;
  mc_shift();
end;

rule "wb retire"
  !core_rst & !core_cross & wb_count > 0 & wb[wb_head] = W_DONE
==>
begin
  wb[wb_head] := W_FREE;
  undefine wb_addr[wb_head];
  wb_head := (wb_head + 1) % SLOTS;
  wb_count := wb_count - 1;
end;

-- The pointer synchronizers are one stage longer than the reset
-- synchronizer, so a pointer cleared by the other side's reset reaches this
-- side only once this side has blocked.
rule "core sees cleared completion write pointer"
  !core_rst & cpl_fifo.wjump & core_block
==>
begin
  cpl_fifo.wjump := false;
  undefine cpl_fifo.wstale;
end;

rule "core sees cleared command read pointer"
  !core_rst & cmd_fifo.rjump & core_block
==>
begin
  cmd_fifo.rjump := false;
  undefine cmd_fifo.rstale;
end;

-- CORE RESET NETWORK

-- Both status synchronizers have the same length and sample together, so
-- the core never sees the mem reset without the mem-side crossing reset.
rule "core samples mem reset status"
  !core_rst & (core_sees_mem_rst != mem_rst | core_sees_mem_cross != mem_cross)
==>
begin
  core_sees_mem_rst := mem_rst;
  core_sees_mem_cross := mem_cross;
end;

rule "core blocks"
  !core_rst & core_sees_mem_rst & !core_cross & !core_block
==>
begin
  core_block := true;
  ports_open := false;
end;

rule "core asserts crossing reset"
  !core_rst & core_block & !core_cross
==>
begin
  core_cross := true;
  clear_core_crossing(true);
end;

rule "core releases crossing reset"
  !core_rst & core_cross & !core_sees_mem_rst
==>
begin
  core_cross := false;
  core_block := false;
end;

rule "core reopens ports"
  !core_rst & !core_cross & !core_block & !ports_open & !core_sees_mem_cross
==>
begin
  ports_open := true;
end;

-- MEM SIDE

rule "mem takes a command"
  !mem_rst & !mem_cross & !mem_block & reader_used(cmd_fifo) > 0 & queue_count < QUEUE
==>
var c: command_t;
begin
  pop(cmd_fifo, c);
  if c.op = RD then
    c.value := queued[c.addr];
  else
    queued[c.addr] := c.value;
  end;
  queue[queue_count] := c;
  queue_count := queue_count + 1;
end;

ruleset i: 0..QUEUE-1 do
  rule "mem picks"
    !mem_rst & !mem_cross & !mem_block & !active_valid & i < queue_count & !blocked_by_older(i)
    & writer_used(cpl_fifo) < DEPTH
  ==>
  begin
    active := queue[i];
    active_valid := true;
    active_quiet := false;
    for j: 0..QUEUE-2 do
      if j >= i then
        queue[j] := queue[j+1];
      end;
    end;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
  end;
end;

rule "mem finishes the burst"
  !mem_rst & active_valid & (active_quiet | mem_cross | writer_used(cpl_fifo) < DEPTH)
==>
var c: command_t;
begin
  if active.op = RD then
    assert memory[active.addr] = active.value | active.value = SLOTS+1 | memory[active.addr] = SLOTS+1
      "read did not return the last write queued before it";
    if !active_quiet then
      if !core_cross then
        assert rrb[active.slot] = R_WAIT & rrb_addr[active.slot] = active.addr
          "read data for a slot that is not outstanding";
        rrb[active.slot] := R_FILLED;
      end;
    end;
  else
    if !active_quiet & !core_cross then
      assert wb[active.slot] = W_WAIT & wb_addr[active.slot] = active.addr
        "write from a slot that is not outstanding";
      wb[active.slot] := W_WRITTEN;
    end;
    memory[active.addr] := active.value;
  end;
  if !active_quiet then
    c.op := active.op;
    c.slot := active.slot;
    undefine c.addr;
    undefine c.value;
    push(cpl_fifo, c);
  end;
  active_valid := false;
  active_quiet := false;
  undefine active;
end;

rule "mem sees cleared command write pointer"
  !mem_rst & cmd_fifo.wjump & mem_block
==>
begin
  cmd_fifo.wjump := false;
  undefine cmd_fifo.wstale;
end;

rule "mem sees cleared completion read pointer"
  !mem_rst & cpl_fifo.rjump & mem_block
==>
begin
  cpl_fifo.rjump := false;
  undefine cpl_fifo.rstale;
end;

-- MEM RESET NETWORK

rule "mem samples core reset"
  !mem_rst & mem_sees_core_rst != core_rst
==>
begin
  mem_sees_core_rst := core_rst;
end;

rule "mem blocks"
  !mem_rst & mem_sees_core_rst & !mem_cross & !mem_block
==>
begin
  mem_block := true;
end;

rule "mem asserts crossing reset"
  !mem_rst & mem_block & !mem_cross
==>
begin
  mem_cross := true;
  clear_mem_crossing(false);
end;

rule "mem releases crossing reset"
  !mem_rst & mem_cross & !mem_sees_core_rst
==>
begin
  mem_cross := false;
  mem_block := false;
end;

-- RESET PINS

rule "core reset asserts"
  !core_rst & core_resets > 0
==>
begin
  core_rst := true;
  core_resets := core_resets - 1;
  core_cross := true;
  core_block := false;
  ports_open := false;
  core_sees_mem_rst := false;
  core_sees_mem_cross := true;
  clear_mc_client();
  clear_core_crossing(false);
end;

-- The minimum core reset length covers the mem-side synchronizer, the block
-- cycle and the assertion there.
rule "core reset releases"
  core_rst & mem_cross
==>
begin
  core_rst := false;
end;

rule "mem reset asserts"
  !mem_rst & mem_resets > 0
==>
begin
  mem_rst := true;
  mem_resets := mem_resets - 1;
  mem_cross := true;
  mem_block := false;
  mem_sees_core_rst := false;
  clear_mem_crossing(true);
end;

rule "mem reset releases"
  mem_rst & core_cross
==>
begin
  mem_rst := false;
end;

-- PROPERTIES

invariant "each MC burst has one slot"
  mc_count - mc_error = rrb_count | core_cross;

-- Ports stay open after a mem reset until the core side blocks. Requests
-- taken in that window are answered with error beats or counted as dropped.
invariant "ports closed while the core side is in reset"
  ports_open -> (!core_rst & !core_cross & !core_block);

liveness "every accepted MC burst can be answered"
  mc_count = 0;

liveness "the crossing can return to idle with open ports"
  ports_open & mc_count = 0 & wb_count = 0 & queue_count = 0 & !active_valid;
