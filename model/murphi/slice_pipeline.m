-- =============================================================================
-- slice_pipeline.m : slice pipeline LK to WB, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Fix switches
-- -----------------------------------------------------------------------------
-- Setting a switch to false removes its fix, so that the counterexample
-- can be shown again.
const
  FIX_FIXED_DEPTH        : true;   -- R2: every operation passes DP1 to DP3
  FIX_VICTIM_IN_FLIGHT   : true;   -- R3: no victim with an entry between TG and WB
  FIX_PENDING_FROM_S     : true;   -- C2: upgrade from S sets the sector to P
  FIX_HELD_WRITE_DATA    : true;   -- C3: write data kept in the register files
  FIX_COPY_BIT           : true;   -- C5: O_NODATA only for an upgrade that holds its copy
  FIX_WOKEN_ORDER        : true;   -- C6: link behind the tail, reads woken on issue

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
-- One set of two ways and three lines, so that a miss must evict. One sector
-- a line is modelled, and all of them sit in one bank.
const
  LINES        : 3;
  WAYS         : 2;
  ENTRIES      : 3;
  VALUES       : 3;
  MAX_REQUESTS : 3;
  MAX_PROBES   : 1;
  PATIENCE     : 12;

type
  line_t   : 0..LINES-1;
  way_t    : 0..WAYS-1;
  slot_t   : 0..ENTRIES-1;
  link_t   : 0..ENTRIES;            -- ENTRIES names the probe buffer
  rank_t   : 0..ENTRIES-1;
  value_t  : 0..VALUES-1;
  stage_t  : 1..7;                  -- TG, BK, RD, DP1, DP2, DP3, WB

  sector_t : enum { SEC_I, SEC_S, SEC_O, SEC_P };
  kind_t   : enum { READ, WRITE, ATOMIC, WRITEBACK };
  phase_t  : enum { HELD, READY, PIPE, FILL, LINK, NO_VICTIM, WAIT_WB_ACK };
  grant_t  : enum { S_DATA, O_DATA, O_NODATA };
  probe_t  : enum { TO_S, TO_I };
  source_t : enum { SRC_REQUEST, SRC_FILL, SRC_PROBE };
  action_t : enum { ACT_HIT, ACT_MISS, ACT_UPGRADE, ACT_FILL, ACT_PROBE };
  dir_t    : enum { DIR_I, DIR_S, DIR_O };

  tag_t : record
    line  : line_t;
    state : sector_t;
  end;

  entry_t : record
    valid       : boolean;
    kind        : kind_t;
    line        : line_t;
    phase       : phase_t;
    link        : link_t;
    on_issue    : boolean;      -- woken when its link issues, not when it retires
    rank        : rank_t;       -- 0 is the oldest entry
    way         : way_t;        -- way of a miss or upgrade
    copy        : boolean;      -- still holds the S copy it upgrades from
    copy_sent   : boolean;      -- lnk_req_copy as sent
    data        : value_t;      -- register-file row of a write
    grant       : grant_t;
    done        : boolean;      -- performed
    write_value : value_t;      -- checker: data sent by the crossbar
  end;

  op_t : record
    valid    : boolean;
    source   : source_t;
    slot     : slot_t;
    line     : line_t;
    way      : way_t;
    action   : action_t;
    probe    : probe_t;
    old      : value_t;         -- sector data read at BK or granted
    value    : value_t;         -- data to write at WB
    evict    : boolean;
    evict_line : line_t;
    evict_data : value_t;
    evict_slot : slot_t;
    with_data  : boolean;       -- probe answer carries data
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  -- slice tables
  tags         : array [way_t] of tag_t;
  bank         : array [way_t] of value_t;
  entries      : array [slot_t] of entry_t;
  probe_valid  : boolean;
  probe_pipe   : boolean;
  probe_kind   : probe_t;
  probe_line   : line_t;
  -- input registers
  in_valid     : boolean;
  in_kind      : kind_t;
  in_line      : line_t;
  in_value     : value_t;
  grant_valid  : boolean;
  grant_slot   : slot_t;
  grant_data   : value_t;
  -- pipeline registers
  stage        : array [stage_t] of op_t;
  -- link controller
  directory    : array [line_t] of dir_t;
  ack_wait     : array [line_t] of boolean;
  -- checker
  memory       : array [line_t] of value_t;
  requests     : 0..MAX_REQUESTS;
  probes       : 0..MAX_PROBES;
  progress     : boolean;
  waiting      : 0..PATIENCE;    -- cycles without progress that the link does not explain

