-- ------------------------------------------------------------------
-- ring_access.m  ring access protocol of one partition
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and switches
-- ==================================================================

const
  REACH          : 4;
  RING_ROWS      : REACH + 2;
  ROW_WORDS      : 5;
  LAST_WORD      : ROW_WORDS - 1;
  MACROS         : 2 * RING_ROWS;
  FLIPS          : 3;
  WORD_VALUES    : 1 << FLIPS;
  QUEUE_SIZE     : FLIPS;
  MAX_WAIT       : 8;
  IDLE_CYCLES    : true;

  -- The correct rules have FAULT 0. Each other value breaks one rule on
  -- purpose, to show that the checks catch it.
  FAULT                 : 0;
  FAULT_DEPARTING_PAIR  : 1;
  FAULT_NO_LOOKAHEAD    : 2;
  FAULT_NO_MERGE        : 3;
  FAULT_PATCH_AT_READ   : 4;
  FAULT_MERGE_AT_WRITE  : 5;

-- ==================================================================
-- Types
-- ==================================================================

type
  row_t      : 0..RING_ROWS-1;
  word_t     : 0..LAST_WORD;
  half_t     : 0..1;
  distance_t : 0..REACH;
  macro_t    : 0..MACROS-1;
  value_t    : 0..WORD_VALUES-1;
  count_t    : 0..FLIPS;
  slot_t     : 0..QUEUE_SIZE-1;
  age_t      : 0..MAX_WAIT+2;

  -- QUEUED waits for a read slot, READ has its read at the pins in this
  -- cycle, HELD has the word returning to the read register, and WRITE
  -- drives the read register XOR the mask to the pins in this cycle
  phase_t : enum { QUEUED, READ, HELD, WRITE };

  beat_t : record
    present : boolean;
    row     : row_t;
    word    : word_t;
  end;

  entry_t : record
    used  : boolean;
    row   : row_t;
    word  : word_t;
    half  : half_t;
    mask  : value_t;
    base  : value_t;
    phase : phase_t;
    age   : age_t;
    patch : boolean;
  end;

  claims_t : array [macro_t] of boolean;

-- ==================================================================
-- State
-- ==================================================================

-- Rows are numbered relative to the decode row, which is row 0, so the
-- rotation of the ring adds no states. The decode of row 0 flips rows
-- 0 and RING_ROWS-1 down to 2, and row 1 is the arriving row.

-- A word value is kept as its difference from the value that the
-- ordering rules give. Flip i of a decode toggles bit i. A memory word
-- then holds the flips that were issued to it and have not landed, and
-- the syndrome entry of a racy word holds the flips that the next row's
-- syndrome lacks or holds twice. Both must be zero wherever a read is
-- checked. The base of an entry in flight is its read word in the same
-- form.

var
  next_row     : row_t;
  next_word    : word_t;
  access       : beat_t;
  stage2       : beat_t;
  stage1       : beat_t;
  last_row     : row_t;
  last_word    : word_t;
  decode_flips : count_t;
  memory       : array [row_t] of array [word_t] of array [half_t] of value_t;
  syndrome     : array [word_t] of value_t;
  queue        : array [slot_t] of entry_t;

-- ==================================================================
-- Ring layout and access table
-- ==================================================================

function pair_of(row : row_t; word : word_t) : row_t;
begin
  return (row + word) % RING_ROWS;
end;

function macro_of(row : row_t; word : word_t; half : half_t) : macro_t;
begin
  return 2 * pair_of(row, word) + half;
end;

function back(row : row_t; distance : distance_t) : row_t;
begin
  return (row + RING_ROWS - distance) % RING_ROWS;
end;

-- Row n reads the low words of rows n-1 and n-3 and the high words of
-- rows n-2 and n-4. The words of row n-1 come last.
function low_distance(beat : word_t) : distance_t;
begin
  if beat < 2 then
    return 3;
  end;
  return 1;
end;

function low_word(beat : word_t) : word_t;
begin
  if beat = 0 then return 1; end;
  if beat = 1 then return 3; end;
  if beat = 2 then return 0; end;
  if beat = 3 then return 2; end;
  return 4;
end;

function high_distance(beat : word_t) : distance_t;
begin
  if beat = 1 | beat = 3 then
    return 4;
  end;
  return 2;
end;

function high_word(beat : word_t) : word_t;
begin
  if beat = 0 then return 4; end;
  if beat = 1 then return 1; end;
  if beat = 2 then return 0; end;
  if beat = 3 then return 3; end;
  return 2;
end;

-- Position p = 2 * word + half of row r belongs to its own row's
-- codewords and to those of row r + 1 + (p mod REACH).
function member(distance : distance_t; word : word_t; half : half_t) : boolean;
begin
  return distance = 0 | (2 * word + half) % REACH = distance - 1;
