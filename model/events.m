-- SIZES
const
  LANES: 4;
  BANKS: 2;
  ROWS: 1;
  DEPTH: 2;                   -- queue entries and credits per bank
  SLOTS: 2;
  EVENTS: 4;                  -- internal event numbers wrap here
  TAGS: 8;                    -- a tag is newer when 1 to TAGS/2-1 ahead
  CROSSINGS: 16;              -- unpacker's own count, for checking only
  WORDS: 2;                   -- most words of one event on one lane
  FAULTS: 0;                  -- corrupt tags or skipped events per run
  FAULT_KINDS: FAULTS * (TAGS + 1);
  MODULUS: 2;                 -- sums are kept modulo this
  TOWERS: BANKS * ROWS;
  SPLITS: 2;                  -- splits of one table word
  FIRST_CODES: ROWS + 2;      -- a row field in bank 0, or disabled
  SECOND_CODES: TOWERS + 1;   -- a tower in range, or disabled
  CHOICES: FIRST_CODES * SECOND_CODES;

-- Deliberate bugs, each shown once to break its check. Keep at 0.
  BUG: 0;
  BUG_REFUND_NAMED: 1;        -- refund a bank that a kept split names
  BUG_NO_REFUND: 2;           -- crossbar keeps the credits of other banks
  BUG_DOUBLE_RETURN: 3;       -- issue returns two credits
  BUG_CLOSE_CURRENT: 4;       -- close from live lane flags and a stale mask
  BUG_FREE_BEFORE_CLEAR: 5;   -- slot free before its clear writes
  BUG_DRAIN_ANY: 6;           -- drain any complete event, not the oldest
  BUG_NO_RULE_ONE: 7;         -- old tags are not discarded
  BUG_RULE_ONE_UNALIGNED: 8;  -- old tags are discarded before alignment
  BUG_RULE_THREE_REPEATS: 9;  -- rule 3 leaves ALIGNED set
  BUG_ADMIT_ALL_LANES: 10;    -- admit only with a credit for every lane
  BUG_RULE_FOUR_KEEPS: 11;    -- no oldest tag keeps one lane's tag
  BUG_REFUND_BY_NAME: 12;     -- refund only banks that no enabled split names
  BUG_NO_DUPLICATE_DROP: 13;  -- keep both splits of a word in one bank

type
  lane_t: scalarset(LANES);
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  split_t: 0..SPLITS-1;
  field_t: 0..ROWS;           -- row field, ROWS lies beyond the last tower
  slot_t: 0..SLOTS-1;
  event_t: 0..EVENTS-1;
  tag_t: 0..TAGS-1;
  crossing_t: 0..CROSSINGS-1;
  index_t: 0..WORDS-1;
  credit_t: 0..DEPTH;
  count_t: 0..DEPTH;
  sum_t: 0..MODULUS-1;

  update_r: record
    valid: boolean;
    event: event_t;
    row: row_t;
    value: sum_t;
  end;

  lane_state_t: enum { L_RESET, L_DROP, L_IDLE, L_ADMIT, L_DISCARD };

  lane_r: record
    state: lane_state_t;
    crossing: crossing_t;     -- head word, for checking only
    index: index_t;
    last: boolean;
    tag: tag_t;               -- first words only
    true_tag: boolean;        -- tag as the unpacker meant it
    sat_out: boolean;         -- sat out the last started event
    discards: 0..TAGS/2;      -- events discarded since the last start
    cell_valid: boolean;
    cell_event: event_t;
  end;

  word_r: record
    tag: event_t;
    sum: sum_t;
  end;

  bank_r: record
    count: count_t;
    queue: array[0..DEPTH-1] of update_r;
    memory: array[slot_t] of array[row_t] of word_r;
  end;

  slot_state_t: enum { S_FREE, S_OPEN, S_DRAIN, S_CLEAR };

  slot_r: record
    state: slot_state_t;
    event: event_t;
    done: boolean;            -- sampled completion
    beat: row_t;
    clearing: array[row_t] of boolean;
    generated: sum_t;
    drained: sum_t;
  end;

