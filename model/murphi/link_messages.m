-- =============================================================================
-- link_messages.m : slice, link channels and host directory
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Fix switches
-- -----------------------------------------------------------------------------
-- Setting a switch to false removes its fix, so that the counterexample
-- can be shown again.
const
  FIX_PROBE_PASSES      : true;   -- R5: probe passes an entry waiting on the link
  FIX_GRANT_ACK         : true;   -- R5: no probe between a grant and its acknowledge
  FIX_WRITEBACK_ENTRY   : true;   -- C1: eviction holds a write-back entry until WB_ACK
  FIX_PENDING_FROM_S    : true;   -- C2: upgrade from S sets the sector to P
  FIX_RESET_HANDSHAKE   : true;   -- C4: RESET and RESET_ACK after a core reset
  FIX_COPY_BIT          : true;   -- C5: lnk_req_copy decides O_NODATA
  LINK_RESET_OVERTAKES  : true;   -- the controller acts on RESET ahead of queued requests

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
-- One sector is enough for requests to collide: every entry, probe and grant
-- meets on it. Evictions stand for misses to other lines of the set.
const
  ENTRIES       : 3;
  VALUES        : 3;
  MAX_REQUESTS  : 6;
  MAX_HOST_OPS  : 4;
  MAX_EVICTIONS : 3;
  MAX_RESETS    : 2;
  REQ_DEPTH     : 2;
  RSP_DEPTH     : 2;
  PRB_DEPTH     : 2;
  GNT_DEPTH     : 2;

type
  slot_t   : 0..ENTRIES-1;
  rank_t   : 0..ENTRIES-1;
  value_t  : 0..VALUES-1;
  epoch_t  : 0..1;

  sector_t : enum { SEC_I, SEC_S, SEC_O, SEC_P };
  op_t     : enum { OP_READ, OP_MODIFY, OP_WRITEBACK };
  phase_t  : enum { HELD, SEND_UPGRADE, WAIT_GRANT, WAIT_WB_ACK };

  kind_t   : enum {
    UPGRADE_S, UPGRADE_O, RESET,
    PROBE_ACK, PROBE_DATA, WRITEBACK, GRANT_ACK,
    TO_S, TO_I,
    S_DATA, O_DATA, O_NODATA, WB_ACK, RESET_ACK
  };

  message_t : record
    kind  : kind_t;
    epoch : epoch_t;
    slot  : slot_t;
    data  : value_t;
    copy  : boolean;
  end;

  req_channel_t : record
    count : 0..REQ_DEPTH;
    queue : array [0..REQ_DEPTH-1] of message_t;
  end;
  rsp_channel_t : record
    count : 0..RSP_DEPTH;
    queue : array [0..RSP_DEPTH-1] of message_t;
  end;
  prb_channel_t : record
    count : 0..PRB_DEPTH;
    queue : array [0..PRB_DEPTH-1] of message_t;
  end;
  gnt_channel_t : record
    count : 0..GNT_DEPTH;
    queue : array [0..GNT_DEPTH-1] of message_t;
  end;

  entry_t : record
    valid : boolean;
    op    : op_t;
    phase : phase_t;
    rank  : rank_t;      -- 0 is the oldest entry
    copy  : boolean;     -- still holds the S copy it upgrades from
  end;

  directory_t : enum { DIR_I, DIR_S, DIR_O };
  host_op_t   : enum { HOST_READ, HOST_WRITE };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  -- slice
  sector     : sector_t;
  bank       : value_t;
  entries    : array [slot_t] of entry_t;
  epoch      : epoch_t;
  enabled    : boolean;
  reset_sent : boolean;
  -- link channels
  req        : req_channel_t;
  rsp        : rsp_channel_t;
  prb        : prb_channel_t;
  gnt        : gnt_channel_t;
  -- host directory and memory
  directory  : directory_t;
  host_mem   : value_t;
  host_busy  : boolean;       -- a probe of the host is outstanding
  host_op    : host_op_t;
  probe_kind : kind_t;
  ack_wait   : boolean;       -- a grant waits for its GRANT_ACK
  ack_epoch  : epoch_t;
  ack_slot   : slot_t;
  -- checker
  memory     : value_t;       -- value of the last write in the global order
  requests   : 0..MAX_REQUESTS;
  host_ops   : 0..MAX_HOST_OPS;
  evictions  : 0..MAX_EVICTIONS;
  resets     : 0..MAX_RESETS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function next_value(v : value_t) : value_t;
