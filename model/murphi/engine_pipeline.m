-- ============================================================================
-- engine_pipeline.m
-- Compensation engine pipeline, one transmit clock per step
-- ============================================================================

const
  BANK        : 4;
  COUNT       : 8;
  WINDOW      : 4;
  RECOGNITION : 2;
  MIN_GAP     : 1;
  WATERMARK   : 2;
  LIMIT       : 3;
  MARK_K      : 2;
  SEEK_K      : 3;
  K_MAX       : 3;

  -- Edges from a receive write to its first use by the transmit side
  CROSSING    : 3;

  -- Window reads are issued in the cycles with phase 0 to READ_LAST
  READ_LAST   : 2;

  -- Lost clock, drain and flush
  LOST_CLOCK  : false;

  -- Column kinds sent by the source besides fill, sequence A, markers, SOF, EOF
  SOURCE_SEQ_B  : false;
  SOURCE_SIGNAL : false;

type
  count_t  : 0..COUNT - 1;
  stamp_t  : 0..COUNT - 1;
  kind_t   : enum { FILL, SEQ_A, SEQ_B, SIGNAL, MARK, SOF, DATA, EOF, ABORT };
  column_t : record
    kind  : kind_t;
    pos   : 1..RECOGNITION;
    stamp : stamp_t;
  end;
  state_t   : enum { FILLGEN, SEEK, START, TRAFFIC };
  request_t : enum { NONE, DELETE, INSERT };
  origin_t  : enum { SOURCE, COPY, GENERATED };
  seen_t    : enum { CLEARED, OTHER, SEEN_A, SEEN_B };

var
  -- source
  source_frame : boolean;
  source_k     : 0..SEEK_K - 1;
  source_gap   : 0..2;
  source_seq   : kind_t;
  source_pos   : 1..RECOGNITION;

  -- receive side and crossing
  write_count  : count_t;
  bank         : array [0..BANK - 1] of column_t;
  write_age    : 0..CROSSING;
  synced       : count_t;
  lost         : boolean;
  rx_wait      : boolean;

  -- engine
  phase         : 0..3;
  state         : state_t;
  read_count    : count_t;
  snapshot      : count_t;
  window_end    : count_t;
  ram_busy      : boolean;
  ram_address   : count_t;
  request       : request_t;
  gap_position  : 0..MIN_GAP;
  run_position  : 0..RECOGNITION;
  run_seq       : kind_t;
  slot_count    : 0..K_MAX;
  frame_open    : boolean;
  last_sent     : kind_t;
  last_consumed : seen_t;
  draining      : boolean;

  -- output checker
  out_frame     : boolean;
  out_gap       : 0..MIN_GAP;
  run_active    : boolean;
  run_kind      : kind_t;
  run_length    : 1..RECOGNITION;
  run_first     : 1..RECOGNITION;
  run_source    : 1..RECOGNITION;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_seq(kind : kind_t) : boolean;
begin
  return kind = SEQ_A | kind = SEQ_B;
end;

function seen_of(kind : kind_t) : seen_t;
begin
  if kind = SEQ_A then return SEEN_A; end;
  if kind = SEQ_B then return SEEN_B; end;
  return OTHER;
end;

function distance(origin : count_t; target : count_t) : count_t;
begin
  return (target + COUNT - origin) % COUNT;
end;

function held(offset : count_t) : boolean;
begin
  return offset < distance(read_count, window_end);
end;

-- Every column used by a decision must already be in the window.
function read(index : count_t) : column_t;
var
  column : column_t;
begin
  assert held(distance(read_count, index)) "decision used a column outside the window";
  column := bank[index % BANK];
  assert !isundefined(column.kind) "unwritten column read";
  assert column.stamp = index "stale column read";
  return column;
end;

-- ----------------------------------------------------------------------------
-- Output checker
-- ----------------------------------------------------------------------------

procedure end_run(origin : origin_t);
begin
  if run_active & origin = SOURCE & run_length < RECOGNITION then
    assert run_first = 1 "sequence run cut below the recognition count";
  end;
  run_active := false;
  undefine run_kind;
  undefine run_length;
  undefine run_first;
  undefine run_source;
end;

