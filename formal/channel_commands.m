-- ----------------------------------------------------------------------------
-- channel_commands.m : channel commands, resets and BIST as messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  RECORDS_MAX : 2;
  WRITES_MAX  : 3;
  RESETS_MAX  : 1;
  FIFO_WORDS  : 2;

  -- Fixes of the specification, true in the checked model
  FIX_BIST_STOP_FIRST   : true;
  FIX_BIST_WAIT_OPEN    : true;
  FIX_HOLD_FOR_DROP     : true;
  FIX_POINTERS_HOLD     : true;
  FIX_LEVELS_FROZEN     : true;
  FIX_DROP_OWED_STREAMS : true;

  -- Port sentence of the specification as written, false in the checked model
  CHECK_PORTS_LITERAL : false;

  -- Every replay stream that an accepted APPEND owes is sent whole
  SOURCE_ENDS_STREAMS : true;

type
  tag_t      : 0..WRITES_MAX;
  domain_t   : enum { RUN, RESET, FLUSH };
  state_t    : enum { IDLE, ENCODE, REBUILD };
  request_t  : enum { NONE, ACCESS_POINT, APPEND_EMPTY, APPEND_ONE, ABORT,
                      TWO_BITS, BIST_START };
  refill_t   : enum { OFF, RUNNING, STOPPING };
  decoder_t  : enum { READY, HELD, DECODE };
  port_t     : enum { BOUNDARY, MIDDLE, DROPPING };
  bist_t     : enum { BIST_OFF, BIST_STOPPING, BIST_RUN };

  word_t : record
    last    : boolean;
    phantom : boolean;
    tag     : tag_t;
  end;

  fifo_t : record
    words   : array[0..FIFO_WORDS-1] of word_t;
    count   : 0..FIFO_WORDS;
    seen    : 0..FIFO_WORDS;
    moved   : boolean;
    corrupt : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Host and register port
  writes_left  : 0..WRITES_MAX;
  request      : request_t;
  acknowledged : boolean;
  appends      : tag_t;

  -- Channel control, decoder, refill and byte feed (clk_core)
  core                  : domain_t;
  state                 : state_t;
  pending               : request_t;
  record_open           : boolean;
  refill                : refill_t;
  decoder               : decoder_t;
  held_count            : 0..1;
  drops                 : 0..WRITES_MAX;
  expected              : tag_t;
  bist                  : bist_t;
  bist_stop             : boolean;
  loss                  : boolean;
  core_request          : boolean;
  core_ack              : boolean;
  core_sees_buf_request : boolean;
  core_sees_buf_ack     : boolean;
  core_sees_stopped     : boolean;
  busy_frozen           : boolean;
  ports_frozen          : boolean;

  -- Stream ports (clk_buf)
  buf                   : domain_t;
  buf_request           : boolean;
  buf_ack               : boolean;
  buf_sees_core_request : boolean;
  buf_sees_core_ack     : boolean;
  buf_sees_bist_stop    : boolean;
  buf_sees_busy         : boolean;
  record_port           : port_t;
  rebuild_port          : port_t;
  rebuild_drop          : 0..WRITES_MAX;
  abort_word            : boolean;

  -- FIFOs
  record_fifo  : fifo_t;
  rebuild_fifo : fifo_t;
  output_fifo  : fifo_t;

  -- Buffer manager
  records_left : 0..RECORDS_MAX;
  record_word  : 0..1;
  record_tag   : 0..RECORDS_MAX;
  streams      : array[0..WRITES_MAX-1] of tag_t;
  stream_count : 0..WRITES_MAX;
  stream_word  : 0..1;

  -- Reset bookkeeping
  resets_left : 0..RESETS_MAX;
  lost        : boolean;

-- ============================================================================
-- FIFO procedures
-- ============================================================================

procedure fifo_clear(var fifo : fifo_t);
begin
  for i : 0..FIFO_WORDS-1 do
    undefine fifo.words[i];
  end;
  fifo.count   := 0;
  fifo.seen    := 0;
  fifo.moved   := false;
  fifo.corrupt := false;
end;

procedure fifo_push(var fifo : fifo_t; last : boolean; tag : tag_t);
begin
  assert fifo.count < FIFO_WORDS "FIFO overflow";
  fifo.words[fifo.count].last    := last;
  fifo.words[fifo.count].phantom := false;
  fifo.words[fifo.count].tag     := tag;
  fifo.count := fifo.count + 1;
end;