begin
  return (v + 1) % VALUES;
end;

function live_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for s : slot_t do
    if entries[s].valid then n := n + 1; end;
  end;
  return n;
end;

function free_slot_exists() : boolean;
begin
  return exists s : slot_t do !entries[s].valid end;
end;

function older(a : slot_t; b : slot_t) : boolean;
begin
  return entries[a].rank < entries[b].rank;
end;

-- Arrival order per sector: a read waits for older writes, write-backs and
-- pending fills, and every other operation waits for every older entry.
function blocked(s : slot_t) : boolean;
begin
  return exists o : slot_t do
    o != s & entries[o].valid & older(o, s) &
    (entries[s].op != OP_READ | entries[o].op != OP_READ | entries[o].phase != HELD)
  end;
end;

function waiting_on_link() : boolean;
begin
  return exists s : slot_t do
    entries[s].valid & (entries[s].phase = SEND_UPGRADE | entries[s].phase = WAIT_GRANT)
  end;
end;

procedure retire(s : slot_t);
begin
  for o : slot_t do
    if entries[o].valid & older(s, o) then
      entries[o].rank := entries[o].rank - 1;
    end;
  end;
  undefine entries[s];
  entries[s].valid := false;
end;

procedure perform_read(s : slot_t);
begin
  assert !blocked(s) "read performed ahead of an older conflicting request";
  assert !isundefined(bank) & bank = memory "read returns a stale value";
end;

procedure perform_modify(s : slot_t);
begin
  assert !blocked(s) "write performed ahead of an older request";
  assert !isundefined(bank) & bank = memory "write merges into stale data";
  bank := next_value(bank);
  memory := bank;
end;

-- -----------------------------------------------------------------------------
-- Channel operations
-- -----------------------------------------------------------------------------
procedure send_req(kind : kind_t; s : slot_t; copy : boolean);
var m : message_t;
begin
  assert req.count < REQ_DEPTH "lnk_req_ overflow";
  undefine m;
  m.kind := kind;
  if kind != RESET then
    m.epoch := epoch;
    m.slot := s;
  end;
  if kind = UPGRADE_O & FIX_COPY_BIT then
    m.copy := copy;
  end;
  req.queue[req.count] := m;
  req.count := req.count + 1;
end;

procedure send_rsp(kind : kind_t; s : slot_t; with_slot : boolean; data : value_t; with_data : boolean);
var m : message_t;
begin
  assert rsp.count < RSP_DEPTH "lnk_rsp_ overflow";
  undefine m;
  m.kind := kind;
  if with_slot then
    m.epoch := epoch;
    m.slot := s;
  end;
  if with_data then
    m.data := data;
  end;
  rsp.queue[rsp.count] := m;
  rsp.count := rsp.count + 1;
end;

procedure send_prb(kind : kind_t);
var m : message_t;
begin
  assert prb.count < PRB_DEPTH "lnk_prb_ overflow";
  undefine m;
  m.kind := kind;
  prb.queue[prb.count] := m;
  prb.count := prb.count + 1;
end;

