-- SIZES
const
  ROWS: 2;
  SLOTS: 2;
  EVENTS: 8;                  -- event numbers wrap here, tags included
  DEPTH: 2;                   -- queue entries and credits
  ARRIVALS: 2;                -- cells admitted per cycle
  FORWARD: 2;                 -- forward registers; 1 loses a sum
  MODULUS: 2;                 -- sums are kept modulo this
  ROUTES: (ROWS + 1) * (ROWS + 2) / 2;   -- ordered routes of two cells
  ORDER_CLOSE: 1;
  ORDER_START: 2;
  DRAIN_GAPS: 0;              -- 1: the drain may skip an edge, never two in a row, as a bank of 12 is read in 2 beats of 3

-- Deliberate bugs, each shown once to break its check. Keep at 0.
  BUG: 0;
  BUG_MERGE_ISSUING: 1;       -- merge into the head as it issues
  BUG_NO_CLEAR: 2;            -- drain leaves its words behind
  BUG_MASK_NO_ISSUE: 3;       -- pending mask misses the issue stage
  BUG_CREDIT_QUEUE_ONLY: 4;   -- credits count queue entries only
  BUG_CLEAR_NEXT_EDGE: 5;     -- clear write one edge after the beat
  BUG_BLOCK_ON_CLOSE: 6;      -- drain holds the read port from the close
  BUG_STALE_SUMS: 7;          -- reset clear leaves sums behind its stale tags
  BUG_MERGE_NEXT_EDGE: 8;     -- merged total written one edge after its insert
  BUG_GROUP_FIRST_ONLY: 9;    -- a group of equal updates keeps only its leader's value

type
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  event_t: 0..EVENTS-1;
  sum_t: 0..MODULUS-1;
  count_t: 0..DEPTH;

  word_r: record
    tag: event_t;
    sum: sum_t;
    cleared: boolean;         -- last written by a clear, so the sum is exactly 0
  end;

  update_r: record
    valid: boolean;
    event: event_t;
    row: row_t;
    value: sum_t;
    late: sum_t;              -- only under BUG_MERGE_NEXT_EDGE
  end;

  stage_r: record             -- issued update and the word read for it
    valid: boolean;
    event: event_t;
    row: row_t;
    value: sum_t;
    word: word_r;
  end;

  write_r: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
    word: word_r;
  end;

  slot_state_t: enum { S_FREE, S_OPEN, S_CLOSED, S_DRAIN };

var
  -- pipeline
  cells: 0..ARRIVALS;         -- admitted, not yet at the crossbar
  cells_event: event_t;
  xbar: array[0..ARRIVALS-1] of update_r;
  queue: array[0..DEPTH-1] of update_r;
  count: count_t;
  issue: stage_r;             -- read address taken
  add: stage_r;               -- read data registered
  forward: array[1..FORWARD] of write_r;
  memory: array[slot_t] of array[row_t] of word_r;

  -- drain
  draining: boolean;
  beat: row_t;
  skipped: boolean;           -- the last edge was a gap in the drain
  clears: array[1..2] of write_r;   -- clear writes one and two edges out
  ready: boolean;             -- registered completion of the oldest event

  -- sequencer
  open_event: event_t;        -- admitting, if any slot is open
  drain_event: event_t;
  slots: array[slot_t] of slot_state_t;
  occupant: array[slot_t] of event_t;

  -- checking
  expected: array[slot_t] of array[row_t] of sum_t;

-- HELPERS
function slot_of(event: event_t): slot_t;
begin
  return event % SLOTS;
end;

function pending(s: slot_t): boolean;
begin
  if cells > 0 & slot_of(cells_event) = s then return true; end;
  for i := 0 to ARRIVALS-1 do
    if xbar[i].valid & slot_of(xbar[i].event) = s then return true; end;
  end;
  for i := 0 to DEPTH-1 do
    if queue[i].valid & slot_of(queue[i].event) = s then return true; end;
  end;
  if issue.valid & slot_of(issue.event) = s & BUG != BUG_MASK_NO_ISSUE then return true; end;
  if add.valid & slot_of(add.event) = s then return true; end;
  return false;