procedure observe(column : column_t; origin : origin_t);
begin
  -- frames and gaps
  switch column.kind
  case SOF:
    assert !out_frame "SOF inside a frame";
    assert out_gap >= MIN_GAP "gap below the minimum";
    out_frame := true;
  case DATA:
    assert out_frame "frame word outside a frame";
  case EOF, ABORT:
    assert out_frame "EOF outside a frame";
    out_frame := false;
    out_gap := 0;
  case FILL:
    assert !out_frame "frame broken by fill";
    if out_gap < MIN_GAP then out_gap := out_gap + 1; end;
  else
    assert !out_frame "frame broken by an ordered set";
  endswitch;

  -- sequence runs
  if is_seq(column.kind) then
    if run_active & column.kind = run_kind then
      if origin = COPY then
        assert run_length >= RECOGNITION "short run extended by an insertion";
      end;
      if run_length < RECOGNITION then run_length := run_length + 1; end;
    else
      end_run(origin);
      assert origin = SOURCE "run started by a copy";
      run_active := true;
      run_kind := column.kind;
      run_length := 1;
      run_first := column.pos;
      run_source := column.pos;
    end;
    if origin = SOURCE & column.pos > run_source then
      run_source := column.pos;
    end;
    assert run_length < RECOGNITION | run_source >= RECOGNITION "short run completed";
  elsif column.kind != MARK then
    end_run(origin);
  end;
end;

procedure observe_delete(column : column_t);
begin
  if column.kind = FILL then
    assert out_gap >= MIN_GAP "gap cut by a deletion";
  elsif is_seq(column.kind) then
    assert run_active & column.kind = run_kind & run_length >= RECOGNITION
           "run cut by a deletion";
  else
    error "deleted column is neither fill nor sequence";
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

procedure send(column : column_t; origin : origin_t);
var
  sent : column_t;
begin
  sent := column;
  undefine sent.stamp;
  if !is_seq(sent.kind) then
    undefine sent.pos;
  end;
  observe(sent, origin);

  switch sent.kind
  case FILL:
    if gap_position < MIN_GAP then gap_position := gap_position + 1; end;
    run_position := 0;
  case SIGNAL:
    run_position := 0;
  case MARK:
  case SEQ_A, SEQ_B:
    gap_position := 0;
    if run_position > 0 & sent.kind = run_seq then
      if run_position < RECOGNITION then run_position := run_position + 1; end;
    else
      run_position := 1;
      run_seq := sent.kind;
    end;
  else
    gap_position := 0;
    run_position := 0;
  endswitch;
  if run_position = 0 then undefine run_seq; end;

  if sent.kind = MARK then
    slot_count := 0;
  elsif slot_count < K_MAX then
    slot_count := slot_count + 1;
  end;
  if sent.kind = SOF then frame_open := true; end;
  if sent.kind = EOF | sent.kind = ABORT then frame_open := false; end;
  last_sent := sent.kind;
end;

procedure send_kind(kind : kind_t);
var
  column : column_t;
begin
  undefine column;
  column.kind := kind;
  send(column, GENERATED);
end;

procedure send_fill();
begin
  if slot_count >= MARK_K then
    send_kind(MARK);
  else
    send_kind(FILL);
  end;
end;

procedure send_cut();
begin
  if frame_open then send_kind(ABORT); else send_kind(FILL); end;
end;

procedure consume();
begin
  undefine bank[read_count % BANK];
  read_count := (read_count + 1) % COUNT;
end;

procedure discard(column : column_t);
begin
  assert column.kind != MARK | state = SEEK "marker dropped";
  consume();
end;

function deletable(head : column_t) : boolean;
begin
  if head.kind = FILL then
    return gap_position >= MIN_GAP;
  elsif is_seq(head.kind) then
    return run_position >= RECOGNITION & head.kind = run_seq;
  end;
  return false;
end;

function insertable() : boolean;
begin
  return last_sent = FILL | (is_seq(last_sent) & run_position >= RECOGNITION);
end;

function legal_start(head : column_t; level : count_t) : boolean;
var
  matched : 0..BANK;
  column  : column_t;
  stopped : boolean;