procedure send_gnt(kind : kind_t; e : epoch_t; s : slot_t; data : value_t; with_data : boolean);
var m : message_t;
begin
  assert gnt.count < GNT_DEPTH "lnk_gnt_ overflow";
  undefine m;
  m.kind := kind;
  if kind != RESET_ACK then
    m.epoch := e;
    m.slot := s;
  end;
  if with_data then
    m.data := data;
  end;
  gnt.queue[gnt.count] := m;
  gnt.count := gnt.count + 1;
end;

procedure pop_req();
begin
  for i : 0..REQ_DEPTH-2 do
    req.queue[i] := req.queue[i+1];
  end;
  undefine req.queue[REQ_DEPTH-1];
  req.count := req.count - 1;
end;

procedure pop_rsp();
begin
  for i : 0..RSP_DEPTH-2 do
    rsp.queue[i] := rsp.queue[i+1];
  end;
  undefine rsp.queue[RSP_DEPTH-1];
  rsp.count := rsp.count - 1;
end;

procedure pop_prb();
begin
  for i : 0..PRB_DEPTH-2 do
    prb.queue[i] := prb.queue[i+1];
  end;
  undefine prb.queue[PRB_DEPTH-1];
  prb.count := prb.count - 1;
end;

procedure pop_gnt();
begin
  for i : 0..GNT_DEPTH-2 do
    gnt.queue[i] := gnt.queue[i+1];
  end;
  undefine gnt.queue[GNT_DEPTH-1];
  gnt.count := gnt.count - 1;
end;

-- -----------------------------------------------------------------------------
-- Crossbar requests
-- -----------------------------------------------------------------------------
ruleset op : op_t do
  rule "crossbar request"
    op != OP_WRITEBACK & enabled & requests < MAX_REQUESTS & free_slot_exists()
  ==>
  var s : slot_t;
  begin
    s := 0;
    for f : slot_t do
      if !entries[f].valid then s := f; end;
    end;
    entries[s].rank := live_entries();
    entries[s].valid := true;
    entries[s].op := op;
    entries[s].phase := HELD;
    entries[s].copy := false;
    requests := requests + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice: issue a held request
-- -----------------------------------------------------------------------------
ruleset s : slot_t do
  rule "issue read"
    enabled & entries[s].valid & entries[s].op = OP_READ & entries[s].phase = HELD &
    !blocked(s) & sector != SEC_P
  ==>
  begin
    if sector = SEC_S | sector = SEC_O then
      perform_read(s);
      retire(s);
    else
      sector := SEC_P;
      undefine bank;
      entries[s].phase := SEND_UPGRADE;
    end;
  end;

  rule "issue modify"
    enabled & entries[s].valid & entries[s].op = OP_MODIFY & entries[s].phase = HELD &
    !blocked(s)
  ==>
  begin
    switch sector
    case SEC_O:
      perform_modify(s);
      retire(s);
    case SEC_S:
      entries[s].copy := true;
      entries[s].phase := SEND_UPGRADE;
      if FIX_PENDING_FROM_S then
        sector := SEC_P;
      end;
    case SEC_I:
      sector := SEC_P;
      undefine bank;
      entries[s].phase := SEND_UPGRADE;
    else
      error "modify issued on a pending sector";
    end;
  end;

  -- The pending bit sends the upgrade later, so lnk_req_ never holds the
  -- pipeline. The copy bit is taken when the message leaves.
  rule "send upgrade"
    enabled & entries[s].valid & entries[s].phase = SEND_UPGRADE & req.count < REQ_DEPTH
  ==>
  begin
    if entries[s].op = OP_READ then
      send_req(UPGRADE_S, s, false);
    else
      send_req(UPGRADE_O, s, entries[s].copy);
    end;
    entries[s].phase := WAIT_GRANT;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice: eviction by a miss to another line of the set
-- -----------------------------------------------------------------------------
rule "evict shared"
  enabled & evictions < MAX_EVICTIONS & sector = SEC_S
==>
begin
  sector := SEC_I;
  undefine bank;
  evictions := evictions + 1;
end;

