// ============================================================================
// compensation_engine.sv
// Slot decisions, watermark servo and column window
// ============================================================================

module compensation_engine
  import efifo_pkg::*;
(
  input  logic                   tx_clock,
  input  logic                   tx_reset_n,
  input  logic                   restart,
  input  logic                   tx_lost,
  input  port_config_t           tx_config,

  // Elastic bank
  output logic                   read_enable,
  output logic [BANK_AWIDTH-1:0] read_address,
  input  lane_word_t [LANES-1:0] read_column,
  input  logic [BANK_AWIDTH:0]   write_count,
  output logic [BANK_AWIDTH:0]   consumed_count,
  output logic                   flush,
  input  logic                   flush_seen,

  // Transmit lanes and events
  output lane_word_t [LANES-1:0] tx_word,
  output logic                   tx_word_load,
  output logic                   deletion,
  output logic                   insertion,
  output logic                   underflow,
  output logic                   overflow,
  output logic                   aborted,
  output logic                   lost_drain,
  output logic [1:0]             engine_state,
  output logic                   decide,
  output lane_word_t [LANES-1:0] deleted_word
);

  localparam int COUNT_BITS = BANK_AWIDTH + 1;
  localparam int SUM_BITS   = COUNT_BITS + 3;
  localparam int WINDOW     = 4;
  localparam int DEPTH      = 6;

  typedef logic [3:0] kind_t;
  localparam kind_t KIND_FILL   = 4'(CLASS_FILL);
  localparam kind_t KIND_SIGNAL = 4'(CLASS_SIGNAL);
  localparam kind_t KIND_SEQ    = 4'(CLASS_SEQ);
  localparam kind_t KIND_MARK   = 4'(CLASS_MARK);
  localparam kind_t KIND_MIXED  = 4'd8;

  typedef struct packed {
    logic                   valid;
    kind_t                  kind;
    logic                   has_sof;
    logic                   has_eof;
    lane_word_t [LANES-1:0] words;
  } entry_t;

  typedef enum logic [1:0] {
    STATE_FILLGEN,
    STATE_SEEK,
    STATE_START,
    STATE_TRAFFIC
  } state_t;

  typedef enum logic [1:0] {
    REQUEST_NONE,
    REQUEST_DELETE,
    REQUEST_INSERT
  } request_t;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_MARK,
    SEND_ABORT,
    SEND_HEAD,
    SEND_NEXT,
    SEND_COPY
  } send_t;

  localparam lane_word_t WORD_IDLE = '{flag: 1'b0, word_class: CLASS_FILL,
                                       control: OS_CONTROL, data: OS_IDLE};
  localparam lane_word_t WORD_MARK = '{flag: 1'b0, word_class: CLASS_MARK,
                                       control: OS_CONTROL, data: OS_MARK};
  localparam lane_word_t WORD_EOFA = '{flag: 1'b0, word_class: CLASS_EOF,
                                       control: OS_CONTROL, data: OS_EOFA};

  // A column takes the common class of its words, or MIXED. FILL, SEQ and
  // MARK columns also need four equal data fields.
  function automatic entry_t make_entry(lane_word_t [LANES-1:0] words);
    entry_t entry;
    logic   same_class;
    logic   same_words;
    logic   whole_column;
    entry.valid   = 1'b1;
    entry.words   = words;
    entry.has_sof = 1'b0;
    entry.has_eof = 1'b0;
    same_class    = 1'b1;
    same_words    = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (words[lane].word_class == CLASS_SOF) entry.has_sof = 1'b1;
      if (words[lane].word_class == CLASS_EOF) entry.has_eof = 1'b1;
      if (words[lane].word_class != words[0].word_class) same_class = 1'b0;
      if (words[lane].data != words[0].data) same_words = 1'b0;
    end
    whole_column = words[0].word_class == CLASS_FILL || words[0].word_class == CLASS_SEQ ||
                   words[0].word_class == CLASS_MARK;
    entry.kind = same_class && (same_words || !whole_column) ? kind_t'(words[0].word_class)
                                                             : KIND_MIXED;
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Slot schedule
  // --------------------------------------------------------------------------

  // In 257b column 8b + w is decided at edge 2 + floor((257 b + 32 w) / 10)
  // after the reset. block_lead holds the line bit offset of the next column
  // less ten bits for every edge still to come before its decision, so the
  // decision falls at the first edge that finds it below 10.
  logic [1:0] phase;
  logic [5:0] block_lead;
  logic [2:0] block_word;
  logic       block_decide;
  logic       decide_next;

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      phase      <= '0;
      block_lead <= 6'd20;
      block_word <= '0;
    end else if (restart) begin
      phase      <= '0;
      block_lead <= 6'd20;
      block_word <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (block_decide) begin
        block_lead <= block_lead + (block_word == 3'd7 ? 6'd23 : 6'd22);
        block_word <= block_word + 1'b1;
      end else begin
        block_lead <= block_lead - 6'd10;
      end
    end
  end

  assign block_decide = block_lead < 6'd10;
  assign decide       = !restart && (tx_config.mode ? block_decide : phase == 2'd3);
  assign decide_next  = tx_config.mode ? block_lead >= 6'd10 && block_lead < 6'd20 : phase == 2'd2;

  // --------------------------------------------------------------------------
  // Engine state
  // --------------------------------------------------------------------------

  state_t                 state;
  request_t               request;
  logic [COUNT_BITS-1:0]  consumed;
  logic [COUNT_BITS-1:0]  snapshot;
  logic [COUNT_BITS-1:0]  history [8];
  logic [SUM_BITS-1:0]    level_sum;
  logic [3:0]             gap_position;
  logic [1:0]             run_position;
  logic [11:0]            slot_count;
  lane_word_t [LANES-1:0] run_data;
  logic                   frame_open;
  kind_t                  last_kind;
  logic                   consumed_seq;
  lane_word_t [LANES-1:0] consumed_data;
  logic [1:0]             pop;
  logic                   popped;
  logic                   rebase;
  logic                   flush_register;
  logic                   flush_held;

  // --------------------------------------------------------------------------
  // Level and servo, precomputed between slots
  // --------------------------------------------------------------------------

  // Snapshot, consumed count and history change only at a decision. The
  // level settles on the first edge after it and the flags and the sum on the
  // second, so decisions may come three cycles apart.
  logic [COUNT_BITS-1:0] level;
  logic [SUM_BITS-1:0]   sum_now;
  logic [SUM_BITS-1:0]   sum_next;
  logic                  level_zero;
  logic                  level_watermark;
  logic                  level_over;
  logic                  servo_delete;
  logic                  servo_insert;
  logic [SUM_BITS-1:0]   delete_threshold;
  logic [SUM_BITS-1:0]   insert_threshold;

  assign delete_threshold = SUM_BITS'(tx_config.watermark + tx_config.hysteresis) << 3;
  assign insert_threshold = SUM_BITS'(tx_config.watermark - tx_config.hysteresis) << 3;
  assign sum_now          = level_sum + SUM_BITS'(level) - SUM_BITS'(history[7]);

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      level           <= '0;
      sum_next        <= '0;
      level_zero      <= 1'b1;
      level_watermark <= 1'b0;
      level_over      <= 1'b0;
      servo_delete    <= 1'b0;
      servo_insert    <= 1'b0;
    end else begin
      level           <= snapshot - consumed;
      sum_next        <= sum_now;
      level_zero      <= level == '0;
      level_watermark <= level >= COUNT_BITS'(tx_config.watermark);
      level_over      <= level > COUNT_BITS'(tx_config.limit);
      servo_delete    <= sum_now > delete_threshold;
      servo_insert    <= sum_now < insert_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Column window
  // --------------------------------------------------------------------------

  // The window holds the columns from the consumed count on, head in entry 0.
  // A read reaches the window two cycles after it is issued, one to decode and
  // one to classify, and a pop is applied on the cycle after the decision.
  // Reads run up to six columns ahead of the consumed count, so after a
  // decision that consumes two, the four columns that the next one may look
  // at are read by the time they are counted.
  //
  // When every visible column has been read, the next address is read before
  // the write count shows it. The read counts only if the count has moved
  // past it at the following edge, which means that the column was written
  // before the edge ahead of the read. A column then lands on the second edge
  // after it becomes visible, so slots three cycles apart see every column
  // of their snapshot. This needs the count to grow by at most one column per
  // cycle.
  entry_t [DEPTH-1:0]     window;
  logic [COUNT_BITS-1:0]  fetch;
  logic [COUNT_BITS-1:0]  fetch_now;
  logic [COUNT_BITS-1:0]  fetch_depth;
  logic                   fetch_advance;
  logic                   fetch_room;
  logic                   speculative;
  logic                   read_valid;
  logic                   read_speculative;
  logic                   read_confirmed;
  logic [COUNT_BITS-1:0]  read_index;
  logic                   landing_valid;
  logic [COUNT_BITS-1:0]  landing_index;
  lane_word_t [LANES-1:0] landing_words;
  logic [COUNT_BITS-1:0]  landing_offset;
  entry_t                 landing;

  assign read_confirmed = read_valid && (!read_speculative || write_count != read_index);
  assign fetch_advance  = read_valid && read_speculative && read_confirmed;
  assign fetch_now      = fetch_advance ? fetch + 1'b1 : fetch;
  assign speculative    = fetch_advance ? fetch + 1'b1 == write_count : fetch == write_count;

  // The depth is taken from the registers, the advance only picks the bound
  assign fetch_depth  = fetch - consumed;
  assign fetch_room   = fetch_advance ? fetch_depth < COUNT_BITS'(DEPTH - 1) : fetch_depth < COUNT_BITS'(DEPTH);
  assign read_enable  = !flush_held && !rebase && fetch_room;
  assign read_address = fetch_now[BANK_AWIDTH-1:0];

  assign landing        = make_entry(landing_words);
  assign landing_offset = landing_index - consumed;

  // Window entry update
  //
  // Each entry is written as an AND-OR of one-hot selects with its hold on
  // the flop enable, which takes far fewer LUTs than a priority mux. A pop of
  // three is not decoded, because no decision consumes more than two.
  logic               window_clear;
  logic [DEPTH-1:0]   window_load;
  entry_t [DEPTH-1:0] window_next;

  always_comb begin
    window_clear = restart || rebase || flush_held;
    for (int slot = 0; slot < DEPTH; slot++) begin
      logic take_landing;
      logic take_two;
      logic take_one;
      take_landing      = !window_clear && landing_valid && landing_offset == COUNT_BITS'(slot);
      take_two          = !window_clear && !take_landing && popped && pop[1] && slot + 2 < DEPTH;
      take_one          = !window_clear && !take_landing && popped && pop == 2'd1 && slot + 1 < DEPTH;
      window_load[slot] = window_clear || take_landing || (popped && pop != 2'd0);
      window_next[slot] = ({$bits(entry_t){take_landing}} & landing) |
                          ({$bits(entry_t){take_two}} & window[(slot + 2) % DEPTH]) |
                          ({$bits(entry_t){take_one}} & window[(slot + 1) % DEPTH]);
    end
  end

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      fetch            <= '0;
      read_valid       <= 1'b0;
      read_speculative <= 1'b0;
      read_index       <= '0;
      landing_valid    <= 1'b0;
      landing_index    <= '0;
      landing_words    <= '0;
      window           <= '0;
    end else begin
      read_valid       <= read_enable && !restart;
      read_speculative <= speculative;
      read_index       <= fetch_now;
      landing_index    <= read_index;
      if (read_valid) landing_words <= read_column;

      if (restart) begin
        fetch         <= '0;
        landing_valid <= 1'b0;
      end else if (rebase || flush_held) begin
        fetch         <= consumed;
        landing_valid <= 1'b0;
      end else begin
        landing_valid <= read_confirmed;
        fetch         <= fetch_now + COUNT_BITS'(read_enable && !speculative);
      end

      for (int slot = 0; slot < DEPTH; slot++)
        if (window_load[slot]) window[slot] <= window_next[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Column tests, registered one cycle ahead of the decision
  // --------------------------------------------------------------------------

  // The columns that a decision looks at land by the second edge after the
  // previous decision, and the engine registers change only at a decision, so
  // the tests of the window are taken in the cycle before and registered. The
  // lost flag may still change and is applied at the decision itself.
  typedef struct packed {
    logic head_seq;
    logic head_mark;
    logic head_same_run;
    logic next_same_run;
    logic can_delete;
    logic can_insert;
    logic legal_start;
    logic forward_mark;
    logic fill_mark;
    logic seek_mark;
  } tests_t;

  function automatic logic same_data(lane_word_t [LANES-1:0] first, lane_word_t [LANES-1:0] second);
    for (int lane = 0; lane < LANES; lane++) if (first[lane].data != second[lane].data) return 1'b0;
    return 1'b1;
  endfunction

  // The valid bits of the head and the next column are checked only by the
  // simulation assertion below
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t head;
  entry_t next;
  /* verilator lint_on UNUSEDSIGNAL */
  tests_t     tests;
  logic       head_fill;
  logic       head_seq;
  logic       head_mark;
  logic       head_same_run;
  logic       next_same_run;
  logic       head_deletable;
  logic       can_delete;
  logic       can_insert;
  logic       head_consumed_before;
  logic [2:0] lookahead;
  logic       legal_start;
  logic       run_active;

  assign head       = window[0];
  assign next       = window[1];
  assign head_fill  = head.kind == KIND_FILL;
  assign head_seq   = head.kind == KIND_SEQ;
  assign head_mark  = head.kind == KIND_MARK;
  assign run_active = run_position != '0;

  // A run position above zero means the last column sent other than MARK was
  // the SEQ column held in run_data
  assign head_same_run = run_active && head_seq && same_data(head.words, run_data);
  assign next_same_run = run_active && next.kind == KIND_SEQ && same_data(next.words, run_data);

  // Deletion and insertion
  always_comb begin
    head_deletable = 1'b0;
    if (head_fill)
      head_deletable = gap_position >= tx_config.min_gap;
    else if (head_seq)
      head_deletable = (head_same_run ? 3'(run_position) + 3'd1 : 3'd1) > 3'(tx_config.recognition);
  end

  assign can_delete = level >= COUNT_BITS'(2) && slot_count >= 12'd58 && head_deletable;
  assign can_insert = last_kind == KIND_FILL ||
                      (last_kind == KIND_SEQ && run_position >= tx_config.recognition);

  // Legal start, with the head and at most three columns after it
  assign head_consumed_before = consumed_seq && head_seq && same_data(head.words, consumed_data);

  always_comb begin
    logic stopped;
    lookahead = '0;
    stopped   = 1'b0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (COUNT_BITS'(slot) < level && !stopped && window[slot].kind != KIND_MARK) begin
        if (window[slot].kind == KIND_SEQ && same_data(window[slot].words, head.words))
          lookahead = lookahead + 1'b1;
        else
          stopped = 1'b1;
      end
    end
  end

  always_comb begin
    if (head_fill)                  legal_start = 1'b1;
    else if (!head_seq)             legal_start = 1'b0;
    else if (!head_consumed_before) legal_start = 1'b1;
    else                            legal_start = lookahead >= 3'(tx_config.recognition);
  end

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      tests <= '0;
    end else begin
      tests.head_seq      <= head_seq;
      tests.head_mark     <= head_mark;
      tests.head_same_run <= head_same_run;
      tests.next_same_run <= next_same_run;
      tests.can_delete    <= can_delete;
      tests.can_insert    <= can_insert;
      tests.legal_start   <= legal_start;
      tests.forward_mark  <= head_mark && slot_count >= 12'd64;
      tests.fill_mark     <= slot_count >= 12'd63;
      tests.seek_mark     <= slot_count >= 12'd4031;
    end
  end

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------

  logic                  draining;
  logic                  flushing;
  logic                  acknowledged;
  logic                  flush_slot;
  state_t                state_next;
  request_t              request_next;
  logic                  draining_next;
  logic                  drain;
  send_t                 send;
  logic [1:0]            consume;
  logic                  jump;
  logic                  start;
  logic                  forget;
  logic                  remember;
  logic                  event_deletion;
  logic                  event_insertion;
  logic                  event_underflow;
  logic                  event_overflow;
  logic                  event_lost_drain;

  // A finished drain in FILLGEN flushes even when the side is back
  assign flush_slot = (state == STATE_FILLGEN && (tx_lost || draining)) || flushing;

  always_comb begin
    state_t state_seen;

    state_seen       = state;
    state_next       = state;
    request_next     = request;
    draining_next    = draining;
    send             = SEND_IDLE;
    consume          = 2'd0;
    jump             = 1'b0;
    start            = 1'b0;
    forget           = 1'b0;
    remember         = 1'b0;
    event_deletion   = 1'b0;
    event_insertion  = 1'b0;
    event_underflow  = 1'b0;
    event_overflow   = 1'b0;
    event_lost_drain = 1'b0;
    drain            = 1'b0;

    if (flush_slot) begin
      state_next    = STATE_FILLGEN;
      request_next  = REQUEST_NONE;
      draining_next = 1'b0;
      send          = tests.fill_mark ? SEND_MARK : SEND_IDLE;
    end else begin
      if (tx_lost && (state == STATE_SEEK || state == STATE_START)) state_seen = STATE_FILLGEN;
      state_next = state_seen;

      // A drain that has started runs to a level of 0
      if (tx_lost && state_seen == STATE_TRAFFIC) draining_next = 1'b1;
      drain = tx_lost || draining_next;

      // Servo
      if (state_seen == STATE_TRAFFIC) begin
        if (servo_delete)               request_next = REQUEST_DELETE;
        else if (servo_insert && !drain) request_next = REQUEST_INSERT;
        if (drain && request_next == REQUEST_INSERT) request_next = REQUEST_NONE;
      end else begin
        request_next = REQUEST_NONE;
      end

      if (level_over) begin
        jump           = 1'b1;
        event_overflow = 1'b1;
        send           = frame_open ? SEND_ABORT : SEND_IDLE;
        state_next     = STATE_FILLGEN;
        request_next   = REQUEST_NONE;
        draining_next  = 1'b0;
      end else begin
        case (state_seen)
          STATE_FILLGEN: begin
            send = tests.fill_mark ? SEND_MARK : SEND_IDLE;
            if (level_watermark && !tx_lost) begin
              state_next = STATE_SEEK;
              forget     = 1'b1;
            end
          end

          STATE_SEEK: begin
            if (level_zero) begin
              event_underflow = 1'b1;
              state_next      = STATE_FILLGEN;
            end else if (tests.forward_mark) begin
              send       = SEND_HEAD;
              consume    = 2'd1;
              state_next = STATE_START;
            end else begin
              send     = tests.seek_mark ? SEND_MARK : SEND_IDLE;
              remember = !tests.head_mark;
              consume  = 2'd1;
            end
          end

          STATE_START: begin
            if (level_zero) begin
              event_underflow = 1'b1;
              state_next      = STATE_FILLGEN;
            end else if (tests.head_mark) begin
              send    = SEND_HEAD;
              consume = 2'd1;
            end else if (tests.legal_start) begin
              // The servo ran outside TRAFFIC, so no request is pending
              send       = SEND_HEAD;
              consume    = 2'd1;
              state_next = STATE_TRAFFIC;
              start      = 1'b1;
            end else begin
              remember = 1'b1;
              consume  = 2'd1;
            end
          end

          default: begin
            if (level_zero) begin
              event_underflow  = !drain;
              event_lost_drain = drain;
              send             = frame_open ? SEND_ABORT : SEND_IDLE;
              state_next       = STATE_FILLGEN;
            end else if (request_next == REQUEST_DELETE && tests.can_delete) begin
              send           = SEND_NEXT;
              consume        = 2'd2;
              event_deletion = 1'b1;
              request_next   = REQUEST_NONE;
            end else if (request_next == REQUEST_INSERT && tests.can_insert) begin
              send            = SEND_COPY;
              event_insertion = 1'b1;
              request_next    = REQUEST_NONE;
            end else begin
              send    = SEND_HEAD;
              consume = 2'd1;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sent column
  // --------------------------------------------------------------------------

  lane_word_t [LANES-1:0] sent_words;
  kind_t                  sent_kind;
  logic                   sent_sof;
  logic                   sent_eof;
  logic                   sent_same_run;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) sent_words[lane] = WORD_IDLE;
    sent_kind     = KIND_FILL;
    sent_sof      = 1'b0;
    sent_eof      = 1'b0;
    sent_same_run = 1'b0;
    case (send)
      SEND_MARK: begin
        for (int lane = 0; lane < LANES; lane++) sent_words[lane] = WORD_MARK;
        sent_kind = KIND_MARK;
      end
      SEND_ABORT: begin
        sent_words[0] = WORD_EOFA;
        sent_kind     = KIND_MIXED;
        sent_eof      = 1'b1;
      end
      SEND_HEAD: begin
        sent_words    = head.words;
        sent_kind     = head.kind;
        sent_sof      = head.has_sof;
        sent_eof      = head.has_eof;
        sent_same_run = tests.head_same_run;
      end
      SEND_NEXT: begin
        sent_words    = next.words;
        sent_kind     = next.kind;
        sent_sof      = next.has_sof;
        sent_eof      = next.has_eof;
        sent_same_run = tests.next_same_run;
      end
      SEND_COPY: begin
        // Only FILL and SEQ columns are copied, and a copied SEQ continues its run
        sent_words    = tx_word;
        sent_kind     = last_kind;
        sent_same_run = 1'b1;
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Engine registers
  // --------------------------------------------------------------------------

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      state          <= STATE_FILLGEN;
      request        <= REQUEST_NONE;
      consumed       <= '0;
      snapshot       <= '0;
      history        <= '{default: '0};
      level_sum      <= '0;
      draining       <= 1'b0;
      flushing       <= 1'b1;
      acknowledged   <= 1'b0;
      gap_position   <= '0;
      run_position   <= '0;
      slot_count     <= '0;
      run_data       <= '0;
      frame_open     <= 1'b0;
      consumed_seq   <= 1'b0;
      consumed_data  <= '0;
      last_kind      <= KIND_FILL;
      tx_word        <= {LANES{WORD_IDLE}};
      tx_word_load   <= 1'b0;
      pop            <= '0;
      popped         <= 1'b0;
      rebase         <= 1'b0;
      deletion       <= 1'b0;
      insertion      <= 1'b0;
      underflow      <= 1'b0;
      overflow       <= 1'b0;
      aborted        <= 1'b0;
      lost_drain     <= 1'b0;
    end else if (restart) begin
      // The run, consumed and sent column data are read only behind the
      // positions, flags and states cleared here, so they are kept
      state          <= STATE_FILLGEN;
      request        <= REQUEST_NONE;
      consumed       <= '0;
      snapshot       <= '0;
      history        <= '{default: '0};
      level_sum      <= '0;
      draining       <= 1'b0;
      flushing       <= 1'b1;
      acknowledged   <= 1'b0;
      gap_position   <= '0;
      run_position   <= '0;
      slot_count     <= '0;
      frame_open     <= 1'b0;
      consumed_seq   <= 1'b0;
      last_kind      <= KIND_FILL;
      tx_word_load   <= 1'b0;
      popped         <= 1'b0;
      rebase         <= 1'b0;
      deletion       <= 1'b0;
      insertion      <= 1'b0;
      underflow      <= 1'b0;
      overflow       <= 1'b0;
      aborted        <= 1'b0;
      lost_drain     <= 1'b0;
    end else begin
      tx_word_load <= decide;
      popped       <= decide;
      pop          <= consume;
      rebase       <= decide && (flush_slot || jump);
      deletion     <= decide && event_deletion;
      insertion    <= decide && event_insertion;
      underflow    <= decide && event_underflow;
      overflow     <= decide && event_overflow;
      aborted      <= decide && send == SEND_ABORT;
      lost_drain   <= decide && event_lost_drain;

      if (decide) begin
        state    <= state_next;
        request  <= request_next;
        draining <= draining_next;

        // Counts, snapshot and level history
        acknowledged <= flush_seen;
        if (flush_slot) begin
          flushing  <= !(acknowledged && write_count == '0);
          consumed  <= '0;
          snapshot  <= '0;
          history   <= '{default: '0};
          level_sum <= '0;
        end else begin
          consumed <= jump ? snapshot : consumed + COUNT_BITS'(consume);
          snapshot <= write_count;

          // A legal start fills the history with the level of its slot
          if (start) begin
            history   <= '{default: level};
            level_sum <= SUM_BITS'(level) << 3;
          end else begin
            history[0] <= level;
            for (int index = 1; index < 8; index++) history[index] <= history[index-1];
            level_sum <= sum_next;
          end
        end

        // Last consumed column, used for a legal start
        if (forget) begin
          consumed_seq <= 1'b0;
        end else if (remember) begin
          consumed_seq  <= tests.head_seq;
          consumed_data <= head.words;
        end

        // Positions of the sent column
        case (sent_kind)
          KIND_FILL: begin
            if (gap_position != '1) gap_position <= gap_position + 1'b1;
            run_position <= '0;
          end
          KIND_SIGNAL: run_position <= '0;
          KIND_MARK: ;
          KIND_SEQ: begin
            gap_position <= '0;
            run_data     <= sent_words;
            if (!sent_same_run)         run_position <= 2'd1;
            else if (run_position != '1) run_position <= run_position + 1'b1;
          end
          default: begin
            gap_position <= '0;
            run_position <= '0;
          end
        endcase

        if (sent_kind == KIND_MARK)  slot_count <= '0;
        else if (slot_count != '1)   slot_count <= slot_count + 1'b1;

        if (sent_sof)      frame_open <= 1'b1;
        else if (sent_eof) frame_open <= 1'b0;

        tx_word   <= sent_words;
        last_kind <= sent_kind;
      end
    end
  end

  assign consumed_count = consumed;

  // The head moves on at the edge after the decision, so in the cycle of the
  // deletion pulse it is still the deleted column
  assign deleted_word = head.words;

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // The flush clears the write count through an asynchronous reset, so it is
  // an OR of flops and cannot glitch high. Its registered part follows the
  // lost flag one cycle late, which only matters while no column arrives.
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n)  flush_register <= 1'b1;
    else if (restart) flush_register <= 1'b1;
    else if (decide)  flush_register <= state_next == STATE_FILLGEN && (tx_lost || draining_next);
    else              flush_register <= state == STATE_FILLGEN && (tx_lost || draining);
  end

  assign flush_held = flush_register || flushing;
  assign flush      = flush_held;

`ifndef SYNTHESIS
  // Every column that the next decision may look at has landed when the
  // column tests are registered
  always_ff @(posedge tx_clock) begin
    if (decide_next && !restart && state != STATE_FILLGEN && !flushing) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (COUNT_BITS'(slot) < level && !window[slot].valid)
          $error("window entry %0d missing before a decision with level %0d", slot, level);
      end
    end
  end
`endif

  assign engine_state = state;

endmodule