-- A write pointer reset below the read pointer looks like a full FIFO
function fifo_head(fifo : fifo_t) : word_t;
var phantom : word_t;
begin
  if fifo.corrupt & fifo.seen = 0 then
    phantom.last    := false;
    phantom.phantom := true;
    phantom.tag     := 0;
    return phantom;
  end;
  return fifo.words[0];
end;

procedure fifo_pop(var fifo : fifo_t);
begin
  for i : 0..FIFO_WORDS-2 do
    fifo.words[i] := fifo.words[i+1];
  end;
  undefine fifo.words[FIFO_WORDS-1];
  fifo.count := fifo.count - 1;
  fifo.seen  := fifo.seen - 1;
  fifo.moved := true;
end;

function fifo_readable(fifo : fifo_t) : boolean;
begin
  return fifo.seen > 0 | fifo.corrupt;
end;

function fifos_empty() : boolean;
begin
  return record_fifo.count = 0 & rebuild_fifo.count = 0 & output_fifo.count = 0;
end;

-- ============================================================================
-- Conditions
-- ============================================================================

function core_open() : boolean;
begin
  return core = RUN & !core_sees_buf_request & !core_ack;
end;

function buf_open() : boolean;
begin
  return buf = RUN & !buf_sees_core_request & !buf_ack & !buf_request
       & !buf_sees_bist_stop;
end;

function ports_open_record() : boolean;
begin
  return record_port = MIDDLE | rebuild_port = MIDDLE;
end;

-- ============================================================================
-- Channel control
-- ============================================================================

procedure stop_refill();
begin
  if refill = RUNNING then
    refill := STOPPING;
  end;
end;

procedure execute(command : request_t);
begin
  switch command
  case ACCESS_POINT:
    stop_refill();
    state := ENCODE;
    loss  := false;
  case APPEND_EMPTY, APPEND_ONE:
    if drops > 0 & !FIX_HOLD_FOR_DROP then
      error "rebuild start reaches a decoder that drops a replay stream";
    end;
    if decoder != READY then
      error "rebuild start reaches a busy decoder";
    end;
    stop_refill();
    state   := REBUILD;
    decoder := HELD;
    loss    := false;
    if command = APPEND_ONE then
      held_count := 1;
    else
      held_count := 0;
    end;
  case ABORT:
    if state = REBUILD then
      if decoder = DECODE | decoder = HELD & held_count = 1 then
        drops := drops + 1;
      end;
      decoder  := READY;
      undefine held_count;
      expected := 0;
    end;
    stop_refill();
    state := IDLE;
  else
    error "unexpected command";
  end;
end;

-- The buffer manager owes the replay stream of an accepted APPEND
procedure append_owed(command : request_t);
begin
  if command = APPEND_ONE then
    appends  := appends + 1;
    expected := appends;
    streams[stream_count] := appends;
    stream_count := stream_count + 1;
  end;
end;

procedure command_write(command : request_t);
begin
  if bist != BIST_OFF | pending != NONE | command = TWO_BITS then
    return;
  end;
  if state = REBUILD & command != ABORT then
    return;
  end;
  append_owed(command);
  if state = ENCODE & record_open then
    pending := command;
  else
    execute(command);
  end;
end;

procedure bist_write();
begin
  if bist != BIST_OFF | FIX_BIST_WAIT_OPEN & core_sees_stopped then
    return;
  end;
  if FIX_BIST_STOP_FIRST
     | state = IDLE & pending = NONE & drops = 0
       & record_fifo.seen = 0 & rebuild_fifo.seen = 0 & output_fifo.count = 0 then
    bist      := BIST_STOPPING;
    bist_stop := true;
  end;
end;

-- ============================================================================
-- Reset procedures
-- ============================================================================

procedure reset_core();
begin
  state       := IDLE;
  pending     := NONE;
  record_open := false;
  refill      := OFF;
  decoder     := READY;
  undefine held_count;
  drops       := 0;
  expected    := 0;
  bist        := BIST_OFF;
  bist_stop   := false;
  core_ack    := false;
  core_sees_buf_request := false;
  core_sees_buf_ack     := false;
  core_sees_stopped     := false;
  if acknowledged then
    request      := NONE;
    acknowledged := false;
  end;
end;

-- The buffer manager restarts with the clk_buf domain
procedure reset_buf();
begin
  buf_ack       := false;
  buf_sees_core_request := false;
  buf_sees_core_ack     := false;
  buf_sees_bist_stop    := false;
  buf_sees_busy         := false;
  record_port   := BOUNDARY;
  rebuild_port  := BOUNDARY;
  rebuild_drop  := 0;
  abort_word    := false;
  if record_word = 1 then
    record_word  := 0;
    records_left := records_left + 1;
  end;
  stream_word  := 0;
end;