-- -----------------------------------------------------------------------------
-- Table helpers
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

function free_entries() : 0..ENTRIES;
begin
  return ENTRIES - live_entries();
end;

function way_of(l : line_t) : 0..WAYS;
var w : 0..WAYS;
begin
  w := WAYS;
  for v : way_t do
    if tags[v].state != SEC_I & tags[v].line = l then w := v; end;
  end;
  return w;
end;

function in_flight(l : line_t) : boolean;
begin
  return exists s : slot_t do
    entries[s].valid & entries[s].kind != WRITEBACK & entries[s].line = l &
    (entries[s].phase = PIPE | entries[s].phase = FILL)
  end;
end;

function writeback_of(l : line_t) : 0..ENTRIES;
var found : 0..ENTRIES;
begin
  found := ENTRIES;
  for s : slot_t do
    if entries[s].valid & entries[s].kind = WRITEBACK & entries[s].line = l then
      found := s;
    end;
  end;
  return found;
end;

function pending_of(l : line_t) : 0..ENTRIES;
var found : 0..ENTRIES;
begin
  found := ENTRIES;
  for s : slot_t do
    if entries[s].valid & entries[s].kind != WRITEBACK & entries[s].line = l &
       entries[s].phase = LINK then
      found := s;
    end;
  end;
  return found;
end;

function probe_blocks(l : line_t) : boolean;
begin
  return probe_valid & probe_line = l;
end;

-- -----------------------------------------------------------------------------
-- Checker helpers
-- -----------------------------------------------------------------------------
-- Arrival order per sector: nothing passes an older request that has not been
-- performed, except a read passing a read.
function order_kept(s : slot_t) : boolean;
begin
  return !exists o : slot_t do
    o != s & entries[o].valid & entries[o].kind != WRITEBACK &
    entries[o].line = entries[s].line & entries[o].rank < entries[s].rank &
    !entries[o].done & (entries[o].kind != READ | entries[s].kind != READ)
  end;
end;

procedure perform_read(s : slot_t; v : value_t);
begin
  assert order_kept(s) "read performed ahead of an older write";
  assert v = memory[entries[s].line] "read returns a stale value";
  entries[s].done := true;
end;

procedure perform_write(s : slot_t; old : value_t; v : value_t);
begin
  assert order_kept(s) "write performed ahead of an older request";
  assert old = memory[entries[s].line] "write merges into stale data";
  if entries[s].kind = WRITE then
    assert v = entries[s].write_value "write data lost";
  end;
  memory[entries[s].line] := v;
  entries[s].done := true;
end;

-- -----------------------------------------------------------------------------
-- Tracker: wake-up and retire
-- -----------------------------------------------------------------------------
procedure wake(target : link_t; on_issue : boolean);
begin
  for s : slot_t do
    if entries[s].valid & entries[s].phase = HELD & entries[s].link = target &
       entries[s].on_issue = on_issue then
      entries[s].phase := READY;
      undefine entries[s].link;
      entries[s].on_issue := false;
    end;
  end;
end;

procedure wake_no_victim();
begin
  for s : slot_t do
    if entries[s].valid & entries[s].phase = NO_VICTIM then
      entries[s].phase := READY;
    end;
  end;
end;

procedure retire(s : slot_t);
begin
  progress := true;
  for o : slot_t do
    if entries[o].valid & entries[o].rank > entries[s].rank then
      entries[o].rank := entries[o].rank - 1;
    end;
  end;
  undefine entries[s];
  entries[s].valid := false;
  wake(s, false);
  wake_no_victim();
