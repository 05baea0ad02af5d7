-- ============================================================================
-- column_protocol.m
-- Port column protocol across the elastic bank
-- ============================================================================

const
  BANK        : 4;
  COUNT       : 8;
  RECOGNITION : 2;
  MIN_GAP     : 1;
  WATERMARK   : 2;
  LIMIT       : 3;

  -- Marker spacing scaled down from 64, 4,000, 4,096 and 4,095
  MARK_K      : 2;
  SEEK_K      : 3;
  SOURCE_MAX  : 4;
  ACCEPT_MAX  : 9;
  K_MAX       : 3;

  -- Clock stops, PLL unlocks and transmit resets in one run
  FAULTS       : 1;
  FAULT_CLOCK  : true;
  FAULT_UNLOCK : true;
  FAULT_RESET  : true;

  -- Column kinds sent by the source besides fill, sequences, markers, SOF, EOF
  SOURCE_SIGNAL : false;
  SOURCE_DATA   : false;
  SOURCE_SEQ_A  : true;
  SOURCE_SEQ_B  : true;
  SOURCE_FRAMES : true;

  -- Changes to the slot procedure and flush, false for the original rule
  FIX_MARKER_REPEAT : true;
  FIX_FLUSH_ACK     : true;
  FIX_LOST_QUALIFY  : true;
  FIX_DRAIN_LATCH   : true;
  FIX_RX_WAIT       : true;

type
  count_t  : 0..COUNT - 1;
  stamp_t  : 0..COUNT;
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
  source_k     : 0..SOURCE_MAX - 1;
  source_frame : 0..2;
  source_gap   : 0..2;
  source_seq   : kind_t;
  source_pos   : 1..RECOGNITION;

  -- receive side
  clock_running : boolean;
  rx_reset      : boolean;
  rx_flush      : boolean;
  rx_wait       : boolean;
  write_count   : count_t;
  bank          : array [0..BANK - 1] of column_t;

  -- crossings
  synced        : count_t;
  clearing      : boolean;
  flush_ack     : boolean;

  -- clock monitor
  faults        : 0..FAULTS;
  lost          : boolean;
  lost_flushed  : boolean;
  lost_seen     : boolean;

  -- engine
  tx_reset      : boolean;
  flushing      : boolean;
  state         : state_t;
  read_count    : count_t;
  snapshot      : count_t;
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
  out_spacing   : 0..ACCEPT_MAX;
  out_handover  : boolean;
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

function tx_flush() : boolean;
begin
  return tx_reset | (state = FILLGEN & (lost | draining)) | flushing;
end;

function level_of(used : count_t) : count_t;
begin
  return (used + COUNT - read_count) % COUNT;
end;

function read(index : count_t) : column_t;
var
  column : column_t;
begin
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
  -- marker spacing
  if column.kind = MARK then
    if origin = GENERATED | out_handover then
      assert out_spacing >= MARK_K "marker spacing below the generated spacing";
    end;
    out_spacing := 0;
    out_handover := origin = GENERATED;
  else
    if origin != COPY then
      assert out_spacing + 1 < ACCEPT_MAX "marker spacing above the receiver limit";
      out_spacing := out_spacing + 1;
    end;
    if origin = GENERATED then
      out_handover := true;
    end;
  end;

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
  if (FIX_MARKER_REPEAT & slot_count >= MARK_K) | slot_count = MARK_K then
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
  if lost then lost_seen := true; end;

  -- flush
  if (state = FILLGEN & (lost | draining)) | flushing then
    flushing := FIX_FLUSH_ACK & !(flush_ack & synced = 0);
    lost_flushed := lost;
    read_count := 0;
    snapshot := 0;
    request := NONE;
    state := FILLGEN;
    draining := false;
    send_fill();
    return;
  end;

  -- snapshot and level
  used := snapshot;
  snapshot := synced;
  level := level_of(used);
  assert level <= BANK "write count behind the read count";

  if lost & (state = SEEK | state = START) then
    state := FILLGEN;
  end;
  if FIX_DRAIN_LATCH & lost & state = TRAFFIC then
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
-- Source
-- ----------------------------------------------------------------------------

