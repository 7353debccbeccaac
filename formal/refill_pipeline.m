-- ----------------------------------------------------------------------------
-- refill_pipeline.m : refill, readiness and encoder rows, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  ROWS         : 16;
  SEGMENT_ROWS : 4;
  WORD_ROWS    : 2;
  REPLAY_MAX   : 40;
  READ_CYCLES  : 2;
  START_MAX    : 2;

  SEGMENTS          : ROWS / SEGMENT_ROWS;
  WORDS             : ROWS / WORD_ROWS;
  WORDS_PER_SEGMENT : SEGMENT_ROWS / WORD_ROWS;
  BYTES_MAX         : ROWS + SEGMENT_ROWS;
  POSITION_MAX      : REPLAY_MAX + BYTES_MAX;
  REFILL_BOUND      : START_MAX + WORDS + READ_CYCLES + 1;
  HOLD_BOUND        : READ_CYCLES + 1;

  -- Fixes of the specification, true in the checked model
  FIX_CLEAR_LOW_DONE : true;
  FIX_DROP_IN_FLIGHT : true;

  -- Faulty readings, each false in the checked model
  FAULT_NO_BYTE_MASK   : false;
  FAULT_LOW_FROM_ZERO  : false;
  FAULT_WHOLE_WORD     : false;
  FAULT_CHECK_AT_READ  : false;
  FAULT_FINISH_AT_READ : false;

type
  row_t      : 0..ROWS-1;
  segment_t  : 0..SEGMENTS-1;
  word_t     : 0..WORDS-1;
  lane_t     : 0..WORD_ROWS-1;
  position_t : -1..POSITION_MAX;
  replay_t   : 0..REPLAY_MAX;
  phase_t    : enum { ENCODE, HELD };
  refill_t   : enum { WAITING, RUNNING, STOPPED };
  event_t    : enum { ACCESS_POINT, APPEND_EMPTY };
  ending_t   : enum { RUNS, COUNTED, MET, COMMANDED };

  stage_t : record
    valid : boolean;
    word  : word_t;
    last  : boolean;
    stale : boolean;
    skip  : array[lane_t] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase          : phase_t;
  replay         : replay_t;
  position       : position_t;
  pointer        : row_t;
  bytes          : 0..BYTES_MAX;
  row_position   : array[row_t] of position_t;
  encoder_wrote  : array[row_t] of boolean;
  ready          : array[segment_t] of boolean;
  append_segment : segment_t;
  low_done       : boolean;
  appended       : boolean;
  left_append    : boolean;
  from_zero      : boolean;
  refill         : refill_t;
  delay          : 0..START_MAX;
  next_word      : word_t;
  remaining      : 0..ROWS;
  refill_cycles  : 0..REFILL_BOUND;
  stage          : array[1..READ_CYCLES] of stage_t;
  event_done     : boolean;
  stop_request   : boolean;
  held_cycles    : 0..HOLD_BOUND;
  ending         : ending_t;
  partial_word   : boolean;

-- ============================================================================
-- Row geometry
-- ============================================================================

function segment_of(row : row_t) : segment_t;
begin
  return row / SEGMENT_ROWS;
end;

function word_of(row : row_t) : word_t;
begin
  return row / WORD_ROWS;
end;

-- Position that refill gives row, -1 outside the range R-1 down to max(0,R-ROWS)
function range_position(row : row_t) : position_t;
var distance : 0..ROWS-1;
begin
  distance := (replay - 1 - row + 4 * ROWS) % ROWS;
  if replay - 1 - distance >= 0 then
    return replay - 1 - distance;
  else
    return -1;
  end;
end;

-- Shadow lane contents, -1 where a whole-word write left no valid byte
function shadow_data(row : row_t) : position_t;
begin
  if FAULT_NO_BYTE_MASK & replay > 0
     & word_of(row) = word_of((replay - 1) % ROWS)
     & row % WORD_ROWS > (replay - 1) % WORD_ROWS then
    return -1;
  end;
  return range_position(row);
end;

function word_positions(word : word_t) : 0..WORD_ROWS;
var count : 0..WORD_ROWS;
begin
  count := 0;
  for lane : lane_t do
    if range_position(word * WORD_ROWS + lane) >= 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ============================================================================
-- Readiness mask
-- ============================================================================

function low_index() : 0..SEGMENT_ROWS-1;
begin
  if appended & segment_of(pointer) = append_segment & !FAULT_LOW_FROM_ZERO then
    return replay % SEGMENT_ROWS;
  end;
  return 0;
end;

function row_valid(row : row_t) : boolean;
var index : 0..SEGMENT_ROWS-1;
begin
  index := row % SEGMENT_ROWS;
  return ready[segment_of(row)]
       | (segment_of(row) = segment_of(pointer)
          & low_index() <= index & index < pointer % SEGMENT_ROWS)
       | (segment_of(row) = append_segment & low_done
          & index < replay % SEGMENT_ROWS);