rule "evict owned"
  enabled & evictions < MAX_EVICTIONS & sector = SEC_O & rsp.count < RSP_DEPTH &
  (!FIX_WRITEBACK_ENTRY | free_slot_exists())
==>
var s : slot_t;
begin
  s := 0;
  if FIX_WRITEBACK_ENTRY then
    for f : slot_t do
      if !entries[f].valid then s := f; end;
    end;
    -- The write-back entry is older than every request of the sector.
    for o : slot_t do
      if entries[o].valid then entries[o].rank := entries[o].rank + 1; end;
    end;
    entries[s].valid := true;
    entries[s].op := OP_WRITEBACK;
    entries[s].phase := WAIT_WB_ACK;
    entries[s].rank := 0;
    entries[s].copy := false;
  end;
  send_rsp(WRITEBACK, s, true, bank, true);
  sector := SEC_I;
  undefine bank;
  evictions := evictions + 1;
end;

-- -----------------------------------------------------------------------------
-- Slice: probes
-- -----------------------------------------------------------------------------
rule "slice takes probe"
  enabled & prb.count > 0 & rsp.count < RSP_DEPTH & (FIX_PROBE_PASSES | !waiting_on_link())
==>
var kind : kind_t;
begin
  kind := prb.queue[0].kind;
  pop_prb();
  switch sector
  case SEC_O:
    send_rsp(PROBE_DATA, 0, false, bank, true);
    if kind = TO_S then
      sector := SEC_S;
    else
      sector := SEC_I;
      undefine bank;
    end;
  case SEC_S:
    send_rsp(PROBE_ACK, 0, false, 0, false);
    if kind = TO_I then
      sector := SEC_I;
      undefine bank;
      for e : slot_t do
        if entries[e].valid & entries[e].op = OP_MODIFY then
          entries[e].copy := false;
        end;
      end;
    end;
  case SEC_P:
    send_rsp(PROBE_ACK, 0, false, 0, false);
    if kind = TO_I then
      -- The passed upgrade from S becomes one from I.
      for e : slot_t do
        if entries[e].valid & entries[e].op = OP_MODIFY & entries[e].copy then
          entries[e].copy := false;
          undefine bank;
        end;
      end;
    end;
  case SEC_I:
    send_rsp(PROBE_ACK, 0, false, 0, false);
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice: grants and acknowledges
-- -----------------------------------------------------------------------------
-- Every grant names a live entry of the current epoch that waits for exactly
-- this kind. Anything else is dropped and counted by the RTL, and the model
-- treats it as a fault, except a grant of an earlier epoch.
rule "slice takes grant"
  enabled & gnt.count > 0 & gnt.queue[0].kind != RESET_ACK & rsp.count < RSP_DEPTH
==>
var m : message_t;
    s : slot_t;
begin
  m := gnt.queue[0];
  pop_gnt();
  if m.epoch != epoch then
    -- stale grant, dropped and counted
  elsif m.kind = WB_ACK & !FIX_WRITEBACK_ENTRY then
    -- no entry waits for it
  else
    s := m.slot;
    assert entries[s].valid "grant for a free entry";
    switch m.kind
    case WB_ACK:
      assert entries[s].op = OP_WRITEBACK & entries[s].phase = WAIT_WB_ACK "WB_ACK unexpected";
      retire(s);
    case S_DATA:
      assert entries[s].op = OP_READ & entries[s].phase = WAIT_GRANT "S_DATA unexpected";
      assert sector = SEC_P "S_DATA on a sector that is not pending";
      bank := m.data;
      sector := SEC_S;
      perform_read(s);
      send_rsp(GRANT_ACK, s, true, 0, false);
      retire(s);
    case O_DATA:
      assert entries[s].op = OP_MODIFY & entries[s].phase = WAIT_GRANT "O_DATA unexpected";
      assert sector = SEC_P | sector = SEC_S "O_DATA on a sector that lost its row";
      bank := m.data;
      perform_modify(s);
      sector := SEC_O;
      send_rsp(GRANT_ACK, s, true, 0, false);
      retire(s);
    case O_NODATA:
      assert entries[s].op = OP_MODIFY & entries[s].phase = WAIT_GRANT "O_NODATA unexpected";
      assert entries[s].copy "O_NODATA for an upgrade that holds no copy";
      assert sector = SEC_P | sector = SEC_S "O_NODATA on a sector that lost its row";
      perform_modify(s);
      sector := SEC_O;
      send_rsp(GRANT_ACK, s, true, 0, false);
      retire(s);
    else
      error "unexpected message on lnk_gnt_";
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------
rule "core reset"
  resets < MAX_RESETS & (enabled | !FIX_RESET_HANDSHAKE)