procedure transmit(kind : kind_t);
var
  column : column_t;
begin
  undefine column;
  column.kind := kind;
  if kind = MARK then
    source_k := 0;
  else
    source_k := source_k + 1;
  end;

  if is_seq(kind) then
    if source_seq = kind then
      if source_pos < RECOGNITION then source_pos := source_pos + 1; end;
    else
      source_seq := kind;
      source_pos := 1;
    end;
    column.pos := source_pos;
  elsif kind != MARK then
    source_seq := FILL;
  end;

  switch kind
  case FILL:
    if source_gap < 2 then source_gap := source_gap + 1; end;
  case SOF:
    source_frame := 1;
  case DATA:
    source_frame := 2;
  case EOF:
    source_frame := 0;
    source_gap := 0;
  else
  endswitch;

  -- receive side
  if !rx_reset & !rx_flush & !rx_wait then
    column.stamp := write_count;
    bank[write_count % BANK] := column;
    write_count := (write_count + 1) % COUNT;
  end;
end;

-- The source waits while the bank slot is still unread. The bank is never
-- overrun at full size, because the overflow limit plus the crossing lag stays
-- below the depth.
ruleset kind : kind_t do
  rule "source sends a column"
    clock_running & kind != ABORT &
    (kind = SIGNAL -> SOURCE_SIGNAL) & (kind = DATA -> SOURCE_DATA) &
    (kind = SEQ_A -> SOURCE_SEQ_A) & (kind = SEQ_B -> SOURCE_SEQ_B) &
    (kind = SOF -> SOURCE_FRAMES) &
    (rx_reset | rx_flush | rx_wait | isundefined(bank[write_count % BANK].kind)
     | bank[write_count % BANK].stamp = COUNT) &
    (kind = MARK
       -> source_frame = 0 & source_k >= SOURCE_MAX - 2) &
    (kind != MARK & source_k = SOURCE_MAX - 1
       -> false) &
    (kind = FILL | kind = SIGNAL | kind = SEQ_A | kind = SEQ_B
       -> source_frame = 0) &
    (kind = SOF
       -> source_frame = 0 & source_gap = 2 & source_k <= SOURCE_MAX - 3) &
    (kind = DATA
       -> source_frame = 1 & source_k <= SOURCE_MAX - 3) &
    (kind = EOF
       -> source_frame != 0)
  ==>
    transmit(kind);
  endrule;
endruleset;

rule "receive side follows the flush"
  !rx_reset & rx_flush != tx_flush()
==>
  rx_flush := tx_flush();
  if rx_flush then rx_wait := false; end;
  if rx_flush then
    if write_count != 0 then
      write_count := 0;
      clearing := true;
    end;
    for slot_index := 0 to BANK - 1 do
      if !isundefined(bank[slot_index].kind) then
        bank[slot_index].stamp := COUNT;
      end;
    endfor;
  end;
endrule;

-- ----------------------------------------------------------------------------
-- Crossings
-- ----------------------------------------------------------------------------

rule "write count crosses"
  !tx_reset & !clearing & synced != write_count
==>
  synced := (synced + 1) % COUNT;
endrule;

-- A Gray count cleared in one edge changes several bits, so the transmit side
-- can see any value until it settles at zero.
rule "cleared count seen unsettled"
  !tx_reset & clearing & synced != COUNT - 1
==>
  synced := COUNT - 1;
endrule;

rule "cleared count settles"
  clearing
==>
  clearing := false;
  if !tx_reset then synced := 0; end;
endrule;

-- The acknowledge and the cleared count cross in the same number of stages.
-- The engine reads the count one slot after the acknowledge, so the count has
-- settled by then.
rule "flush acknowledge crosses"
  !tx_reset & flush_ack != rx_flush & !clearing
==>
  flush_ack := rx_flush;
endrule;

