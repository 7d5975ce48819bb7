-- =============================================================================
-- rce_messages.m           Link, slice and L2 message protocol
-- =============================================================================

-- Sizes cut from 16 entries, 4 sectors, 8 result entries and 8 credits.
-- Addresses 0 and 1 are the two sectors of line 0, address 2 is line 1 and
-- address 3 is line 2. Every step is one atomic action, and the ALU result
-- is ready in the step that issues it.

const
  UPDATES   : 4;
  ENTRIES   : 2;
  SECTORS   : 2;
  LINES     : 3;
  ADDRESSES : 4;
  RESULTS   : 2;
  HOLDS     : 2;
  CREDITS   : 2;
  TAGS      : 4;

type
  update_t  : 1..UPDATES;
  value_t   : 0..UPDATES;
  address_t : 0..ADDRESSES - 1;
  line_t    : 0..LINES - 1;
  entry_t   : 0..ENTRIES - 1;
  sector_t  : 0..SECTORS - 1;
  tag_t     : 0..TAGS - 1;
  result_t  : 0..RESULTS - 1;
  hold_t    : 0..HOLDS - 1;
  link_t    : 0..CREDITS - 1;
  queue_t   : 0..UPDATES - 1;
  read_q_t  : 0..TAGS - 1;

  read_t    : enum { READ_NONE, READ_WAIT_WB, READ_SENT, READ_HELD };
  state_t   : enum { RESULT_FREE, RESULT_FULL, RESULT_SENT };
  head_t    : enum { HEAD_STALL, HEAD_ALLOCATE, HEAD_PARK0, HEAD_PARK1, HEAD_ISSUE };

  -- Undefined fields mean empty: parked0, parked1, newest and forward
  sector_r : record
    parked0    : update_t;
    parked1    : update_t;
    read       : read_t;
    slot1_due  : boolean;
    forward    : value_t;
    readable   : boolean;
    newest     : result_t;
    writebacks : 0..RESULTS;
  end;

  entry_r : record
    valid  : boolean;
    line   : line_t;
    sector : array [sector_t] of sector_r;
  end;

  hold_r : record
    full : boolean;
    tag  : tag_t;
    data : value_t;
  end;

  result_r : record
    state   : state_t;
    address : address_t;
    value   : value_t;
  end;

  read_msg_r : record
    tag     : tag_t;
    address : address_t;
  end;

  wb_msg_r : record
    address : address_t;
    value   : value_t;
  end;

  l2_read_r : record
    pending : boolean;
    address : address_t;
    data    : value_t;
  end;

var
  -- Distributor
  next_update    : 1..UPDATES + 1;
  update_address : array [update_t] of address_t;
  update_prior   : array [update_t] of value_t;
  last_arrived   : array [address_t] of value_t;
  credits        : 0..CREDITS;
  outstanding    : array [update_t] of boolean;
  retired        : 0..UPDATES;

  -- Link: updates down, credits and retires up
  link           : array [link_t] of update_t;
  link_count     : 0..CREDITS;
  credit_msgs    : 0..CREDITS;
  retire_msgs    : array [queue_t] of update_t;
  retire_count   : 0..UPDATES;

  -- Slice
  fifo           : array [link_t] of update_t;
  fifo_count     : 0..CREDITS;
  table          : array [entry_t] of entry_r;
  hold           : array [hold_t] of hold_r;
  result         : array [result_t] of result_r;
  allocate_next  : result_t;
  send_next      : result_t;
  accept_next    : result_t;
  reserved       : 0..RESULTS;

  -- L2 channels and slice
  read_msgs      : array [read_q_t] of read_msg_r;
  read_count     : 0..TAGS;
  wb_msgs        : array [result_t] of wb_msg_r;
  wb_count       : 0..RESULTS;
  l2_read        : array [tag_t] of l2_read_r;
  memory         : array [address_t] of value_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function line_of(a : address_t) : line_t;
begin
  if a <= 1 then return 0; end;
  return a - 1;
end;

