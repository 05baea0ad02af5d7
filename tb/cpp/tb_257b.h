// ============================================================================
// tb_257b.h
// Testbench 256b/257b block codec and scrambler
// ============================================================================

#ifndef TB_257B_H
#define TB_257B_H

#include "tb_words.h"

#include <array>
#include <cstdint>
#include <vector>

namespace tb {

constexpr int BLOCK_BITS = 257;
constexpr int PAYLOAD_BITS = 256;
constexpr int BLOCK_WORDS = 8;
constexpr uint32_t ERROR_DATA = 0xFEFEFEFE;
constexpr unsigned ERROR_CONTROL = 0xF;

using BlockBits = std::array<uint8_t, BLOCK_BITS>;
using BlockWords = std::array<Word, BLOCK_WORDS>;

// ----------------------------------------------------------------------------
// Self-synchronizing scrambler x^58 + x^39 + 1 over payload bits
// ----------------------------------------------------------------------------
class Scrambler {
 public:
  static constexpr uint64_t ALL_ONES = (uint64_t(1) << 58) - 1;

  explicit Scrambler(uint64_t state = ALL_ONES) : history_(state & ALL_ONES) {}

  int scramble(int bit);
  int descramble(int bit);
  uint64_t state() const { return history_; }

 private:
  // Bit k holds the line bit sent k + 1 payload bits ago
  uint64_t history_;
};

// ----------------------------------------------------------------------------
// Block encoder
// ----------------------------------------------------------------------------
bool carriable(const Word &word);
bool is_ordered_set(const Word &word);

// Payload before scrambling, header in bit 0, and the first bit of every
// word in the block. An uncarriable word makes an error block.
struct BlockLayout {
  BlockBits bits{};
  std::array<int, BLOCK_WORDS> first_bit{};
  bool error_block = false;
};

BlockLayout block_layout(const BlockWords &words);
BlockBits scramble_block(const BlockBits &plain, Scrambler &scrambler);

// Line block 0 of a transmit lane: IDLE words from the all-ones state
const BlockBits &first_line_block();

// ----------------------------------------------------------------------------
// Block decoder, validity as the bits arrive
// ----------------------------------------------------------------------------
struct DecodedWord {
  Word word;
  bool error = false;
  int last_bit = 0;
};

struct DecodedBlock {
  std::array<DecodedWord, BLOCK_WORDS> words{};
  bool valid = true;
  bool header = false;
  int first_ordered_set = -1;
};

DecodedBlock decode_block(const BlockBits &line, Scrambler &descrambler);
Word error_word();

// ----------------------------------------------------------------------------
// Self-test of the codec, run by every test at start-up
// ----------------------------------------------------------------------------
std::vector<std::string> codec_self_test();

}  // namespace tb

#endif
