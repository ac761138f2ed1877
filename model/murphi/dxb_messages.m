-- ============================================================================
-- dxb_messages.m : write, row-done, ring and picture reuse messages
-- ============================================================================

-- FAULT selects one broken rule for run.sh, 0 is the design:
--   1 clear not refused while a row-done for the id is held
--   2 hold bit dropped once the row-done enters the ring
--   3 address flit accepted with a row-done counted in the new epoch
--   4 id retired while a fetch command for it still waits
--   5 slices keep their buffers through rst_n
--   6 slices hand out no credits after rst_n
const
  FAULT      : 0;
  PORTS      : 2;
  SLICES     : 2;
  PICS       : 2;
  ROWS       : 2;
  MAX_BURSTS : 2;
  CREDITS    : 1;

type
  port_t   : scalarset(PORTS);
  slice_t  : scalarset(SLICES);
  pic_t    : scalarset(PICS);
  row_t    : 0 .. ROWS - 1;
  count_t  : 0 .. ROWS;
  epoch_t  : 0 .. 1;
  gen_t    : 0 .. 1;
  burst_t  : 0 .. MAX_BURSTS;
  credit_t : 0 .. CREDITS;

  held_t : record
    valid : boolean;
    pic   : pic_t;
    row   : row_t;
    epoch : epoch_t;
  end;

  ring_t : record
    state : enum { RING_IDLE, RING_OUT, RING_BACK };
    pic   : pic_t;
    row   : row_t;
  end;

  mark_t : record
    valid : boolean;
    row   : row_t;
  end;

  fetch_t : record
    valid  : boolean;
    pic    : pic_t;
    target : row_t;
    gen    : gen_t;
  end;

  tile_t : record
    epoch  : epoch_t;
    bursts : array [epoch_t] of burst_t;
    held   : held_t;
    ring   : ring_t;
    mark   : array [pic_t] of mark_t;
    fetch  : fetch_t;
  end;

  write_t : record
    valid : boolean;
    src   : port_t;
    epoch : epoch_t;
    pic   : pic_t;
    row   : row_t;
    gen   : gen_t;
  end;

  slice_state_t : record
    buffer  : write_t;
    credits : credit_t;
    handout : credit_t;
  end;

  picture_t : record
    state   : enum { PIC_FREE, PIC_ACTIVE, PIC_RETIRED };
    gen     : gen_t;
    writer  : port_t;
    written : count_t;
    done    : count_t;
  end;

var
  tile        : array [port_t] of tile_t;
  slice       : array [slice_t] of slice_state_t;
  memory      : array [pic_t] of array [row_t] of gen_t;
  picture     : array [pic_t] of picture_t;
  resets_left : 0 .. 1;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_held(p : port_t);
begin
  undefine tile[p].held;
  tile[p].held.valid := false;
end;

procedure clear_fetch(p : port_t);
begin
  undefine tile[p].fetch;
  tile[p].fetch.valid := false;
end;

procedure clear_buffer(s : slice_t);
begin
  undefine slice[s].buffer;
  slice[s].buffer.valid := false;
end;

procedure write_mark(p : port_t; i : pic_t; r : row_t);
begin
  if tile[p].mark[i].valid then
    assert r > tile[p].mark[i].row "row-done of a picture out of row order";
  end;
  tile[p].mark[i].valid := true;
  tile[p].mark[i].row   := r;
end;

function rows_written(i : pic_t; last : row_t; g : gen_t) : boolean;
begin
  for r : row_t do
    if r <= last then
      if isundefined(memory[i][r]) then
        return false;
      end;
      if memory[i][r] != g then
        return false;
      end;
    end;
  end;
  return true;
end;

function held_for(i : pic_t) : boolean;
begin
  for p : port_t do
    if tile[p].held.valid & tile[p].held.pic = i then
      return true;
    end;
    if FAULT != 2 & tile[p].ring.state != RING_IDLE & tile[p].ring.pic = i then
      return true;
    end;
  end;
  return false;
end;

function fetch_for(i : pic_t) : boolean;
begin
  for p : port_t do
    if tile[p].fetch.valid & tile[p].fetch.pic = i then
      return true;
    end;
  end;
  return false;
end;

function writer_busy(w : port_t) : boolean;
begin
  for i : pic_t do
    if picture[i].state = PIC_ACTIVE & picture[i].writer = w & picture[i].done < ROWS then
      return true;
    end;
  end;
  return false;
end;

-- epoch closed by a row-done, the new one must be empty
procedure close_epoch(p : port_t);
begin
  tile[p].epoch := 1 - tile[p].epoch;
  assert tile[p].bursts[tile[p].epoch] = 0 "epoch reopened with bursts outstanding";
end;