begin
  if head.kind = FILL then return true; end;
  if !is_seq(head.kind) then return false; end;
  if last_consumed != seen_of(head.kind) then
    return true;
  end;

  matched := 0;
  stopped := false;
  for offset := 0 to BANK - 1 do
    if offset < level & !stopped then
      column := read((read_count + offset) % COUNT);
      if column.kind = head.kind then
        matched := matched + 1;
      elsif column.kind != MARK then
        stopped := true;
      end;
    end;
  endfor;
  return matched >= RECOGNITION;
end;

procedure traffic(level : count_t; drain : boolean);
var
  head : column_t;
  copy : column_t;
begin
  if level = 0 then
    if drain then
      assert read_count = write_count "whole column left in the bank after a lost clock";
    end;
    send_cut();
    state := FILLGEN;
    return;
  end;

  head := read(read_count);
  if request = DELETE & level >= 2 & deletable(head) then
    observe_delete(head);
    consume();
    request := NONE;
    send(read(read_count), SOURCE);
    consume();
  elsif request = INSERT & insertable() then
    undefine copy;
    copy.kind := last_sent;
    send(copy, COPY);
    request := NONE;
  else
    send(head, SOURCE);
    consume();
  end;
end;

procedure slot();
var
  used  : count_t;
  level : count_t;
  head  : column_t;
  drain : boolean;
begin
  -- flush, with the receive side cleared through an ideal handshake
  if state = FILLGEN & (lost | draining) then
    read_count := 0;
    snapshot := 0;
    window_end := 0;
    request := NONE;
    draining := false;
    write_count := 0;
    synced := 0;
    write_age := 0;
    rx_wait := false;
    undefine bank;
    send_fill();
    return;
  end;

  -- snapshot and window
  used := snapshot;
  snapshot := synced;
  level := distance(read_count, used);
  assert level <= BANK "write count behind the read count";
  assert window_end = (level < WINDOW ? used : (read_count + WINDOW) % COUNT)
    "window does not hold the next columns up to the snapshot";

  if lost & (state = SEEK | state = START) then
    state := FILLGEN;
  end;
  if lost & state = TRAFFIC then
    draining := true;
  end;
  drain := lost | draining;

  if state = TRAFFIC then
    if drain & request = INSERT then request := NONE; end;
  else
    request := NONE;
  end;

  -- overflow
  if level > LIMIT then
    for offset := 0 to BANK - 1 do
      if offset < level then
        undefine bank[(read_count + offset) % BANK];
      end;
    endfor;
    read_count := used;
    send_cut();
    state := FILLGEN;
    request := NONE;
    draining := false;
    return;
  end;

  switch state
  case FILLGEN:
    send_fill();
    if level >= WATERMARK & !lost then
      state := SEEK;
      last_consumed := CLEARED;
    end;

  case SEEK:
    if level = 0 then
      send_kind(FILL);
      state := FILLGEN;
    else
      head := read(read_count);
      if head.kind = MARK & slot_count >= SEEK_K then
        send(head, SOURCE);
        consume();
        state := START;
      else
        if head.kind != MARK then last_consumed := seen_of(head.kind); end;
        discard(head);
        send_kind(FILL);
      end;
    end;

  case START:
    if level = 0 then
      send_kind(FILL);
      state := FILLGEN;
    else
      head := read(read_count);
      if head.kind = MARK then
        send(head, SOURCE);
        consume();
      elsif legal_start(head, level) then
        state := TRAFFIC;
        traffic(level, drain);
      else
        if head.kind != MARK then last_consumed := seen_of(head.kind); end;
        discard(head);
        send_kind(FILL);
      end;
    end;

  case TRAFFIC:
    traffic(level, drain);
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Transmit clock edge
-- ----------------------------------------------------------------------------

rule "transmit clock edge"
  true
==>
  -- slot decision on the window as held before the edge
  if phase = 3 then
    slot();
    if distance(read_count, window_end) > WINDOW then
      window_end := read_count;
    end;
  end;

  -- RAM data registered one cycle after its read
  if ram_busy then
    if ram_address = window_end & distance(read_count, ram_address) < WINDOW then
      assert !isundefined(bank[ram_address % BANK].kind) "window loaded an unwritten column";
      assert bank[ram_address % BANK].stamp = ram_address "window loaded a stale column";
      window_end := (window_end + 1) % COUNT;
    end;
    ram_busy := false;
    undefine ram_address;
  end;

  -- next read
  if phase <= READ_LAST & window_end != snapshot
     & distance(read_count, window_end) < WINDOW then
    ram_busy := true;
    ram_address := window_end;
  end;

  -- write count crossing
  if write_age > 0 then
    if write_age = CROSSING then
      synced := (synced + 1) % COUNT;
      write_age := 0;
    else
      write_age := write_age + 1;
    end;
  end;

  phase := (phase + 1) % 4;
