-- ============================================================================
-- dxb_pipeline.m : ring stop and fetch queue, cycle by cycle
-- ============================================================================

-- FAULT selects one broken rule for run.sh, 0 is the design:
--   1 insert whenever the incoming slot is empty, own message or not
--   2 no refill of the slot that the stop's own message frees
--   3 select the lowest ready entry instead of the oldest
--   4 watermark written from the slot register instead of ring_in
const
  FAULT    : 0;
  STOPS    : 3;
  LAST_ROW : 3;
  ENTRIES  : 2;
  MAX_WAIT : 2;

type
  stop_t  : 0 .. STOPS - 1;
  pic_t   : 0 .. STOPS - 1;
  row_t   : 0 .. LAST_ROW;
  entry_t : 0 .. ENTRIES - 1;
  read_t  : 1 .. STOPS - 1;
  dist_t  : 0 .. STOPS - 1;
  age_t   : 0 .. STOPS;
  wait_t  : 0 .. MAX_WAIT;
  skip_t  : 0 .. ENTRIES - 1;

  message_t : record
    valid   : boolean;
    src     : stop_t;
    row     : row_t;
    age     : age_t;
    visited : array [stop_t] of boolean;
  end;

  held_t : record
    valid : boolean;
    row   : row_t;
  end;

  mark_t : record
    valid : boolean;
    row   : row_t;
  end;

  stop_state_t : record
    held    : held_t;
    slot    : message_t;
    on_ring : boolean;
    started : boolean;
    last    : row_t;
    wait    : wait_t;
  end;

  entry_state_t : record
    valid  : boolean;
    pic    : read_t;
    target  : row_t;
    ready   : boolean;
    skipped : skip_t;
  end;

var
  stop  : array [stop_t] of stop_state_t;
  mark  : array [pic_t] of mark_t;
  queue : array [entry_t] of entry_state_t;
  older : entry_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function prev(k : stop_t) : stop_t;
begin
  return (k + STOPS - 1) % STOPS;
end;

function distance(src : stop_t; k : stop_t) : dist_t;
begin
  return (k + STOPS - src) % STOPS;
end;

function compare(i : pic_t; target : row_t) : boolean;
begin
  return mark[i].valid & mark[i].row >= target;
end;

function ring_count(k : stop_t) : 0 .. STOPS;
var count : 0 .. STOPS;
begin
  count := 0;
  for j : stop_t do
    if stop[j].slot.valid & stop[j].slot.src = k then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Stop 0's own picture is not read, so its core sends row 0 without end
-- and keeps its stop busy.
function may_offer(k : stop_t) : boolean;
begin
  return k = 0 | !stop[k].started | stop[k].last < LAST_ROW;
end;

function next_row(k : stop_t) : row_t;
begin
  return (k != 0 & stop[k].started) ? stop[k].last + 1 : 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  for k : stop_t do
    undefine stop[k];
    stop[k].held.valid := false;
    stop[k].slot.valid := false;
    stop[k].on_ring    := false;
    stop[k].started    := false;
    stop[k].wait       := 0;
  end;
  for i : pic_t do
    undefine mark[i].row;
    mark[i].valid := false;
  end;
  for e : entry_t do
    undefine queue[e];
    queue[e].valid := false;
  end;
  undefine older;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Inputs of one cycle. For each stop, strobe is the core's row-done valid