var
  lanes: array[lane_t] of lane_r;
  banks: array[bank_t] of bank_r;
  slots: array[slot_t] of slot_r;
  next_event: event_t;
  drain_event: event_t;
  last_tag: tag_t;
  aligned: boolean;
  error_pending: boolean;
  faults_left: 0..FAULTS;
  joined: boolean;            -- all four lanes took part since the last fault
  credits: array[bank_t] of credit_t;

-- HELPERS
function newer(a: tag_t; b: tag_t): boolean;
var distance: 0..TAGS-1;
begin
  distance := (a + TAGS - b) % TAGS;
  return distance >= 1 & distance <= TAGS / 2 - 1;
end;

function slot_of(event: event_t): slot_t;
begin
  return event % SLOTS;
end;

function admitting(): boolean;
begin
  return exists l: lane_t do lanes[l].state = L_ADMIT endexists;
end;

function pending(s: slot_t): boolean;
begin
  for l: lane_t do
    if lanes[l].cell_valid & slot_of(lanes[l].cell_event) = s then return true; end;
  end;
  for b: bank_t do
    for i := 0 to DEPTH-1 do
      if banks[b].queue[i].valid & slot_of(banks[b].queue[i].event) = s then return true; end;
    end;
  end;
  return false;
end;

function cells_in_flight(): 0..LANES;
var count: 0..LANES;
begin
  count := 0;
  for l: lane_t do
    if lanes[l].cell_valid then count := count + 1; end;
  end;
  return count;
end;

function closed(s: slot_t): boolean;
begin
  return slots[s].event != (next_event + EVENTS - 1) % EVENTS | !admitting();
end;

function next_word_legal(lane: lane_r; last: boolean; fault: 0..FAULT_KINDS): boolean;
var index: 0..WORDS;
begin
  index := lane.last ? 0 : lane.index + 1;
  return (last | index < WORDS-1) & (fault = 0 | faults_left > 0 & lane.last);
end;

procedure next_word(var lane: lane_r; last: boolean; fault: 0..FAULT_KINDS);
var skip: 0..2;
begin
  skip := fault >= TAGS ? fault + 1 - TAGS : 0;
  if fault != 0 then
    faults_left := faults_left - 1;
    joined := false;
  end;

  if lane.last then
    lane.crossing := (lane.crossing + 1 + skip) % CROSSINGS;
    lane.index := 0;
    lane.tag := (lane.crossing + (fault < TAGS ? fault : 0)) % TAGS;
    lane.true_tag := fault = 0 | fault >= TAGS;
  else
    lane.index := lane.index + 1;
    undefine lane.tag;
    undefine lane.true_tag;
  end;
  lane.last := last;
end;

-- A lane that discards half the tag range in a row is running round the
-- tags and will be taken as aligned with the wrong events.
procedure discard(var lane: lane_r);
begin
  if lane.discards = TAGS/2 then
    error "lane discards half the tag range in a row";
  end;
  lane.discards := lane.discards + 1;
  lane.state := L_DISCARD;
  error_pending := true;
end;

procedure return_credit(b: bank_t);
begin
  if credits[b] = DEPTH then
    error "credit returned above the queue depth";
  end;
  credits[b] := credits[b] + 1;
end;

function back(event: event_t): event_t;
begin
  return (event + EVENTS - SLOTS) % EVENTS;
end;

-- Event numbers are moved back by SLOTS whenever the oldest event reaches
-- SLOTS, which keeps slots and tag differences and halves the states.
procedure renumber();
begin
  next_event := back(next_event);
  drain_event := back(drain_event);
  for l: lane_t do
    if lanes[l].cell_valid then lanes[l].cell_event := back(lanes[l].cell_event); end;
  end;
  for b: bank_t do
    for i := 0 to DEPTH-1 do
      if banks[b].queue[i].valid then
        banks[b].queue[i].event := back(banks[b].queue[i].event);
      end;
    end;
    for s: slot_t do
      for r: row_t do
        banks[b].memory[s][r].tag := back(banks[b].memory[s][r].tag);
      end;
    end;
  end;
  for s: slot_t do
    if !isundefined(slots[s].event) then slots[s].event := back(slots[s].event); end;
  end;
