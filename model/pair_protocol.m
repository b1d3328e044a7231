-- Credits, slots, lag check and line buffer of the pair protocol, one event per rule

-- Configuration, rewritten by the Makefile
const
  CORES : 2;
  CHANGE_CORES : false;
  WIDTH_FIRST : 3;
  HEIGHT_FIRST : 3;
  WIDTH_SECOND : 2;
  HEIGHT_SECOND : 3;
  MAX_WIDTH : 3;
  PICK_FROM_LEADER : false;

  -- Known faults, off by default
  KEEP_LEADER : false;            -- a core-count write leaves the leading-core pointer as it was
  SKIP_LAG_AT_TOP_ROW : false;    -- the first row of a picture starts without the lag check
  SKIP_LAST_COLUMN_WAIT : false;  -- the last pair of a row needs only the lag count
  CHECK_LEADER : true;            -- false drops the pointer invariants, to reach the hang behind them

-- Sizes
const
  MAX_CORES : 4;
  ROWS : HEIGHT_FIRST + HEIGHT_SECOND;

type
  core_t : 0..MAX_CORES - 1;
  core_count_t : 1..MAX_CORES;
  pick_t : 0..MAX_CORES;
  row_t : 0..ROWS + MAX_CORES - 1;
  column_t : 0..MAX_WIDTH - 1;
  count_t : 0..MAX_WIDTH;
  word_t : 0..2 * MAX_WIDTH - 1;

  pair_t : record
    row : row_t;
    column : column_t;
  end;

  kind_t : enum { STALE, WHOLE, MASKED };

  word_tag_t : record
    kind : kind_t;
    writer : pair_t;
  end;

  slot_state_t : enum { EMPTY, HELD, READING };

  slot_t : record
    state : slot_state_t;
    pair : pair_t;
  end;

  stage_t : record
    busy : boolean;
    core : core_t;
    pair : pair_t;
    finished : boolean;
  end;

var
  enabled : boolean;
  cores : core_count_t;
  reset_seen : boolean;

  -- cores
  credit : array [core_t] of boolean;
  next_send : array [core_t] of pair_t;

  -- ingress and pair buffer
  slot : array [core_t] of slot_t;
  context : array [core_t] of pair_t;

  -- row scheduler
  column : array [core_t] of count_t;
  done : array [core_t] of count_t;
  leader : core_t;
  turn : core_t;

  -- datapath and line buffer
  vertical : stage_t;
  horizontal : stage_t;
  line : array [word_t] of word_tag_t;

  -- reference state, not in the block
  row : array [core_t] of row_t;
  completed : row_t;

-- Picture sequence
function width(r : row_t) : count_t;
begin
  if r < HEIGHT_FIRST then
    return WIDTH_FIRST;
  endif;
  return WIDTH_SECOND;
end;

function top_row(r : row_t) : boolean;
begin
  return r = 0 | r = HEIGHT_FIRST;
end;

function next_pair(p : pair_t) : pair_t;
var
  q : pair_t;
begin
  q := p;
  if p.column + 1 < width(p.row) then
    q.column := p.column + 1;
  else
    q.row := p.row + cores;
    q.column := 0;
  endif;
  return q;
end;

-- Scheduler
function predecessor(c : core_t) : core_t;
begin
  return (c + cores - 1) % cores;
end;

function ready(c : core_t) : boolean;
var
  x : count_t;
begin
  if c >= cores then
    return false;
  endif;
  if slot[c].state != HELD then
    return false;
  endif;
  if done[c] != column[c] then
    return false;
  endif;
  if c = leader then
    return true;
  endif;
  if SKIP_LAG_AT_TOP_ROW & top_row(slot[c].pair.row) then
    return true;
  endif;
  x := column[c];
  return done[predecessor(c)] >= x + 2
       & (SKIP_LAST_COLUMN_WAIT | x != width(slot[c].pair.row) - 1);
end;

function pick() : pick_t;
var
  first : core_t;
  c : core_t;
begin
  if PICK_FROM_LEADER then
    first := leader;
  else
    first := turn;
  endif;
  for k : core_t do
    if k < cores then
      c := (first + k) % cores;
      if ready(c) then
        return c;
      endif;
    endif;
  endfor;
  return MAX_CORES;
end;