procedure send_burst(p : port_t; e : epoch_t; i : pic_t; s : slice_t);
begin
  assert !slice[s].buffer.valid "write flit at a slice with a full buffer";
  slice[s].credits       := slice[s].credits - 1;
  tile[p].bursts[e]      := tile[p].bursts[e] + 1;
  slice[s].buffer.valid  := true;
  slice[s].buffer.src    := p;
  slice[s].buffer.epoch  := e;
  slice[s].buffer.pic    := i;
  slice[s].buffer.row    := picture[i].written;
  slice[s].buffer.gen    := picture[i].gen;
  picture[i].written     := picture[i].written + 1;
end;

procedure reset_fabric();
begin
  for p : port_t do
    tile[p].epoch := 0;
    for e : epoch_t do
      tile[p].bursts[e] := 0;
    end;
    clear_held(p);
    undefine tile[p].ring;
    tile[p].ring.state := RING_IDLE;
    for i : pic_t do
      undefine tile[p].mark[i].row;
      tile[p].mark[i].valid := false;
    end;
    clear_fetch(p);
  end;

  for s : slice_t do
    slice[s].credits := 0;
    if FAULT != 5 then
      clear_buffer(s);
    end;
    if FAULT != 6 then
      slice[s].handout := CREDITS - (slice[s].buffer.valid ? 1 : 0);
    else
      slice[s].handout := 0;
    end;
  end;

  for i : pic_t do
    undefine picture[i];
    picture[i].state := PIC_FREE;
    picture[i].gen   := 0;
    undefine memory[i];
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  undefine tile;
  undefine slice;
  for s : slice_t do
    clear_buffer(s);
  end;
  reset_fabric();
  for s : slice_t do
    slice[s].handout := CREDITS;
  end;
  resets_left := 1;
end;

-- ============================================================================
-- Software
-- ============================================================================

ruleset i : pic_t; w : port_t do
  rule "assign picture"
    picture[i].state = PIC_FREE & !writer_busy(w)
  ==>
  begin
    picture[i].state   := PIC_ACTIVE;
    picture[i].gen     := 1 - picture[i].gen;
    picture[i].writer  := w;
    picture[i].written := 0;
    picture[i].done    := 0;
    undefine memory[i];
  end;
end;

ruleset i : pic_t do
  rule "retire picture"
    picture[i].state = PIC_ACTIVE & picture[i].done = ROWS
    & (FAULT = 4 | !fetch_for(i))
  ==>
  begin
    picture[i].state := PIC_RETIRED;
  end;

  rule "clear watermark"
    picture[i].state = PIC_RETIRED & (FAULT = 1 | !held_for(i))
  ==>
  begin
    for p : port_t do
      undefine tile[p].mark[i].row;
      tile[p].mark[i].valid := false;
    end;
    picture[i].state := PIC_FREE;
    undefine picture[i].writer;
    undefine picture[i].written;
    undefine picture[i].done;
  end;
end;

-- ============================================================================
-- Writer core and write port
-- ============================================================================

ruleset i : pic_t; s : slice_t do
  rule "write burst"
    picture[i].state = PIC_ACTIVE & picture[i].written < ROWS
    & tile[picture[i].writer].bursts[tile[picture[i].writer].epoch] < MAX_BURSTS
    & slice[s].credits > 0
  ==>
  var p : port_t;
  begin
    p := picture[i].writer;
    send_burst(p, tile[p].epoch, i, s);
  end;
end;

ruleset i : pic_t; r : row_t do
  rule "row-done"
    picture[i].state = PIC_ACTIVE & picture[i].done <= r & r < picture[i].written
    & !tile[picture[i].writer].held.valid
  ==>
  var p : port_t;
  begin
    p := picture[i].writer;
    tile[p].held.valid := true;
    tile[p].held.pic   := i;
    tile[p].held.row   := r;
    tile[p].held.epoch := tile[p].epoch;
    close_epoch(p);
    picture[i].done := r + 1;
  end;
end;

-- An address flit and the row-done of its own row accepted in one cycle.
ruleset i : pic_t; s : slice_t do
  rule "row-done with address flit"
    picture[i].state = PIC_ACTIVE & picture[i].written < ROWS
    & picture[i].done <= picture[i].written
    & !tile[picture[i].writer].held.valid
    & tile[picture[i].writer].bursts[tile[picture[i].writer].epoch] < MAX_BURSTS
    & slice[s].credits > 0
  ==>
  var p : port_t;
  var closed : epoch_t;
  begin
    p := picture[i].writer;
    closed := tile[p].epoch;
    tile[p].held.valid := true;
    tile[p].held.pic   := i;
    tile[p].held.row   := picture[i].written;
    tile[p].held.epoch := closed;
    picture[i].done    := picture[i].written + 1;
    close_epoch(p);
    if FAULT = 3 then
      send_burst(p, tile[p].epoch, i, s);
    else
      send_burst(p, closed, i, s);
    end;
  end;
end;

-- ============================================================================
-- Slices and acknowledgements
-- ============================================================================

