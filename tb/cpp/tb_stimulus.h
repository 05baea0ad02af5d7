// ============================================================================
// tb_stimulus.h
// Port column generator and lane encoders
// ============================================================================

#ifndef TB_STIMULUS_H
#define TB_STIMULUS_H

#include "tb_tests.h"
#include "tb_words.h"

#include <array>
#include <cstdint>
#include <deque>
#include <random>
#include <vector>

namespace tb {

// ----------------------------------------------------------------------------
// One source column with the words the receive side must write for it
// ----------------------------------------------------------------------------
enum Segment { SEGMENT_FRAME, SEGMENT_GAP, SEGMENT_RUN, SEGMENT_MARK };

struct SourceColumn {
  uint64_t index = 0;
  Column sent{};
  std::array<uint64_t, 4> expected{};
  std::array<uint64_t, 4> alternate{};
  std::array<uint64_t, 4> variant{};
  std::array<uint64_t, 4> lane_time{};
  unsigned column_class = CLASS_FILL;
  Segment segment = SEGMENT_GAP;
  int position = 0;
  uint32_t frame = 0;
  bool coding_error = false;
};

struct LaneCode {
  uint32_t code;
  int64_t column;
  int byte;
};

class PortSource {
 public:
  PortSource(int port, const TrafficPlan &plan, const std::array<int, 4> &skew, uint64_t seed,
             const std::array<uint64_t, 4> &lane_seeds);

  uint32_t next_code(int lane, uint64_t time_ps);

  // Column history, trimmed from the front by the checkers
  const SourceColumn *find(uint64_t index) const;
  uint64_t first_index() const { return base_; }
  uint64_t next_index() const { return base_ + columns_.size(); }
  void trim(uint64_t keep_from);

  // Scenario hooks
  void request_errors(int lane, int words, bool burst);
  void change_plan(const TrafficPlan &plan);
  const SourceColumn *current(int lane) const;

  uint64_t errors_injected() const { return errors_injected_; }
  uint64_t spread_candidates() const { return spread_candidates_; }
  uint64_t eof_disparity_faults() const { return eof_disparity_faults_; }
  uint64_t plan_changed_at() const { return plan_changed_at_; }
  int longest_marker_spacing() const { return longest_marker_spacing_; }

 private:
  struct Draft {
    Column words;
    Segment segment;
    int position;
    uint32_t frame;
  };

  struct Lane {
    std::deque<LaneCode> codes;
    int disparity = -1;
    uint32_t last_code = 0;
    Word previous_word{};
    bool have_previous = false;
    int pending_errors = 0;
    bool burst = false;
    int64_t current_column = -1;
    std::mt19937_64 random;

    // Disparity of a decoder that took the other one after an invalid group
    int spread = 0;
    uint64_t variants = 0;
    uint64_t follow_variant = 0;
    Word alternate_previous{};
  };

  void generate();
  void plan_item();
  void plan_frame();
  void plan_gap(int idle_columns);
  void plan_run();
  void emit(const Draft &draft);
  uint64_t encode_word(int lane, Word word, bool &coding_error, int64_t column, uint64_t &alternate,
                       uint64_t &variant);
  uint32_t random_word();
  int uniform(int low, int high);
  bool chance(double probability);

  int port_;
  TrafficPlan plan_;
  std::mt19937_64 random_;
  std::array<Lane, 4> lanes_;
  std::deque<SourceColumn> columns_;
  uint64_t base_ = 0;

  std::deque<Draft> pending_;
  bool frame_next_ = true;
  bool frame_open_ = false;
  uint32_t last_sequence_ = 0;
  int64_t last_marker_ = -1;
  bool marker_sent_ = false;
  int marker_distance_ = 0;
  int longest_marker_spacing_ = 0;
  bool plan_pending_ = false;
  TrafficPlan next_plan_;
  uint64_t plan_changed_at_ = UINT64_MAX;
  uint32_t frame_counter_ = 0;
  uint64_t errors_injected_ = 0;
  uint64_t spread_candidates_ = 0;
  uint64_t eof_disparity_faults_ = 0;
};

}  // namespace tb

#endif