-- Line buffer tags
function holds(w : word_t; kind : kind_t; r : row_t; x : column_t) : boolean;
begin
  return line[w].kind = kind & line[w].writer.row = r & line[w].writer.column = x;
end;

procedure write_word(w : word_t; kind : kind_t; p : pair_t);
begin
  line[w].kind := kind;
  line[w].writer := p;
end;

-- Credit pulse as the core sees it
procedure return_credit(c : core_t);
begin
  if credit[c] then
    error "credit pulse for a core that holds its credit";
  endif;
  credit[c] := true;
end;

function idle() : boolean;
begin
  return enabled
       & !vertical.busy
       & !horizontal.busy
       & forall c : core_t do slot[c].state = EMPTY endforall;
end;

function all_done() : boolean;
begin
  return enabled & forall c : core_t do c >= cores | row[c] >= ROWS endforall;
end;

-- Sequence restart after a core reset or a write of the core count
procedure restart();
begin
  for c : core_t do
    column[c] := 0;
    done[c] := 0;
    undefine context[c];
    if c < cores then
      row[c] := c;
      next_send[c].row := c;
      next_send[c].column := 0;
    else
      undefine row[c];
      undefine next_send[c];
    endif;
  endfor;
  turn := 0;
  completed := 0;

  -- Old contents stay in the SRAM, and a read of one of them is an error.
  for w : word_t do
    line[w].kind := STALE;
    undefine line[w].writer;
  endfor;
end;

procedure clear_block();
begin
  enabled := false;
  cores := CORES;
  leader := 0;
  for c : core_t do
    credit[c] := false;
    slot[c].state := EMPTY;
    undefine slot[c].pair;
  endfor;
  undefine vertical;
  vertical.busy := false;
  undefine horizontal;
  horizontal.busy := false;
  restart();
end;

startstate "after core reset"
begin
  reset_seen := false;
  clear_block();
end;

-- Cores
ruleset c : core_t do
  rule "core sends its next pair"
    enabled & c < cores & credit[c] & next_send[c].row < ROWS
  ==>
  begin
    if slot[c].state != EMPTY then
      error "pair written into a slot that holds a pair";
    endif;
    credit[c] := false;
    slot[c].state := HELD;
    slot[c].pair := next_send[c];
    next_send[c] := next_pair(next_send[c]);
  end;
endruleset;

-- Register writes and resets
rule "enable returns every credit"
  !enabled
==>
begin
  enabled := true;
  for c : core_t do
    return_credit(c);
  endfor;
end;

ruleset n : core_count_t do
  rule "core count written while idle"
    idle() & (CHANGE_CORES | n = cores)
  ==>
  begin
    cores := n;
    if !KEEP_LEADER then
      leader := 0;
    endif;
    restart();
  end;
endruleset;

-- One core reset per run, because a reset from a hung state would hide the hang.
rule "core reset"
  enabled & !reset_seen
==>
begin
  clear_block();
  reset_seen := true;
end;

-- Datapath
rule "scheduler starts a pair"
  enabled & !vertical.busy & pick() != MAX_CORES
==>
var
  c : core_t;
  p : pair_t;
begin
  c := pick();
  p := slot[c].pair;
  if p.row != row[c] | p.column != column[c] then
    error "pair started out of order";
  endif;

  -- left word and left context
  if p.column > 0 then
    if !holds(2 * p.column - 1, WHOLE, p.row, p.column - 1) then
      error "left word not from the left pair";
    endif;
    if isundefined(context[c].row) then
      error "left context missing";
    endif;
    if context[c].row != p.row | context[c].column != p.column - 1 then
      error "left context from another pair";
    endif;
  endif;

  slot[c].state := READING;
  column[c] := column[c] + 1;
  if !PICK_FROM_LEADER then
    turn := (c + 1) % cores;
  endif;
  vertical.busy := true;
  vertical.core := c;
  vertical.pair := p;
  vertical.finished := false;
end;

rule "vertical phase ends"
  vertical.busy & !vertical.finished
==>
var
  c : core_t;
  p : pair_t;