end;

procedure hold(s : slot_t; target : link_t; on_issue : boolean);
begin
  entries[s].phase := HELD;
  entries[s].link := target;
  entries[s].on_issue := on_issue;
end;

-- -----------------------------------------------------------------------------
-- LK: match and decide
-- -----------------------------------------------------------------------------
-- Without the woken-order fix a read skips older reads that hold no pending fill.
function youngest_conflict(s : slot_t) : 0..ENTRIES;
var found : 0..ENTRIES;
    best  : 0..ENTRIES;
begin
  found := ENTRIES;
  best := 0;
  for o : slot_t do
    if o != s & entries[o].valid & entries[o].kind != WRITEBACK &
       entries[o].line = entries[s].line & entries[o].rank < entries[s].rank then
      if entries[s].kind != READ | entries[o].kind != READ |
         entries[o].phase = LINK | entries[o].phase = FILL then
        if found = ENTRIES | entries[o].rank >= best then
          found := o;
          best := entries[o].rank;
        end;
      end;
    end;
  end;
  return found;
end;

function tail_of(s : slot_t) : 0..ENTRIES;
var found : 0..ENTRIES;
    best  : 0..ENTRIES;
begin
  found := ENTRIES;
  best := 0;
  for o : slot_t do
    if o != s & entries[o].valid & entries[o].kind != WRITEBACK &
       entries[o].line = entries[s].line & entries[o].rank < entries[s].rank then
      if found = ENTRIES | entries[o].rank >= best then
        found := o;
        best := entries[o].rank;
      end;
    end;
  end;
  return found;
end;

-- A new request links behind an older entry of its sector. A woken one was
-- released by its link and checks only the write-back entry and the probe.
procedure decide(s : slot_t; woken : boolean; var go : boolean);
var t : 0..ENTRIES;
    l : line_t;
begin
  l := entries[s].line;
  go := false;
  t := ENTRIES;
  if !woken then
    if FIX_WOKEN_ORDER then
      t := tail_of(s);
      if t != ENTRIES & entries[s].kind = READ & entries[t].kind = READ &
         entries[t].phase = PIPE then
        t := ENTRIES;
      end;
    elsif !probe_blocks(l) & writeback_of(l) = ENTRIES then
      t := youngest_conflict(s);
    end;
  end;

  if t != ENTRIES then
    hold(s, t, entries[s].kind = READ & entries[t].kind = READ &
               (entries[t].phase = HELD | entries[t].phase = READY | entries[t].phase = NO_VICTIM));
  elsif writeback_of(l) != ENTRIES then
    hold(s, writeback_of(l), false);
  elsif probe_blocks(l) then
    hold(s, ENTRIES, false);
  else
    go := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- TG: hit, miss, victim
-- -----------------------------------------------------------------------------
function victim_allowed(w : way_t) : boolean;
begin
  if tags[w].state = SEC_I then
    return true;
  end;
  if tags[w].state = SEC_P then
    return false;
  end;
  if FIX_VICTIM_IN_FLIGHT & in_flight(tags[w].line) then
    return false;
  end;
  if tags[w].state = SEC_O & free_entries() = 0 then
    return false;
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------
function is_atomic(op : op_t) : boolean;
begin
  return op.source != SRC_PROBE & entries[op.slot].valid & entries[op.slot].kind = ATOMIC;
end;

function writes_bank(op : op_t) : boolean;
begin
  return op.source != SRC_PROBE &
         (op.action = ACT_FILL | (op.action = ACT_HIT & entries[op.slot].kind != READ));
end;

procedure clear_stage(i : stage_t);
begin
  undefine stage[i];
  stage[i].valid := false;
end;

procedure step(preference : way_t);
var bank_written : boolean;
    tag_written  : boolean;
    bk_moves     : boolean;
    tg_moves     : boolean;
    tg_free      : boolean;
    go           : boolean;
    picked       : boolean;
    lk           : op_t;
    w            : 0..WAYS;
    v            : way_t;
    s            : slot_t;
    target       : 0..ENTRIES;