-- The acknowledgement is taken by the tile in the step that writes the
-- slice, because its delay in the response crossbar changes no order here.
ruleset s : slice_t do
  rule "slice credit handout"
    slice[s].handout > 0
  ==>
  begin
    slice[s].handout := slice[s].handout - 1;
    slice[s].credits := slice[s].credits + 1;
  end;

  rule "slice writes burst and acknowledges"
    slice[s].buffer.valid
  ==>
  var p : port_t;
  var e : epoch_t;
  begin
    p := slice[s].buffer.src;
    e := slice[s].buffer.epoch;
    memory[slice[s].buffer.pic][slice[s].buffer.row] := slice[s].buffer.gen;
    assert tile[p].bursts[e] > 0 "acknowledgement for an epoch with no burst outstanding";
    tile[p].bursts[e] := tile[p].bursts[e] - 1;
    clear_buffer(s);
    slice[s].credits := slice[s].credits + 1;
  end;
end;

-- ============================================================================
-- Ring
-- ============================================================================

ruleset p : port_t do
  rule "row-done enters ring"
    tile[p].held.valid & tile[p].bursts[tile[p].held.epoch] = 0
    & tile[p].ring.state = RING_IDLE
  ==>
  var i : pic_t;
  var r : row_t;
  begin
    i := tile[p].held.pic;
    r := tile[p].held.row;
    assert picture[i].state != PIC_FREE "row-done enters ring for a cleared id";
    assert rows_written(i, r, picture[i].gen) "row-done enters ring before its rows are written";
    write_mark(p, i, r);
    tile[p].ring.state := RING_OUT;
    tile[p].ring.pic   := i;
    tile[p].ring.row   := r;
    clear_held(p);
  end;

  rule "ring message visits other tiles"
    tile[p].ring.state = RING_OUT
  ==>
  begin
    for q : port_t do
      if q != p then
        write_mark(q, tile[p].ring.pic, tile[p].ring.row);
      end;
    end;
    tile[p].ring.state := RING_BACK;
  end;

  rule "source removes ring message"
    tile[p].ring.state = RING_BACK
  ==>
  begin
    undefine tile[p].ring;
    tile[p].ring.state := RING_IDLE;
  end;
end;

-- ============================================================================
-- Reader core and fetch queue
-- ============================================================================

ruleset p : port_t; i : pic_t; t : row_t do
  rule "fetch command"
    picture[i].state = PIC_ACTIVE & !tile[p].fetch.valid
  ==>
  begin
    tile[p].fetch.valid  := true;
    tile[p].fetch.pic    := i;
    tile[p].fetch.target := t;
    tile[p].fetch.gen    := picture[i].gen;
  end;
end;

ruleset p : port_t do
  rule "fetch released"
    tile[p].fetch.valid
    & tile[p].mark[tile[p].fetch.pic].valid
    & tile[p].mark[tile[p].fetch.pic].row >= tile[p].fetch.target
  ==>
  begin
    assert rows_written(tile[p].fetch.pic, tile[p].fetch.target, tile[p].fetch.gen)
      "fetch released before its rows are written";
    clear_fetch(p);
  end;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

-- One reset per run is enough because the state after it equals the start
-- state. The liveness checks below hold only after it, so that the reset
-- itself never counts as progress.
rule "rst_n"
  resets_left > 0
==>
begin
  reset_fabric();
  resets_left := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "forward credits within the slice buffer"
  forall s : slice_t do
    slice[s].credits + slice[s].handout + (slice[s].buffer.valid ? 1 : 0) <= CREDITS
  end;

liveness "held row-done enters the ring"
  resets_left > 0 | forall p : port_t do !tile[p].held.valid end;

liveness "waiting fetch is released"
  resets_left > 0 | forall p : port_t do !tile[p].fetch.valid end;

liveness "every acknowledgement arrives"
  resets_left > 0 | forall p : port_t do
    tile[p].bursts[0] = 0 & tile[p].bursts[1] = 0
  end;

cover "clear refused while the row-done waits for acknowledgement"
  exists i : pic_t do
    picture[i].state = PIC_RETIRED & exists p : port_t do
      tile[p].held.valid & tile[p].held.pic = i & tile[p].bursts[tile[p].held.epoch] > 0
    end
  end;

cover "clear refused while the row-done is on the ring"
  exists i : pic_t do
    picture[i].state = PIC_RETIRED & exists p : port_t do
      tile[p].ring.state != RING_IDLE & tile[p].ring.pic = i
    end
  end;

cover "two fetches waiting on one watermark"
  exists i : pic_t do forall p : port_t do
    tile[p].fetch.valid & tile[p].fetch.pic = i & !tile[p].mark[i].valid
  end end;

cover "reset with a message on the ring and a burst outstanding"
  resets_left > 0 & exists p : port_t do
    tile[p].ring.state != RING_IDLE & exists q : port_t do
      tile[q].bursts[0] + tile[q].bursts[1] > 0
    end
  end;