endrule;

-- ----------------------------------------------------------------------------
-- Receive side
-- ----------------------------------------------------------------------------

-- Source markers are at least SEEK_K columns apart, as at full size.
-- One write in flight at a time bounds the writes seen per slot to two, which
-- covers one column per four receive cycles at any phase and drift.
ruleset kind : kind_t do
  rule "receive side writes a column"
    !lost & !rx_wait & write_age = 0 & kind != ABORT & kind != DATA &
    (kind = SEQ_B -> SOURCE_SEQ_B) & (kind = SIGNAL -> SOURCE_SIGNAL) &
    isundefined(bank[write_count % BANK].kind) &
    (kind = FILL | kind = SIGNAL | kind = SEQ_A | kind = SEQ_B | kind = MARK
       -> !source_frame) &
    (kind = MARK -> source_k = SEEK_K - 1) &
    (kind = SOF -> !source_frame & source_gap = 2) &
    (kind = EOF -> source_frame)
  ==>
    bank[write_count % BANK].kind := kind;
    bank[write_count % BANK].stamp := write_count;
    if is_seq(kind) then
      if source_seq = kind then
        if source_pos < RECOGNITION then source_pos := source_pos + 1; end;
      else
        source_seq := kind;
        source_pos := 1;
      end;
      bank[write_count % BANK].pos := source_pos;
    elsif kind != MARK then
      source_seq := FILL;
    end;
    switch kind
    case FILL:
      if source_gap < 2 then source_gap := source_gap + 1; end;
    case SOF:
      source_frame := true;
    case EOF:
      source_frame := false;
      source_gap := 0;
    else
    endswitch;
    if kind = MARK then
      source_k := 0;
    elsif source_k < SEEK_K - 1 then
      source_k := source_k + 1;
    end;
    write_count := (write_count + 1) % COUNT;
    write_age := 1;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Clock monitor and servo
-- ----------------------------------------------------------------------------

rule "monitor reports lost"
  LOST_CLOCK & !lost & write_age = 0 & snapshot = write_count
==>
  lost := true;
  rx_wait := true;
endrule;

rule "monitor reports present"
  lost
==>
  lost := false;
endrule;

-- The request is read only at the decision edge, so it is raised only in the
-- cycle before one.
rule "servo requests a deletion"
  phase = 3 & state = TRAFFIC & request != DELETE
==>
  request := DELETE;
endrule;

rule "servo requests an insertion"
  phase = 3 & state = TRAFFIC & request != INSERT & !lost & !draining
==>
  request := INSERT;
endrule;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "transmit reset released"
  undefine bank;
  source_frame := false;
  source_k := SEEK_K - 1;
  source_gap := 2;
  source_seq := FILL;
  source_pos := 1;
  write_count := 0;
  write_age := 0;
  synced := 0;
  lost := false;
  rx_wait := false;

  phase := 0;
  state := FILLGEN;
  read_count := 0;
  snapshot := 0;
  window_end := 0;
  ram_busy := false;
  undefine ram_address;
  request := NONE;
  gap_position := 0;
  run_position := 0;
  undefine run_seq;
  slot_count := 0;
  frame_open := false;
  last_sent := FILL;
  undefine last_consumed;
  draining := false;

  out_frame := false;
  out_gap := MIN_GAP;
  run_active := false;
  undefine run_kind;
  undefine run_length;
  undefine run_first;
  undefine run_source;
endstartstate;

invariant "engine and checker agree on the open frame"
  frame_open = out_frame;

invariant "window never beyond the snapshot"
  distance(read_count, window_end) <= distance(read_count, snapshot)
  | distance(read_count, snapshot) > BANK;

liveness "traffic resumes"
  state = TRAFFIC;