end;

procedure insert(b: bank_t; event: event_t; row: row_t);
var merged: boolean;
begin
  alias bank: banks[b] do
    merged := false;
    for i := 0 to DEPTH-1 do
      if bank.queue[i].valid & !merged
         & slot_of(bank.queue[i].event) = slot_of(event) & bank.queue[i].row = row then
        if bank.queue[i].event != event then
          error "queue holds two events in one slot";
        end;
        bank.queue[i].value := (bank.queue[i].value + 1) % MODULUS;
        merged := true;
      end;
    end;

    if merged then
      return_credit(b);
    else
      if bank.count = DEPTH then
        error "insert into a full queue";
      end;
      bank.queue[bank.count].valid := true;
      bank.queue[bank.count].event := event;
      bank.queue[bank.count].row := row;
      bank.queue[bank.count].value := 1;
      bank.count := bank.count + 1;
    end;
  end;
end;

-- START
startstate
begin
  for l: lane_t do
    lanes[l].state := L_RESET;
    undefine lanes[l].crossing;
    undefine lanes[l].index;
    undefine lanes[l].last;
    undefine lanes[l].tag;
    undefine lanes[l].true_tag;
    lanes[l].sat_out := false;
    lanes[l].discards := 0;
    lanes[l].cell_valid := false;
    undefine lanes[l].cell_event;
  end;

  -- reset clear leaves every word stale for events 0 to SLOTS-1
  for b: bank_t do
    banks[b].count := 0;
    for i := 0 to DEPTH-1 do
      banks[b].queue[i].valid := false;
      undefine banks[b].queue[i].event;
      undefine banks[b].queue[i].row;
      undefine banks[b].queue[i].value;
    end;
    for s: slot_t do
      for r: row_t do
        banks[b].memory[s][r].tag := (s + EVENTS - SLOTS) % EVENTS;
        banks[b].memory[s][r].sum := 0;
      end;
    end;
    credits[b] := DEPTH;
  end;

  for s: slot_t do
    slots[s].state := S_FREE;
    undefine slots[s].event;
    slots[s].done := false;
    undefine slots[s].beat;
    for r: row_t do slots[s].clearing[r] := false; end;
    slots[s].generated := 0;
    slots[s].drained := 0;
  end;

  next_event := 0;
  drain_event := 0;
  undefine last_tag;
  aligned := false;
  error_pending := false;
  faults_left := FAULTS;
  joined := true;
end;