procedure stream_sent();
begin
  for i : 0..WRITES_MAX-2 do
    streams[i] := streams[i+1];
  end;
  streams[WRITES_MAX-1] := 0;
  stream_count := stream_count - 1;
end;

procedure flush_fifos();
begin
  fifo_clear(record_fifo);
  fifo_clear(rebuild_fifo);
  fifo_clear(output_fifo);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power on"
begin
  writes_left  := WRITES_MAX;
  request      := NONE;
  acknowledged := false;
  appends      := 0;

  core := RUN;
  reset_core();
  loss          := false;
  core_request  := false;
  busy_frozen   := false;
  ports_frozen  := false;

  buf := RUN;
  buf_request  := false;
  records_left := RECORDS_MAX;
  record_word  := 0;
  record_tag   := 0;
  for i : 0..WRITES_MAX-1 do
    streams[i] := 0;
  end;
  stream_count := 0;
  reset_buf();

  flush_fifos();
  resets_left := RESETS_MAX;
  lost        := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset command : request_t do
  rule "host writes a register"
    command != NONE & request = NONE & writes_left > 0
  ==>
  begin
    request     := command;
    writes_left := writes_left - 1;
  end;
end;

rule "register access carried out"
  request != NONE & !acknowledged & core_open()
==>
begin
  if request = BIST_START then
    bist_write();
  else
    command_write(request);
  end;
  acknowledged := true;
end;

rule "host lowers the request"
  acknowledged
==>
begin
  request      := NONE;
  acknowledged := false;
end;

-- ============================================================================
-- Channel units
-- ============================================================================

rule "refill finishes or drains"
  core = RUN & refill != OFF
==>
begin
  refill := OFF;
end;

rule "held rebuild proceeds"
  core_open() & decoder = HELD & refill = OFF & drops = 0
==>
begin
  if held_count = 0 then
    state   := ENCODE;
    decoder := READY;
    refill  := RUNNING;
  else
    decoder := DECODE;
  end;
  undefine held_count;
end;

rule "decoder reads a replay word"
  core_open() & fifo_readable(rebuild_fifo) & (decoder = DECODE | drops > 0)
==>
var word : word_t;
begin
  word := fifo_head(rebuild_fifo);
  if word.phantom then
    error "decoder reads a word that was never written";
  end;
  fifo_pop(rebuild_fifo);
  if drops > 0 then
    if word.last then
      drops := drops - 1;
    end;
  else
    if word.tag != expected then
      error "rebuild decodes the replay stream of another append";
    end;
    if word.last then
      state    := ENCODE;
      decoder  := READY;
      expected := 0;
      refill   := RUNNING;
    end;
  end;
end;

rule "decoder finds an error"
  core_open() & decoder = DECODE
==>
begin
  decoder  := READY;
  drops    := drops + 1;
  expected := 0;
  state    := IDLE;
end;

rule "byte feed reads a record word"
  core_open() & state = ENCODE & fifo_readable(record_fifo)
  & output_fifo.count < FIFO_WORDS
==>
var word : word_t;
begin
  word := fifo_head(record_fifo);
  if word.phantom then
    error "byte feed reads a word that was never written";
  end;
  fifo_pop(record_fifo);
  if !word.last then
    if record_open then
      error "first record word inside a record";
    end;
    record_open := true;
  else
    if !record_open then
      error "record tail without its first word";
    end;
    fifo_push(output_fifo, true, word.tag);
    record_open := false;
    if pending != NONE then
      execute(pending);
      pending := NONE;
    end;
  end;
end;

rule "BIST starts or is refused"
  core_open() & bist = BIST_STOPPING & core_sees_stopped
==>
begin
  if !FIX_BIST_STOP_FIRST
     | state = IDLE & pending = NONE & fifos_empty() & drops = 0
       & !ports_open_record() then
    bist := BIST_RUN;
  else
    bist      := BIST_OFF;
    bist_stop := false;
  end;
end;

rule "BIST ends"
  core_open() & bist = BIST_RUN
==>
begin
  bist      := BIST_OFF;
  bist_stop := false;
  flush_fifos();
end;

-- ============================================================================
-- Stream ports and buffer manager
-- ============================================================================

rule "record port takes a word"
  buf_open() & record_fifo.count < FIFO_WORDS
  & (record_word = 1 | records_left > 0)
==>
var last : boolean;
begin
  last := (record_word = 1);
  if record_word = 0 then
    records_left := records_left - 1;
    record_tag   := RECORDS_MAX - records_left;
    record_word  := 1;
  else
    record_word  := 0;
  end;
  if record_port = DROPPING then
    if last then
      record_port := BOUNDARY;
    end;
  else
    fifo_push(record_fifo, last, record_tag);
    if last then
      record_port := BOUNDARY;
    else
      record_port := MIDDLE;
    end;
  end;
