// ============================================================================
// tb_stimulus.cc
// Port column generator and lane encoders
// ============================================================================

#include "tb_stimulus.h"

#include "tb_257b.h"
#include "tb_code.h"

#include <algorithm>

namespace tb {

namespace {

const uint32_t start_delimiters[] = {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2, OS_SOFF};
const uint32_t end_delimiters[] = {OS_EOFN, OS_EOFT, OS_EOFN, OS_EOFT, OS_EOFDT, OS_EOFA};
const uint32_t sequences[] = {OS_NOS, OS_OLS, OS_LR, OS_LRR};
const uint32_t signals[] = {OS_R_RDY, OS_R_RDY, OS_BB_SCS, OS_BB_SCR, OS_ARB_FF, OS_VC_RDY};

}  // namespace

PortSource::PortSource(int port, int mode, const TrafficPlan &plan, const std::array<int, 4> &skew,
                       uint64_t seed, const std::array<uint64_t, 4> &lane_seeds)
    : port_(port), mode_(mode), next_mode_(mode), plan_(plan), random_(seed) {
  // Skew as leading characters, so later lanes run behind lane 0. D21.5 is
  // the same in both disparities, so it also serves as 257b line bits.
  for (int lane = 0; lane < 4; ++lane) {
    Lane &state = lanes_[lane];
    state.random.seed(lane_seeds[lane]);
    for (int count = 0; count < skew[lane]; ++count) {
      uint32_t code = encode(D21_5, false, state.disparity);
      state.codes.push_back({code, -1, -1});
      state.last_code = code;
    }
  }
  marker_distance_ = uniform(plan_.marker_min, plan_.marker_max);
  last_marker_ = -int64_t(uniform(1, plan_.marker_min));
  frame_next_ = false;
  if (mode_) start_blocks();
}

int PortSource::uniform(int low, int high) {
  if (high <= low) return low;
  return low + int(random_() % uint64_t(high - low + 1));
}

bool PortSource::chance(double probability) {
  return double(random_() >> 11) * (1.0 / 9007199254740992.0) < probability;
}

uint32_t PortSource::random_word() { return uint32_t(random_()); }

// ----------------------------------------------------------------------------
// Code delivery
// ----------------------------------------------------------------------------
uint32_t PortSource::next_code(int lane, uint64_t time_ps) {
  Lane &state = lanes_[lane];
  while (state.codes.empty()) generate();

  LaneCode next = state.codes.front();
  state.codes.pop_front();
  if (next.column >= 0) state.current_column = next.column;
  if (next.column >= 0 && next.start_bit >= 0 && uint64_t(next.column) >= base_) {
    SourceColumn &column = columns_[next.column - base_];
    column.lane_time[lane] = time_ps + uint64_t(next.start_bit) * 2000;
  }
  return next.code;
}

const SourceColumn *PortSource::find(uint64_t index) const {
  if (index < base_ || index >= next_index()) return nullptr;
  return &columns_[index - base_];
}

const SourceColumn *PortSource::current(int lane) const {
  int64_t index = lanes_[lane].current_column;
  return index < 0 ? nullptr : find(uint64_t(index));
}

void PortSource::trim(uint64_t keep_from) {
  while (base_ < keep_from && !columns_.empty()) {
    // Keep columns still waiting in a lane queue
    bool sent = true;
    for (const Lane &lane : lanes_)
      if (lane.current_column < int64_t(base_)) sent = false;
    if (!sent) break;
    columns_.pop_front();
    ++base_;
  }
}

// A 257b burst is a run of error blocks, counted in blocks
void PortSource::request_errors(int lane, int words, bool burst) {
  if (mode_ && burst && block_lanes_[lane]) {
    block_lanes_[lane]->error_blocks += words;
    return;
  }
  lanes_[lane].pending_errors += words;
  lanes_[lane].burst = burst;
}

void PortSource::change_plan(const TrafficPlan &plan) {
  next_plan_ = plan;
  plan_pending_ = true;
}

// ----------------------------------------------------------------------------
// Column stream
// ----------------------------------------------------------------------------
void PortSource::generate() {
  if (next_mode_ != mode_) {
    mode_ = next_mode_;
    mode_changed_at_ = next_index();
    if (mode_) {
      start_blocks();
    } else {
      for (int lane = 0; lane < 4; ++lane) flush_bits(lane);
    }
  }
  if (!mode_) {
    generate_column();
    return;
  }
  while (block_fill_ < 8) generate_column();
  encode_blocks();
}

void PortSource::generate_column() {
  if (pending_.empty()) plan_item();

  // A marker waits while a lane may still flag a disparity error, because a
  // flagged K28.5 in one lane would make it a misaligned marker.
  int64_t index = int64_t(next_index());
  bool spreading = false;
  for (const Lane &lane : lanes_) spreading |= lane.spread != 0;
  if (!frame_open_ && !spreading && !pending_.front().glued && index - last_marker_ >= marker_distance_) {
    Draft marker{uniform_column(OS_MARK), SEGMENT_MARK, 0, 0};
    emit(marker);
    if (marker_sent_)
      longest_marker_spacing_ = std::max(longest_marker_spacing_, int(index - last_marker_));
    marker_sent_ = true;
    last_marker_ = index;
    marker_distance_ = uniform(plan_.marker_min, plan_.marker_max);
    return;
  }

  // IDLE until the block column that the next draft waits for
  int align = pending_.front().align;
  if (mode_ && align >= 0 && int((next_index() - block_base_) % 8) != align) {
    emit({uniform_column(OS_IDLE), SEGMENT_GAP, 0, 0});
    return;
  }

  Draft draft = pending_.front();
  pending_.pop_front();
  if (draft.segment == SEGMENT_FRAME)
    frame_open_ = !pending_.empty() && pending_.front().segment == SEGMENT_FRAME &&
                  pending_.front().frame == draft.frame;
  // Errors drawn per lane, about error_rate of the columns in all
  if (plan_.error_rate > 0.0) {
    for (Lane &lane : lanes_) {
      double draw = double(lane.random() >> 11) * (1.0 / 9007199254740992.0);
      if (draw < 0.25 * plan_.error_rate && !lane.burst) ++lane.pending_errors;
    }
  }
  emit(draft);
}

void PortSource::plan_item() {
  if (plan_pending_) {
    plan_ = next_plan_;
    plan_pending_ = false;
    plan_changed_at_ = next_index();
  }
  if (plan_.sequences_only) {
    plan_run();
    return;
  }
  if (frame_next_) {
    if (plan_.r1_pairs) plan_r1_pair();
    else plan_frame(uniform(plan_.frame_min, plan_.frame_max));
    frame_next_ = false;
    return;
  }
  plan_gap(uniform(plan_.gap_min, plan_.gap_max));
  if (chance(plan_.run_chance)) {
    plan_run();
    plan_gap(uniform(plan_.gap_min, plan_.gap_max));
  }
  frame_next_ = true;
}

void PortSource::plan_frame(int size) {
  uint32_t frame = (uint32_t(port_) << 28) | (++frame_counter_ & 0x0FFFFFFF);

  // SOF, six header words, payload, CRC, EOF
  std::vector<Word> words;
  words.push_back(ordered_set(start_delimiters[uniform(0, 4)]));
  words.push_back(Word{0x22000000u | (uint32_t(port_) << 16) | (frame & 0xFFFF), 0});
  words.push_back(Word{frame, 0});
  for (int header = 2; header < 6; ++header) words.push_back(Word{random_word(), 0});
  for (int payload = 0; payload < size - 9; ++payload) words.push_back(Word{random_word(), 0});
  words.push_back(Word{random_word(), 0});
  words.push_back(ordered_set(end_delimiters[uniform(0, 5)]));

  // Striped, EOF column padded with IDLE
  int columns = (size + 3) / 4;
  for (int column = 0; column < columns; ++column) {
    Draft draft{uniform_column(OS_IDLE), SEGMENT_FRAME, column, frame};
    for (int lane = 0; lane < 4; ++lane) {
      size_t word = size_t(column) * 4 + size_t(lane);
      if (word < words.size()) draft.words[lane] = words[word];
    }
    pending_.push_back(draft);
  }
}

// Review case R1 in lane 0: a 14-word frame whose column 1 starts a block,
// with 0x01 in the first byte of its data word there, followed at once by a
// frame whose SOF is word 3 of that block
void PortSource::plan_r1_pair() {
  size_t first = pending_.size();
  plan_frame(14);
  pending_[first].align = 7;
  pending_[first + 1].words[0].data = 0x01000000u | (random_word() & 0xFFFFFF);
  size_t second = pending_.size();
  plan_frame(uniform(plan_.frame_min, plan_.frame_max));
  pending_[second].glued = true;
}

void PortSource::plan_gap(int idle_columns) {
  int signal_at = chance(plan_.signal_chance) ? uniform(0, idle_columns) : -1;
  for (int position = 0; position <= idle_columns; ++position) {
    if (position == signal_at) {
      uint32_t signal = signals[uniform(0, 5)];
      if (signal == OS_VC_RDY) signal |= uint32_t(uniform(0, 0x7F));
      pending_.push_back({uniform_column(signal), SEGMENT_GAP, position, 0});
    }
    if (position < idle_columns)
      pending_.push_back({uniform_column(OS_IDLE), SEGMENT_GAP, position + 1, 0});
  }
}

void PortSource::plan_run() {
  // Review case R7: two LR columns, one short of the recognition count
  if (plan_.r7_pattern) {
    pending_.push_back({uniform_column(OS_LR), SEGMENT_RUN, 1, 0});
    pending_.push_back({uniform_column(OS_LR), SEGMENT_RUN, 2, 0});
    pending_.push_back({uniform_column(OS_LRR), SEGMENT_RUN, 1, 0});
    return;
  }

  uint32_t sequence;
  do {
    sequence = sequences[uniform(0, 3)];
  } while (plan_.sequences_only && sequence == last_sequence_);
  last_sequence_ = sequence;

  // Short runs around the recognition count are kept frequent
  int length = (plan_.sequences_only && chance(0.4)) ? uniform(1, 4)
                                                       : uniform(plan_.run_min, plan_.run_max);
  for (int position = 1; position <= length; ++position)
    pending_.push_back({uniform_column(sequence), SEGMENT_RUN, position, 0});
}

// ----------------------------------------------------------------------------
// Encoding
// ----------------------------------------------------------------------------
void PortSource::emit(const Draft &draft) {
  SourceColumn column;
  column.index = next_index();
  column.segment = draft.segment;
  column.position = draft.position;
  column.frame = draft.frame;
  if (mode_) {
    column.sent = draft.words;
    for (Word &word : column.sent)
      if (classify(word) == CLASS_EOF)
        word.data = (word.data & 0xFF00FFFFu) | ((random_() & 1 ? D21_5 : D21_4) << 16);
    columns_.push_back(column);
    ++block_fill_;
    return;
  }
  for (int lane = 0; lane < 4; ++lane) {
    bool coding_error = false;
    column.expected[lane] = encode_word(lane, draft.words[lane], coding_error, int64_t(column.index),
                                        column.alternate[lane], column.variant[lane]);
    column.sent[lane] = unpack_word(column.expected[lane]);
    column.coding_error |= coding_error;
  }
  column.column_class = column_class(column.sent);
  columns_.push_back(column);
}

// An error replaces a balanced character sent at negative disparity, after a
// character that ends in 0, so that it creates no comma. The disparity of a
// decoder after an invalid group is not defined, so a decoder that took the
// other one may also flag the next character whose code group settles the
// disparity. That word is recorded as an alternate. A flagged word also
// changes the flag of a following SEQ word, which then gets an alternate of
// the same variant. Bursts ignore these rules because they are meant to
// break word lock.
uint64_t PortSource::encode_word(int lane_index, Word word, bool &coding_error, int64_t column,
                                 uint64_t &alternate, uint64_t &variant) {
  Lane &lane = lanes_[lane_index];
  unsigned word_class = classify(word);
  alternate = 0;
  variant = 0;

  if (word_class == CLASS_EOF) {
    unsigned second = lane.disparity < 0 ? D21_4 : D21_5;
    word.data = (word.data & 0xFF00FFFFu) | (second << 16);
  }

  bool want_error = lane.pending_errors > 0 &&
                    (lane.burst || (word_class != CLASS_MARK && lane.spread == 0));
  Word decoded = word;
  Word flagged = word;
  bool spread_here = false;
  for (int byte = 0; byte < 4; ++byte) {
    unsigned value = (word.data >> (24 - 8 * byte)) & 0xFF;
    bool control = (word.control >> (3 - byte)) & 1;
    int before = lane.disparity;
    uint32_t code = encode(value, control, lane.disparity);
    uint32_t error_byte = K30_7 << (24 - 8 * byte);
    uint32_t byte_mask = ~(0xFFu << (24 - 8 * byte));

    bool replace = false;
    if (want_error && lane.burst) {
      replace = byte == 2;
    } else if (want_error) {
      replace = before < 0 && code_balanced(code) && (lane.last_code & 1) == 0;
    }

    // Decoder on the other disparity
    if (lane.spread != 0 && !replace) {
      Decoded other = decode(code, lane.spread);
      if (!other.valid) {
        spread_here = true;
        flagged.data = (flagged.data & byte_mask) | error_byte;
        flagged.control |= 1u << (3 - byte);
        lane.spread = 0;
        ++spread_candidates_;
      } else if (lane.spread == lane.disparity) {
        lane.spread = 0;
      }
    }

    if (replace) {
      code = INVALID_CODE;
      want_error = false;
      coding_error = true;
      --lane.pending_errors;
      if (lane.pending_errors == 0) lane.burst = false;
      ++errors_injected_;
      decoded.data = (decoded.data & byte_mask) | error_byte;
      decoded.control |= 1u << (3 - byte);
      flagged.data = (flagged.data & byte_mask) | error_byte;
      flagged.control |= 1u << (3 - byte);
      lane.spread = -lane.disparity;
    }
    lane.codes.push_back({code, column, byte == 0 ? 0 : -1});
    lane.last_code = code;
  }

  if (word_class == CLASS_EOF && lane.disparity > 0) ++eof_disparity_faults_;

  unsigned decoded_class = classify(decoded);
  bool flag = false;
  if (decoded_class == CLASS_ERROR) flag = coding_error;
  if (decoded_class == CLASS_SEQ) flag = !lane.have_previous || lane.previous_word != decoded;
  uint64_t packed = pack_word(decoded, decoded_class, flag);

  if (spread_here) {
    variant = ++lane.variants + (uint64_t(lane_index) << 60);
    alternate = pack_word(flagged, CLASS_ERROR, true);
    lane.follow_variant = variant;
    lane.alternate_previous = flagged;
  } else if (lane.follow_variant && decoded_class != CLASS_MARK) {
    if (decoded_class == CLASS_SEQ) {
      bool other_flag = lane.alternate_previous != decoded;
      if (other_flag != flag) {
        variant = lane.follow_variant;
        alternate = pack_word(decoded, decoded_class, other_flag);
      }
    }
    lane.follow_variant = 0;
  }

  if (decoded_class != CLASS_MARK) {
    lane.previous_word = decoded;
    lane.have_previous = true;
  }
  return packed;
}

}  // namespace tb
