-- =============================================================================
-- rce_issue.m              Slice issue pipeline, cycle by cycle
-- =============================================================================

-- Sizes cut from 16 entries, 4 sectors, 8 result entries and 4 holding
-- entries. Addresses 0 and 1 are the two sectors of line 0, address 2 is
-- line 1 and address 3 is line 2, so same-sector updates, both sectors of one
-- entry, a full table and entry reuse all occur.

const
  UPDATES         : 4;
  ENTRIES         : 2;
  SECTORS         : 2;
  LINES           : 3;
  ADDRESSES       : 4;
  RESULTS         : 2;
  HOLDS           : 2;
  TAGS            : 4;

  -- Result entry reserved for every parked update when a fill is accepted
  RESERVE_AT_FILL : true;

  -- No park into slot 1 in the cycle that the sector's fill is accepted
  PARK_GUARD      : true;

  -- A holding entry released by its slot-0 replay takes no fill in that
  -- cycle, because the operand cycle that follows still reads it
  HOLD_KEPT       : true;

type
  update_t  : 1..UPDATES;
  value_t   : 0..UPDATES;
  address_t : 0..ADDRESSES - 1;
  line_t    : 0..LINES - 1;
  entry_t   : 0..ENTRIES - 1;
  sector_t  : 0..SECTORS - 1;
  result_t  : 0..RESULTS - 1;
  hold_t    : 0..HOLDS - 1;
  pick_t    : 0..HOLDS;
  age_t     : 1..6;
  ahead_t   : 1..5;

  read_t    : enum { READ_NONE, READ_WAIT_WB, READ_PENDING, READ_HELD };
  source_t  : enum { FROM_FILL, FROM_BUFFER, FROM_FORWARD };
  kind_t    : enum { LIVE, SLOT0, SLOT1, DEPENDENT };
  reserve_t : enum { FREE_SLOT, FOR_SLOT1, FOR_HEAD };
  state_t   : enum { RESULT_FREE, RESULT_ALU, RESULT_FULL };
  head_t    : enum { HEAD_NONE, HEAD_STALL, HEAD_ALLOCATE, HEAD_PARK0, HEAD_PARK1,
                     HEAD_BUFFER, HEAD_FORWARD, HEAD_DEPENDENT };
  port_t    : enum { PORT_IDLE, PORT_SLOT1, PORT_DEPENDENT, PORT_SLOT0, PORT_LIVE };

  -- Undefined fields mean empty: parked0, parked1 and newest
  sector_r : record
    parked0    : update_t;
    parked1    : update_t;
    read       : read_t;
    readable   : boolean;
    newest     : result_t;
    writebacks : 0..RESULTS;
  end;

  entry_r : record
    valid  : boolean;
    line   : line_t;
    sector : array [sector_t] of sector_r;
  end;

  -- Source fields are used only at age 1, the operand cycle
  stage_r : record
    valid  : boolean;
    id     : update_t;
    entry  : entry_t;
    sector : sector_t;
    index  : result_t;
    kind   : kind_t;
    source : source_t;
    hold   : hold_t;
    buffer : result_t;
  end;

  hold_r : record
    full   : boolean;
    entry  : entry_t;
    sector : sector_t;
    data   : value_t;
  end;

  hold_set_t : array [hold_t] of boolean;

  result_r : record
    state   : state_t;
    address : address_t;
    value   : value_t;
  end;

var
  -- Update source and reference order
  next_update    : 1..UPDATES + 1;
  update_address : array [update_t] of address_t;
  update_prior   : array [update_t] of value_t;
  last_arrived   : array [address_t] of value_t;
  retired        : 0..UPDATES;

  -- FIFO head
  head_valid     : boolean;
  head_id        : update_t;

  -- Table, ALU pipe and reservation shift register
  table          : array [entry_t] of entry_r;
  pipe           : array [age_t] of stage_r;
  reservation    : array [ahead_t] of reserve_t;

  -- Fill holding register, age matrix and registered pick
  -- hold_older[j][k] is set when entry j arrived before entry k, and is
  -- undefined unless both are full. An undefined hold_pick picks nothing.
  hold           : array [hold_t] of hold_r;
  hold_older     : array [hold_t] of array [hold_t] of boolean;
  hold_pick      : hold_t;

  -- Result buffer
  result         : array [result_t] of result_r;
  allocate_next  : result_t;
  send_next      : result_t;
  reserved       : 0..RESULTS;

  -- L2 sector contents, the number of the last update written back
  memory         : array [address_t] of value_t;