-- UNPACKER AND LANE FRONT
ruleset l: lane_t do

  -- a lane leaves reset anywhere in the stream
  ruleset crossing: 0..1; index: index_t; last: boolean do
    rule "lane leaves reset"
      lanes[l].state = L_RESET & (last | index < WORDS-1)
    ==>
    begin
      alias lane: lanes[l] do
        lane.state := L_DROP;
        lane.crossing := crossing;
        lane.index := index;
        lane.last := last;
        if index = 0 then
          lane.tag := crossing % TAGS;
          lane.true_tag := true;
        end;
      end;
    end;
  end;

  -- The unpacker sends back to back, so a consumed word is replaced at
  -- once. Fault 1 to TAGS-1 adds to the next event's tag, TAGS and TAGS+1
  -- skip one or two events.
  ruleset last: boolean; fault: 0..FAULT_KINDS do
    rule "lane drops word after reset"
      lanes[l].state = L_DROP & next_word_legal(lanes[l], last, fault)
    ==>
    begin
      if lanes[l].last then lanes[l].state := L_IDLE; end;
      next_word(lanes[l], last, fault);
    end;

    rule "lane discards word"
      lanes[l].state = L_DISCARD & next_word_legal(lanes[l], last, fault)
    ==>
    begin
      if lanes[l].last then lanes[l].state := L_IDLE; end;
      next_word(lanes[l], last, fault);
    end;

    rule "lane admits word"
      lanes[l].state = L_ADMIT & !lanes[l].cell_valid
      & forall b: bank_t do
          credits[b] >= (BUG = BUG_ADMIT_ALL_LANES ? LANES : 1)
        endforall
      & next_word_legal(lanes[l], last, fault)
    ==>
    begin
      alias lane: lanes[l] do
        for b: bank_t do credits[b] := credits[b] - 1; end;
        lane.cell_valid := true;
        lane.cell_event := (next_event + EVENTS - 1) % EVENTS;
        if lane.last then lane.state := L_IDLE; end;
        next_word(lane, last, fault);
      end;
    end;
  end;

  -- CROSSBAR AND MERGE QUEUES
  -- Split 0 names bank 0 at any row field or is disabled, and split 1 names
  -- a tower in range or is disabled. Banks are alike, so these nine words
  -- give every route of a cell over the banks, an out-of-range split alone,
  -- and an out-of-range split with a higher split in range in its bank. The
  -- crossbar register and the queue insert are one step here.
  ruleset choice: 0..CHOICES-1 do
    rule "crossbar routes cell into queues"
      lanes[l].cell_valid
    ==>
    var s: slot_t;
    var first: 0..FIRST_CODES-1;
    var second: 0..SECOND_CODES-1;
    var enabled: array[split_t] of boolean;
    var bank: array[split_t] of bank_t;
    var field: array[split_t] of field_t;
    var keep: array[split_t] of boolean;
    var conflict: boolean;
    var kept: boolean;
    var named: boolean;
    var row: row_t;
    begin
      alias lane: lanes[l] do
        s := slot_of(lane.cell_event);
        first := choice % FIRST_CODES;
        second := choice / FIRST_CODES;
        enabled[0] := first != FIRST_CODES-1;
        enabled[1] := second != SECOND_CODES-1;
        if enabled[0] then
          bank[0] := 0;
          field[0] := first;
        else
          undefine bank[0];
          undefine field[0];
        end;
        if enabled[1] then
          bank[1] := second % BANKS;
          field[1] := second / BANKS;
        else
          undefine bank[1];
          undefine field[1];
        end;

        -- The duplicate check looks at enabled splits, so an out-of-range
        -- split still drops a higher split in its bank.
        for k: split_t do
          conflict := false;
          for j: split_t do
            if j < k & enabled[j] & enabled[k] & bank[j] = bank[k]
               & BUG != BUG_NO_DUPLICATE_DROP then
              conflict := true;
            end;
          end;
          keep[k] := enabled[k] & !conflict
                     & field[k] * BANKS + bank[k] < TOWERS;
        end;

        for b: bank_t do
          kept := false;
          named := false;
          undefine row;
          for k: split_t do
            if enabled[k] & bank[k] = b then named := true; end;
            if keep[k] & bank[k] = b then
              if kept then
                error "two kept splits of one cell in one bank";
              end;
              kept := true;
              row := field[k];
            end;
          end;

          -- refund by kept split, not by named bank
          if BUG = BUG_REFUND_BY_NAME ? !named : !kept then
            if BUG != BUG_NO_REFUND then return_credit(b); end;
          end;
          if kept then
            slots[s].generated := (slots[s].generated + 1) % MODULUS;
            if BUG = BUG_REFUND_NAMED then return_credit(b); end;
            insert(b, lane.cell_event, row);
          end;
        end;
        lane.cell_valid := false;
        undefine lane.cell_event;
      end;
    end;
  end;
end;

-- BANKS
ruleset b: bank_t do

  -- Issue, read, add and write are one step here. The bank's own
  -- pipeline and its forwarding are checked cycle by cycle elsewhere.
  rule "bank issues and writes head"
    banks[b].count > 0
  ==>
  var s: slot_t;
  var base: sum_t;
  begin
    alias bank: banks[b]; update: banks[b].queue[0] do
      s := slot_of(update.event);
      if slots[s].state != S_OPEN | slots[s].event != update.event then
        error "update for a slot that is not open for its event";
      end;

      alias word: bank.memory[s][update.row] do
        base := word.tag = update.event ? word.sum : 0;
        word.tag := update.event;
        word.sum := (base + update.value) % MODULUS;
      end;

      for i := 0 to DEPTH-2 do
        bank.queue[i] := bank.queue[i+1];
      end;
      bank.count := bank.count - 1;
      bank.queue[DEPTH-1].valid := false;
      undefine bank.queue[DEPTH-1].event;
      undefine bank.queue[DEPTH-1].row;
      undefine bank.queue[DEPTH-1].value;
      return_credit(b);
      if BUG = BUG_DOUBLE_RETURN then return_credit(b); end;
    end;
  end;
