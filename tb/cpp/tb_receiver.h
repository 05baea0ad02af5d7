// ============================================================================
// tb_receiver.h
// Transmit lane receivers and port column assembly
// ============================================================================

#ifndef TB_RECEIVER_H
#define TB_RECEIVER_H

#include "tb_words.h"

#include <array>
#include <cstdint>
#include <deque>
#include <functional>

namespace tb {

// ----------------------------------------------------------------------------
// One received transmission word
// ----------------------------------------------------------------------------
// In 257b wild marks a word of an invalid block, and block counts the
// blocks of the lane since its restart
struct LaneWord {
  Word word;
  uint64_t time_ps = 0;
  int disparity_before = 0;
  int disparity_after = 0;
  bool code_error = false;
  bool wild = false;
  uint64_t block = 0;
};

enum LaneEvent {
  LANE_INVALID_CODE,
  LANE_DISPARITY_ERROR,
  LANE_COMMA_REALIGN,
  LANE_WORD_REALIGN,
  LANE_UNEXPECTED_CONTROL,
};

class LaneReceiver {
 public:
  using CodeSink = std::function<void(uint32_t code, uint64_t time_ps)>;
  using WordSink = std::function<void(const LaneWord &word)>;
  using EventSink = std::function<void(LaneEvent event, uint64_t time_ps, uint32_t code)>;

  void connect(CodeSink codes, WordSink words, EventSink events);
  void bit(int value, uint64_t time_ps);
  void restart();

 private:
  void character(uint32_t code, uint64_t time_ps);

  CodeSink code_sink_;
  WordSink word_sink_;
  EventSink event_sink_;

  uint32_t shift_ = 0;
  std::array<uint64_t, 16> bit_times_{};
  unsigned bit_count_ = 0;
  int phase_ = 0;
  bool aligned_ = false;

  int disparity_ = 0;
  LaneWord word_;
  int byte_ = -1;
};

// ----------------------------------------------------------------------------
// Four lanes of a port paired into columns on their first marker
// ----------------------------------------------------------------------------
// A wild word came from an invalid 257b block and stands for any word
struct PortColumn {
  Column column{};
  std::array<uint64_t, 4> time_ps{};
  std::array<bool, 4> wild{};
  std::array<uint64_t, 4> block{};
};

class ColumnAssembler {
 public:
  using ColumnSink = std::function<void(const PortColumn &column)>;
  using SkewSink = std::function<void(uint64_t time_ps, uint64_t spread_ps, bool misaligned)>;

  void connect(ColumnSink columns, SkewSink skew);
  void word(int lane, const LaneWord &word);
  void restart(uint64_t after_ps);

 private:
  void drain();

  ColumnSink column_sink_;
  SkewSink skew_sink_;
  std::array<std::deque<LaneWord>, 4> lanes_;
  std::array<bool, 4> found_{};
  bool paired_ = false;
  uint64_t after_ps_ = 0;
};

}  // namespace tb

#endif
