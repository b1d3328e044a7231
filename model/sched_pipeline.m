-- Row scheduler and the two filter phases, one rule per clock cycle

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

  -- Phase lengths of at least two cycles, so that the reads of a phase's first
  -- cycle and the writes of its last cycle stay apart
  VERTICAL_CYCLES : 3;
  HORIZONTAL_CYCLES : 2;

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

  -- VERTICAL_CYCLES means the vertical edges are done and the pair waits
  vertical_count_t : 0..VERTICAL_CYCLES;
  horizontal_count_t : 0..HORIZONTAL_CYCLES - 1;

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

  vertical_t : record
    busy : boolean;
    core : core_t;
    pair : pair_t;
    count : vertical_count_t;
  end;

  horizontal_t : record
    busy : boolean;
    core : core_t;
    pair : pair_t;
    count : horizontal_count_t;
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

  -- row scheduler registers
  column : array [core_t] of count_t;
  done : array [core_t] of count_t;
  leader : core_t;
  turn : core_t;

  -- datapath and line buffer
  vertical : vertical_t;
  horizontal : horizontal_t;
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

-- Lag check and pick, on the registers at the start of the cycle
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
  x := column[c];
  return done[predecessor(c)] >= x + 2 & x != width(slot[c].pair.row) - 1;
end;

function pick() : pick_t;
var
  first : core_t;
  c : core_t;
begin
  -- The vertical unit is seen as registered, so a pair starts one cycle after
  -- the previous one has moved on.
  if vertical.busy then
    return MAX_CORES;
  endif;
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

procedure restart();
begin
  leader := 0;
  turn := 0;
  completed := 0;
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
  for w : word_t do
    line[w].kind := STALE;
    undefine line[w].writer;
  endfor;
end;

procedure clear_block();
begin
  enabled := false;
  cores := CORES;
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

-- Cores deliver whole pairs between clock edges, at any time after the credit.
ruleset c : core_t do
  rule "pair arrives"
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

-- One clock cycle
rule "clock"
  enabled
==>
var
  chosen : pick_t;
  c : core_t;
  p : pair_t;
  written : array [word_t] of boolean;
  context_written : array [core_t] of boolean;
  horizontal_free : boolean;
  w : word_t;
begin
  chosen := pick();
  for k : word_t do
    written[k] := false;
  endfor;
  for k : core_t do
    context_written[k] := false;
  endfor;
  horizontal_free := !horizontal.busy;

  -- Line buffer and context writes go first in the cycle

  -- horizontal phase ends
  if horizontal.busy & horizontal.count = HORIZONTAL_CYCLES - 1 then
    c := horizontal.core;
    p := horizontal.pair;
    line[2 * p.column].kind := WHOLE;
    line[2 * p.column].writer := p;
    line[2 * p.column + 1].kind := WHOLE;
    line[2 * p.column + 1].writer := p;
    written[2 * p.column] := true;
    written[2 * p.column + 1] := true;
    done[c] := done[c] + 1;
    if p.column + 1 < width(p.row) then
      context[c] := p;
      context_written[c] := true;
    else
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
    horizontal_free := true;
  endif;

  -- vertical phase ends: last block read, credit pulse, masked left word
  if vertical.busy & vertical.count = VERTICAL_CYCLES - 1 then
    c := vertical.core;
    p := vertical.pair;
    if slot[c].state != READING | slot[c].pair != p then
      error "slot lost its pair before the last block was read";
    endif;
    slot[c].state := EMPTY;
    undefine slot[c].pair;
    return_credit(c);
    if p.column > 0 then
      w := 2 * p.column - 1;
      if !holds(w, WHOLE, p.row, p.column - 1) then
        error "masked write onto a word of another pair";
      endif;
      if written[w] then
        error "two writes to one line buffer word in a cycle";
      endif;
      line[w].kind := MASKED;
      line[w].writer := p;
      written[w] := true;
    endif;
  endif;

  -- Reads, after the writes of the same cycle

  -- first vertical cycle: left word and left context
  if vertical.busy & vertical.count = 0 then
    c := vertical.core;
    p := vertical.pair;
    if p.column > 0 then
      if context_written[c] then
        error "left context read in the cycle it is written";
      endif;
      if isundefined(context[c].row) then
        error "left context missing";
      endif;
      if context[c].row != p.row | context[c].column != p.column - 1 then
        error "left context from another pair";
      endif;
      w := 2 * p.column - 1;
      if written[w] then
        error "left word read in the cycle it is written";
      endif;
      if !holds(w, WHOLE, p.row, p.column - 1) then
        error "left word not from the left pair";
      endif;
    endif;
  endif;

  -- first horizontal cycle: upper words
  if horizontal.busy & horizontal.count = 0 then
    p := horizontal.pair;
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
  endif;

  -- Stage registers for the next cycle

  if horizontal.busy then
    horizontal.count := horizontal.count + 1;
  endif;

  -- A pair moves on in the cycle in which the horizontal unit's pair ends.
  if vertical.busy then
    if vertical.count < VERTICAL_CYCLES - 1 then
      vertical.count := vertical.count + 1;
    elsif horizontal_free then
      horizontal.busy := true;
      horizontal.core := vertical.core;
      horizontal.pair := vertical.pair;
      horizontal.count := 0;
      undefine vertical;
      vertical.busy := false;
    else
      vertical.count := VERTICAL_CYCLES;
    endif;
  endif;

  -- pick and counter update
  if chosen != MAX_CORES then
    c := chosen;
    p := slot[c].pair;
    if p.row != row[c] | p.column != column[c] then
      error "pair started out of order";
    endif;
    slot[c].state := READING;
    column[c] := column[c] + 1;
    if !PICK_FROM_LEADER then
      turn := (c + 1) % cores;
    endif;
    vertical.busy := true;
    vertical.core := c;
    vertical.pair := p;
    vertical.count := 0;
  endif;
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
  enabled & !all_done()
  -> forall c : core_t do c >= cores | row[leader] <= row[c] endforall;

invariant "rows in progress are consecutive from the leading core"
  enabled & !all_done()
  -> forall k : core_t do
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
  enabled & row[leader] < ROWS & done[leader] = column[leader]
  -> (slot[leader].state = EMPTY -> credit[leader])
     & (slot[leader].state = HELD & !vertical.busy -> ready(leader));

liveness "every sequence can be finished" all_done();