begin
  bank_written := false;
  tag_written := false;

  -- WB: bank write and retire
  if stage[7].valid then
    alias op : stage[7] do
      switch op.source
      case SRC_PROBE:
        undefine probe_kind;
        undefine probe_line;
        probe_valid := false;
        probe_pipe := false;
        progress := true;
        wake(ENTRIES, false);
      case SRC_REQUEST, SRC_FILL:
        if op.action = ACT_HIT | op.action = ACT_FILL then
          if entries[op.slot].kind != READ then
            assert tags[op.way].line = op.line & tags[op.way].state = SEC_O
              "write lands in a row that no longer holds its sector";
            perform_write(op.slot, op.old, op.value);
            bank[op.way] := op.value;
            bank_written := true;
          elsif op.action = ACT_FILL then
            bank[op.way] := op.value;
            bank_written := true;
          end;
          retire(op.slot);
        end;
      end;
    end;
  end;

  -- DP1: responses and link messages
  if stage[4].valid then
    alias op : stage[4] do
      if op.evict then
        assert directory[op.evict_line] = DIR_O "write-back of a sector the link does not list as owned";
        assert op.evict_data = memory[op.evict_line] "write-back carries stale data";
        directory[op.evict_line] := DIR_I;
        entries[op.evict_slot].phase := WAIT_WB_ACK;
      end;
      if op.source = SRC_FILL then
        ack_wait[op.line] := false;
        if entries[op.slot].kind = READ then
          perform_read(op.slot, op.old);
        end;
      end;
      if op.source = SRC_PROBE then
        if op.with_data then
          assert directory[op.line] = DIR_O "PROBE_DATA from a slice that does not own the sector";
          assert op.old = memory[op.line] "probe forwards stale data";
        else
          assert directory[op.line] != DIR_O "owner answered a probe without data";
        end;
        if op.probe = TO_I then
          -- the host writes the sector once the slice has let it go
          directory[op.line] := DIR_I;
          memory[op.line] := next_value(memory[op.line]);
        elsif op.with_data then
          directory[op.line] := DIR_S;
        end;
      end;
    end;
  end;

  -- BK: stall 2, tag write, bank read, upgrades
  bk_moves := true;
  if stage[2].valid then
    alias op : stage[2] do
      if bank_written &
         (op.action = ACT_HIT | op.evict |
          (op.action = ACT_FILL & entries[op.slot].grant = O_NODATA) |
          (op.action = ACT_PROBE & way_of(op.line) != WAYS & tags[way_of(op.line)].state = SEC_O)) then
        bk_moves := false;
      end;
      if bk_moves then
        if op.source != SRC_PROBE then
          s := op.slot;
        end;
        switch op.action
        case ACT_HIT:
          op.old := bank[op.way];
          if entries[s].kind = READ then
            perform_read(s, op.old);
          elsif entries[s].kind = WRITE then
            op.value := entries[s].data;
          else
            op.value := next_value(op.old);
          end;
        case ACT_MISS:
          if op.evict then
            assert !isundefined(bank[op.way]) "eviction reads a row before its fill is written";
            op.evict_data := bank[op.way];
          end;
          tags[op.way].line := op.line;
          tags[op.way].state := SEC_P;
          undefine bank[op.way];
          tag_written := true;
          entries[s].way := op.way;
          entries[s].copy := false;
          entries[s].copy_sent := false;
          entries[s].phase := LINK;
          progress := true;
        case ACT_UPGRADE:
          if FIX_PENDING_FROM_S then
            tags[op.way].state := SEC_P;
            tag_written := true;
          end;
          entries[s].way := op.way;
          entries[s].copy := true;
          entries[s].copy_sent := true;
          entries[s].phase := LINK;
          progress := true;
        case ACT_FILL:
          assert tags[op.way].line = op.line &
                 (tags[op.way].state = SEC_P | tags[op.way].state = SEC_S)
            "fill into a way that no longer holds its sector";
          if entries[s].grant = O_NODATA then
            assert !isundefined(bank[op.way]) & entries[s].copy
              "O_NODATA merged into a row without the sector's data";
            op.old := bank[op.way];
          end;
          if entries[s].kind = READ then
            tags[op.way].state := SEC_S;
            op.value := op.old;
          else
            tags[op.way].state := SEC_O;
            if entries[s].kind = WRITE then
              op.value := entries[s].data;
            else
              op.value := next_value(op.old);
            end;
          end;
          tag_written := true;
        case ACT_PROBE:
          w := way_of(op.line);
          op.with_data := false;
          if w != WAYS then
            switch tags[w].state
            case SEC_O:
              op.with_data := true;
              op.old := bank[w];
              if op.probe = TO_S then
                tags[w].state := SEC_S;
              else
                tags[w].state := SEC_I;
                undefine tags[w].line;
                undefine bank[w];
              end;
              tag_written := true;
            case SEC_S, SEC_P:
              if op.probe = TO_I then
                -- A passed upgrade from S becomes one from I.
                for o : slot_t do
                  if entries[o].valid & entries[o].line = op.line & entries[o].copy then
                    entries[o].copy := false;
                  end;
                end;
                if tags[w].state = SEC_S then
                  tags[w].state := SEC_I;
                  undefine tags[w].line;
                  tag_written := true;
                end;
                undefine bank[w];
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- TG: way compare, new states, victim (sees the tag written at BK)
  tg_moves := bk_moves;
  if stage[1].valid & tg_moves then
    alias op : stage[1] do
      if op.source != SRC_PROBE then
        s := op.slot;
      end;
      switch op.source
      case SRC_PROBE:
        op.action := ACT_PROBE;
        w := way_of(op.line);
        if w != WAYS then op.way := w; end;
      case SRC_FILL:
        op.action := ACT_FILL;
        op.way := entries[s].way;
      case SRC_REQUEST:
        w := way_of(op.line);
        if w != WAYS & tags[w].state = SEC_P then
          -- Sector pending: park behind the entry that waits for the fill.
          target := pending_of(op.line);
          assert target != ENTRIES "pending sector without a waiting entry";
          hold(s, target, false);
          clear_stage(1);
        elsif w != WAYS & (tags[w].state = SEC_O | (tags[w].state = SEC_S & entries[s].kind = READ)) then
          op.action := ACT_HIT;
          op.way := w;
        elsif w != WAYS then
          op.action := ACT_UPGRADE;
          op.way := w;
        else
          -- miss: stall 6 picks the victim
          if victim_allowed(preference) then
            v := preference;
          else
            v := 1 - preference;
          end;
          if !victim_allowed(v) then
            entries[s].phase := NO_VICTIM;
            clear_stage(1);
          else
            op.action := ACT_MISS;
            op.way := v;
            op.evict := tags[v].state = SEC_O;
            if op.evict then
              op.evict_line := tags[v].line;
              for f : slot_t do
                if !entries[f].valid then op.evict_slot := f; end;
              end;
              -- reserve the write-back entry now
              entries[op.evict_slot].valid := true;
              entries[op.evict_slot].kind := WRITEBACK;
              entries[op.evict_slot].line := op.evict_line;
              entries[op.evict_slot].phase := PIPE;
              entries[op.evict_slot].rank := live_entries() - 1;
              entries[op.evict_slot].done := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- LK: arbitration (grant, woken entry, probe, new request)
  tg_free := !stage[1].valid | tg_moves;
  undefine lk;
  lk.valid := false;
  if tg_free & !tag_written then
    picked := false;

    if grant_valid then
      picked := true;
      s := grant_slot;
      entries[s].phase := FILL;
      lk.valid := true;
      lk.source := SRC_FILL;
      lk.slot := s;
      lk.line := entries[s].line;
      lk.evict := false;
      if entries[s].grant != O_NODATA then
        lk.old := grant_data;
      end;
      grant_valid := false;
      undefine grant_slot;
      undefine grant_data;
    end;

    if !picked then
      for o : slot_t do
        if !picked & entries[o].valid & entries[o].phase = READY then
          picked := true;
          decide(o, true, go);
          if go then
            entries[o].phase := PIPE;
            wake(o, true);
            lk.valid := true;
            lk.source := SRC_REQUEST;
            lk.slot := o;
            lk.line := entries[o].line;
            lk.evict := false;
            if entries[o].kind = WRITE & !FIX_HELD_WRITE_DATA then
              -- no row holds a held write's data: it is read from the input register
              entries[o].data := in_value;
            end;
          end;
        end;
      end;
    end;

    if !picked & probe_valid & !probe_pipe & !in_flight(probe_line) then
      picked := true;
      probe_pipe := true;
      lk.valid := true;
      lk.source := SRC_PROBE;
      lk.line := probe_line;
      lk.probe := probe_kind;
      lk.evict := false;
    end;

    if !picked & in_valid & free_entries() > 0 then
      picked := true;
      s := 0;
      for f : slot_t do
        if !entries[f].valid then s := f; end;
      end;
      entries[s].valid := true;
      entries[s].kind := in_kind;
      entries[s].line := in_line;
      entries[s].rank := live_entries() - 1;
      entries[s].copy := false;
      entries[s].copy_sent := false;
      entries[s].done := false;
      entries[s].on_issue := false;
      if in_kind = WRITE then
        entries[s].write_value := in_value;
        entries[s].data := in_value;
      end;
      in_valid := false;
      undefine in_kind;
      undefine in_line;
      decide(s, false, go);
      if go then
        entries[s].phase := PIPE;
        lk.valid := true;
        lk.source := SRC_REQUEST;
        lk.slot := s;
        lk.line := entries[s].line;
        lk.evict := false;
      end;
    end;
  end;

  -- Advance. Without the fixed depth only an atomic passes DP2 and DP3.
  if !FIX_FIXED_DEPTH & stage[4].valid & !is_atomic(stage[4]) & !stage[6].valid then
    stage[7] := stage[4];
    clear_stage(4);
  else
    if !FIX_FIXED_DEPTH & stage[4].valid & !is_atomic(stage[4]) then
      assert !(writes_bank(stage[4]) & writes_bank(stage[6])) "two bank writes meet in one WB slot";
    end;
    stage[7] := stage[6];
  end;
  stage[6] := stage[5];
  stage[5] := stage[4];
  stage[4] := stage[3];
  if bk_moves then
    stage[3] := stage[2];
    stage[2] := stage[1];
    if lk.valid then
      stage[1] := lk;
    else
      clear_stage(1);
    end;
  else
    clear_stage(3);
    if lk.valid then
      stage[1] := lk;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Link controller