end;

-- The fault plans the departing read of the last beat with the formula
-- (n + k + 1) mod 10 instead of the pair of row n-9 word 0.
function departing_pair(beat : beat_t; planned : boolean) : row_t;
begin
  if beat.word < LAST_WORD then
    return pair_of(beat.row, beat.word + 1);
  end;
  if planned & FAULT = FAULT_DEPARTING_PAIR then
    return (beat.row + beat.word + 1) % RING_ROWS;
  end;
  return pair_of((beat.row + 1) % RING_ROWS, 0);
end;

-- Macros that the plan of a beat takes, as the arbitration sees them
function planned_use(beat : beat_t; macro : macro_t) : boolean;
var
  pair : row_t;
begin
  if !beat.present then
    return false;
  end;
  pair := macro / 2;
  if pair = pair_of(beat.row, beat.word) then
    return true;
  end;
  if pair = departing_pair(beat, true) then
    return true;
  end;
  if macro = macro_of(back(beat.row, low_distance(beat.word)), low_word(beat.word), 0) then
    return true;
  end;
  if macro = macro_of(back(beat.row, high_distance(beat.word)), high_word(beat.word), 1) then
    return true;
  end;
  return false;
end;

-- Low words of the decode row that the next row reads, the only words
-- whose read can race with a flip
function racy(row : row_t; word : word_t; half : half_t) : boolean;
begin
  return row = 0 & half = 0 & (2 * word) % REACH = 0;
end;

function table_beat(word : word_t) : word_t;
begin
  for beat : word_t do
    if low_distance(beat) = 1 & low_word(beat) = word then
      return beat;
    end;
  end;
  error "racy word missing from the access table";
end;

function table_read_done(word : word_t) : boolean;
begin
  return last_row = 1 & last_word >= table_beat(word);
end;

-- ==================================================================
-- Flip queue
-- ==================================================================

procedure remove_entry(slot : slot_t);
begin
  for later : slot_t do
    if later >= slot & later < QUEUE_SIZE - 1 then
      queue[later] := queue[later + 1];
    end;
  end;
  undefine queue[QUEUE_SIZE - 1];
  queue[QUEUE_SIZE - 1].used := false;
end;

function same_word(slot : slot_t; row : row_t; word : word_t; half : half_t) : boolean;
begin
  return queue[slot].used & queue[slot].row = row & queue[slot].word = word & queue[slot].half = half;
end;

function in_flight(slot : slot_t) : boolean;
begin
  return queue[slot].used & queue[slot].phase != QUEUED;
end;

-- ==================================================================
-- Stream accesses
-- ==================================================================

procedure stream_access(var claimed : claims_t);
var
  row            : row_t;
  word           : word_t;
  arriving       : row_t;
  departing      : row_t;
  departing_row  : row_t;
  departing_word : word_t;
  low_row        : row_t;
  high_row       : row_t;
  low_macro      : macro_t;
  high_macro     : macro_t;
begin
  row := access.row;
  word := access.word;
  arriving := pair_of(row, word);
  departing := departing_pair(access, false);
  low_row := back(row, low_distance(word));
  high_row := back(row, high_distance(word));
  low_macro := macro_of(low_row, low_word(word), 0);
  high_macro := macro_of(high_row, high_word(word), 1);

  -- macros of the beat
  for half : half_t do
    claimed[2 * arriving + half] := true;
  end;
  for half : half_t do
    assert !claimed[2 * departing + half] "departing read meets the arriving write";
    claimed[2 * departing + half] := true;
  end;
  assert !claimed[low_macro] "table low read meets the arriving or departing pair";
  claimed[low_macro] := true;
  assert !claimed[high_macro] "table high read meets the arriving or departing pair";
  claimed[high_macro] := true;

  -- departing read, row n-9 word 0 at the last beat
  if word < LAST_WORD then
    departing_row := row;
    departing_word := word + 1;
  else
    departing_row := (row + 1) % RING_ROWS;
    departing_word := 0;
  end;
  assert memory[departing_row][departing_word][0] = 0 "departing low word misses a flip";
  assert memory[departing_row][departing_word][1] = 0 "departing high word misses a flip";

  -- table reads
  if low_distance(word) = 1 then
    assert low_row = 0 "racy read of a row that is not being decoded";
    syndrome[low_word(word)] := memory[low_row][low_word(word)][0];
  else
    assert memory[low_row][low_word(word)][0] = 0 "table low read misses a flip";
  end;
  assert memory[high_row][high_word(word)][1] = 0 "table high read misses a flip";

  -- arriving write
  memory[row][word][0] := 0;
  memory[row][word][1] := 0;

  last_row := row;
  last_word := word;
