// ============================================================================
// tb_receiver.cc
// Transmit lane receivers and port column assembly
// ============================================================================

#include "tb_receiver.h"

#include "tb_clocks.h"
#include "tb_code.h"

#include <algorithm>

namespace tb {

// ----------------------------------------------------------------------------
// Lane receiver
// ----------------------------------------------------------------------------
void LaneReceiver::connect(CodeSink codes, WordSink words, EventSink events) {
  code_sink_ = std::move(codes);
  word_sink_ = std::move(words);
  event_sink_ = std::move(events);
}

void LaneReceiver::restart() {
  shift_ = 0;
  bit_count_ = 0;
  phase_ = 0;
  aligned_ = false;
  disparity_ = 0;
  byte_ = -1;
}

// Samples are taken half a unit interval after each edge, so the character
// time is moved back to the edge that launched its first bit.
void LaneReceiver::bit(int value, uint64_t time_ps) {
  shift_ = ((shift_ << 1) | (value & 1)) & 0x3FF;
  bit_times_[bit_count_ % bit_times_.size()] = time_ps;
  ++bit_count_;
  if (bit_count_ < 10) return;

  uint64_t first = bit_times_[(bit_count_ - 10) % bit_times_.size()] - UNIT_INTERVAL_PS / 2;
  bool boundary = false;
  if (aligned_) boundary = ++phase_ == 10;

  if (is_comma(shift_) && !boundary) {
    if (aligned_ && event_sink_) event_sink_(LANE_COMMA_REALIGN, first, shift_);
    aligned_ = true;
    boundary = true;
  }
  if (!boundary) return;
  phase_ = 0;
  character(shift_, first);
}

void LaneReceiver::character(uint32_t code, uint64_t time_ps) {
  if (code_sink_) code_sink_(code, time_ps);

  int before = disparity_;
  Decoded decoded = decode(code, disparity_);
  unsigned value = decoded.byte;
  bool control = decoded.control;
  bool bad = !decoded.valid;
  if (bad) {
    if (event_sink_)
      event_sink_(decoded.disparity_error ? LANE_DISPARITY_ERROR : LANE_INVALID_CODE, time_ps, code);
    if (!decoded.disparity_error) {
      value = 0;
      control = false;
    }
  } else if (control && value != K28_5 && value != K30_7) {
    if (event_sink_) event_sink_(LANE_UNEXPECTED_CONTROL, time_ps, code);
  }

  // Words start at K28.5
  if (control && value == K28_5) {
    if (byte_ > 0 && event_sink_) event_sink_(LANE_WORD_REALIGN, time_ps, code);
    byte_ = 0;
  }
  if (byte_ < 0) return;
  if (byte_ == 0) {
    word_ = LaneWord();
    word_.time_ps = time_ps;
    word_.disparity_before = before;
  }

  word_.word.data |= uint32_t(value & 0xFF) << (24 - 8 * byte_);
  if (control) word_.word.control |= 1u << (3 - byte_);
  word_.code_error |= bad;
  if (++byte_ < 4) return;

  word_.disparity_after = disparity_;
  byte_ = 0;
  if (word_sink_) word_sink_(word_);
}

// ----------------------------------------------------------------------------
// Column assembly
// ----------------------------------------------------------------------------
void ColumnAssembler::connect(ColumnSink columns, SkewSink skew) {
  column_sink_ = std::move(columns);
  skew_sink_ = std::move(skew);
}

void ColumnAssembler::restart(uint64_t after_ps) {
  for (auto &lane : lanes_) lane.clear();
  found_.fill(false);
  paired_ = false;
  after_ps_ = after_ps;
}

void ColumnAssembler::word(int lane, const LaneWord &word) {
  if (word.time_ps < after_ps_) return;
  lanes_[lane].push_back(word);
  drain();
}

void ColumnAssembler::drain() {
  if (!paired_) {
    for (int lane = 0; lane < 4; ++lane) {
      auto &queue = lanes_[lane];
      while (!queue.empty() && queue.front().word != ordered_set(OS_MARK)) queue.pop_front();
      found_[lane] = !queue.empty();
    }
    if (!std::all_of(found_.begin(), found_.end(), [](bool found) { return found; })) return;
    paired_ = true;
  }

  while (std::all_of(lanes_.begin(), lanes_.end(), [](const auto &queue) { return !queue.empty(); })) {
    PortColumn column;
    int markers = 0;
    int wild = 0;
    uint64_t earliest = UINT64_MAX;
    uint64_t latest = 0;
    for (int lane = 0; lane < 4; ++lane) {
      const LaneWord &word = lanes_[lane].front();
      column.column[lane] = word.word;
      column.time_ps[lane] = word.time_ps;
      column.wild[lane] = word.wild;
      column.block[lane] = word.block;
      markers += word.word == ordered_set(OS_MARK);
      wild += column.wild[lane];
      earliest = std::min(earliest, word.time_ps);
      latest = std::max(latest, word.time_ps);
      lanes_[lane].pop_front();
    }

    bool misaligned = markers != 0 && markers + wild != 4;
    if (skew_sink_) skew_sink_(latest, latest - earliest, misaligned);
    if (misaligned) {
      paired_ = false;
      drain();
      return;
    }
    if (column_sink_) column_sink_(column);
  }
}

}  // namespace tb