-- -----------------------------------------------------------------------------
function grant_ready(s : slot_t) : boolean;
begin
  return entries[s].valid & entries[s].kind != WRITEBACK & entries[s].phase = LINK &
         !grant_valid & !probe_blocks(entries[s].line);
end;

procedure deliver_grant(s : slot_t);
var l : line_t;
    no_data : boolean;
begin
  l := entries[s].line;
  assert directory[l] != DIR_O "upgrade from the slice that the link lists as owner";
  grant_valid := true;
  grant_slot := s;
  if entries[s].kind = READ then
    entries[s].grant := S_DATA;
    grant_data := memory[l];
    directory[l] := DIR_S;
  else
    no_data := directory[l] = DIR_S;
    if FIX_COPY_BIT then
      no_data := no_data & entries[s].copy_sent;
    end;
    if no_data then
      entries[s].grant := O_NODATA;
    else
      entries[s].grant := O_DATA;
      grant_data := memory[l];
    end;
    directory[l] := DIR_O;
  end;
  ack_wait[l] := true;
end;

-- -----------------------------------------------------------------------------
-- Watchdog
-- -----------------------------------------------------------------------------
-- Deadlock is checked as a bound on cycles without progress. Cycles in which
-- the link could answer but does not are not counted, because the link may
-- take any time.
function busy() : boolean;
begin
  return live_entries() > 0 | in_valid | grant_valid | probe_valid |
         exists i : stage_t do stage[i].valid end;