-- ----------------------------------------------------------------------------
-- Clocks and monitor
-- ----------------------------------------------------------------------------

rule "forwarded clock stops"
  FAULT_CLOCK & clock_running & faults < FAULTS
==>
  faults := faults + 1;
  clock_running := false;
endrule;

-- An unlock that follows a clock stop is part of the same fault.
rule "receive PLL unlocks"
  !rx_reset & (!clock_running | (FAULT_UNLOCK & faults < FAULTS))
==>
  if clock_running then faults := faults + 1; end;
  rx_reset := true;
  rx_flush := false;
  rx_wait := FIX_RX_WAIT;
endrule;

-- Only stops long enough to be detected and to unlock the PLL are modelled.
rule "forwarded clock returns"
  !clock_running & lost & rx_reset
==>
  clock_running := true;
endrule;

rule "receive PLL locks"
  rx_reset & clock_running & lost
==>
  rx_reset := false;
endrule;

-- The 16-cycle timeout outlasts the count crossing and one snapshot, so every
-- whole column is in the snapshot when a stopped clock is reported.
rule "monitor reports lost"
  !tx_reset & !lost & (!clock_running | rx_reset) &
  ((rx_reset & clock_running & !FIX_LOST_QUALIFY) |
   (synced = write_count & snapshot = write_count & !clearing))
==>
  lost := true;
  lost_flushed := false;
  lost_seen := false;
endrule;

-- The 256-cycle qualification spans many slots, so the engine has flushed
-- unless it is still draining, and every crossing has settled.
rule "monitor reports present"
  !tx_reset & lost & clock_running & !rx_reset & rx_flush = tx_flush() &
  flush_ack = rx_flush & !clearing & synced = write_count &
  lost_seen & (state = TRAFFIC | lost_flushed)
==>
  lost := false;
endrule;

-- ----------------------------------------------------------------------------
-- Transmit domain
-- ----------------------------------------------------------------------------

rule "transmit reset asserts"
  FAULT_RESET & !tx_reset & faults < FAULTS
==>
  faults := faults + 1;
  tx_reset := true;
  flushing := FIX_FLUSH_ACK;
  state := FILLGEN;
  read_count := 0;
  snapshot := 0;
  synced := 0;
  flush_ack := false;
  lost := false;
  lost_flushed := false;
  lost_seen := false;
  request := NONE;
  draining := false;
  gap_position := 0;
  run_position := 0;
  slot_count := 0;
  frame_open := false;
  last_sent := FILL;
  undefine run_seq;
  undefine last_consumed;
  out_frame := false;
  out_gap := MIN_GAP;
  out_spacing := 0;
  out_handover := true;
  end_run(GENERATED);
endrule;

rule "transmit reset releases"
  tx_reset
==>
  tx_reset := false;
endrule;

rule "servo requests a deletion"
  !tx_reset & state = TRAFFIC & request != DELETE
==>
  request := DELETE;
endrule;

rule "servo requests an insertion"
  !tx_reset & state = TRAFFIC & request != INSERT & !lost & !draining
==>
  request := INSERT;
endrule;

rule "slot decision"
  !tx_reset
==>
  slot();
endrule;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "power up"
  undefine bank;
  source_k := 0;
  source_frame := 0;
  source_gap := 2;
  source_seq := FILL;
  source_pos := 1;

  faults := 0;
  clock_running := true;
  rx_reset := false;
  rx_flush := false;
  rx_wait := false;
  write_count := 0;
  synced := 0;
  clearing := false;
  flush_ack := false;
  lost := false;
  lost_flushed := false;
  lost_seen := false;

  tx_reset := false;
  flushing := false;
  state := FILLGEN;
  read_count := 0;
  snapshot := 0;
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
  out_spacing := 0;
  out_handover := true;
  run_active := false;
  undefine run_kind;
  undefine run_length;
  undefine run_first;
  undefine run_source;
endstartstate;

invariant "engine and checker agree on the open frame"
  frame_open = out_frame;

liveness "traffic resumes"
  state = TRAFFIC;
