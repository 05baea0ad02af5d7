// ============================================================================
// tb_257b.cc
// Testbench 256b/257b block codec and scrambler
// ============================================================================

#include "tb_257b.h"

#include "tb_code.h"

#include <algorithm>
#include <cstdio>
#include <random>
#include <string>

namespace tb {

// ----------------------------------------------------------------------------
// Scrambler
// ----------------------------------------------------------------------------
int Scrambler::scramble(int bit) {
  int sent = (bit ^ int(history_ >> 38) ^ int(history_ >> 57)) & 1;
  history_ = ((history_ << 1) | uint64_t(sent)) & ALL_ONES;
  return sent;
}

int Scrambler::descramble(int bit) {
  int data = (bit ^ int(history_ >> 38) ^ int(history_ >> 57)) & 1;
  history_ = ((history_ << 1) | uint64_t(bit & 1)) & ALL_ONES;
  return data;
}

// ----------------------------------------------------------------------------
// Encoder
// ----------------------------------------------------------------------------
bool is_ordered_set(const Word &word) {
  return word.control == OS_CONTROL && (word.data >> 24) == K28_5;
}

bool carriable(const Word &word) { return word.control == 0 || is_ordered_set(word); }

Word error_word() { return Word{ERROR_DATA, ERROR_CONTROL}; }

namespace {

void put_bits(BlockBits &bits, int &position, uint32_t value, int count) {
  for (int bit = count - 1; bit >= 0; --bit) bits[position++] = uint8_t((value >> bit) & 1);
}

uint32_t get_bits(const BlockBits &bits, int position, int count) {
  uint32_t value = 0;
  for (int bit = 0; bit < count; ++bit) value = (value << 1) | bits[position + bit];
  return value;
}

}  // namespace

BlockLayout block_layout(const BlockWords &words) {
  BlockLayout layout;
  int position = 1;
  bool data_only = true;
  for (const Word &word : words) {
    if (!carriable(word)) layout.error_block = true;
    if (word.control != 0) data_only = false;
  }

  // Error block
  if (layout.error_block) {
    layout.bits.fill(0);
    for (int index = 0; index < BLOCK_WORDS; ++index) layout.first_bit[index] = 9 + 32 * index;
    return layout;
  }

  // Eight data words
  if (data_only) {
    layout.bits[0] = 1;
    for (int index = 0; index < BLOCK_WORDS; ++index) {
      layout.first_bit[index] = position;
      put_bits(layout.bits, position, words[index].data, 32);
    }
    return layout;
  }

  // Mask, then the words with the first K28.5 left out
  layout.bits[0] = 0;
  for (const Word &word : words) layout.bits[position++] = is_ordered_set(word) ? 1 : 0;
  bool first = true;
  for (int index = 0; index < BLOCK_WORDS; ++index) {
    const Word &word = words[index];
    layout.first_bit[index] = position;
    if (first && is_ordered_set(word)) {
      put_bits(layout.bits, position, word.data & 0xFFFFFF, 24);
      first = false;
    } else {
      put_bits(layout.bits, position, word.data, 32);
    }
  }
  return layout;
}

BlockBits scramble_block(const BlockBits &plain, Scrambler &scrambler) {
  BlockBits line;
  line[0] = plain[0];
  for (int bit = 1; bit < BLOCK_BITS; ++bit) line[bit] = uint8_t(scrambler.scramble(plain[bit]));
  return line;
}

const BlockBits &first_line_block() {
  static const BlockBits block = [] {
    BlockWords words;
    words.fill(ordered_set(OS_IDLE));
    Scrambler scrambler;
    return scramble_block(block_layout(words).bits, scrambler);
  }();
  return block;
}

// ----------------------------------------------------------------------------
// Decoder
// ----------------------------------------------------------------------------
// Words before the point at which a block turns invalid keep their value.
// That word and the rest become ERROR words. With a mask of 0x00 word 0 is
// placed as if it were the first ordered set, so the words fill the payload.
DecodedBlock decode_block(const BlockBits &line, Scrambler &descrambler) {
  BlockBits plain;
  plain[0] = line[0];
  for (int bit = 1; bit < BLOCK_BITS; ++bit) plain[bit] = uint8_t(descrambler.descramble(line[bit]));

  DecodedBlock block;
  block.header = plain[0] != 0;
  auto fail_from = [&block](int index, int position) {
    block.valid = false;
    for (int rest = index; rest < BLOCK_WORDS; ++rest) {
      position += (index == 0 && rest == 0) ? 24 : 32;
      block.words[rest].word = error_word();
      block.words[rest].error = true;
      block.words[rest].last_bit = std::min(BLOCK_BITS - 1, position - 1);
    }
  };

  int position = 1;
  if (block.header) {
    for (int index = 0; index < BLOCK_WORDS; ++index) {
      block.words[index].word = Word{get_bits(plain, position, 32), 0};
      position += 32;
      block.words[index].last_bit = position - 1;
    }
    return block;
  }

  unsigned mask = get_bits(plain, position, 8);
  position += 8;
  if (mask == 0) {
    fail_from(0, position);
    return block;
  }
  for (int index = 0; index < BLOCK_WORDS; ++index) {
    bool ordered = (mask >> (7 - index)) & 1;
    DecodedWord &decoded = block.words[index];
    if (ordered && block.first_ordered_set < 0) {
      block.first_ordered_set = index;
      decoded.word = Word{(uint32_t(K28_5) << 24) | get_bits(plain, position, 24), OS_CONTROL};
      position += 24;
    } else if (ordered) {
      uint32_t data = get_bits(plain, position, 32);
      if ((data >> 24) != K28_5) {
        fail_from(index, position);
        return block;
      }
      decoded.word = Word{data, OS_CONTROL};
      position += 32;
    } else {
      decoded.word = Word{get_bits(plain, position, 32), 0};
      position += 32;
    }
    decoded.last_bit = position - 1;
  }
  return block;
}

// ----------------------------------------------------------------------------
// Self-test
// ----------------------------------------------------------------------------
namespace {

Word random_codec_word(std::mt19937_64 &random) {
  static const uint32_t sets[] = {OS_IDLE, OS_SOFI3, OS_EOFN, OS_LR, OS_MARK, OS_R_RDY};
  uint32_t draw = uint32_t(random());
  if (draw % 3 == 0) return ordered_set(sets[(draw >> 8) % 6]);
  return Word{uint32_t(random()), 0};
}

}  // namespace

std::vector<std::string> codec_self_test() {
  std::vector<std::string> faults;
  auto fault = [&faults](const char *format, int value) {
    char text[160];
    std::snprintf(text, sizeof text, format, value);
    faults.push_back(text);
  };

  // Scrambler and descrambler from unrelated states meet after 58 bits
  std::mt19937_64 random(257);
  Scrambler scrambler(random());
  Scrambler descrambler(random());
  for (int bit = 0; bit < 4000; ++bit) {
    int data = int(random() & 1);
    int back = descrambler.descramble(scrambler.scramble(data));
    if (bit >= 58 && back != data) {
      fault("descrambler wrong at payload bit %d", bit);
      break;
    }
  }

  // Round trip of random blocks
  Scrambler sender;
  Scrambler receiver;
  for (int trial = 0; trial < 2000; ++trial) {
    BlockWords words;
    for (Word &word : words) word = random_codec_word(random);
    if (trial % 97 == 5) words[trial % 8] = Word{0xBC000000u | uint32_t(trial), 0xF};
    BlockLayout layout = block_layout(words);
    DecodedBlock decoded = decode_block(scramble_block(layout.bits, sender), receiver);
    bool ok = decoded.valid != layout.error_block;
    for (int index = 0; ok && index < BLOCK_WORDS; ++index) {
      Word want = layout.error_block ? error_word() : words[index];
      ok = decoded.words[index].word == want;
    }
    if (!ok) {
      fault("block %d does not survive encode and decode", trial);
      break;
    }
  }

  // Review case R1: data word 0 starts with 0x01, first ordered set in word 3
  BlockWords case_r1;
  case_r1.fill(Word{0x22000000, 0});
  case_r1[0] = Word{0x01234567, 0};
  case_r1[3] = ordered_set(OS_SOFI3);
  BlockLayout layout = block_layout(case_r1);
  if (layout.bits[0] != 0 || get_bits(layout.bits, 1, 8) != 0x10)
    fault("R1 block header and mask read %03X", int(get_bits(layout.bits, 0, 9)));
  Scrambler r1_sender;
  Scrambler r1_receiver;
  DecodedBlock r1 = decode_block(scramble_block(layout.bits, r1_sender), r1_receiver);
  if (!r1.valid || r1.words[3].word != ordered_set(OS_SOFI3) || r1.words[0].word != case_r1[0])
    fault("R1 block decodes word 3 as %08X", int(r1.words[3].word.data));

  // Line block 0 starts with header 0 and the scrambled mask 0xFF
  const BlockBits &first = first_line_block();
  Scrambler check;
  DecodedBlock idle = decode_block(first, check);
  for (int index = 0; index < BLOCK_WORDS; ++index)
    if (!idle.valid || idle.words[index].word != ordered_set(OS_IDLE)) fault("line block 0 word %d is not IDLE", index);
  return faults;
}

}  // namespace tb