end;

function held(): 0..ARRIVALS+ARRIVALS+DEPTH;
var total: 0..ARRIVALS+ARRIVALS+DEPTH;
begin
  total := count;
  if BUG != BUG_CREDIT_QUEUE_ONLY then
    total := total + cells;
    for i := 0 to ARRIVALS-1 do
      if xbar[i].valid then total := total + 1; end;
    end;
  end;
  return total;
end;

-- An undefined read comes back as one of three words: this event's tag
-- with either sum, or a tag that reads as zero.
function junk_word(event: event_t; junk: 0..2): word_r;
var word: word_r;
begin
  word.tag := junk = 2 ? (event + 1) % EVENTS : event;
  word.sum := junk = 1 ? 1 : 0;
  word.cleared := false;
  return word;
end;

-- Routes of the two cells at the crossbar, in order, ROWS where a
-- cell's word does not name this bank. The cells are alike, so only
-- ordered pairs are listed.
function route_pair(routes: 0..ROUTES-1; second: boolean): 0..ROWS;
var k: 0..ROUTES;
begin
  k := 0;
  for a := 0 to ROWS do
    for b := a to ROWS do
      if k = routes then
        return second ? b : a;
      end;
      k := k + 1;
    end;
  end;
  error "route out of range";
end;

-- An edge on which an undefined read is used: the add stage without a
-- forward hit on a word read during its own write, or a drain beat that
-- meets a write to its address.
function undefined_read(go: boolean; skip: boolean): boolean;
begin
  if add.valid & isundefined(add.word.tag)
     & !(forward[1].valid & forward[1].slot = slot_of(add.event) & forward[1].row = add.row)
     & !(FORWARD = 2 & forward[FORWARD].valid
         & forward[FORWARD].slot = slot_of(add.event) & forward[FORWARD].row = add.row) then
    return true;
  end;
  if (draining & !skip | go) & (add.valid | clears[2].valid) then
    return true;
  end;
  return false;
end;

procedure clear_update(var update: update_r);
begin
  update.valid := false;
  undefine update.event;
  undefine update.row;
  undefine update.value;
  undefine update.late;
end;

procedure clear_stage(var stage: stage_r);
begin
  stage.valid := false;
  undefine stage.event;
  undefine stage.row;
  undefine stage.value;
  undefine stage.word;
end;

procedure clear_write(var write: write_r);
begin
  write.valid := false;
  undefine write.slot;
  undefine write.row;
  undefine write.word;
end;

function back(event: event_t): event_t;
begin
  return (event + EVENTS - SLOTS) % EVENTS;
end;

-- Event numbers are moved back by SLOTS whenever the oldest event reaches
-- SLOTS. Slots and tag differences stay as they were, and the model
-- keeps one copy of each state instead of EVENTS/SLOTS.
procedure renumber();
begin
  open_event := back(open_event);
  drain_event := back(drain_event);
  if cells > 0 then cells_event := back(cells_event); end;
  for i := 0 to ARRIVALS-1 do
    if xbar[i].valid then xbar[i].event := back(xbar[i].event); end;
  end;
  for i := 0 to DEPTH-1 do
    if queue[i].valid then queue[i].event := back(queue[i].event); end;
  end;
  if issue.valid then
    issue.event := back(issue.event);
    if !isundefined(issue.word.tag) then issue.word.tag := back(issue.word.tag); end;
  end;
  if add.valid then
    add.event := back(add.event);
    if !isundefined(add.word.tag) then add.word.tag := back(add.word.tag); end;
  end;
  for i := 1 to FORWARD do
    if forward[i].valid then forward[i].word.tag := back(forward[i].word.tag); end;
  end;
  for i := 1 to 2 do
    if clears[i].valid then clears[i].word.tag := back(clears[i].word.tag); end;
  end;
  for s: slot_t do
    occupant[s] := back(occupant[s]);
    for r: row_t do
      memory[s][r].tag := back(memory[s][r].tag);
    end;
  end;