end;

-- ==================================================================
-- Write-back
-- ==================================================================

procedure flip_write(slot : slot_t; var claimed : claims_t);
var
  macro : macro_t;
begin
  alias entry : queue[slot] do
    macro := macro_of(entry.row, entry.word, entry.half);
    assert !claimed[macro] "flip write meets a stream access";
    claimed[macro] := true;
    assert entry.row != 1 "flip targets the arriving row";

    for other : slot_t do
      if other != slot & same_word(other, entry.row, entry.word, entry.half) & in_flight(other) then
        error "stale word written back, another read of the word is in flight";
      end;
    end;

    memory[entry.row][entry.word][entry.half] := entry.base ^ entry.mask;

    -- patch of the next row's syndrome
    if racy(entry.row, entry.word, entry.half) then
      if FAULT = FAULT_PATCH_AT_READ then
        if entry.patch then
          syndrome[entry.word] := syndrome[entry.word] ^ entry.mask;
        end;
      elsif table_read_done(entry.word) then
        syndrome[entry.word] := syndrome[entry.word] ^ entry.mask;
      end;
    end;
  end;
end;

-- A read whose write would fall after the access cycle of the
-- deadline beat is not issued.
function deadline_near() : boolean;
begin
  if access.present & access.row = 1 & access.word = LAST_WORD then
    return true;
  end;
  if stage2.present & stage2.row = 1 & stage2.word = LAST_WORD then
    return true;
  end;
  return false;
end;

-- Oldest queued flip whose macro is free now and two cycles on
procedure flip_read(var claimed : claims_t; written : macro_t; write_done : boolean);
var
  macro : macro_t;
begin
  if deadline_near() then
    return;
  end;
  for slot : slot_t do
    if queue[slot].used & queue[slot].phase = QUEUED then
      alias entry : queue[slot] do
        macro := macro_of(entry.row, entry.word, entry.half);
        if !planned_use(access, macro)
           & !(write_done & written = macro)
           & (FAULT = FAULT_NO_LOOKAHEAD | !planned_use(stage1, macro)) then
          assert !claimed[macro] "flip read meets another access";
          claimed[macro] := true;
          assert entry.age <= MAX_WAIT "flip waits too long for a read slot";
          entry.phase := READ;
          entry.base := memory[entry.row][entry.word][entry.half];
          undefine entry.age;
          if FAULT = FAULT_PATCH_AT_READ then
            entry.patch := racy(entry.row, entry.word, entry.half) & table_read_done(entry.word);
          end;
          return;
        end;
      end;
    end;
  end;
end;

-- ==================================================================
-- Deadline
-- ==================================================================

procedure rotate();
var
  oldest : array [word_t] of array [half_t] of value_t;
begin
  oldest := memory[0];
  for row : row_t do
    if row < RING_ROWS - 1 then
      memory[row] := memory[row + 1];
    end;
  end;
  memory[RING_ROWS - 1] := oldest;

  next_row := back(next_row, 1);
  last_row := back(last_row, 1);
  if access.present then
    access.row := back(access.row, 1);
  end;
  if stage2.present then
    stage2.row := back(stage2.row, 1);
  end;
  if stage1.present then
    stage1.row := back(stage1.row, 1);
  end;
end;

-- Last beat of the row after the decode row
procedure close_decode();
begin
  assert access.row = 1 "decode row out of step with the stream";

  -- late flips are dropped and reported
  for slot : slot_t do
    if queue[slot].used then
      alias entry : queue[slot] do
        assert entry.phase = QUEUED "flip still in flight at the deadline";
        assert entry.age <= MAX_WAIT + 1 "flip dropped at the deadline";
        memory[entry.row][entry.word][entry.half] := memory[entry.row][entry.word][entry.half] ^ entry.mask;
        if racy(entry.row, entry.word, entry.half) then
          syndrome[entry.word] := syndrome[entry.word] ^ entry.mask;
        end;
      end;
    end;
  end;
  for slot : slot_t do
    undefine queue[slot];
    queue[slot].used := false;
  end;

  -- every flip landed or was dropped
  for row : row_t do
    for word : word_t do
      for half : half_t do
        assert memory[row][word][half] = 0 "correction lost, a flip neither landed nor was dropped";
      end;
    end;
  end;

  -- holding copy of the next row's syndromes
  for word : word_t do
    if racy(0, word, 0) then
      assert !isundefined(syndrome[word]) "racy word never read";
      assert syndrome[word] = 0 "syndrome misses a patch or holds one twice";
    end;
  end;
  undefine syndrome;

  rotate();
  decode_flips := 0;