==>
begin
  resets := resets + 1;
  for s : slot_t do
    undefine entries[s];
    entries[s].valid := false;
  end;
  sector := SEC_I;
  undefine bank;
  epoch := 1 - epoch;
  if FIX_RESET_HANDSHAKE then
    enabled := false;
  else
    -- The cluster's owned data is lost. The host memory becomes the last write.
    memory := host_mem;
  end;
end;

rule "send RESET"
  FIX_RESET_HANDSHAKE & !enabled & !reset_sent & req.count < REQ_DEPTH
==>
begin
  send_req(RESET, 0, false);
  reset_sent := true;
end;

rule "slice takes RESET_ACK"
  !enabled & gnt.count > 0 & gnt.queue[0].kind = RESET_ACK
==>
begin
  pop_gnt();
  enabled := true;
  reset_sent := false;
end;

-- -----------------------------------------------------------------------------
-- Host: requests from the slice
-- -----------------------------------------------------------------------------
function host_idle() : boolean;
begin
  return !host_busy & !(FIX_GRANT_ACK & ack_wait);
end;

rule "host takes upgrade"
  req.count > 0 & req.queue[0].kind != RESET & host_idle() & gnt.count < GNT_DEPTH
==>
var m       : message_t;
    no_data : boolean;
begin
  m := req.queue[0];
  pop_req();
  if directory = DIR_O then
    error "upgrade from the slice that the directory lists as owner";
  end;
  if m.kind = UPGRADE_S then
    send_gnt(S_DATA, m.epoch, m.slot, host_mem, true);
    directory := DIR_S;
  elsif m.kind = UPGRADE_O then
    no_data := directory = DIR_S;
    if FIX_COPY_BIT then
      no_data := no_data & m.copy;
    end;
    if no_data then
      send_gnt(O_NODATA, m.epoch, m.slot, 0, false);
    else
      send_gnt(O_DATA, m.epoch, m.slot, host_mem, true);
    end;
    directory := DIR_O;
  else
    error "unexpected message on lnk_req_";
  end;
  ack_wait := true;
  ack_epoch := m.epoch;
  ack_slot := m.slot;
end;

-- RESET clears every message between the controller and the cluster. Those
-- toward the cluster wait on a ready that stays low during the handshake.
ruleset position : 0..REQ_DEPTH-1 do
  rule "host takes RESET"
    position < req.count & req.queue[position].kind = RESET &
    (LINK_RESET_OVERTAKES | (position = 0 & host_idle()))
  ==>
  begin
    undefine req;
    req.count := 0;
    undefine rsp;
    rsp.count := 0;
    undefine prb;
    prb.count := 0;
    undefine gnt;
    gnt.count := 0;
    directory := DIR_I;
    host_busy := false;
    ack_wait := false;
    undefine ack_epoch;
    undefine ack_slot;
    undefine probe_kind;
    memory := host_mem;
    send_gnt(RESET_ACK, 0, 0, 0, false);
  end;
end;