end;

-- Updates of one edge with equal {slot, row} form a group, led by the
-- first. A group whose key matches a waiting entry adds its total into
-- that entry, and any other group takes a new entry at the tail, in lane
-- order. Every entry that takes a total is written at this edge, from its
-- own value only when it merges, so the head issues on the next edge
-- with every update inserted so far. The head that issues on this edge
-- takes no merge.
procedure insert_groups(issuing: boolean);
var leader: boolean;
var total: sum_t;
var merged: boolean;
begin
  for i := 0 to ARRIVALS-1 do
    leader := xbar[i].valid;
    for k := 0 to ARRIVALS-1 do
      if leader & k < i & xbar[k].valid & slot_of(xbar[k].event) = slot_of(xbar[i].event)
         & xbar[k].row = xbar[i].row then
        leader := false;
      end;
    end;

    if leader then
      total := xbar[i].value;
      for k := 0 to ARRIVALS-1 do
        if k > i & xbar[k].valid & slot_of(xbar[k].event) = slot_of(xbar[i].event)
           & xbar[k].row = xbar[i].row & BUG != BUG_GROUP_FIRST_ONLY then
          if xbar[k].event != xbar[i].event then
            error "one group holds two events";
          end;
          total := (total + xbar[k].value) % MODULUS;
        end;
      end;

      merged := false;
      for e := 0 to DEPTH-1 do
        if queue[e].valid & !merged & (e > 0 | !issuing | BUG = BUG_MERGE_ISSUING)
           & slot_of(queue[e].event) = slot_of(xbar[i].event) & queue[e].row = xbar[i].row then
          if queue[e].event != xbar[i].event then
            error "queue holds two events in one slot";
          end;
          if BUG = BUG_MERGE_NEXT_EDGE then
            queue[e].late := total;
          else
            queue[e].value := (queue[e].value + total) % MODULUS;
          end;
          merged := true;
        end;
      end;

      if !merged then
        if count = DEPTH then
          error "insert into a full queue";
        end;
        queue[count] := xbar[i];
        queue[count].value := total;
        count := count + 1;
      end;
    end;
  end;
end;

-- START
startstate
begin
  cells := 0;
  undefine cells_event;
  for i := 0 to ARRIVALS-1 do clear_update(xbar[i]); end;
  for i := 0 to DEPTH-1 do clear_update(queue[i]); end;
  count := 0;
  clear_stage(issue);
  clear_stage(add);
  for i := 1 to FORWARD do clear_write(forward[i]); end;

  -- reset clear leaves every word stale for events 0 to SLOTS-1
  for s: slot_t do
    for r: row_t do
      memory[s][r].tag := (s + EVENTS - SLOTS) % EVENTS;
      memory[s][r].sum := BUG = BUG_STALE_SUMS ? 1 : 0;
      memory[s][r].cleared := BUG != BUG_STALE_SUMS;
      expected[s][r] := 0;
    end;
    occupant[s] := (s + EVENTS - SLOTS) % EVENTS;
    slots[s] := S_FREE;
  end;

  draining := false;
  undefine beat;
  skipped := false;
  clear_write(clears[1]);
  clear_write(clears[2]);
  ready := false;

  open_event := 0;
  drain_event := 0;
  slots[0] := S_OPEN;
  occupant[0] := 0;
end;

-- CLOCK EDGE
-- Every rule is one edge of the bank clock. The parameters are the
-- inputs of that edge: cells admitted, the rows that the crossbar gives
-- the cells admitted on the edge before, the sequencer's close or start
-- order and its drain decision, an edge on which the drain leaves the
-- read port to the queue, and the word returned by a read that meets a
-- write to its own address.
ruleset admit: 0..ARRIVALS; routes: 0..ROUTES-1; order: 0..2; go: boolean;
        skip: boolean; junk: 0..2 do