end;

function true_history(row : row_t) : boolean;
begin
  return row_position[row] >= 0
       & row_position[row] % ROWS = row
       & row_position[row] >= position - ROWS
       & row_position[row] < position;
end;

-- ============================================================================
-- Pipeline procedures
-- ============================================================================

procedure clear_stage(k : 1..READ_CYCLES);
begin
  stage[k].valid := false;
  undefine stage[k].word;
  undefine stage[k].last;
  undefine stage[k].stale;
  undefine stage[k].skip;
end;

function refill_idle() : boolean;
begin
  for k : 1..READ_CYCLES do
    if stage[k].valid then return false; end;
  end;
  return refill = STOPPED;
end;

procedure stop_refill();
begin
  refill := STOPPED;
  undefine delay;
  undefine next_word;
  undefine remaining;
end;

procedure drop_or_mark_in_flight();
begin
  for k : 1..READ_CYCLES do
    if stage[k].valid then
      if FIX_DROP_IN_FLIGHT then
        clear_stage(k);
      else
        stage[k].stale := true;
      end;
    end;
  end;
end;

procedure check_refill_done();
begin
  if refill_idle() then
    undefine refill_cycles;
  end;
end;

-- Append with R bytes replayed
procedure start_append(r : replay_t);
begin
  phase          := ENCODE;
  replay         := r;
  position       := r;
  pointer        := r % ROWS;
  bytes          := 0;
  append_segment := (r % ROWS) / SEGMENT_ROWS;
  low_done       := (r % SEGMENT_ROWS = 0);
  appended       := true;
  left_append    := false;
  from_zero      := (r % SEGMENT_ROWS = 0);
  refill         := WAITING;
  delay          := 0;
  undefine next_word;
  undefine remaining;
  refill_cycles  := 0;
  stop_request   := false;
  ending         := RUNS;
  undefine held_cycles;
  for row : row_t do
    row_position[row]  := -1;
    encoder_wrote[row] := false;
  end;
  for segment : segment_t do
    ready[segment] := false;
  end;
end;

-- ============================================================================
-- One clk_core edge
-- ============================================================================

procedure clock(byte : boolean; start : boolean);
var
  encoder_now           : boolean;
  issue                 : boolean;
  issue_word            : word_t;
  issue_count           : 0..WORD_ROWS;
  all_written           : boolean;
  row                   : row_t;
  data                  : position_t;
  skip                  : boolean;
  segment               : segment_t;
  written_lanes_skipped : boolean;
  written_lanes_written : boolean;