end;

-- SEQUENCER
-- The start rule applies the tag rules, so a lane it discards has to
-- reach its next first word before the start is tried again.
ruleset keeper: lane_t do
rule "sequencer evaluates start"
  !admitting()
  & forall l: lane_t do lanes[l].state = L_IDLE endforall
  & (slots[slot_of(next_event)].state = S_FREE
     | BUG = BUG_FREE_BEFORE_CLEAR & slots[slot_of(next_event)].state = S_CLEAR)
==>
var oldest: tag_t;
var found: boolean;
var discarded: boolean;
var sits_out: boolean;
var same: boolean;
var crossing: crossing_t;
var s: slot_t;
begin
  for l: lane_t do
    if lanes[l].index != 0 then
      error "idle lane offers a word that is not first";
    end;
  end;

  -- Rule 1, tags not newer than the last event, while aligned only. Before
  -- the lanes have once agreed, LAST can come from a corrupted word, and
  -- a good lane would then discard until its tags wrap.
  discarded := false;
  if !isundefined(last_tag) & BUG != BUG_NO_RULE_ONE
     & (aligned | BUG = BUG_RULE_ONE_UNALIGNED) then
    for l: lane_t do
      if !newer(lanes[l].tag, last_tag) then
        discard(lanes[l]);
        discarded := true;
      end;
    end;
  end;
  if discarded then return; end;

  -- oldest head tag, if one is older than all others
  found := false;
  for l: lane_t do
    if forall k: lane_t do
         lanes[k].tag = lanes[l].tag | newer(lanes[k].tag, lanes[l].tag)
       endforall then
      oldest := lanes[l].tag;
      found := true;
    end;
  end;
  -- Rule 4, no oldest tag, so every lane is discarded. A single fault
  -- gives this only as a tag 32 from the others, and keeping that lane's
  -- tag would let it join an event 32 away. The bug keeps the tag of one
  -- lane, any lane here since lanes form a scalarset.
  if !found then
    for l: lane_t do
      if BUG != BUG_RULE_FOUR_KEEPS | lanes[l].tag != lanes[keeper].tag then
        discard(lanes[l]);
      end;
    end;
    return;
  end;

  -- Rule 3, a lane sits out at most one event while aligned. Clearing
  -- ALIGNED lets a lane that is truly ahead sit out by tag order, where a
  -- second discard would run it round the tags.
  if aligned then
    for l: lane_t do
      if lanes[l].tag != oldest & lanes[l].sat_out then
        discard(lanes[l]);
        lanes[l].sat_out := false;
        if BUG != BUG_RULE_THREE_REPEATS then aligned := false; end;
        discarded := true;
      end;
    end;
  end;
  if discarded then return; end;

  -- rule 2, start with the lanes that hold the oldest tag
  s := slot_of(next_event);
  if slots[s].state != S_FREE & BUG != BUG_FREE_BEFORE_CLEAR then
    error "event started in a busy slot";
  end;
  if aligned & !newer(oldest, last_tag) then
    error "event tag repeats or goes back";
  end;

  sits_out := exists l: lane_t do lanes[l].tag != oldest endexists;
  same := true;
  undefine crossing;
  for l: lane_t do
    if lanes[l].tag = oldest & lanes[l].true_tag then
      if isundefined(crossing) then
        crossing := lanes[l].crossing;
      elsif crossing != lanes[l].crossing then
        same := false;
      end;
    end;
  end;
  if !sits_out & !error_pending & !same then
    error "unflagged event mixes cells of two crossings";
  end;

  slots[s].state := S_OPEN;
  slots[s].event := next_event;
  slots[s].done := false;
  slots[s].generated := 0;
  slots[s].drained := 0;
  next_event := (next_event + 1) % EVENTS;
  if !sits_out then
    aligned := true;
    joined := true;
  end;
  error_pending := false;

  -- Tags and crossings are kept relative to the last event's tag. The tag
  -- rules only compare differences, and this removes TAGS copies of
  -- every state.
  last_tag := 0;
  for l: lane_t do
    if lanes[l].tag = oldest then
      lanes[l].state := L_ADMIT;
      lanes[l].sat_out := false;
    else
      lanes[l].sat_out := true;
    end;
    lanes[l].discards := 0;
    lanes[l].tag := (lanes[l].tag + TAGS - oldest) % TAGS;
    lanes[l].crossing := (lanes[l].crossing + CROSSINGS - oldest) % CROSSINGS;
  end;