function sector_of(a : address_t) : sector_t;
begin
  if a = 1 then return 1; end;
  return 0;
end;

function address_of(l : line_t; s : sector_t) : address_t;
begin
  if l = 0 then return s; end;
  return l + 1;
end;

function tag_of(e : entry_t; s : sector_t) : tag_t;
begin
  return e * SECTORS + s;
end;

function used() : 0..RESULTS;
var n : 0..RESULTS;
begin
  n := 0;
  for k : result_t do
    if result[k].state != RESULT_FREE then n := n + 1; end;
  end;
  return n;
end;

function parked_count(e : entry_t; s : sector_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if !isundefined(table[e].sector[s].parked0) then n := n + 1; end;
  if !isundefined(table[e].sector[s].parked1) then n := n + 1; end;
  return n;
end;

function match(l : line_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if table[e].valid & table[e].line = l then return e; end;
  end;
  return ENTRIES;
end;

function free_entry() : 0..ENTRIES;
begin
  for e : entry_t do
    if !table[e].valid then return e; end;
  end;
  return ENTRIES;
end;

-- Action of the FIFO head against the table, as the issue table gives it
function head_action() : head_t;
var
  a : address_t;
  e : 0..ENTRIES;
  s : sector_t;
begin
  if fifo_count = 0 then return HEAD_STALL; end;
  a := update_address[fifo[0]];
  e := match(line_of(a));
  s := sector_of(a);
  if e = ENTRIES then
    if free_entry() = ENTRIES then return HEAD_STALL; end;
    return HEAD_ALLOCATE;
  end;
  if table[e].sector[s].slot1_due then return HEAD_STALL; end;
  if !isundefined(table[e].sector[s].parked0) then
    if isundefined(table[e].sector[s].parked1) then return HEAD_PARK1; end;
    return HEAD_STALL;
  end;
  if table[e].sector[s].readable then
    if used() + reserved < RESULTS then return HEAD_ISSUE; end;
    return HEAD_STALL;
  end;
  return HEAD_PARK0;
end;

-- Every update retired, every entry retired and every credit returned
function all_done() : boolean;
begin
  return next_update = UPDATES + 1 & retired = UPDATES & credits = CREDITS
       & forall e : entry_t do !table[e].valid end;
end;

procedure clear_sector(var sc : sector_r);
begin
  undefine sc;
  sc.read := READ_NONE;
  sc.slot1_due := false;
  sc.readable := false;
  sc.writebacks := 0;
end;

procedure send_read(e : entry_t; s : sector_t);
begin
  assert table[e].sector[s].writebacks = 0 "read sent while a writeback of the sector is outstanding";
  read_msgs[read_count].tag := tag_of(e, s);
  read_msgs[read_count].address := address_of(table[e].line, s);
  read_count := read_count + 1;
  table[e].sector[s].read := READ_SENT;
end;

-- ALU issue with the result ready at once
procedure issue(e : entry_t; s : sector_t; id : update_t; old : value_t);
var k : result_t;
begin
  assert old = update_prior[id] "old value is not the previous update of the sector";
  k := allocate_next;
  assert result[k].state = RESULT_FREE "result entry overwritten before its writeback was accepted";
  for e2 : entry_t do
    if table[e2].valid then
      for s2 : sector_t do
        if table[e2].sector[s2].readable & table[e2].sector[s2].newest = k then
          table[e2].sector[s2].readable := false;
          undefine table[e2].sector[s2].newest;
        end;
      end;
    end;
  end;
  result[k].state := RESULT_FULL;
  result[k].address := address_of(table[e].line, s);
  result[k].value := id;
  allocate_next := (allocate_next + 1) % RESULTS;
  table[e].sector[s].readable := true;
  table[e].sector[s].newest := k;
  table[e].sector[s].writebacks := table[e].sector[s].writebacks + 1;
end;

procedure pop_fifo();
begin
  for k : link_t do
    if k + 1 < fifo_count then fifo[k] := fifo[k + 1]; end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  credit_msgs := credit_msgs + 1;
end;

-- Free result entries that no sector can still read
procedure tidy_results();
var referenced : boolean;
begin
  for k : result_t do
    if result[k].state = RESULT_FREE then
      referenced := false;
      for e : entry_t do
        if table[e].valid then
          for s : sector_t do
            if table[e].sector[s].readable & table[e].sector[s].newest = k then
              referenced := true;
            end;
          end;
        end;
      end;
      if !referenced then
        undefine result[k];
        result[k].state := RESULT_FREE;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  next_update := 1;
  undefine update_address;
  undefine update_prior;
  for a : address_t do
    last_arrived[a] := 0;
    memory[a] := 0;
  end;
  credits := CREDITS;
  for u : update_t do outstanding[u] := false; end;
  retired := 0;
  undefine link;
  link_count := 0;
  credit_msgs := 0;
  undefine retire_msgs;
  retire_count := 0;
  undefine fifo;
  fifo_count := 0;
  for e : entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  for h : hold_t do
    undefine hold[h];
    hold[h].full := false;
  end;
  for k : result_t do
    undefine result[k];
    result[k].state := RESULT_FREE;
  end;
  allocate_next := 0;
  send_next := 0;
  accept_next := 0;
  reserved := 0;
  undefine read_msgs;
  read_count := 0;
  undefine wb_msgs;
  wb_count := 0;
  for t : tag_t do
    undefine l2_read[t];
    l2_read[t].pending := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Distributor
-- -----------------------------------------------------------------------------

ruleset a : address_t do
rule "distributor sends an update"
  next_update <= UPDATES & credits > 0
==>
begin
  assert link_count < CREDITS "link holds more updates than credits";
  link[link_count] := next_update;
  link_count := link_count + 1;
  update_address[next_update] := a;
  update_prior[next_update] := last_arrived[a];
  last_arrived[a] := next_update;
  outstanding[next_update] := true;
  credits := credits - 1;
  next_update := next_update + 1;
end;
end;

rule "distributor takes a credit"
  credit_msgs > 0
==>
begin
  if credits = CREDITS then
    error "credit returned with no update in the slice";
  end;
  credits := credits + 1;
  credit_msgs := credit_msgs - 1;
end;

rule "distributor takes a retire"
  retire_count > 0
==>
var id : update_t;
begin
  id := retire_msgs[0];
  if !outstanding[id] then
    error "retire for an update that is not outstanding";
  end;
  outstanding[id] := false;
  retired := retired + 1;
  for k : queue_t do
    if k + 1 < retire_count then retire_msgs[k] := retire_msgs[k + 1]; end;
  end;
  undefine retire_msgs[retire_count - 1];
  retire_count := retire_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Slice
-- -----------------------------------------------------------------------------

rule "slice takes an update from the link"
  link_count > 0
==>
begin
  if fifo_count = CREDITS then
    error "update arrives with the FIFO full";
  end;
  fifo[fifo_count] := link[0];
  fifo_count := fifo_count + 1;
  for k : link_t do
    if k + 1 < link_count then link[k] := link[k + 1]; end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;

rule "slice issues the FIFO head"
  head_action() != HEAD_STALL
==>
var
  id : update_t;
  a  : address_t;
  e  : entry_t;
  s  : sector_t;
begin
  id := fifo[0];
  a := update_address[id];
  s := sector_of(a);
  switch head_action()
  case HEAD_ALLOCATE:
    e := free_entry();
    undefine table[e];
    table[e].valid := true;
    table[e].line := line_of(a);
    for s2 : sector_t do
      clear_sector(table[e].sector[s2]);
    end;
    table[e].sector[s].parked0 := id;
    send_read(e, s);
  case HEAD_PARK0:
    e := match(line_of(a));
    table[e].sector[s].parked0 := id;
    if table[e].sector[s].writebacks > 0 then
      table[e].sector[s].read := READ_WAIT_WB;
    else
      send_read(e, s);
    end;
  case HEAD_PARK1:
    e := match(line_of(a));
    table[e].sector[s].parked1 := id;
  case HEAD_ISSUE:
    e := match(line_of(a));
    issue(e, s, id, result[table[e].sector[s].newest].value);
  end;
  pop_fifo();
  tidy_results();
end;

ruleset e : entry_t; s : sector_t do
rule "slice sends a read held for a writeback"
  table[e].valid & table[e].sector[s].read = READ_WAIT_WB & table[e].sector[s].writebacks = 0
==>
begin
  send_read(e, s);
end;
end;

ruleset h : hold_t do
rule "slice accepts a held fill"
  hold[h].full
  & used() + reserved + parked_count(hold[h].tag / SECTORS, hold[h].tag % SECTORS) <= RESULTS
==>
var
  e  : entry_t;
  s  : sector_t;
  id : update_t;
begin
  e := hold[h].tag / SECTORS;
  s := hold[h].tag % SECTORS;
  assert table[e].sector[s].read = READ_HELD "held fill for a sector that waits for none";
  id := table[e].sector[s].parked0;
  issue(e, s, id, hold[h].data);
  undefine table[e].sector[s].parked0;
  table[e].sector[s].read := READ_NONE;
  if !isundefined(table[e].sector[s].parked1) then
    reserved := reserved + 1;
    table[e].sector[s].slot1_due := true;
    table[e].sector[s].forward := id;
  end;
  undefine hold[h];
  hold[h].full := false;
  tidy_results();
end;
end;

ruleset e : entry_t; s : sector_t do
rule "slice replays slot 1"
  table[e].valid & table[e].sector[s].slot1_due
==>
begin
  assert reserved > 0 "slot-1 replay without its reserved entry";
  reserved := reserved - 1;
  issue(e, s, table[e].sector[s].parked1, table[e].sector[s].forward);
  undefine table[e].sector[s].parked1;
  undefine table[e].sector[s].forward;
  table[e].sector[s].slot1_due := false;
  tidy_results();
end;
end;

rule "slice sends a writeback"
  result[send_next].state = RESULT_FULL
==>
begin
  assert wb_count < RESULTS "writeback channel overflow";
  wb_msgs[wb_count].address := result[send_next].address;
  wb_msgs[wb_count].value := result[send_next].value;
  wb_count := wb_count + 1;
  result[send_next].state := RESULT_SENT;
  send_next := (send_next + 1) % RESULTS;
end;

ruleset e : entry_t do
rule "slice retires an entry"
  table[e].valid
  & forall s : sector_t do
      isundefined(table[e].sector[s].parked0) & isundefined(table[e].sector[s].parked1)
      & table[e].sector[s].read = READ_NONE & table[e].sector[s].writebacks = 0
    end
==>
begin
  undefine table[e];
  table[e].valid := false;
  tidy_results();
end;
end;

-- -----------------------------------------------------------------------------
-- L2 slice
-- -----------------------------------------------------------------------------

rule "L2 accepts a read"
  read_count > 0
==>
var m : read_msg_r;
begin
  m := read_msgs[0];
  if l2_read[m.tag].pending then
    error "second read outstanding for one tag";
  end;
  for k : result_t do
    if k < wb_count & wb_msgs[k].address = m.address then
      error "read accepted while a writeback of the sector is outstanding";
    end;
  end;
  l2_read[m.tag].pending := true;
  l2_read[m.tag].address := m.address;
  l2_read[m.tag].data := memory[m.address];
  for k : read_q_t do
    if k + 1 < read_count then read_msgs[k] := read_msgs[k + 1]; end;
  end;
  undefine read_msgs[read_count - 1];
  read_count := read_count - 1;
end;

-- The fill channel transfers only while fill_ready is high, that is while
-- a holding entry is free. Fills return in any order.
ruleset t : tag_t do
rule "L2 returns a fill"
  l2_read[t].pending & (!hold[0].full | !hold[1].full)
==>
var
  e : entry_t;
  s : sector_t;
  h : hold_t;
begin
  e := t / SECTORS;
  s := t % SECTORS;
  if !table[e].valid then
    error "fill for a table entry that is not valid";
  end;
  if table[e].sector[s].read != READ_SENT then
    error "fill for a sector that expects none";
  end;
  if address_of(table[e].line, s) != l2_read[t].address then
    error "fill tag names another line";
  end;
  if !hold[0].full then h := 0; else h := 1; end;
  hold[h].full := true;
  hold[h].tag := t;
  hold[h].data := l2_read[t].data;
  table[e].sector[s].read := READ_HELD;
  undefine l2_read[t];
  l2_read[t].pending := false;
end;
end;

-- Writebacks are accepted without regard to reads or fills
rule "L2 accepts a writeback"
  wb_count > 0
==>
var
  m  : wb_msg_r;
  e  : 0..ENTRIES;
  id : update_t;
begin
  m := wb_msgs[0];
  id := m.value;
  for t : tag_t do
    if l2_read[t].pending & l2_read[t].address = m.address then
      error "writeback accepted while a read of the sector is outstanding";
    end;
  end;
  if isundefined(update_prior[id]) then
    error "result written back twice";
  end;
  if memory[m.address] != update_prior[id] then
    error "writebacks of a sector out of order";
  end;
  memory[m.address] := id;
  for k : result_t do
    if k + 1 < wb_count then wb_msgs[k] := wb_msgs[k + 1]; end;
  end;
  undefine wb_msgs[wb_count - 1];
  wb_count := wb_count - 1;

  -- Acceptance frees the oldest sent result entry and retires its update
  if result[accept_next].state != RESULT_SENT | result[accept_next].value != id then
    error "accepted writeback is not the oldest sent result";
  end;
  result[accept_next].state := RESULT_FREE;
  accept_next := (accept_next + 1) % RESULTS;
  e := match(line_of(m.address));
  if e = ENTRIES then
    error "writeback accepted for a line no entry holds";
  end;
  table[e].sector[sector_of(m.address)].writebacks := table[e].sector[sector_of(m.address)].writebacks - 1;
  retire_msgs[retire_count] := id;
  retire_count := retire_count + 1;
  undefine update_address[id];
  undefine update_prior[id];
  tidy_results();
end;

-- Keeps the final state from counting as a deadlock
rule "finished"
  all_done()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one entry per line"
  forall e1 : entry_t do forall e2 : entry_t do
    e1 != e2 & table[e1].valid & table[e2].valid -> table[e1].line != table[e2].line
  end end;

invariant "credits account for every update in the link and FIFO"
  credits + link_count + fifo_count + credit_msgs = CREDITS;

invariant "reservations are backed by free entries"
  used() + reserved <= RESULTS;

invariant "a parked update has a fill coming"
  forall e : entry_t do forall s : sector_t do
    table[e].valid & !isundefined(table[e].sector[s].parked0)
    -> table[e].sector[s].read != READ_NONE
  end end;

invariant "final L2 value is the last update of every sector"
  all_done() -> forall a : address_t do memory[a] = last_arrived[a] end;

invariant "nothing left in flight when done"
  all_done() -> link_count = 0 & fifo_count = 0 & read_count = 0 & wb_count = 0
                & retire_count = 0 & reserved = 0 & !hold[0].full & !hold[1].full;

liveness "every update retires"
  all_done();

cover "table full stall"
  fifo_count > 0 & table[0].valid & table[1].valid & head_action() = HEAD_STALL
  & match(line_of(update_address[fifo[0]])) = ENTRIES;

cover "slot 1 parked"
  exists e : entry_t do exists s : sector_t do
    table[e].valid & !isundefined(table[e].sector[s].parked1)
  end end;

cover "both holding entries full"
  hold[0].full & hold[1].full;

cover "fills outstanding for two sectors"
  exists t1 : tag_t do exists t2 : tag_t do
    t1 != t2 & l2_read[t1].pending & l2_read[t2].pending
  end end;

cover "sector fetched again after its writeback"
  exists e : entry_t do
    table[e].valid & exists s : sector_t do
      table[e].sector[s].read = READ_SENT & memory[address_of(table[e].line, s)] != 0
    end
  end;
