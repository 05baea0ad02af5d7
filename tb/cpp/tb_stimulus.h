// ============================================================================
// tb_stimulus.h
// Port column generator and lane encoders
// ============================================================================

#ifndef TB_STIMULUS_H
#define TB_STIMULUS_H

#include "efifo_model.h"
#include "tb_257b.h"
#include "tb_tests.h"
#include "tb_words.h"

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace tb {

// ----------------------------------------------------------------------------
// One source column with the words the receive side must write for it
// ----------------------------------------------------------------------------
enum Segment { SEGMENT_FRAME, SEGMENT_GAP, SEGMENT_RUN, SEGMENT_MARK };

// ----------------------------------------------------------------------------
// Injected 257b errors and codec cross-checks
// ----------------------------------------------------------------------------
struct BlockStatistics {
  uint64_t blocks = 0;
  uint64_t header_flips = 0;
  uint64_t payload_flips = 0;
  uint64_t error_blocks = 0;
  uint64_t invalid_blocks = 0;
  uint64_t r1_blocks = 0;
  uint64_t encoder_mismatches = 0;
  uint64_t decoder_words = 0;
  uint64_t decoder_mismatches = 0;
  std::string first_mismatch;
};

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

// start_bit is the bit of the code group at which the word of column
// starts, or -1 when no word starts in it
struct LaneCode {
  uint32_t code;
  int64_t column;
  int start_bit;
};

class PortSource {
 public:
  PortSource(int port, int mode, const TrafficPlan &plan, const std::array<int, 4> &skew, uint64_t seed,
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
  void change_mode(int mode);
  const SourceColumn *current(int lane) const;
  int mode() const { return mode_; }

  uint64_t errors_injected() const { return errors_injected_; }
  uint64_t spread_candidates() const { return spread_candidates_; }
  uint64_t eof_disparity_faults() const { return eof_disparity_faults_; }
  uint64_t plan_changed_at() const { return plan_changed_at_; }
  int longest_marker_spacing() const { return longest_marker_spacing_; }
  uint64_t mode_changed_at() const { return mode_changed_at_; }
  const BlockStatistics &blocks() const { return blocks_; }

 private:
  // A draft with align set waits for that column of a 257b block, and a
  // glued draft takes no marker before it
  struct Draft {
    Column words;
    Segment segment;
    int position;
    uint32_t frame;
    int align = -1;
    bool glued = false;
  };

  // The expected words come from the testbench decoder at the true block
  // boundary. The model encoder makes the line bits, and the model decoder
  // hunts on them like a receive lane, so both codecs are compared with the
  // testbench codec on every block.
  struct BlockLane {
    Scrambler scrambler;
    efifo_scrambler model_scrambler{};
    Scrambler receiver;
    efifo_257b_decoder decoder{};
    bool decoder_history = false;

    std::deque<uint8_t> bits;
    std::deque<std::pair<uint64_t, int64_t>> starts;
    uint64_t bits_queued = 0;
    uint64_t bits_chunked = 0;
    int error_blocks = 0;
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
  void generate_column();
  void plan_item();
  void plan_frame(int size);
  void plan_gap(int idle_columns);
  void plan_run();
  void emit(const Draft &draft);
  void plan_r1_pair();
  void start_blocks();
  void encode_blocks();
  void encode_block(int lane, uint64_t first_column);
  void chunk_bits(int lane);
  void flush_bits(int lane);
  uint64_t encode_word(int lane, Word word, bool &coding_error, int64_t column, uint64_t &alternate,
                       uint64_t &variant);
  uint32_t random_word();
  int uniform(int low, int high);
  bool chance(double probability);

  int port_;
  int mode_;
  int next_mode_;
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

  // 257b blocks, eight columns at a time from block_base_
  std::array<std::unique_ptr<BlockLane>, 4> block_lanes_;
  uint64_t block_base_ = 0;
  int block_fill_ = 0;
  uint64_t mode_changed_at_ = UINT64_MAX;
  BlockStatistics blocks_;
};

}  // namespace tb

#endif
