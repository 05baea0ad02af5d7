// ============================================================================
// tb_receiver_257b.cc
// Transmit lane receiver for 257b ports
// ============================================================================

#include "tb_receiver_257b.h"

#include "tb_clocks.h"

namespace tb {

namespace {

// Bit k of the pattern is the bit received k bits before the latest
const std::bitset<BLOCK_BITS> &first_block_pattern() {
  static const std::bitset<BLOCK_BITS> pattern = [] {
    std::bitset<BLOCK_BITS> bits;
    const BlockBits &block = first_line_block();
    for (int bit = 0; bit < BLOCK_BITS; ++bit) bits[BLOCK_BITS - 1 - bit] = block[bit] != 0;
    return bits;
  }();
  return pattern;
}

}  // namespace

void BlockReceiver::connect(GroupSink groups, WordSink words, BlockSink blocks) {
  group_sink_ = std::move(groups);
  word_sink_ = std::move(words);
  block_sink_ = std::move(blocks);
}

void BlockReceiver::restart(uint64_t after_ps) {
  active_ = true;
  searching_ = true;
  restart_ps_ = after_ps;
  window_.reset();
  window_count_ = 0;
  line_bits_ = 0;
  group_ = 0;
  block_index_ = 0;
  descrambler_ = Scrambler();
}

// The sampler sees each bit half a unit interval after its edge
void BlockReceiver::bit(int value, uint64_t time_ps) {
  if (!active_ || time_ps < restart_ps_) return;
  if (!searching_) {
    line_bit(value, time_ps);
    return;
  }

  window_ <<= 1;
  window_[0] = value & 1;
  window_times_[window_count_ % BLOCK_BITS] = time_ps;
  ++window_count_;
  if (window_count_ < uint64_t(BLOCK_BITS) || window_ != first_block_pattern()) return;

  // Replay line block 0 from its first bit
  searching_ = false;
  uint64_t first = window_count_ - BLOCK_BITS;
  for (int bit = 0; bit < BLOCK_BITS; ++bit)
    line_bit(window_[BLOCK_BITS - 1 - bit], window_times_[(first + uint64_t(bit)) % BLOCK_BITS]);
}

void BlockReceiver::line_bit(int value, uint64_t time_ps) {
  int offset = int(line_bits_ % 10);
  if (offset == 0) {
    group_ = 0;
    group_ps_ = time_ps - UNIT_INTERVAL_PS / 2;
  }
  group_ = (group_ << 1) | uint32_t(value & 1);
  if (offset == 9 && group_sink_) group_sink_(group_, group_ps_);

  int position = int(line_bits_ % BLOCK_BITS);
  block_[position] = uint8_t(value & 1);
  block_times_[position] = time_ps;
  ++line_bits_;
  if (position != BLOCK_BITS - 1) return;

  // Words at the end of their last bit
  DecodedBlock decoded = decode_block(block_, descrambler_);
  BlockEvent event;
  event.index = block_index_++;
  event.start_ps = block_times_[0] - UNIT_INTERVAL_PS / 2;
  event.valid = decoded.valid;
  event.r1 = decoded.valid && !decoded.header && decoded.first_ordered_set == 3 &&
             decoded.words[0].word.control == 0 && (decoded.words[0].word.data >> 24) == 0x01 &&
             classify(decoded.words[3].word) == CLASS_SOF;
  if (block_sink_) block_sink_(event);
  for (const DecodedWord &decoded_word : decoded.words) {
    LaneWord word;
    word.word = decoded_word.word;
    word.time_ps = block_times_[decoded_word.last_bit] + UNIT_INTERVAL_PS / 2;
    word.wild = decoded_word.error;
    word.block = event.index;
    if (word_sink_) word_sink_(word);
  }
}

}  // namespace tb