end;
end;

-- The pending masks reach the close test through a register, so the
-- lanes' closed flags must be sampled with them.
rule "sequencer samples pending masks"
  exists s: slot_t do
    slots[s].state = S_OPEN & !slots[s].done & !pending(s)
    & (closed(s) | BUG = BUG_CLOSE_CURRENT)
  endexists
==>
begin
  for s: slot_t do
    if slots[s].state = S_OPEN & !pending(s)
       & (closed(s) | BUG = BUG_CLOSE_CURRENT) then
      slots[s].done := true;
    end;
  end;
end;

-- DRAIN
ruleset s: slot_t do

  rule "drain beat"
    slots[s].state = S_DRAIN
    | slots[s].state = S_OPEN & slots[s].done & closed(s)
      & (slots[s].event = drain_event | BUG = BUG_DRAIN_ANY)
  ==>
  begin
    alias slot: slots[s] do
      if slot.state = S_OPEN then
        if slot.event != drain_event then
          error "events drain out of order";
        end;
        slot.state := S_DRAIN;
        slot.beat := 0;
      end;

      for b: bank_t do
        if banks[b].memory[s][slot.beat].tag = slot.event then
          slot.drained := (slot.drained + banks[b].memory[s][slot.beat].sum) % MODULUS;
        end;
      end;
      slot.clearing[slot.beat] := true;

      if slot.beat = ROWS-1 then
        if slot.drained != slot.generated then
          error "drained sums differ from the updates of the event";
        end;
        slot.state := S_CLEAR;
        undefine slot.beat;
        drain_event := (drain_event + 1) % EVENTS;
        if drain_event = SLOTS then renumber(); end;
      else
        slot.beat := slot.beat + 1;
      end;
    end;
  end;

  ruleset r: row_t do
    rule "drain clear write"
      slots[s].clearing[r]
    ==>
    begin
      for b: bank_t do
        banks[b].memory[s][r].tag := slots[s].event;
        banks[b].memory[s][r].sum := 0;
      end;
      slots[s].clearing[r] := false;

      if slots[s].state = S_CLEAR & forall k: row_t do !slots[s].clearing[k] endforall then
        slots[s].state := S_FREE;
        undefine slots[s].event;
        slots[s].done := false;
        slots[s].generated := 0;
        slots[s].drained := 0;
      end;
    end;
  end;
end;

-- PROPERTIES
-- a cell holds a credit of every bank until the crossbar, an entry one
invariant "credits account for cells and entries"
  forall b: bank_t do
    credits[b] + banks[b].count + cells_in_flight() = DEPTH
  endforall;

invariant "no more events in flight than slots"
  (next_event + EVENTS - drain_event) % EVENTS <= SLOTS;

liveness "started events drain"
  next_event = drain_event;

-- Admission stalls while a bank is short of credits, so every credit that
-- a cell takes must come home, a dropped split's included.
liveness "every credit comes back"
  forall b: bank_t do credits[b] = DEPTH endforall;

-- A lane that is ahead after a fault must take part again.
liveness "every lane takes part again"
  joined;
