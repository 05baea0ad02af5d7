// ============================================================================
// engine.cc
// Compensation engine of one port
// ============================================================================

#include "model_internal.h"

namespace efifo {

namespace {

const unsigned count_limit = 4095;

unsigned increment(unsigned value) { return value < count_limit ? value + 1 : count_limit; }

}  // namespace

Engine::Engine(int port, Report &report) : checker(port, report), port_(port), report_(report) {
  last_sent_ = idle_column();
  disparity_.fill(-1);
  for (efifo_scrambler &scrambler : scramblers_) efifo_scrambler_reset(&scrambler);
}

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------
void Engine::configure(const efifo_config &config) {
  auto accept = [&](const char *name, int value, int low, int high, int &field) {
    if (value >= low && value <= high) field = value;
    else report_.note(port_, time_ps_, std::string(name) + " " + std::to_string(value) + " refused");
  };

  int previous_mode = mode_;
  int previous_watermark = watermark_register_;
  int previous_hysteresis = hysteresis_;
  accept("mode", config.mode, 0, 1, mode_);
  if (config.watermark == 0) watermark_register_ = 0;
  else accept("watermark", config.watermark, 8, mode_ ? 27 : 30, watermark_register_);
  accept("hysteresis", config.hysteresis, 1, 4, hysteresis_);

  // A setting that leaves less than the lost-clock margin is refused whole
  int nominal = watermark_register_ ? watermark_register_ : (mode_ ? 16 : 12);
  if (nominal - hysteresis_ < 6) {
    report_.note(port_, time_ps_, "watermark " + std::to_string(nominal) + " with hysteresis " +
                 std::to_string(hysteresis_) + " refused");
    mode_ = previous_mode;
    watermark_register_ = previous_watermark;
    hysteresis_ = previous_hysteresis;
  }

  // A watermark kept from 8b/10b above the 257b limit refuses the mode
  if (mode_ == 1 && watermark_register_ > 27) {
    report_.note(port_, time_ps_, "mode 1 with watermark " + std::to_string(watermark_register_) + " refused");
    mode_ = previous_mode;
  }
  accept("minimum gap", config.min_gap, 1, 15, min_gap_);
  accept("recognition", config.recognition, 1, 3, recognition_);
  accept("overflow limit", config.limit, 40, 1000, limit_);

  watermark_ = watermark_register_ ? watermark_register_ : (mode_ ? 16 : 12);
  checker.configure(min_gap_, recognition_);
}

// ----------------------------------------------------------------------------
// Elastic bank
// ----------------------------------------------------------------------------
void Engine::write(uint64_t time_ps, const Column &column) {
  counters.columns_in++;
  bank_.push_back({time_ps, column});
  checker.written(column, time_ps);
}

void Engine::synchronize(uint64_t threshold_ps) {
  while (visible_ < written() && bank_[visible_ - base_].time_ps < threshold_ps) visible_++;
}

void Engine::flush(uint64_t time_ps) {
  if (!flushing_) counters.flushes++;
  flushing_ = true;

  while (!bank_.empty() && bank_.front().time_ps < time_ps) bank_.pop_front();
  base_ = visible_ = consumed_ = snapshot_ = 0;
  history_.fill(0);
  request_ = NONE;
  state_ = FILLGEN;
  checker.flush(time_ps);
}

void Engine::reset(uint64_t time_ps) {
  time_ps_ = time_ps;
  flush(time_ps);
  gap_ = run_ = slot_count_ = 0;
  draining_ = false;
  frame_open_ = false;
  last_sent_ = idle_column();
  disparity_.fill(-1);

  phase_ = 0;
  edge_ = 0;
  line_columns_.clear();
  line_base_ = blocks_ = 0;
  block_bit_ = EFIFO_BLOCK_BITS;
  for (efifo_scrambler &scrambler : scramblers_) efifo_scrambler_reset(&scrambler);
}

void Engine::lost(uint64_t time_ps) { checker.lost(time_ps); }

// ----------------------------------------------------------------------------
// Transmit edge
// ----------------------------------------------------------------------------
// A mode change resets this port alone, at the first edge after the
// configuration call.
void Engine::edge(uint64_t time_ps, bool reset_edge, bool lost, int given_slot) {
  time_ps_ = time_ps;
  if (reset_edge || line_mode_ != mode_) {
    line_mode_ = mode_;
    reset(time_ps);
    return;
  }

  if (line_mode_ == 0) {
    if (phase_ == 3) slot(time_ps, lost);
    phase_ = (phase_ + 1) % 4;
    return;
  }

  bool scheduled = efifo_257b_decision(edge_) != 0;
  bool decided = given_slot < 0 ? scheduled : given_slot != 0;
  if (decided != scheduled) {
    checker.violations++;
    report_.note(port_, time_ps, std::string(decided ? "slot decision at" : "no slot decision at") +
                 " edge " + std::to_string(edge_) + " against the 257b schedule");
  }
  if (decided) slot(time_ps, lost);
  transmit_group();
  edge_++;
}

// ----------------------------------------------------------------------------
// Slot decision
// ----------------------------------------------------------------------------
void Engine::slot(uint64_t time_ps, bool lost) {
  time_ps_ = time_ps;

  // A drain that has started runs to a level of 0 and is then flushed, even
  // when the side is reported present before it ends.
  if (state_ == FILLGEN && (lost || draining_)) {
    draining_ = false;
    flush(time_ps);
    send_generated();
    return;
  }
  flushing_ = false;

  // Level and servo
  uint64_t used = snapshot_;
  snapshot_ = visible_;
  int64_t level = static_cast<int64_t>(used - consumed_);
  history_[history_index_] = level;
  history_index_ = (history_index_ + 1) % history_.size();
  int64_t sum = 0;
  for (int64_t value : history_) sum += value;

  if (lost && (state_ == SEEK || state_ == START)) state_ = FILLGEN;
  if (lost && state_ == TRAFFIC) draining_ = true;
  bool drain = lost || draining_;

  if (state_ == TRAFFIC) {
    if (sum > 8 * (watermark_ + hysteresis_)) request_ = DELETE;
    else if (sum < 8 * (watermark_ - hysteresis_) && !drain) request_ = INSERT;
    if (drain && request_ == INSERT) request_ = NONE;
  } else {
    request_ = NONE;
  }

  // Overflow
  if (level > limit_) {
    if (state_ == TRAFFIC && !drain) checker.fail("(e) overflow in traffic");
    draining_ = false;
    consumed_ = used;
    counters.overflows++;
    send_stop(EVENT_OVERFLOW);
    state_ = FILLGEN;
    request_ = NONE;
  } else {
    switch (state_) {
      case FILLGEN:
        send_generated();
        if (level >= watermark_ && !lost) {
          state_ = SEEK;
          have_last_consumed_ = false;
        }
        break;

      case SEEK:
        if (level == 0) {
          counters.underflows++;
          send(idle_column(), OP_GENERATED, EVENT_UNDERFLOW);
          state_ = FILLGEN;
        } else if (column_class(at(consumed_)) == EFIFO_MARK && slot_count_ >= 64) {
          send(at(consumed_), OP_SENT, EVENT_NONE, consumed_);
          consumed_++;
          state_ = START;
        } else {
          consume_head(slot_count_ >= 4031);
        }
        break;

      case START:
        if (level == 0) {
          counters.underflows++;
          send(idle_column(), OP_GENERATED, EVENT_UNDERFLOW);
          state_ = FILLGEN;
        } else if (column_class(at(consumed_)) == EFIFO_MARK) {
          send(at(consumed_), OP_SENT, EVENT_NONE, consumed_);
          consumed_++;
        } else if (legal_start(used)) {
          history_.fill(level);
          state_ = TRAFFIC;
          traffic(level, drain);
        } else {
          consume_head(false);
        }
        break;

      case TRAFFIC:
        traffic(level, drain);
        break;
    }
  }

  while (base_ < consumed_ && !bank_.empty()) {
    bank_.pop_front();
    base_++;
  }
}

void Engine::traffic(int64_t level, bool lost) {
  if (level == 0) {
    if (lost) {
      counters.lost_drains++;
    } else {
      counters.underflows++;
      checker.fail("(e) underflow in traffic");
    }
    send_stop(lost ? EVENT_LOST_DRAIN : EVENT_UNDERFLOW);
    state_ = FILLGEN;
    return;
  }

  if (request_ == DELETE && level >= 2 && slot_count_ >= 58 && deletable(at(consumed_))) {
    if (keep_deleted && keep_columns) columns.emplace_back(at(consumed_), OP_DELETED);
    consumed_++;
    counters.deletions++;
    request_ = NONE;
    send(at(consumed_), OP_AFTER_DELETION, EVENT_NONE, consumed_);
    consumed_++;
  } else if (request_ == INSERT && insertable()) {
    Column copy = last_sent_;
    send(copy, OP_INSERTED);
    counters.insertions++;
    request_ = NONE;
  } else {
    send(at(consumed_), OP_SENT, EVENT_NONE, consumed_);
    consumed_++;
  }
}

// ----------------------------------------------------------------------------
// Column rules
// ----------------------------------------------------------------------------
void Engine::consume_head(bool marker) {
  const Column &head = at(consumed_);
  if (column_class(head) != EFIFO_MARK) {
    last_consumed_ = head;
    have_last_consumed_ = true;
  }
  consumed_++;
  send(marker ? mark_column() : idle_column(), OP_GENERATED);
}

bool Engine::legal_start(uint64_t snapshot) const {
  const Column &head = at(consumed_);
  unsigned head_class = column_class(head);
  if (head_class == EFIFO_FILL) return true;
  if (head_class != EFIFO_SEQ) return false;
  if (!have_last_consumed_ || !same_sequence(head, last_consumed_)) return true;

  // Lookahead window of the head and three columns after it
  int count = 0;
  for (uint64_t index = consumed_; index < snapshot && index < consumed_ + 4; index++) {
    const Column &column = at(index);
    if (column_class(column) == EFIFO_MARK) continue;
    if (!same_sequence(column, head)) break;
    count++;
  }
  return count >= recognition_;
}

bool Engine::deletable(const Column &head) const {
  unsigned head_class = column_class(head);
  if (head_class == EFIFO_FILL) return static_cast<int>(gap_) + 1 > min_gap_;
  if (head_class != EFIFO_SEQ) return false;
  unsigned position = (run_ > 0 && same_sequence(head, run_column_)) ? run_ + 1 : 1;
  return static_cast<int>(position) > recognition_;
}

bool Engine::insertable() const {
  unsigned last_class = column_class(last_sent_);
  return last_class == EFIFO_FILL ||
         (last_class == EFIFO_SEQ && static_cast<int>(run_) >= recognition_);
}

// ----------------------------------------------------------------------------
// Sent columns
// ----------------------------------------------------------------------------
void Engine::send_generated() {
  send(slot_count_ >= 63 ? mark_column() : idle_column(), OP_GENERATED);
}

void Engine::send_stop(Event event) {
  if (frame_open_) {
    counters.aborts++;
    send(abort_column(), OP_ABORT, event);
  } else {
    send(idle_column(), OP_GENERATED, event);
  }
}

void Engine::send(const Column &column, int op, Event event, uint64_t source) {
  counters.columns_out++;
  checker.sent(column, op, event, source, time_ps_);

  unsigned sent_class = column_class(column);
  switch (sent_class) {
    case EFIFO_FILL:
      gap_ = increment(gap_);
      run_ = 0;
      break;
    case EFIFO_SIGNAL:
      run_ = 0;
      break;
    case EFIFO_MARK:
      break;
    case EFIFO_SEQ:
      gap_ = 0;
      if (run_ > 0 && same_sequence(column, run_column_)) {
        run_ = increment(run_);
      } else {
        run_ = 1;
        run_column_ = column;
      }
      break;
    default:
      gap_ = run_ = 0;
      break;
  }
  slot_count_ = sent_class == EFIFO_MARK ? 0 : increment(slot_count_);
  if (holds_class(column, EFIFO_EOF)) frame_open_ = false;
  if (holds_class(column, EFIFO_SOF)) frame_open_ = true;

  last_sent_ = column;
  if (keep_columns) columns.emplace_back(column, op);
  encode(column);
}

void Engine::encode(const Column &column) {
  if (line_mode_ == 1) {
    line_columns_.push_back(column);
    return;
  }

  for (int lane = 0; lane < EFIFO_LANES; lane++) {
    uint64_t word = column[lane];
    uint32_t data = EFIFO_WORD_DATA(word);
    unsigned control = EFIFO_WORD_CONTROL(word);

    if (EFIFO_WORD_CLASS(word) == EFIFO_EOF)
      data = (data & 0xFF00FFFFu) | (disparity_[lane] < 0 ? 0x95u : 0xB5u) << 16;

    for (int index = 0; index < 4; index++) {
      unsigned byte = (data >> (24 - 8 * index)) & 0xFF;
      int k = (control >> (3 - index)) & 1;
      uint32_t code = efifo_encode_8b10b(byte, k, &disparity_[lane]);
      if (keep_codes) codes[lane].push_back(code);
    }
  }
}

// ----------------------------------------------------------------------------
// 257b transmit lanes
// ----------------------------------------------------------------------------
// Line block 0 is IDLE, and block j carries columns 8 (j - 1) to 8 (j - 1) + 7.
// A column that the schedule has not delivered in time goes out as IDLE, and
// one that comes after its block was built is dropped.
void Engine::build_block() {
  std::array<Column, EFIFO_BLOCK_WORDS> block;
  block.fill(idle_column());
  if (blocks_ > 0) {
    uint64_t first = EFIFO_BLOCK_WORDS * (blocks_ - 1);
    while (line_base_ < first && !line_columns_.empty()) {
      line_columns_.pop_front();
      line_base_++;
    }
    for (int word = 0; word < EFIFO_BLOCK_WORDS && !line_columns_.empty() && line_base_ == first + word; word++) {
      block[word] = line_columns_.front();
      line_columns_.pop_front();
      line_base_++;
    }
  }

  for (int lane = 0; lane < EFIFO_LANES; lane++) {
    uint64_t words[EFIFO_BLOCK_WORDS];
    for (int word = 0; word < EFIFO_BLOCK_WORDS; word++) words[word] = block[word][lane];
    efifo_257b_encode(words, &scramblers_[lane], block_[lane].data());
  }
  blocks_++;
  block_bit_ = 0;
}

// Line bit n goes out in tx_group bit 9 - n mod 10 at edge 8 + n / 10
void Engine::transmit_group() {
  if (edge_ < 8) return;
  std::array<uint32_t, EFIFO_LANES> groups{};
  for (int bit = 0; bit < 10; bit++) {
    if (block_bit_ == EFIFO_BLOCK_BITS) build_block();
    for (int lane = 0; lane < EFIFO_LANES; lane++) groups[lane] = groups[lane] << 1 | block_[lane][block_bit_];
    block_bit_++;
  }
  if (keep_codes)
    for (int lane = 0; lane < EFIFO_LANES; lane++) codes[lane].push_back(groups[lane]);
}

}  // namespace efifo