-- -----------------------------------------------------------------------------
-- Host: responses from the slice
-- -----------------------------------------------------------------------------
procedure host_finish_op();
begin
  if host_op = HOST_READ then
    assert host_mem = memory "host read returns a stale value";
  else
    assert directory = DIR_I "host writes while the slice holds a copy";
    assert host_mem = memory "host write merges into stale data";
    host_mem := next_value(host_mem);
    memory := host_mem;
  end;
  host_busy := false;
  undefine host_op;
  undefine probe_kind;
end;

rule "host takes response"
  rsp.count > 0 & (rsp.queue[0].kind != WRITEBACK | gnt.count < GNT_DEPTH)
==>
var m : message_t;
begin
  m := rsp.queue[0];
  pop_rsp();
  switch m.kind
  case WRITEBACK:
    assert directory = DIR_O "write-back from a slice that does not own the sector";
    host_mem := m.data;
    directory := DIR_I;
    send_gnt(WB_ACK, m.epoch, m.slot, 0, false);
  case GRANT_ACK:
    if FIX_GRANT_ACK then
      assert ack_wait & ack_epoch = m.epoch & ack_slot = m.slot "GRANT_ACK unexpected";
    end;
    ack_wait := false;
    undefine ack_epoch;
    undefine ack_slot;
  case PROBE_DATA:
    assert host_busy & directory = DIR_O "PROBE_DATA unexpected";
    host_mem := m.data;
    if probe_kind = TO_S then
      directory := DIR_S;
    else
      directory := DIR_I;
    end;
    host_finish_op();
  case PROBE_ACK:
    assert host_busy "PROBE_ACK unexpected";
    -- An owner answers without data only after its write-back has arrived.
    assert directory != DIR_O "owner answered a probe without data";
    if probe_kind = TO_I then
      directory := DIR_I;
    end;
    host_finish_op();
  else
    error "unexpected message on lnk_rsp_";
  end;
end;

-- -----------------------------------------------------------------------------
-- Host: accesses of the host CPU
-- -----------------------------------------------------------------------------
ruleset op : host_op_t do
  rule "host access"
    host_idle() & host_ops < MAX_HOST_OPS & prb.count < PRB_DEPTH
  ==>
  begin
    host_ops := host_ops + 1;
    host_op := op;
    if op = HOST_READ & directory = DIR_O then
      host_busy := true;
      probe_kind := TO_S;
      send_prb(TO_S);
    elsif op = HOST_WRITE & directory != DIR_I then
      host_busy := true;
      probe_kind := TO_I;
      send_prb(TO_I);
    else
      host_finish_op();
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Quiescence
-- -----------------------------------------------------------------------------
function quiescent() : boolean;
begin
  return enabled & live_entries() = 0 & req.count = 0 & rsp.count = 0 &
         prb.count = 0 & gnt.count = 0 & !host_busy & !ack_wait;
end;

rule "idle"
  quiescent()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate
begin
  sector := SEC_I;
  undefine bank;
  for s : slot_t do
    undefine entries[s];
    entries[s].valid := false;
  end;
  epoch := 0;
  enabled := true;
  reset_sent := false;
  undefine req;
  req.count := 0;
  undefine rsp;
  rsp.count := 0;
  undefine prb;
  prb.count := 0;
  undefine gnt;
  gnt.count := 0;
  directory := DIR_I;
  host_mem := 0;
  host_busy := false;
  undefine host_op;
  undefine probe_kind;
  ack_wait := false;
  undefine ack_epoch;
  undefine ack_slot;
  memory := 0;
  requests := 0;
  host_ops := 0;
  evictions := 0;
  resets := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "single writer"
  sector = SEC_O -> directory = DIR_O;

invariant "slice copy holds the last write"
  (sector = SEC_S | sector = SEC_O) -> (!isundefined(bank) & bank = memory);

invariant "host memory holds the last write when no slice owns it"
  (directory != DIR_O & enabled) -> host_mem = memory;

liveness "every request completes"
  quiescent();