-- while no row-done is held (stop k's core writes picture k one row further
-- each time), and the idle state of the closed epoch while one is held. Then
-- the address generator's ready and the fetch command at stop 0, whose queue
-- and table are modeled. The other stops' tables are the same logic, and
-- their writes are checked through each message's visit record.
ruleset strobe0 : boolean; strobe1 : boolean; strobe2 : boolean;
        agen_ready : boolean; command : boolean; command_pic : read_t;
        command_target : row_t do
  rule "clock"
    (command | (command_pic = 1 & command_target = 0))
    & (!command | !(queue[0].valid & queue[1].valid))
    & (!agen_ready | exists e : entry_t do queue[e].valid & queue[e].ready end)
    & (!strobe0 | stop[0].held.valid | may_offer(0))
    & (!strobe1 | stop[1].held.valid | may_offer(1))
    & (!strobe2 | stop[2].held.valid | may_offer(2))
  ==>
  var
    next_stop  : array [stop_t] of stop_state_t;
    next_mark  : array [pic_t] of mark_t;
    next_queue : array [entry_t] of entry_state_t;
    strobe     : array [stop_t] of boolean;
    incoming   : message_t;
    accept     : boolean;
    own_return : boolean;
    pass_on    : boolean;
    insert     : boolean;
    release_ok : boolean;
    writes     : boolean;
    write_pic  : pic_t;
    write_row  : row_t;
    issue      : boolean;
    chosen     : entry_t;
    free_found : boolean;
    free_entry : entry_t;
    other      : boolean;
  begin
    strobe[0] := strobe0;
    strobe[1] := strobe1;
    strobe[2] := strobe2;
    next_stop  := stop;
    next_mark  := mark;
    next_queue := queue;

    -- ring stops
    for k : stop_t do
      incoming   := stop[prev(k)].slot;
      accept     := strobe[k] & !stop[k].held.valid & may_offer(k);
      own_return := incoming.valid & incoming.src = k;
      pass_on    := incoming.valid & !own_return;
      release_ok := stop[k].held.valid & strobe[k];

      if FAULT = 1 then
        insert := release_ok & (own_return | !incoming.valid);
      elsif FAULT = 2 then
        insert := release_ok & !incoming.valid & !stop[k].on_ring;
      else
        insert := release_ok & (own_return | (!incoming.valid & !stop[k].on_ring));
      end;

      if own_return then
        for j : stop_t do
          assert incoming.visited[j] "message removed before every stop wrote it";
        end;
      end;

      -- slot register
      if insert then
        next_stop[k].slot.valid := true;
        next_stop[k].slot.src   := k;
        next_stop[k].slot.row   := stop[k].held.row;
        next_stop[k].slot.age   := 1;
        for j : stop_t do
          next_stop[k].slot.visited[j] := (j = k);
        end;
      elsif pass_on then
        assert !incoming.visited[k] "stop writes one message twice";
        next_stop[k].slot := incoming;
        next_stop[k].slot.age := incoming.age + 1;
        next_stop[k].slot.visited[k] := true;
      else
        undefine next_stop[k].slot;
        next_stop[k].slot.valid := false;
      end;

      -- watermark write
      writes := false;
      if insert then
        writes    := true;
        write_pic := k;
        write_row := stop[k].held.row;
      elsif FAULT = 4 then
        if stop[k].slot.valid & stop[k].slot.src != k then
          writes    := true;
          write_pic := stop[k].slot.src;
          write_row := stop[k].slot.row;
          assert stop[k].slot.age = distance(stop[k].slot.src, k) "ring hop longer than one cycle";
        end;
      elsif pass_on then
        writes    := true;
        write_pic := incoming.src;
        write_row := incoming.row;
        assert incoming.age = distance(incoming.src, k) "ring hop longer than one cycle";
      end;

      if writes & k = 0 & write_pic != 0 then
        if mark[write_pic].valid then
          assert write_row > mark[write_pic].row "watermark moved backwards";
        end;
        next_mark[write_pic].valid := true;
        next_mark[write_pic].row   := write_row;
      end;

      -- held row-done
      if accept then
        next_stop[k].held.valid := true;
        next_stop[k].held.row   := next_row(k);
        if k != 0 then
          next_stop[k].started := true;
          next_stop[k].last    := next_row(k);
        end;
      elsif insert then
        undefine next_stop[k].held;
        next_stop[k].held.valid := false;
      end;

      next_stop[k].on_ring := insert | (stop[k].on_ring & !own_return);

      -- insertion wait
      if release_ok & !insert then
        assert stop[k].wait < MAX_WAIT "row-done starved at its ring stop";
        next_stop[k].wait := stop[k].wait + 1;
      else
        next_stop[k].wait := 0;
      end;
    end;

    -- oldest ready select
    issue := false;
    for e : entry_t do
      if queue[e].valid & queue[e].ready & agen_ready then
        if !issue then
          issue  := true;
          chosen := e;
        elsif FAULT != 3 & older = e then
          chosen := e;
        end;
      end;
    end;
    if issue then
      assert compare(queue[chosen].pic, queue[chosen].target)
        "fetch released before its watermark reached its target";
      for e : entry_t do
        if e != chosen & queue[e].valid & queue[e].ready then
          assert older = chosen "ready fetches issued out of order";
          assert queue[e].skipped < ENTRIES - 1 "ready fetch passed over by younger ones";
          next_queue[e].skipped := queue[e].skipped + 1;
        end;
      end;
      undefine next_queue[chosen];
      next_queue[chosen].valid := false;
    end;

    -- registered wake-up compare
    for e : entry_t do
      if next_queue[e].valid then
        next_queue[e].ready := compare(queue[e].pic, queue[e].target);
      end;
    end;

    -- command into a free entry, no bypass of the entry issued now
    free_found := false;
    for e : entry_t do
      if !queue[e].valid & !free_found then
        free_found := true;
        free_entry := e;
      end;
    end;
    if command & free_found then
      next_queue[free_entry].valid  := true;
      next_queue[free_entry].pic    := command_pic;
      next_queue[free_entry].target := command_target;
      next_queue[free_entry].ready  := compare(command_pic, command_target);
      next_queue[free_entry].skipped := 0;
    end;

    -- age order
    other := false;
    if command & free_found then
      for e : entry_t do
        if e != free_entry & next_queue[e].valid then
          other := true;
        end;
      end;
    end;
    if other then
      older := 1 - free_entry;
    elsif !(next_queue[0].valid & next_queue[1].valid) then
      undefine older;
    end;

    stop  := next_stop;
    mark  := next_mark;
    queue := next_queue;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most one message of a stop on the ring"
  forall k : stop_t do ring_count(k) <= 1 end;

cover "every ring slot busy"
  forall k : stop_t do stop[k].slot.valid end;

cover "two fetches on one watermark ready together"
  queue[0].valid & queue[1].valid & queue[0].ready & queue[1].ready
  & queue[0].pic = queue[1].pic;