-- -----------------------------------------------------------------------------
-- Address and tag helpers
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

function tag_entry(t : 0..TAGS - 1) : entry_t;
begin
  return t / SECTORS;
end;

function tag_sector(t : 0..TAGS - 1) : sector_t;
begin
  return t % SECTORS;
end;

function count_used() : 0..RESULTS;
var n : 0..RESULTS;
begin
  n := 0;
  for k : result_t do
    if result[k].state != RESULT_FREE then n := n + 1; end;
  end;
  return n;
end;

-- Occupied entries as the room check counts them
function occupied() : 0..RESULTS * 2;
begin
  if RESERVE_AT_FILL then return count_used() + reserved; end;
  return count_used();
end;

function parked_count(e : entry_t; s : sector_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if !isundefined(table[e].sector[s].parked0) then n := n + 1; end;
  if !isundefined(table[e].sector[s].parked1) then n := n + 1; end;
  return n;
end;

function stage_is(k : age_t; e : entry_t; s : sector_t) : boolean;
begin
  return pipe[k].valid & pipe[k].entry = e & pipe[k].sector = s;
end;

function all_done() : boolean;
begin
  return next_update = UPDATES + 1 & retired = UPDATES;
end;

-- -----------------------------------------------------------------------------
-- Fill holding register and pick
-- -----------------------------------------------------------------------------

-- The slice has four holding entries, the model two. The model's table waits
-- for at most three fills at once, two sectors of line 0 and one sector of
-- another line, so four entries would never all be full. With two, the
-- register fills up, l2_fill_ready falls, and a full register gives up a
-- fill of a line that still waits. Lines 1 and 2 have one sector each, so
-- only the two fills of line 0 are put in sector order.

-- Registered l2_fill_ready, 0 while every entry is full
function fill_ready() : boolean;
begin
  return exists h : hold_t do !hold[h].full end;
end;

function fill_possible(t : 0..TAGS - 1) : boolean;
begin
  return fill_ready() & table[tag_entry(t)].valid
       & table[tag_entry(t)].sector[tag_sector(t)].read = READ_PENDING;
end;

-- A line with a slot-1 update parked is ready once the fills of all its
-- slot-0 parks are held
function line_ready(k : hold_t) : boolean;
var
  e : entry_t;
begin
  e := hold[k].entry;
  if forall s : sector_t do isundefined(table[e].sector[s].parked1) end then
    return true;
  end;
  return forall s : sector_t do
    isundefined(table[e].sector[s].parked0)
    | exists j : hold_t do hold[j].full & hold[j].entry = e & hold[j].sector = s end
  end;
end;

-- Oldest candidate among the ready lowest sectors of their lines, or among
-- all candidates when every entry is full. HOLDS means no pick. Reads the
-- state at the start of the cycle, so the rule calls it before any update.
-- The full test also sees the entry that this cycle's replay releases, as
-- the slice's does.
function pick_fill(candidates : hold_set_t) : pick_t;
var
  eligible : hold_set_t;
  pool     : hold_set_t;
begin
  for k : hold_t do
    eligible[k] := candidates[k] & line_ready(k)
                   & !exists j : hold_t do
                        j != k & candidates[j] & hold[j].entry = hold[k].entry
                        & hold[j].sector < hold[k].sector
                      end;
  end;

  if exists k : hold_t do eligible[k] end then
    pool := eligible;
  elsif forall k : hold_t do hold[k].full end then
    pool := candidates;
  else
    return HOLDS;
  end;

  for k : hold_t do
    if pool[k] & !exists j : hold_t do j != k & pool[j] & hold_older[j][k] end then
      return k;
    end;
  end;
  return HOLDS;
end;

procedure clear_stage(var st : stage_r);
begin
  undefine st;
  st.valid := false;
end;

procedure clear_sector(var sc : sector_r);
begin
  undefine sc;
  sc.read := READ_NONE;
  sc.readable := false;
  sc.writebacks := 0;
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
  retired := 0;
  head_valid := false;
  undefine head_id;
  for e : entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  for k : age_t do
    clear_stage(pipe[k]);
  end;
  for k : ahead_t do
    reservation[k] := FREE_SLOT;
  end;
  for h : hold_t do
    undefine hold[h];
    hold[h].full := false;
  end;
  undefine hold_older;
  undefine hold_pick;
  for k : result_t do
    undefine result[k];
    result[k].state := RESULT_FREE;
  end;
  allocate_next := 0;
  send_next := 0;
  reserved := 0;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- Inputs of the cycle: arrive (0 none, else address + 1 of the update that
-- enters the FIFO head next cycle), ready (l2_wb_ready), fill (0 none, else
-- tag + 1 of the fill transferred into the holding register).

ruleset arrive : 0..ADDRESSES; ready : boolean; fill : 0..TAGS do
rule "cycle"
  !all_done()
  & (arrive = 0 | next_update <= UPDATES)
  & (!ready | result[send_next].state = RESULT_FULL)
  & (fill = 0 | fill_possible(fill - 1))
==>
var
  operand     : value_t;
  hit         : boolean;
  he          : entry_t;
  hs          : sector_t;
  free_entry  : boolean;
  fe          : entry_t;
  head        : head_t;
  port        : port_t;
  candidates  : hold_set_t;
  pick_kept   : pick_t;
  pick_after  : pick_t;
  next_pick   : pick_t;
  pick_ok     : boolean;
  hp          : hold_t;
  pe          : entry_t;
  ps          : sector_t;
  ie          : entry_t;
  is          : sector_t;
  iid         : update_t;
  index       : result_t;
  new_stage   : stage_r;
  new_reserve : reserve_t;
  consumed    : boolean;
  a           : address_t;
  id          : update_t;
  hf          : hold_t;
  idle        : boolean;
  referenced  : boolean;
begin
  -- Operand select for last cycle's issue
  if pipe[1].valid then
    switch pipe[1].source
    case FROM_FILL:
      assert !isundefined(hold[pipe[1].hold].data) "fill data gone in the operand cycle";
      operand := hold[pipe[1].hold].data;
    case FROM_BUFFER:
      assert !isundefined(result[pipe[1].buffer].value) "result entry empty in the operand cycle";
      operand := result[pipe[1].buffer].value;
    case FROM_FORWARD:
      assert stage_is(6, pipe[1].entry, pipe[1].sector) "no result to forward in the operand cycle";
      operand := pipe[6].id;
    end;
    assert operand = update_prior[pipe[1].id] "old value is not the previous update of the sector";
  end;

  -- Head match against the registered table
  hit := false;
  free_entry := false;
  if head_valid then
    hs := sector_of(update_address[head_id]);
    for e : entry_t do
      if table[e].valid & table[e].line = line_of(update_address[head_id]) then
        assert !hit "two entries hold one line";
        hit := true;
        he := e;
      end;
    end;
    for e : entry_t do
      if !table[e].valid & !free_entry then
        free_entry := true;
        fe := e;
      end;
    end;
  end;

  -- Holding entry for this cycle's fill, the lowest one free at the start
  for h := HOLDS - 1 to 0 by -1 do
    if !hold[h].full then hf := h; end;
  end;

  -- Next pick, with the current one kept or released
  for h : hold_t do
    candidates[h] := hold[h].full;
  end;
  pick_kept := pick_fill(candidates);
  if !isundefined(hold_pick) then
    candidates[hold_pick] := false;
  end;
  pick_after := pick_fill(candidates);

  -- Picked fill
  pick_ok := false;
  if !isundefined(hold_pick) then
    hp := hold_pick;
    assert hold[hp].full "picked holding entry is empty";
    pe := hold[hp].entry;
    ps := hold[hp].sector;
    assert table[pe].sector[ps].read = READ_HELD "held fill without a waiting sector";
    assert !isundefined(table[pe].sector[ps].parked0) "held fill without a parked update";
    pick_ok := occupied() + parked_count(pe, ps) <= RESULTS;
  end;

  -- ALU port: reserved dependents, then slot-0 replays, then live issues
  port := PORT_IDLE;
  if reservation[1] = FOR_SLOT1 then
    assert pipe[5].valid "reservation without its issue";
    port := PORT_SLOT1;
  elsif reservation[1] = FOR_HEAD then
    assert head_valid & hit & stage_is(5, he, hs) "head reservation without its dependent";
    if occupied() < RESULTS then
      port := PORT_DEPENDENT;
    end;
  end;
  if port = PORT_IDLE & pick_ok then
    port := PORT_SLOT0;
  end;

  -- Head decode, action of the issue cycle
  head := HEAD_NONE;
  if head_valid then
    if !hit then
      if free_entry then head := HEAD_ALLOCATE; else head := HEAD_STALL; end;
    elsif exists k : 1..4 do stage_is(k, he, hs) end then
      head := HEAD_STALL;
    elsif stage_is(5, he, hs) then
      if port = PORT_DEPENDENT then
        head := HEAD_DEPENDENT;
      elsif reservation[1] = FREE_SLOT & port = PORT_IDLE & occupied() < RESULTS then
        head := HEAD_FORWARD;
      else
        head := HEAD_STALL;
      end;
    elsif !isundefined(table[he].sector[hs].parked0) then
      if !isundefined(table[he].sector[hs].parked1) then
        head := HEAD_STALL;
      elsif PARK_GUARD & port = PORT_SLOT0 & pe = he & ps = hs then
        head := HEAD_STALL;
      else
        head := HEAD_PARK1;
      end;
    elsif !isundefined(table[he].sector[hs].parked1) then
      head := HEAD_STALL;
    elsif table[he].sector[hs].readable then
      if port = PORT_IDLE & occupied() < RESULTS then
        head := HEAD_BUFFER;
      else
        head := HEAD_STALL;
      end;
    else
      assert table[he].sector[hs].read = READ_NONE "idle sector with a read";
      head := HEAD_PARK0;
    end;
  end;
  if head = HEAD_BUFFER | head = HEAD_FORWARD then
    port := PORT_LIVE;
  end;
  consumed := head != HEAD_NONE & head != HEAD_STALL;

  -- ALU issue
  clear_stage(new_stage);
  new_reserve := FREE_SLOT;
  if port != PORT_IDLE then
    switch port
    case PORT_SLOT1:
      ie := pipe[5].entry;
      is := pipe[5].sector;
      assert !isundefined(table[ie].sector[is].parked1) "slot-1 reservation without a parked update";
      iid := table[ie].sector[is].parked1;
      if RESERVE_AT_FILL then
        assert reserved > 0 "slot-1 replay without its reserved entry";
        reserved := reserved - 1;
      else
        assert count_used() < RESULTS "slot-1 replay due with no free result entry";
      end;
      undefine table[ie].sector[is].parked1;
      new_stage.source := FROM_FORWARD;
    case PORT_DEPENDENT:
      ie := he;
      is := hs;
      iid := head_id;
      new_stage.source := FROM_FORWARD;
    case PORT_SLOT0:
      ie := pe;
      is := ps;
      iid := table[pe].sector[ps].parked0;
      undefine table[ie].sector[is].parked0;
      table[ie].sector[is].read := READ_NONE;
      hold[hp].full := false;
      new_stage.source := FROM_FILL;
      new_stage.hold := hp;
      if !isundefined(table[ie].sector[is].parked1) & RESERVE_AT_FILL then
        reserved := reserved + 1;
      end;
    case PORT_LIVE:
      ie := he;
      is := hs;
      iid := head_id;
      if head = HEAD_FORWARD then
        new_stage.source := FROM_FORWARD;
      else
        new_stage.source := FROM_BUFFER;
        new_stage.buffer := table[he].sector[hs].newest;
      end;
    end;

    -- Dependent waiting now gets the ALU slot five cycles ahead
    if port = PORT_SLOT0 & !isundefined(table[ie].sector[is].parked1) then
      new_reserve := FOR_SLOT1;
    elsif (port = PORT_SLOT0 | port = PORT_SLOT1) & head_valid & hit & he = ie & hs = is & !consumed then
      new_reserve := FOR_HEAD;
    end;

    -- Result entry, in issue order
    index := allocate_next;
    assert result[index].state = RESULT_FREE "result entry overwritten before its writeback was accepted";
    result[index].state := RESULT_ALU;
    allocate_next := (allocate_next + 1) % RESULTS;
    for e : entry_t do
      if table[e].valid then
        for s : sector_t do
          if table[e].sector[s].readable & table[e].sector[s].newest = index then
            table[e].sector[s].readable := false;
            undefine table[e].sector[s].newest;
          end;
        end;
      end;
    end;
    table[ie].sector[is].readable := true;
    table[ie].sector[is].newest := index;
    table[ie].sector[is].writebacks := table[ie].sector[is].writebacks + 1;

    new_stage.valid := true;
    new_stage.id := iid;
    new_stage.entry := ie;
    new_stage.sector := is;
    new_stage.index := index;
    switch port
    case PORT_SLOT1:     new_stage.kind := SLOT1;
    case PORT_DEPENDENT: new_stage.kind := DEPENDENT;
    case PORT_SLOT0:     new_stage.kind := SLOT0;
    else                 new_stage.kind := LIVE;
    end;
  end;

  -- Park port
  switch head
  case HEAD_ALLOCATE:
    undefine table[fe];
    table[fe].valid := true;
    table[fe].line := line_of(update_address[head_id]);
    for s : sector_t do
      clear_sector(table[fe].sector[s]);
    end;
    table[fe].sector[hs].parked0 := head_id;
    table[fe].sector[hs].read := READ_PENDING;
  case HEAD_PARK0:
    table[he].sector[hs].parked0 := head_id;
    if table[he].sector[hs].writebacks > 0 then
      table[he].sector[hs].read := READ_WAIT_WB;
    else
      table[he].sector[hs].read := READ_PENDING;
    end;
  case HEAD_PARK1:
    table[he].sector[hs].parked1 := head_id;
  else
  end;

  -- Writeback, in result order, when L2 holds wb_ready high
  if ready then
    a := result[send_next].address;
    id := result[send_next].value;
    assert !isundefined(update_prior[id]) "result written back twice";
    assert memory[a] = update_prior[id] "writebacks of a sector out of order";
    memory[a] := id;
    result[send_next].state := RESULT_FREE;
    send_next := (send_next + 1) % RESULTS;
    for e : entry_t do
      if table[e].valid & table[e].line = line_of(a) then
        table[e].sector[sector_of(a)].writebacks := table[e].sector[sector_of(a)].writebacks - 1;
      end;
    end;
    undefine update_address[id];
    undefine update_prior[id];
    retired := retired + 1;
  end;

  -- Result register into the result buffer
  if pipe[6].valid then
    assert result[pipe[6].index].state = RESULT_ALU "result for an entry not in the ALU";
    result[pipe[6].index].state := RESULT_FULL;
    result[pipe[6].index].address := address_of(table[pipe[6].entry].line, pipe[6].sector);
    result[pipe[6].index].value := pipe[6].id;
  end;

  -- Fill transfer into a holding entry free at the start of the cycle
  if !HOLD_KEPT then
    for h := HOLDS - 1 to 0 by -1 do
      if !hold[h].full then hf := h; end;
    end;
  end;
  if fill > 0 then
    ie := tag_entry(fill - 1);
    is := tag_sector(fill - 1);
    assert table[ie].sector[is].writebacks = 0 "fill read while a writeback of the sector is outstanding";
    hold[hf].full := true;
    hold[hf].entry := ie;
    hold[hf].sector := is;
    hold[hf].data := memory[address_of(table[ie].line, is)];
    table[ie].sector[is].read := READ_HELD;
    for h : hold_t do
      if h != hf then
        hold_older[h][hf] := true;
        hold_older[hf][h] := false;
      end;
    end;
  end;

  -- Registered pick
  if port = PORT_SLOT0 then next_pick := pick_after; else next_pick := pick_kept; end;
  if next_pick = HOLDS then
    undefine hold_pick;
  else
    hold_pick := next_pick;
  end;

  -- Reads held for a writeback go out once it is accepted
  for e : entry_t do
    if table[e].valid then
      for s : sector_t do
        if table[e].sector[s].read = READ_WAIT_WB & table[e].sector[s].writebacks = 0 then
          table[e].sector[s].read := READ_PENDING;
        end;
      end;
    end;
  end;

  -- Pipe and reservation shift
  for k := 6 to 2 by -1 do
    pipe[k] := pipe[k - 1];
    undefine pipe[k].source;
    undefine pipe[k].hold;
    undefine pipe[k].buffer;
  end;
  pipe[1] := new_stage;
  for k := 1 to 4 do
    reservation[k] := reservation[k + 1];
  end;
  reservation[5] := new_reserve;

  -- Entry retire
  for e : entry_t do
    if table[e].valid then
      idle := true;
      for s : sector_t do
        if !isundefined(table[e].sector[s].parked0) | !isundefined(table[e].sector[s].parked1)
           | table[e].sector[s].read != READ_NONE | table[e].sector[s].writebacks != 0 then
          idle := false;
        end;
      end;
      for k : age_t do
        if pipe[k].valid & pipe[k].entry = e then idle := false; end;
      end;
      if idle then
        undefine table[e];
        table[e].valid := false;
      end;
    end;
  end;

  -- FIFO head
  if consumed | !head_valid then
    if arrive > 0 then
      a := arrive - 1;
      head_valid := true;
      head_id := next_update;
      update_address[next_update] := a;
      update_prior[next_update] := last_arrived[a];
      last_arrived[a] := next_update;
      next_update := next_update + 1;
    else
      head_valid := false;
      undefine head_id;
    end;
  end;

  -- Idle fields
  for h : hold_t do
    if !hold[h].full & !(pipe[1].valid & pipe[1].source = FROM_FILL & pipe[1].hold = h) then
      undefine hold[h];
      hold[h].full := false;
    end;
  end;
  for j : hold_t do
    for k : hold_t do
      if j = k | !hold[j].full | !hold[k].full then
        undefine hold_older[j][k];
      end;
    end;
  end;
  for k : result_t do
    if result[k].state = RESULT_FREE then
      referenced := pipe[1].valid & pipe[1].source = FROM_BUFFER & pipe[1].buffer = k;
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

invariant "result entries in use lie between the send and allocate pointers"
  forall k : result_t do
    ((k + RESULTS - send_next) % RESULTS < count_used()) = (result[k].state != RESULT_FREE)
  end;

invariant "parked slot 1 has a fill coming or a reserved replay"
  forall e : entry_t do forall s : sector_t do
    table[e].valid & !isundefined(table[e].sector[s].parked1)
    -> !isundefined(table[e].sector[s].parked0)
       | exists k : ahead_t do stage_is(6 - k, e, s) & reservation[k] = FOR_SLOT1 end
  end end;

invariant "reservations are backed by free entries"
  RESERVE_AT_FILL -> count_used() + reserved <= RESULTS;

invariant "one read per sector"
  forall e : entry_t do forall s : sector_t do
    table[e].valid & table[e].sector[s].read != READ_NONE
    -> !isundefined(table[e].sector[s].parked0)
  end end;

invariant "final L2 value is the last update of every sector"
  all_done() -> forall a : address_t do memory[a] = last_arrived[a] end;

invariant "nothing left in flight when done"
  all_done() -> (forall e : entry_t do !table[e].valid end)
                & (forall k : age_t do !pipe[k].valid end)
                & (forall h : hold_t do !hold[h].full end) & reserved = 0;

liveness "every update retires"
  all_done();

cover "table full stall"
  head_valid & table[0].valid & table[1].valid
  & table[0].line != line_of(update_address[head_id])
  & table[1].line != line_of(update_address[head_id]);

cover "slot-1 replay"
  pipe[1].valid & pipe[1].kind = SLOT1;

cover "dependent issue"
  pipe[1].valid & pipe[1].kind = DEPENDENT;

cover "live issue from the result buffer"
  pipe[1].valid & pipe[1].kind = LIVE & pipe[1].source = FROM_BUFFER;

cover "live issue forwarded"
  pipe[1].valid & pipe[1].kind = LIVE & pipe[1].source = FROM_FORWARD;

cover "every holding entry full"
  forall h : hold_t do hold[h].full end;

cover "other holding entry filled while a released one is read"
  pipe[1].valid & pipe[1].source = FROM_FILL & !hold[pipe[1].hold].full
  & exists h : hold_t do h != pipe[1].hold & hold[h].full end;

cover "younger fill picked before an older one"
  !isundefined(hold_pick)
  & exists h : hold_t do h != hold_pick & hold[h].full & hold_older[h][hold_pick] end;

cover "held fill of a line that waits for another fill"
  exists h : hold_t do hold[h].full & !line_ready(h) end;

cover "picked fill of a line that waits for another fill"
  !isundefined(hold_pick) & !line_ready(hold_pick);

cover "reserved dependent finds no free result entry"
  reservation[1] = FOR_HEAD & occupied() = RESULTS;
