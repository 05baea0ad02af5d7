// ============================================================================
// checker.cc
// Stream invariants between written and sent columns
// ============================================================================

#include "model_internal.h"

#include <algorithm>

namespace efifo {

namespace {

const char *class_name(unsigned word_class) {
  static const char *const names[] = {"DATA", "SOF",  "EOF",   "FILL", "SIGNAL",
                                      "SEQ",  "MARK", "ERROR", "MIXED"};
  return word_class <= EFIFO_MIXED ? names[word_class] : "unknown";
}

const char *op_name(int op) {
  static const char *const names[] = {"sent", "inserted", "sent after a deletion", "generated",
                                      "abort"};
  return op >= 0 && op <= OP_ABORT ? names[op] : "unknown";
}

}  // namespace

void Report::note(int port, uint64_t time_ps, const std::string &text) {
  std::string where = port >= 0 ? "port " + std::to_string(port) : std::string("model");
  last_error = where + " at " + std::to_string(time_ps) + " ps: " + text;
}

void Checker::configure(int min_gap, int recognition) {
  min_gap_ = min_gap;
  recognition_ = recognition;
}

void Checker::fail(const std::string &text) {
  violations++;
  report_.note(port_, now_, text);
}

const Checker::Input *Checker::input(uint64_t index) const {
  if (index < input_base_ || index >= input_base_ + inputs_.size()) return nullptr;
  return &inputs_[index - input_base_];
}

// ============================================================================
// Input stream
// ============================================================================
void Checker::written(const Column &column, uint64_t time_ps) { add_input(column, time_ps); }

void Checker::add_input(const Column &column, uint64_t time_ps) {
  uint64_t index = input_base_ + inputs_.size();
  Input item{column, time_ps, column_class(column), -1, -1};

  // A frame whose EOF was lost to a line error ends at the first
  // ordered-set column or SOF, and the gap after it cannot be measured.
  bool ordered_set = item.word_class == EFIFO_FILL || item.word_class == EFIFO_SEQ ||
                     item.word_class == EFIFO_SIGNAL || item.word_class == EFIFO_MARK;
  if (input_frame_ >= 0 && (ordered_set || holds_class(column, EFIFO_SOF))) {
    input_frame_ = -1;
    input_fills_ = -1;
  }

  // Frames and the FILL gap ahead of each
  if (holds_class(column, EFIFO_SOF)) {
    input_frame_ = next_frame_id_++;
    frames_[input_frame_] = {index, input_fills_};
  }
  item.frame = input_frame_;
  if (holds_class(column, EFIFO_EOF)) {
    input_frame_ = -1;
    input_fills_ = 0;
  } else if (input_frame_ < 0 && item.word_class == EFIFO_FILL && input_fills_ >= 0) {
    input_fills_++;
  }

  // Sequence runs
  if (item.word_class == EFIFO_SEQ) {
    if (input_run_ >= 0 && same_sequence(column, runs_[input_run_].column)) {
      runs_[input_run_].length++;
    } else {
      close_input_run();
      input_run_ = next_run_id_++;
      runs_[input_run_] = {column, 1, false};
    }
    item.run = input_run_;
  } else if (item.word_class != EFIFO_MARK) {
    close_input_run();
  }

  inputs_.push_back(item);
}

void Checker::close_input_run() {
  if (input_run_ < 0) return;
  int64_t id = input_run_;
  runs_[id].complete = true;
  input_run_ = -1;

  for (auto it = pending_.begin(); it != pending_.end();) {
    if (it->first == id) {
      check_run(id, it->second);
      it = pending_.erase(it);
    } else {
      ++it;
    }
  }
}

void Checker::flush(uint64_t time_ps) {
  now_ = time_ps;
  std::vector<Input> kept;
  for (const Input &item : inputs_)
    if (item.time_ps >= time_ps) kept.push_back(item);

  inputs_.clear();
  input_base_ = 0;
  runs_.clear();
  frames_.clear();
  pending_.clear();
  input_run_ = input_frame_ = -1;
  input_fills_ = -1;

  next_ = 0;
  restart_ = true;
  frame_open_ = false;
  run_active_ = false;
  gap_valid_ = false;
  closed_run_source_ = -1;
  lost_pending_ = false;

  for (const Input &item : kept) add_input(item.column, item.time_ps);
}

void Checker::lost(uint64_t time_ps) {
  lost_time_ = time_ps;
  lost_pending_ = true;
  if (restart_) restart_lost_ = true;
}

// ============================================================================
// Output stream
// ============================================================================
void Checker::sent(const Column &column, int op, Event event, uint64_t source,
                   uint64_t time_ps) {
  now_ = time_ps;
  bool was_open = frame_open_;

  if (event != EVENT_NONE) discontinuity(op, event);
  else if (op == OP_ABORT) fail("abort column without an underflow, overflow or lost clock");

  int64_t index = -1;
  switch (op) {
    case OP_GENERATED:
      if (!same_column(column, idle_column()) && !same_column(column, mark_column()))
        fail("generated column is not IDLE or MARK");
      if (!restart_) fail("generated column inside traffic");
      break;

    case OP_ABORT:
      if (!same_column(column, abort_column())) fail("abort column is not EOFa with IDLE");
      if (!was_open) fail("abort column outside a frame");
      break;

    case OP_INSERTED:
      if (!have_last_ || !same_column(column, last_)) {
        fail("inserted column is not a copy of the last sent column");
      } else {
        unsigned last_class = column_class(last_);
        if (last_class != EFIFO_FILL && last_class != EFIFO_SEQ)
          fail(std::string("inserted copy of a ") + class_name(last_class) + " column");
      }
      break;

    default:
      index = forward(column, op, source);
      break;
  }

  track_frame(column, op, index);
  track_run(column, index);
  last_ = column;
  have_last_ = true;

  if ((++sent_count_ & 0x3FF) == 0) trim();
}

// Alignment follows the input stream itself. The source position of a sent
// column is used only after a restart, where the rules allow discards.
int64_t Checker::forward(const Column &column, int op, uint64_t source) {
  bool deletion = op == OP_AFTER_DELETION;
  uint64_t expected = next_;
  if (restart_) {
    if (source < next_ + (deletion ? 1 : 0)) fail("column sent a second time");
    else expected = deletion ? source - 1 : source;
  }

  uint64_t index = expected + (deletion ? 1 : 0);
  const Input *item = input(index);
  if (!item || !same_column(item->column, column)) {
    uint64_t probe = index + 1;
    while (probe < index + 64 && input(probe) && !same_column(input(probe)->column, column))
      probe++;
    if (probe >= index + 64 || !input(probe)) {
      fail("sent column differs from input column " + std::to_string(index));
      if (item) next_ = index + 1;
      return -1;
    }
    index = probe;
  }

  if (deletion) {
    const Input *deleted = input(index - 1);
    if (deleted->word_class != EFIFO_FILL && deleted->word_class != EFIFO_SEQ) {
      std::string rule = deleted->frame >= 0                    ? "(a) "
                         : deleted->word_class == EFIFO_MARK ? "(d) "
                                                                : "";
      fail(rule + class_name(deleted->word_class) + " column deleted");
    }
  }

  uint64_t skip_end = deletion ? index - 1 : index;
  if (!restart_ && skip_end > next_) report_skipped(next_, skip_end);
  next_ = index + 1;

  unsigned sent_class = input(index)->word_class;
  if (restart_ && sent_class != EFIFO_MARK) {
    if (sent_class != EFIFO_FILL && sent_class != EFIFO_SEQ)
      fail(std::string(restart_lost_ ? "(f) " : "") + "traffic restarts on a " +
           class_name(sent_class) + " column");
    restart_ = false;
    restart_lost_ = false;
  }
  return static_cast<int64_t>(index);
}

void Checker::report_skipped(uint64_t first, uint64_t last) {
  bool frame = false, mark = false, sequence = false;
  for (uint64_t index = first; index < last; index++) {
    const Input *item = input(index);
    frame |= item->frame >= 0;
    mark |= item->word_class == EFIFO_MARK;
    sequence |= item->word_class == EFIFO_SEQ;
  }

  std::string count = std::to_string(last - first) + " column(s) dropped from " +
                      std::to_string(first);
  if (frame) fail("(a) " + count + " inside a frame");
  else if (mark) fail("(d) " + count + ", MARK among them");
  else if (sequence) fail("(b) " + count + ", SEQ among them");
  else fail("(c) " + count + " without a deletion");
}

// ----------------------------------------------------------------------------
// Frames and gaps
// ----------------------------------------------------------------------------
void Checker::track_frame(const Column &column, int op, int64_t index) {
  const Input *item = index >= 0 ? input(static_cast<uint64_t>(index)) : nullptr;
  bool eof = holds_class(column, EFIFO_EOF);

  unsigned sent_class = column_class(column);
  if (frame_open_ && (sent_class == EFIFO_FILL || sent_class == EFIFO_SEQ ||
                      sent_class == EFIFO_SIGNAL || sent_class == EFIFO_MARK)) {
    frame_open_ = false;
    last_frame_ = frame_;
    gap_valid_ = false;
  }

  // An SOF sent in order ends a frame whose EOF never reached the input.
  // Anywhere else it means that a frame whole at the input lost its end.
  if (frame_open_ && holds_class(column, EFIFO_SOF)) {
    bool in_order = op == OP_SENT && item && static_cast<uint64_t>(index) == frame_next_;
    if (!in_order) fail(std::string("(a) frame cut by an SOF column ") + op_name(op));
    frame_open_ = false;
    last_frame_ = frame_;
    gap_valid_ = false;
  }

  if (frame_open_) {
    bool in_order = op == OP_SENT && item && static_cast<uint64_t>(index) == frame_next_ &&
                    item->frame == frame_;
    if (!in_order) fail(std::string("(a) frame altered by a column ") + op_name(op));
    if (index >= 0) frame_next_ = static_cast<uint64_t>(index) + 1;
    if (eof) {
      frame_open_ = false;
      last_frame_ = frame_;
      output_fills_ = 0;
      gap_valid_ = in_order;
    }
    return;
  }

  if (holds_class(column, EFIFO_SOF)) {
    int64_t frame = item ? item->frame : -1;
    auto found = frames_.find(frame);
    if (index < 0 || found == frames_.end() || found->second.first != static_cast<uint64_t>(index))
      fail("(a) frame does not start at its SOF column");

    if (gap_valid_ && frame >= 0 && frame == last_frame_ + 1 && found != frames_.end()) {
      int64_t input_gap = found->second.gap;
      if (input_gap >= 0 && output_fills_ < std::min<int64_t>(min_gap_, input_gap))
        fail("(c) gap of " + std::to_string(output_fills_) + " FILL columns, input gap " +
             std::to_string(input_gap));
    }
    frame_open_ = true;
    frame_ = frame;
    frame_next_ = static_cast<uint64_t>(index) + 1;
    return;
  }

  if (eof) output_fills_ = 0;
  else if (column_class(column) == EFIFO_FILL) output_fills_++;
}

// ----------------------------------------------------------------------------
// Sequence runs
// ----------------------------------------------------------------------------
void Checker::track_run(const Column &column, int64_t index) {
  unsigned sent_class = column_class(column);
  if (sent_class == EFIFO_MARK) return;
  if (sent_class != EFIFO_SEQ) {
    close_output_run();
    return;
  }

  const Input *item = index >= 0 ? input(static_cast<uint64_t>(index)) : nullptr;
  int64_t source = item ? item->run : -1;

  if (run_active_ && same_sequence(column, run_column_)) {
    run_length_++;
    if (source >= 0 && run_source_ < 0) {
      run_source_ = source;
    } else if (source >= 0 && source != run_source_ && !run_merged_) {
      fail("(b) two input runs merged into one");
      run_merged_ = true;
    }
    return;
  }

  close_output_run();
  if (source >= 0 && source == closed_run_source_) fail("(b) run split by another column");
  run_active_ = true;
  run_column_ = column;
  run_length_ = 1;
  run_source_ = source;
  run_merged_ = false;
}

void Checker::close_output_run() {
  if (!run_active_) return;
  run_active_ = false;
  closed_run_source_ = run_source_;

  auto found = runs_.find(run_source_);
  if (found == runs_.end()) return;
  if (found->second.complete) check_run(run_source_, run_length_);
  else pending_.push_back({run_source_, run_length_});
}

void Checker::check_run(int64_t source, uint64_t sent_length) {
  uint64_t length = runs_[source].length;
  uint64_t count = static_cast<uint64_t>(recognition_);
  if (sent_length < std::min(length, count))
    fail("(b) run of " + std::to_string(length) + " columns sent as " + std::to_string(sent_length));
  else if (length < count && sent_length >= count)
    fail("(b) run of " + std::to_string(length) + " columns extended to " +
         std::to_string(sent_length));
}

// ----------------------------------------------------------------------------
// Underflow, overflow and lost clock
// ----------------------------------------------------------------------------
void Checker::discontinuity(int op, Event event) {
  if (frame_open_) {
    if (op != OP_ABORT) fail("(a) frame cut without an abort column");
    frame_open_ = false;
  }

  if (run_active_) {
    run_active_ = false;
    if (event == EVENT_LOST_DRAIN && runs_.count(run_source_)) check_run(run_source_, run_length_);
  }

  if (event == EVENT_LOST_DRAIN && lost_pending_) {
    const Input *item = input(next_);
    if (item && item->time_ps < lost_time_)
      fail("(f) column " + std::to_string(next_) + " written before the lost clock was not sent");
    lost_pending_ = false;
  }

  closed_run_source_ = -1;
  gap_valid_ = false;
  restart_ = true;
  restart_lost_ = event == EVENT_LOST_DRAIN;
}

void Checker::trim() {
  while (input_base_ < next_ && !inputs_.empty()) {
    inputs_.pop_front();
    input_base_++;
  }

  for (auto it = frames_.begin(); it != frames_.end() && it->second.first < next_;) {
    if (it->first == frame_ || it->first == input_frame_) ++it;
    else it = frames_.erase(it);
  }

  int64_t floor = next_run_id_;
  if (run_active_ && run_source_ >= 0) floor = std::min(floor, run_source_);
  if (input_run_ >= 0) floor = std::min(floor, input_run_);
  for (const auto &entry : pending_) floor = std::min(floor, entry.first);
  for (const Input &item : inputs_)
    if (item.run >= 0) {
      floor = std::min(floor, item.run);
      break;
    }
  runs_.erase(runs_.begin(), runs_.lower_bound(floor));
}

}  // namespace efifo