end;

rule "rebuild port takes a word"
  buf_open() & rebuild_fifo.count < FIFO_WORDS & stream_count > 0
==>
var last : boolean;
begin
  last := (stream_word = 1);
  if rebuild_drop > 0 then
    if last then
      rebuild_drop := rebuild_drop - 1;
    end;
  else
    fifo_push(rebuild_fifo, last, streams[0]);
  end;
  if last then
    rebuild_port := BOUNDARY;
    stream_sent();
    stream_word  := 0;
  else
    rebuild_port := MIDDLE;
    stream_word  := 1;
  end;
end;

rule "buffer manager withholds an aborted stream"
  !SOURCE_ENDS_STREAMS & stream_count > 0 & stream_word = 0
  & streams[0] != expected
==>
begin
  stream_sent();
end;

rule "output port sends a word"
  buf_open() & (abort_word | fifo_readable(output_fifo))
==>
var word : word_t;
begin
  if abort_word then
    abort_word := false;
  else
    word := fifo_head(output_fifo);
    if word.phantom then
      error "output port sends a word that was never written";
    end;
    fifo_pop(output_fifo);
  end;
end;

-- ============================================================================
-- Synchronizers
-- ============================================================================

rule "record write pointer reaches clk_core"
  core = RUN & record_fifo.seen != record_fifo.count & !record_fifo.corrupt
==>
begin
  record_fifo.seen := record_fifo.count;
end;

rule "rebuild write pointer reaches clk_core"
  core = RUN & rebuild_fifo.seen != rebuild_fifo.count & !rebuild_fifo.corrupt
==>
begin
  rebuild_fifo.seen := rebuild_fifo.count;
end;

rule "output write pointer reaches clk_buf"
  buf = RUN & output_fifo.seen != output_fifo.count & !output_fifo.corrupt
==>
begin
  output_fifo.seen := output_fifo.count;
end;

rule "channel state level reaches clk_buf"
  buf = RUN & core = RUN & buf_sees_busy != (state != IDLE)
==>
begin
  buf_sees_busy := (state != IDLE);
end;

rule "BIST stop reaches clk_buf"
  buf = RUN & buf_sees_bist_stop != bist_stop
==>
begin
  buf_sees_bist_stop := bist_stop;
end;

rule "BIST stop acknowledge reaches clk_core"
  core = RUN & core_sees_stopped != buf_sees_bist_stop
==>
begin
  core_sees_stopped := buf_sees_bist_stop;
end;

-- ============================================================================
-- rst_core_n alone
-- ============================================================================

rule "rst_core_n asserted"
  resets_left > 0 & core = RUN & buf = RUN & !buf_request & !core_request
  & !buf_ack & !core_ack & !core_sees_buf_ack & !buf_sees_core_ack
==>
begin
  resets_left := resets_left - 1;
  busy_frozen := (state != IDLE);
  lost        := (state != IDLE);
  core := RESET;
  reset_core();
  if FIX_POINTERS_HOLD then
    core_request := true;
  else
    output_fifo.corrupt := output_fifo.moved;
  end;
end;

rule "rst_core_n released"
  core = RESET
==>
begin
  core         := FLUSH;
  core_request := true;
end;

rule "flush request reaches clk_buf"
  buf = RUN & buf_sees_core_request != core_request
==>
var busy : boolean;
begin
  buf_sees_core_request := core_request;
  if core_request then
    -- LOSS kept in clk_buf
    if FIX_LEVELS_FROZEN then
      busy := busy_frozen;
    else
      busy := buf_sees_busy;
    end;
    lost := lost | ports_open_record() | !fifos_empty();
    loss := busy | ports_open_record() | !fifos_empty();

    -- Drop the rest of cut records and streams
    if record_port = MIDDLE then
      record_port := DROPPING;
    end;
    -- Owed streams not yet taken, from the frozen counts of both sides
    if FIX_DROP_OWED_STREAMS then
      rebuild_drop := stream_count;
    elsif rebuild_port = MIDDLE then
      rebuild_drop := 1;
    end;
    if rebuild_port = MIDDLE then
      rebuild_port := DROPPING;
    end;
    flush_fifos();
    buf_ack    := true;
    abort_word := true;
  else
    buf_ack := false;
  end;
end;

rule "flush acknowledge reaches clk_core"
  core = FLUSH & !core_sees_buf_ack & buf_ack