end;

-- ==================================================================
-- Flip arrival
-- ==================================================================

procedure add_flip(distance : distance_t; word : word_t; half : half_t; written : entry_t; write_done : boolean);
var
  row    : row_t;
  bit    : value_t;
  merged : boolean;
begin
  row := back(0, distance);
  bit := 1 << decode_flips;
  decode_flips := decode_flips + 1;

  memory[row][word][half] := memory[row][word][half] ^ bit;
  if racy(row, word, half) & table_read_done(word) then
    syndrome[word] := syndrome[word] ^ bit;
  end;

  merged := false;
  for slot : slot_t do
    if same_word(slot, row, word, half) then
      if in_flight(slot) then
        queue[slot].base := queue[slot].base ^ bit;
      end;
      if FAULT != FAULT_NO_MERGE then
        assert !merged "two entries for one word";
        queue[slot].mask := queue[slot].mask ^ bit;
        merged := true;
      end;
    end;
  end;

  -- The fault merges into the entry that has just written its word, so
  -- the flip is lost.
  if FAULT = FAULT_MERGE_AT_WRITE & write_done then
    if written.row = row & written.word = word & written.half = half then
      merged := true;
    end;
  end;

  if !merged then
    for slot : slot_t do
      if !merged & !queue[slot].used then
        queue[slot].used := true;
        queue[slot].row := row;
        queue[slot].word := word;
        queue[slot].half := half;
        queue[slot].mask := bit;
        queue[slot].phase := QUEUED;
        queue[slot].age := 0;
        merged := true;
      end;
    end;
    assert merged "flip queue overflow";
  end;
end;

-- ==================================================================
-- One cycle
-- ==================================================================

procedure cycle(accept : boolean; flip : boolean; distance : distance_t; word : word_t; half : half_t);
var
  claimed    : claims_t;
  written    : entry_t;
  write_done : boolean;
begin
  for macro : macro_t do
    claimed[macro] := false;
  end;

  -- stream accesses
  if access.present then
    stream_access(claimed);
  end;

  -- flip write, at most one per cycle
  undefine written;
  write_done := false;
  for slot : slot_t do
    if !write_done & queue[slot].used & queue[slot].phase = WRITE then
      flip_write(slot, claimed);
      written := queue[slot];
      remove_entry(slot);
      write_done := true;
    end;
  end;

  -- flip read
  if write_done then
    flip_read(claimed, macro_of(written.row, written.word, written.half), true);
  else
    flip_read(claimed, 0, false);
  end;

  -- deadline
  if access.present & access.word = LAST_WORD then
    close_decode();
    if write_done then
      written.row := back(written.row, 1);
    end;
  end;

  -- read register and waiting time
  for slot : slot_t do
    if queue[slot].used then
      alias entry : queue[slot] do
        if entry.phase = HELD then
          entry.phase := WRITE;
        elsif entry.phase = READ then
          entry.phase := HELD;
        elsif entry.age < MAX_WAIT + 2 then
          entry.age := entry.age + 1;
        end;
      end;
    end;
  end;

  -- flip arrival, registered into the queue
  if flip then
    add_flip(distance, word, half, written, write_done);
  end;

  -- input stages
  access := stage2;
  stage2 := stage1;
  if accept then
    stage1.present := true;
    stage1.row := next_row;
    stage1.word := next_word;
    if next_word = LAST_WORD then
      next_word := 0;
      next_row := (next_row + 1) % RING_ROWS;
    else
      next_word := next_word + 1;
    end;
  else
    undefine stage1;
    stage1.present := false;
  end;
end;

-- ==================================================================
-- Start and rules
-- ==================================================================

startstate "steady ring"
begin
  next_row := 1;
  next_word := 0;
  undefine access;
  access.present := false;
  undefine stage2;
  stage2.present := false;
  undefine stage1;
  stage1.present := false;
  last_row := 0;
  last_word := LAST_WORD;
  decode_flips := 0;
  for row : row_t do
    for word : word_t do
      for half : half_t do
        memory[row][word][half] := 0;
      end;
    end;
  end;
  undefine syndrome;
  for slot : slot_t do
    undefine queue[slot];
    queue[slot].used := false;
  end;
end;

ruleset accept : boolean do
  rule "cycle"
    accept | IDLE_CYCLES
  ==>
  begin
    cycle(accept, false, 0, 0, 0);
  end;

  ruleset distance : distance_t; word : word_t; half : half_t do
    rule "cycle with flip"
      (accept | IDLE_CYCLES) & decode_flips < FLIPS & member(distance, word, half)
    ==>
    begin
      cycle(accept, true, distance, word, half);
    end;
  end;
end;