begin
  c := vertical.core;
  p := vertical.pair;

  -- last block read
  if slot[c].state != READING | slot[c].pair != p then
    error "slot lost its pair before the last block was read";
  endif;
  slot[c].state := EMPTY;
  undefine slot[c].pair;
  return_credit(c);

  -- left edge rewrites the left pair's word under mask
  if p.column > 0 then
    if !holds(2 * p.column - 1, WHOLE, p.row, p.column - 1) then
      error "masked write onto a word of another pair";
    endif;
    write_word(2 * p.column - 1, MASKED, p);
  endif;

  vertical.finished := true;
end;

rule "horizontal phase starts"
  vertical.busy & vertical.finished & !horizontal.busy
==>
var
  p : pair_t;
begin
  p := vertical.pair;

  -- upper words
  if !top_row(p.row) then
    if !holds(2 * p.column, WHOLE, p.row - 1, p.column) then
      error "upper word not from the upper pair";
    endif;
    if p.column + 1 < width(p.row) then
      if !holds(2 * p.column + 1, MASKED, p.row - 1, p.column + 1) then
        error "upper word not masked by the upper-right pair";
      endif;
    else
      if !holds(2 * p.column + 1, WHOLE, p.row - 1, p.column) then
        error "upper word of the last column not written in full";
      endif;
    endif;
  endif;

  horizontal.busy := true;
  horizontal.core := vertical.core;
  horizontal.pair := p;
  undefine vertical;
  vertical.busy := false;
end;

rule "horizontal phase ends"
  horizontal.busy
==>
var
  c : core_t;
  p : pair_t;
begin
  c := horizontal.core;
  p := horizontal.pair;
  write_word(2 * p.column, WHOLE, p);
  write_word(2 * p.column + 1, WHOLE, p);
  done[c] := done[c] + 1;

  if p.column + 1 < width(p.row) then
    context[c] := p;
  else
    -- row complete
    undefine context[c];
    if p.row != completed then
      error "rows complete out of sequence order";
    endif;
    completed := completed + 1;
    if c = leader then
      leader := (leader + 1) % cores;
    endif;
    row[c] := row[c] + cores;
    column[c] := 0;
    done[c] := 0;
  endif;

  undefine horizontal;
  horizontal.busy := false;
end;

-- Ownership
invariant "each core owns exactly one credit or one filled slot"
  enabled -> forall c : core_t do credit[c] = (slot[c].state = EMPTY) endforall;

invariant "at most one pair of a core in flight"
  forall c : core_t do done[c] <= column[c] & column[c] <= done[c] + 1 endforall;

-- Order
function expected_next(c : core_t) : pair_t;
var
  p : pair_t;
begin
  if column[c] < width(row[c]) then
    p.row := row[c];
    p.column := column[c];
  else
    p.row := row[c] + cores;
    p.column := 0;
  endif;
  return p;
end;

function agrees(c : core_t) : boolean;
begin
  switch slot[c].state
  case EMPTY:
    return next_send[c] = expected_next(c);
  case HELD:
    return slot[c].pair = expected_next(c) & next_send[c] = next_pair(slot[c].pair);
  case READING:
    return slot[c].pair.row = row[c]
         & slot[c].pair.column + 1 = column[c]
         & next_send[c] = next_pair(slot[c].pair);
  endswitch;
end;

invariant "core and scheduler agree on the next pair"
  enabled -> forall c : core_t do c >= cores | agrees(c) endforall;

invariant "leading core holds the lowest row in progress"
  CHECK_LEADER & enabled & !all_done()
  -> leader < cores
     & forall c : core_t do c >= cores | row[leader] <= row[c] endforall;

invariant "rows in progress are consecutive from the leading core"
  CHECK_LEADER & enabled & !all_done()
  -> leader < cores
     & forall k : core_t do
         k >= cores | row[(leader + k) % cores] = row[leader] + k
       endforall;

-- Deadlock, besides the checker's own detection
function can_move() : boolean;
begin
  return !enabled
       | all_done()
       | vertical.busy
       | horizontal.busy
       | pick() != MAX_CORES
       | exists c : core_t do c < cores & credit[c] & next_send[c].row < ROWS endexists;
end;

invariant "block can always move"
  can_move();

invariant "leading core can always go on"
  CHECK_LEADER & enabled & leader < cores & row[leader] < ROWS & done[leader] = column[leader]
  -> (slot[leader].state = EMPTY -> credit[leader])
     & (slot[leader].state = HELD & !vertical.busy -> ready(leader));

liveness "every sequence can be finished" all_done();