==>
begin
  core_sees_buf_ack := true;
  core         := RUN;
  core_request := false;
  assert loss = lost "LOSS differs from what the reset lost";
end;

rule "flush acknowledge falls in clk_core"
  core = RUN & core_sees_buf_ack & !buf_ack
==>
begin
  core_sees_buf_ack := false;
end;

-- ============================================================================
-- rst_buf_n alone
-- ============================================================================

rule "rst_buf_n asserted"
  resets_left > 0 & core = RUN & buf = RUN & !buf_request & !core_request
  & !buf_ack & !core_ack & !core_sees_buf_ack & !buf_sees_core_ack
==>
begin
  resets_left  := resets_left - 1;
  ports_frozen := ports_open_record();
  lost         := ports_open_record();
  buf := RESET;
  reset_buf();
  if FIX_POINTERS_HOLD then
    buf_request := true;
  else
    record_fifo.corrupt  := record_fifo.moved;
    rebuild_fifo.corrupt := rebuild_fifo.moved;
  end;
end;

rule "rst_buf_n released"
  buf = RESET
==>
begin
  buf         := FLUSH;
  buf_request := true;
end;

rule "flush request reaches clk_core"
  core = RUN & core_sees_buf_request != buf_request
==>
var
  words : boolean;
  ports : boolean;
begin
  core_sees_buf_request := buf_request;
  if buf_request then
    -- LOSS kept in clk_core
    lost := lost | state != IDLE | !fifos_empty();
    if FIX_POINTERS_HOLD then
      words := !fifos_empty();
    else
      words := record_fifo.seen > 0 | rebuild_fifo.seen > 0 | output_fifo.count > 0;
    end;
    ports := FIX_LEVELS_FROZEN & ports_frozen;
    loss  := state != IDLE | words | ports;

    -- Channel to IDLE, the buffer manager starts again
    if state != IDLE then
      state       := IDLE;
      pending     := NONE;
      record_open := false;
      stop_refill();
      decoder     := READY;
      undefine held_count;
      expected    := 0;
    end;

    -- Owed streams come again whole, from the frozen counts of both sides
    if FIX_DROP_OWED_STREAMS then
      drops := stream_count;
    else
      drops := 0;
    end;
    flush_fifos();
    core_ack := true;
  else
    core_ack := false;
  end;
end;

rule "flush acknowledge reaches clk_buf"
  buf = FLUSH & !buf_sees_core_ack & core_ack
==>
begin
  buf_sees_core_ack  := true;
  buf                := RUN;
  buf_request        := false;
  abort_word         := true;
  buf_sees_bist_stop := bist_stop;
  assert loss = lost "LOSS differs from what the reset lost";
end;

rule "flush acknowledge falls in clk_buf"
  buf = RUN & buf_sees_core_ack & !core_ack
==>
begin
  buf_sees_core_ack := false;
end;

-- ============================================================================
-- Quiet end
-- ============================================================================

rule "nothing left to do"
  writes_left = 0 & request = NONE & decoder = READY & drops = 0
  & refill = OFF & pending = NONE & bist = BIST_OFF
  & core = RUN & buf = RUN & !core_request & !buf_request
  & !core_ack & !buf_ack & !core_sees_buf_ack & !buf_sees_core_ack
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a rebuild never runs while refill owns the shadow port"
  decoder = DECODE -> refill = OFF;

invariant "BIST never runs with traffic"
  bist = BIST_RUN ->
    (state = IDLE & pending = NONE & fifos_empty() & drops = 0
     & !ports_open_record() & !buf_open());

invariant "no port is open while either reset is active"
  CHECK_PORTS_LITERAL -> (buf_open() -> core = RUN);

liveness "a held rebuild proceeds"
  decoder != HELD;

liveness "a rebuild finishes or is stopped"
  decoder = READY & drops = 0;

liveness "refill finishes or is stopped"
  refill = OFF;

cover "an APPEND waits for refill to stop"
  decoder = HELD & refill != OFF;

cover "an APPEND waits for the drop of an aborted stream"
  decoder = HELD & drops > 0;

cover "a command waits for the end of a record"
  pending != NONE;

cover "a rebuild decodes its replay stream"
  decoder = DECODE & rebuild_fifo.count > 0;

cover "a BIST start finds traffic after the ports stopped"
  bist = BIST_STOPPING & core_sees_stopped & !fifos_empty();

cover "BIST runs"
  bist = BIST_RUN;

cover "the record port drops the tail of a cut record"
  record_port = DROPPING;

cover "the rebuild port drops owed replay streams"
  rebuild_drop > 0 & core = RUN;

cover "LOSS is set"
  loss;