rule "clock edge"
  (admit = 0 | slots[slot_of(open_event)] = S_OPEN & order != ORDER_CLOSE
              & admit + held() <= DEPTH)
  & (cells >= 1 | route_pair(routes, false) = ROWS)
  & (cells >= 2 | route_pair(routes, true) = ROWS)
  & (order != ORDER_CLOSE | slots[slot_of(open_event)] = S_OPEN)
  & (order != ORDER_START | slots[slot_of(open_event)] != S_OPEN
                            & slots[slot_of((open_event + 1) % EVENTS)] = S_FREE)
  & (!go | ready & !draining)
  & (!skip | DRAIN_GAPS = 1 & draining & !skipped)
  & (junk = 0 | undefined_read(go, skip))
==>
var write: write_r;
var read_valid: boolean;
var read_slot: slot_t;
var read_row: row_t;
var read_word: word_r;
var base: word_r;
var issuing: boolean;
var hazard: boolean;
var drain_beat: boolean;
var route: array[0..ARRIVALS-1] of 0..ROWS;
var head: update_r;
var d: slot_t;
begin
  -- completion reaches the sequencer through a register
  d := slot_of(drain_event);
  ready := slots[d] = S_CLOSED & !pending(d);

  -- PORT A WRITE
  clear_write(write);
  if add.valid then
    if forward[1].valid & forward[1].slot = slot_of(add.event) & forward[1].row = add.row then
      base := forward[1].word;
    elsif FORWARD = 2 & forward[FORWARD].valid
          & forward[FORWARD].slot = slot_of(add.event) & forward[FORWARD].row = add.row then
      base := forward[FORWARD].word;
    elsif isundefined(add.word.tag) then
      base := junk_word(add.event, junk);
    else
      base := add.word;
    end;

    -- Sums are kept modulo 2, so a word's own sum can't show that it is 0.
    if base.tag != add.event & !base.cleared then
      error "stale base word holds a sum";
    end;

    write.valid := true;
    write.slot := slot_of(add.event);
    write.row := add.row;
    write.word.tag := add.event;
    write.word.sum := ((base.tag = add.event ? base.sum : 0) + add.value) % MODULUS;
    write.word.cleared := false;
  end;

  if clears[2].valid then
    if write.valid then
      error "two writes on port A in one edge";
    end;
    write := clears[2];
  end;

  -- READ PORT
  drain_beat := draining & !skip | go;
  skipped := skip;
  issuing := !drain_beat & count > 0 & (BUG != BUG_BLOCK_ON_CLOSE | slots[d] != S_CLOSED);
  read_valid := drain_beat | issuing;
  if drain_beat then
    read_slot := d;
    read_row := draining ? beat : 0;
  elsif issuing then
    read_slot := slot_of(queue[0].event);
    read_row := queue[0].row;
  end;

  -- A read on the edge of a write to its own address is undefined.
  hazard := read_valid & write.valid & write.slot = read_slot & write.row = read_row;
  if read_valid & !hazard then
    read_word := memory[read_slot][read_row];
  else
    undefine read_word;
  end;

  -- DRAIN CHECK
  if drain_beat then
    if hazard then
      read_word := junk_word(drain_event, junk);
    end;
    if (read_word.tag = drain_event ? read_word.sum : 0) != expected[read_slot][read_row] then
      error "drained sum differs from the sum of the updates";
    end;
  end;

  -- MERGE QUEUE
  -- the issued entry leaves with the value it had before this edge
  if issuing then head := queue[0]; end;
  for e := 0 to DEPTH-1 do
    if queue[e].valid & !isundefined(queue[e].late) then
      queue[e].value := (queue[e].value + queue[e].late) % MODULUS;
      undefine queue[e].late;
    end;
  end;
  insert_groups(issuing);

  -- PIPELINE
  add := issue;
  if issuing then
    issue.valid := true;
    issue.event := head.event;
    issue.row := head.row;
    issue.value := head.value;
    issue.word := read_word;
    for i := 0 to DEPTH-2 do queue[i] := queue[i+1]; end;
    clear_update(queue[DEPTH-1]);
    count := count - 1;
  else
    clear_stage(issue);
  end;

  if write.valid then
    memory[write.slot][write.row] := write.word;
  end;
  if FORWARD = 2 then forward[FORWARD] := forward[1]; end;
  forward[1] := write;

  -- DRAIN
  clears[2] := clears[1];
  clear_write(clears[1]);
  if drain_beat & BUG != BUG_NO_CLEAR then
    clears[1].valid := true;
    clears[1].slot := read_slot;
    clears[1].row := read_row;
    clears[1].word.tag := drain_event;
    clears[1].word.sum := 0;
    clears[1].word.cleared := true;
    if BUG = BUG_CLEAR_NEXT_EDGE then
      clears[2] := clears[1];
      clear_write(clears[1]);
    end;
  end;

  if drain_beat then
    if read_row = ROWS-1 then
      draining := false;
      undefine beat;
      slots[d] := S_DRAIN;
    else
      draining := true;
      beat := read_row + 1;
      slots[d] := S_DRAIN;
    end;
  end;

  -- slot free after its last clear write
  if slots[d] = S_DRAIN & !draining & !clears[1].valid & !clears[2].valid then
    for r: row_t do
      if memory[d][r].tag != drain_event | memory[d][r].sum != 0 then
        error "drained word is not cleared";
      end;
      expected[d][r] := 0;
    end;
    slots[d] := S_FREE;
    drain_event := (drain_event + 1) % EVENTS;
    if drain_event = SLOTS then renumber(); end;
  end;

  -- CROSSBAR AND ADMISSION
  route[0] := route_pair(routes, false);
  route[1] := route_pair(routes, true);
  for i := 0 to ARRIVALS-1 do
    clear_update(xbar[i]);
    if route[i] != ROWS then
      xbar[i].valid := true;
      xbar[i].event := cells_event;
      xbar[i].row := route[i];
      xbar[i].value := 1;
      expected[slot_of(cells_event)][route[i]] :=
        (expected[slot_of(cells_event)][route[i]] + 1) % MODULUS;
    end;
  end;

  cells := admit;
  if admit > 0 then
    cells_event := open_event;
  else
    undefine cells_event;
  end;

  -- SEQUENCER
  if order = ORDER_CLOSE then
    slots[slot_of(open_event)] := S_CLOSED;
  end;
  if order = ORDER_START then
    open_event := (open_event + 1) % EVENTS;
    slots[slot_of(open_event)] := S_OPEN;
    occupant[slot_of(open_event)] := open_event;
  end;
end;
end;

-- PROPERTIES
-- Every word's tag is its slot's current or previous event, so no tag
-- can be taken for a later use of the slot.
invariant "tags never alias"
  forall s: slot_t do
    forall r: row_t do
      memory[s][r].tag = occupant[s]
      | memory[s][r].tag = (occupant[s] + EVENTS - SLOTS) % EVENTS
    endforall
  endforall;

-- A word that an update of another event could read was written by a
-- clear, so the stale-tag select of the add never drops a sum.
invariant "stale words hold no sum"
  forall s: slot_t do
    forall r: row_t do
      memory[s][r].tag != occupant[s] -> memory[s][r].cleared
    endforall
  endforall
  & forall i: 1..FORWARD do
      forward[i].valid & forward[i].word.tag != occupant[forward[i].slot] -> forward[i].word.cleared
    endforall;

liveness "started events drain"
  drain_event = open_event & slots[slot_of(open_event)] = S_OPEN;
