// ============================================================================
// tb_stimulus_257b.cc
// 257b block encoding and line errors of the sources
// ============================================================================

#include "tb_257b.h"
#include "tb_stimulus.h"

#include "efifo_model.h"

#include <cstdio>

namespace tb {

namespace {

constexpr int HEADER_FLIP_SHARE = 2;
constexpr int PAYLOAD_FLIP_LIMIT = PAYLOAD_BITS - 59;

uint64_t model_word(const Word &word) { return pack_word(word, 0, false); }

}  // namespace

void PortSource::change_mode(int mode) { next_mode_ = mode ? 1 : 0; }

void PortSource::start_blocks() {
  block_base_ = next_index();
  block_fill_ = 0;
  for (int lane = 0; lane < 4; ++lane) {
    std::unique_ptr<BlockLane> state(new BlockLane);
    uint64_t seed = lanes_[lane].random();
    state->scrambler = Scrambler(seed);
    state->model_scrambler.history = state->scrambler.state();
    state->receiver = Scrambler(seed);
    efifo_257b_decoder_reset(&state->decoder);
    if (block_lanes_[lane]) state->error_blocks = block_lanes_[lane]->error_blocks;
    block_lanes_[lane] = std::move(state);
  }
}

void PortSource::encode_blocks() {
  uint64_t first = next_index() - 8;
  for (int lane = 0; lane < 4; ++lane) {
    encode_block(lane, first);
    chunk_bits(lane);
  }
  for (uint64_t index = first; index < first + 8; ++index) {
    SourceColumn &column = columns_[index - base_];
    column.column_class = column_class(column.sent);
  }
  block_fill_ = 0;
}

// ----------------------------------------------------------------------------
// One block of one lane
// ----------------------------------------------------------------------------
void PortSource::encode_block(int lane_index, uint64_t first_column) {
  Lane &lane = lanes_[lane_index];
  BlockLane &block = *block_lanes_[lane_index];
  ++blocks_.blocks;

  BlockWords words;
  bool has_mark = false;
  for (int index = 0; index < BLOCK_WORDS; ++index) {
    words[index] = columns_[first_column + uint64_t(index) - base_].sent[lane_index];
    has_mark |= classify(words[index]) == CLASS_MARK;
  }

  // A forced error block stands for a source that sends a word 257b cannot carry
  bool forced = block.error_blocks > 0;
  if (forced) {
    --block.error_blocks;
    ++blocks_.error_blocks;
    ++errors_injected_;
    words[0] = Word{ERROR_DATA, ERROR_CONTROL};
  }

  // Line bits from the model encoder, checked against the testbench encoder
  BlockLayout layout = block_layout(words);
  BlockBits line = scramble_block(layout.bits, block.scrambler);
  uint64_t packed[BLOCK_WORDS];
  for (int index = 0; index < BLOCK_WORDS; ++index) packed[index] = model_word(words[index]);
  uint8_t model_bits[BLOCK_BITS];
  int model_valid = efifo_257b_encode(packed, &block.model_scrambler, model_bits);
  bool same = (model_valid != 0) == !layout.error_block;
  for (int bit = 0; same && bit < BLOCK_BITS; ++bit) same = model_bits[bit] == line[bit];
  if (!same) {
    ++blocks_.encoder_mismatches;
    if (blocks_.first_mismatch.empty()) {
      char text[160];
      std::snprintf(text, sizeof text, "port %d lane %d block at column %llu: model encoder differs",
                    port_, lane_index, (unsigned long long)first_column);
      blocks_.first_mismatch = text;
    }
  }
  for (int bit = 0; bit < BLOCK_BITS; ++bit) line[bit] = model_bits[bit];

  // Line errors, at most one a block and none in a block with a marker, so
  // that no marker is lost. A payload error stays inside the block with the
  // two bits that the descrambler spreads it to.
  if (!forced && lane.pending_errors > 0 && !has_mark) {
    --lane.pending_errors;
    ++errors_injected_;
    if (lane.random() % HEADER_FLIP_SHARE == 0) {
      line[0] ^= 1;
      ++blocks_.header_flips;
    } else {
      line[1 + lane.random() % PAYLOAD_FLIP_LIMIT] ^= 1;
      ++blocks_.payload_flips;
    }
  }

  // Words that the receive lane must deliver
  DecodedBlock decoded = decode_block(line, block.receiver);
  if (!decoded.valid) ++blocks_.invalid_blocks;
  if (lane_index == 0 && decoded.valid && !decoded.header && decoded.first_ordered_set == 3 &&
      decoded.words[0].word.control == 0 && (decoded.words[0].word.data >> 24) == 0x01)
    ++blocks_.r1_blocks;

  std::array<uint64_t, BLOCK_WORDS> expected{};
  for (int index = 0; index < BLOCK_WORDS; ++index) {
    Word word = decoded.words[index].word;
    unsigned word_class = classify(word);
    bool flag = decoded.words[index].error;
    if (word_class == CLASS_SEQ) flag = !lane.have_previous || lane.previous_word != word;
    if (word_class != CLASS_MARK) {
      lane.previous_word = word;
      lane.have_previous = true;
    }
    expected[index] = pack_word(word, word_class, flag);

    SourceColumn &column = columns_[first_column + uint64_t(index) - base_];
    column.expected[lane_index] = expected[index];
    column.sent[lane_index] = word;
    column.coding_error |= !decoded.valid || forced;
  }

  // The model decoder hunts like a receive lane, so it is compared once locked
  int delivered = 0;
  for (int bit = 0; bit < BLOCK_BITS; ++bit) {
    uint64_t word = 0;
    int flags = efifo_257b_decode_bit(&block.decoder, line[bit], &word);
    if (flags & EFIFO_257B_LOCK) block.decoder_history = false;
    if (!(flags & EFIFO_257B_WORD)) continue;
    ++blocks_.decoder_words;
    uint64_t want = delivered < BLOCK_WORDS ? expected[delivered] : 0;
    uint64_t mask = block.decoder_history ? 0xFFFFFFFFFFull : 0x7FFFFFFFFFull;
    if (EFIFO_WORD_CLASS(word) != EFIFO_MARK) block.decoder_history = true;
    if (delivered >= BLOCK_WORDS || (word & mask) != (want & mask)) {
      ++blocks_.decoder_mismatches;
      if (blocks_.first_mismatch.empty()) {
        char text[160];
        std::snprintf(text, sizeof text, "port %d lane %d column %llu: model decoder %010llX, testbench %010llX",
                      port_, lane_index, (unsigned long long)(first_column + uint64_t(delivered)),
                      (unsigned long long)word, (unsigned long long)want);
        blocks_.first_mismatch = text;
      }
    }
    ++delivered;
  }

  // Line bits and the first bit of every word
  for (int bit = 0; bit < BLOCK_BITS; ++bit) block.bits.push_back(line[bit]);
  for (int index = 0; index < BLOCK_WORDS; ++index)
    block.starts.push_back({block.bits_queued + uint64_t(layout.first_bit[index]), int64_t(first_column) + index});
  block.bits_queued += BLOCK_BITS;
}

// ----------------------------------------------------------------------------
// Line bits to the shell, ten at a time
// ----------------------------------------------------------------------------
void PortSource::chunk_bits(int lane_index) {
  BlockLane &block = *block_lanes_[lane_index];
  Lane &lane = lanes_[lane_index];
  while (block.bits.size() >= 10) {
    uint32_t code = 0;
    for (int bit = 0; bit < 10; ++bit) {
      code = (code << 1) | block.bits.front();
      block.bits.pop_front();
    }
    LaneCode next{code, -1, -1};
    while (!block.starts.empty() && block.starts.front().first < block.bits_chunked + 10) {
      if (next.start_bit < 0) {
        next.column = block.starts.front().second;
        next.start_bit = int(block.starts.front().first - block.bits_chunked);
      }
      block.starts.pop_front();
    }
    block.bits_chunked += 10;
    lane.codes.push_back(next);
    lane.last_code = code;
  }
}

// A change back to 8b/10b pads the last bits to a whole code group
void PortSource::flush_bits(int lane_index) {
  if (!block_lanes_[lane_index]) return;
  BlockLane &block = *block_lanes_[lane_index];
  while (block.bits.size() % 10) block.bits.push_back(0);
  chunk_bits(lane_index);
  block.starts.clear();
}

}  // namespace tb