end;

function link_owes() : boolean;
begin
  return exists s : slot_t do
    grant_ready(s) |
    (entries[s].valid & entries[s].kind = WRITEBACK & entries[s].phase = WAIT_WB_ACK)
  end;
end;

procedure watchdog();
begin
  if progress | !busy() | link_owes() then
    waiting := 0;
  else
    assert waiting < PATIENCE "no request completes";
    waiting := waiting + 1;
  end;
  progress := false;
end;

-- -----------------------------------------------------------------------------
-- Rules: one clock cycle each
-- -----------------------------------------------------------------------------
ruleset preference : way_t do
  rule "cycle"
    true
  ==>
  begin
    step(preference);
    watchdog();
  end;

  ruleset kind : kind_t; l : line_t do
    rule "cycle with request"
      kind != WRITEBACK & !in_valid & requests < MAX_REQUESTS & free_entries() > 0
    ==>
    begin
      step(preference);
      in_valid := true;
      in_kind := kind;
      in_line := l;
      in_value := requests % VALUES;
      requests := requests + 1;
      watchdog();
    end;
  end;

  ruleset s : slot_t do
    rule "cycle with grant"
      grant_ready(s)
    ==>
    begin
      step(preference);
      if grant_ready(s) then
        deliver_grant(s);
        progress := true;
      end;
      watchdog();
    end;

    rule "cycle with WB_ACK"
      entries[s].valid & entries[s].kind = WRITEBACK & entries[s].phase = WAIT_WB_ACK
    ==>
    begin
      step(preference);
      if entries[s].valid & entries[s].kind = WRITEBACK then
        retire(s);
      end;
      watchdog();
    end;
  end;

  ruleset kind : probe_t; l : line_t do
    rule "cycle with probe"
      !probe_valid & probes < MAX_PROBES & !ack_wait[l] &
      (directory[l] = DIR_O | (kind = TO_I & directory[l] = DIR_S))
    ==>
    begin
      step(preference);
      if !probe_valid then
        probe_valid := true;
        probe_pipe := false;
        probe_kind := kind;
        probe_line := l;
        probes := probes + 1;
      end;
      watchdog();
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate
begin
  for w : way_t do
    undefine tags[w];
    tags[w].state := SEC_I;
    undefine bank[w];
  end;
  for s : slot_t do
    undefine entries[s];
    entries[s].valid := false;
  end;
  probe_valid := false;
  probe_pipe := false;
  undefine probe_kind;
  undefine probe_line;
  in_valid := false;
  undefine in_kind;
  undefine in_line;
  undefine in_value;
  grant_valid := false;
  undefine grant_slot;
  undefine grant_data;
  for i : stage_t do
    undefine stage[i];
    stage[i].valid := false;
  end;
  for l : line_t do
    directory[l] := DIR_I;
    ack_wait[l] := false;
    memory[l] := 0;
  end;
  requests := 0;
  probes := 0;
  progress := false;
  waiting := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "single writer"
  forall w : way_t do
    tags[w].state = SEC_O -> directory[tags[w].line] = DIR_O
  end;

invariant "one way a sector"
  forall w : way_t do forall v : way_t do
    (w != v & tags[w].state != SEC_I & tags[v].state != SEC_I) -> tags[w].line != tags[v].line
  end end;

-- A fill writes the tag at BK and the bank at WB.
invariant "slice copy holds the last write"
  forall w : way_t do
    ((tags[w].state = SEC_S | tags[w].state = SEC_O) &
     !exists s : slot_t do
        entries[s].valid & entries[s].phase = FILL & entries[s].line = tags[w].line
      end) ->
      (!isundefined(bank[w]) & bank[w] = memory[tags[w].line])
  end;