begin
  written_lanes_skipped := false;
  written_lanes_written := false;
  encoder_now := phase = ENCODE & byte & bytes < BYTES_MAX;

  -- Refill issue decision, from this cycle's registers
  issue := false;
  if refill = RUNNING & stop_request then
    stop_refill();
    drop_or_mark_in_flight();
    ending := COMMANDED;
  elsif refill = RUNNING then
    all_written := true;
    for lane : lane_t do
      if !encoder_wrote[next_word * WORD_ROWS + lane] then
        all_written := false;
      end;
    end;
    if all_written then
      stop_refill();
      ending := MET;
    else
      issue       := true;
      issue_word  := next_word;
      issue_count := word_positions(next_word);
    end;
  end;

  -- Refill row write
  if stage[READ_CYCLES].valid then
    for lane : lane_t do
      row := stage[READ_CYCLES].word * WORD_ROWS + lane;
      if range_position(row) >= 0 then
        if FAULT_CHECK_AT_READ then
          skip := stage[READ_CYCLES].skip[lane];
        elsif FAULT_WHOLE_WORD then
          skip := false;
        else
          skip := encoder_wrote[row];
        end;
        skip := skip | (encoder_now & row = pointer);
        if skip then
          written_lanes_skipped := true;
        else
          written_lanes_written := true;
        end;
        if !skip then
          if stage[READ_CYCLES].stale then
            data := -1;
          else
            data := shadow_data(row);
          end;
          assert !encoder_wrote[row] "refill overwrites a row the encoder wrote";
          assert row_position[row] < 0 | data > row_position[row] "refill write older than the row";
          row_position[row] := data;
        end;
      end;
    end;

    if written_lanes_skipped & written_lanes_written & !stage[READ_CYCLES].stale then
      partial_word := true;
    end;

    -- Readiness set by the write
    segment := stage[READ_CYCLES].word / WORDS_PER_SEGMENT;
    if stage[READ_CYCLES].word % WORDS_PER_SEGMENT = 0 then
      if segment = append_segment then
        low_done := true;
      else
        ready[segment] := true;
      end;
    end;
    if stage[READ_CYCLES].last & replay >= ROWS & !FAULT_FINISH_AT_READ then
      ready[append_segment] := true;
    end;
  end;

  -- Encoder row write
  if encoder_now then
    assert position > row_position[pointer] "encoder write older than the row";
    row_position[pointer]  := position;
    encoder_wrote[pointer] := true;
    if pointer % SEGMENT_ROWS = SEGMENT_ROWS - 1 then
      if from_zero then
        ready[segment_of(pointer)] := true;
      end;
      if appended & segment_of(pointer) = append_segment then
        left_append := true;
      end;
    end;
    position := position + 1;
    bytes    := bytes + 1;
    pointer  := (pointer + 1) % ROWS;
    if pointer % SEGMENT_ROWS = 0 then
      from_zero := true;
    end;
  end;
  if appended & left_append & low_done then
    ready[append_segment] := true;
  end;

  -- Read pipeline
  for k := READ_CYCLES to 2 by -1 do
    stage[k] := stage[k-1];
  end;
  clear_stage(1);
  if issue then
    stage[1].valid := true;
    stage[1].word  := issue_word;
    stage[1].last  := (remaining = issue_count);
    stage[1].stale := false;
    if FAULT_CHECK_AT_READ then
      for lane : lane_t do
        stage[1].skip[lane] := encoder_wrote[issue_word * WORD_ROWS + lane];
      end;
    end;
    remaining := remaining - issue_count;
    if remaining = 0 then
      if FAULT_FINISH_AT_READ & replay >= ROWS then
        ready[append_segment] := true;
      end;
      stop_refill();
      ending := COUNTED;
    else
      next_word := (issue_word + WORDS - 1) % WORDS;
    end;
  end;

  -- Refill start, once the last shadow write has completed
  if refill = WAITING then
    if start | delay = START_MAX then
      if replay = 0 then
        stop_refill();
        ending := COUNTED;
      else
        refill    := RUNNING;
        undefine delay;
        next_word := word_of((replay - 1) % ROWS);
        if replay < ROWS then
          remaining := replay;
        else
          remaining := ROWS;
        end;
      end;
    else
      delay := delay + 1;
    end;
  end;

  -- Refill bound
  if !isundefined(refill_cycles) then
    assert refill_cycles < REFILL_BOUND "refill does not stop";
    refill_cycles := refill_cycles + 1;
  end;
  check_refill_done();

  -- Rebuild held until refill has stopped
  if phase = HELD then
    assert held_cycles < HOLD_BOUND "rebuild held forever";
    held_cycles := held_cycles + 1;
    if refill = STOPPED then
      start_append(0);
      if !FIX_DROP_IN_FLIGHT then
        for k : 1..READ_CYCLES do
          if stage[k].valid then
            stage[k].stale := true;
          end;
        end;
      else
        for k : 1..READ_CYCLES do
          clear_stage(k);
        end;
      end;
      check_refill_done();
    end;
  end;
  if refill_idle() then
    stop_request := false;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset r : replay_t do
  startstate "append"
  begin
    for k : 1..READ_CYCLES do
      clear_stage(k);
    end;
    event_done := false;
    partial_word := false;
    start_append(r);
  end;
end;

ruleset byte : boolean do
  ruleset start : boolean do
    rule "cycle"
      true
    ==>
    begin
      clock(byte, start);
    end;
  end;
end;

ruleset event : event_t do
  rule "command"
    phase = ENCODE & !event_done
  ==>
  begin
    clock(false, false);
    event_done := true;
    switch event
    case ACCESS_POINT:
      -- Position 0, every ready bit cleared, refill stopped
      if refill != STOPPED then
        stop_refill();
      end;
      drop_or_mark_in_flight();
      position  := 0;
      pointer   := 0;
      bytes     := 0;
      appended  := false;
      left_append := false;
      from_zero := true;
      if FIX_CLEAR_LOW_DONE then
        low_done := false;
      end;
      for row : row_t do
        row_position[row] := -1;
      end;
      for segment : segment_t do
        ready[segment] := false;
      end;
      check_refill_done();
    case APPEND_EMPTY:
      -- INDEX_COUNT 0, so R is 0 once refill has stopped
      if refill = RUNNING then
        stop_request := true;
      elsif refill = WAITING then
        stop_refill();
      end;
      phase       := HELD;
      held_cycles := 0;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a valid row holds its true history position"
  phase = ENCODE ->
    forall row : row_t do
      row_valid(row) -> true_history(row)
    end;

liveness "refill stops"
  refill_idle();

liveness "a held rebuild proceeds"
  phase = ENCODE;

cover "refill meets the encoder below the replay"
  ending = MET & replay < ROWS & !event_done;

cover "refill meets the encoder after wrapping"
  ending = MET & replay >= ROWS & !event_done;

cover "refill writes the rest of a partly written word"
  partial_word;

cover "a refilled row is used by the match logic"
  phase = ENCODE & appended
  & exists row : row_t do
      row_valid(row) & row_position[row] >= 0 & row_position[row] < replay
    end;

cover "every segment ready after an append"
  appended & forall segment : segment_t do ready[segment] end;
