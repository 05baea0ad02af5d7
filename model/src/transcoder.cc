// ============================================================================
// transcoder.cc
// 256b/257b block code, scrambler and block lock
// ============================================================================

#include "model_internal.h"

namespace {

const uint64_t history_mask = (uint64_t(1) << 58) - 1;
const unsigned lock_blocks = 64;
const unsigned window_blocks = 64;
const unsigned window_limit = 16;

unsigned tap(const efifo_scrambler *scrambler) {
  return unsigned((scrambler->history >> 38) ^ (scrambler->history >> 57)) & 1;
}

void shift(efifo_scrambler *scrambler, unsigned bit) {
  scrambler->history = ((scrambler->history << 1) | bit) & history_mask;
}

bool ordered_set(uint64_t word) {
  return EFIFO_WORD_CONTROL(word) == 0x8 && (EFIFO_WORD_DATA(word) >> 24) == 0xBC;
}

// Word lengths of a block with header 0, from the mask
unsigned word_bits(unsigned header, unsigned first, unsigned word) {
  return header == 0 && word == first ? 24 : 32;
}

}  // namespace

extern "C" {

// ----------------------------------------------------------------------------
// Scrambler
// ----------------------------------------------------------------------------
void efifo_scrambler_reset(efifo_scrambler *scrambler) { scrambler->history = history_mask; }

unsigned efifo_scramble_bit(efifo_scrambler *scrambler, unsigned bit) {
  unsigned sent = (bit & 1) ^ tap(scrambler);
  shift(scrambler, sent);
  return sent;
}

unsigned efifo_descramble_bit(efifo_scrambler *scrambler, unsigned bit) {
  unsigned data = (bit & 1) ^ tap(scrambler);
  shift(scrambler, bit & 1);
  return data;
}

// ----------------------------------------------------------------------------
// Block encoder
// ----------------------------------------------------------------------------
int efifo_257b_encode(const uint64_t words[EFIFO_BLOCK_WORDS], efifo_scrambler *scrambler,
                      uint8_t bits[EFIFO_BLOCK_BITS]) {
  unsigned mask = 0;
  bool error = false;
  for (int word = 0; word < EFIFO_BLOCK_WORDS; word++) {
    if (ordered_set(words[word])) mask |= 1u << word;
    else if (EFIFO_WORD_CONTROL(words[word]) != 0) error = true;
  }

  unsigned position = 1;
  auto put = [&](uint32_t value, unsigned count) {
    for (unsigned bit = count; bit-- > 0;) bits[position++] = (value >> bit) & 1;
  };

  for (int bit = 0; bit < EFIFO_BLOCK_BITS; bit++) bits[bit] = 0;
  if (!error) {
    bits[0] = mask == 0;
    if (mask) {
      for (int word = 0; word < EFIFO_BLOCK_WORDS; word++) bits[position++] = (mask >> word) & 1;
    }
    unsigned first = mask ? unsigned(__builtin_ctz(mask)) : EFIFO_BLOCK_WORDS;
    for (unsigned word = 0; word < EFIFO_BLOCK_WORDS; word++)
      put(EFIFO_WORD_DATA(words[word]), word_bits(bits[0], first, word));
  }

  if (scrambler)
    for (int bit = 1; bit < EFIFO_BLOCK_BITS; bit++) bits[bit] = efifo_scramble_bit(scrambler, bits[bit]);
  return !error;
}

// ----------------------------------------------------------------------------
// Transmit slot schedule
// ----------------------------------------------------------------------------
int efifo_257b_decision(uint64_t edge) {
  if (edge < 2) return 0;
  uint64_t offset = edge - 2;
  uint64_t block = offset * 10 / 257;
  for (uint64_t candidate = block; candidate <= block + 1; candidate++)
    for (uint64_t word = 0; word < EFIFO_BLOCK_WORDS; word++)
      if ((257 * candidate + 32 * word) / 10 == offset) return 1;
  return 0;
}

// ----------------------------------------------------------------------------
// Block lock and word delivery
// ----------------------------------------------------------------------------
void efifo_257b_decoder_reset(efifo_257b_decoder *decoder) {
  *decoder = efifo_257b_decoder{};
  decoder->skip = 1;
}

int efifo_257b_decode_bit(efifo_257b_decoder *decoder, unsigned bit, uint64_t *word) {
  efifo_257b_decoder &state = *decoder;
  bit &= 1;

  // The bit after a slipped block ends that block, one bit late
  if (state.slip) {
    efifo_descramble_bit(&state.descrambler, bit);
    state.slip = 0;
    return 0;
  }

  if (state.position == 0) {
    state.header = bit;
    state.mask = 0;
    state.first = bit ? EFIFO_BLOCK_WORDS : 0;
    state.word = state.count = 0;
    state.data = 0;
    state.invalid = 0;
    state.position = 1;
    return 0;
  }

  int flags = 0;
  bool deliver = state.locked && !state.skip;
  unsigned payload = state.position - 1;
  unsigned data = efifo_descramble_bit(&state.descrambler, bit);

  if (state.header == 0 && payload < 8) {
    state.mask |= data << payload;
    if (payload == 7) {
      state.first = state.mask ? unsigned(__builtin_ctz(state.mask)) : 0;
      if (!state.mask) {
        state.invalid = 1;
        if (deliver) flags |= EFIFO_257B_CODE_ERROR;
      }
    }
  } else {
    state.data = (state.data << 1) | data;
    state.count++;
    bool later_set = state.header == 0 && ((state.mask >> state.word) & 1) && state.word != state.first;
    if (later_set && state.count == 8 && (state.data & 0xFF) != 0xBC && !state.invalid) {
      state.invalid = 1;
      if (deliver) flags |= EFIFO_257B_CODE_ERROR;
    }

    if (state.count == word_bits(state.header, state.first, state.word)) {
      if (deliver) {
        if (state.invalid) {
          *word = efifo_lane_word(&state.classifier, 0xFEFEFEFEu, 0xF, 1);
        } else if (state.header == 0 && ((state.mask >> state.word) & 1)) {
          uint32_t value = state.word == state.first ? 0xBC000000u | state.data : state.data;
          *word = efifo_lane_word(&state.classifier, value, 0x8, 0);
        } else {
          *word = efifo_lane_word(&state.classifier, state.data, 0x0, 0);
        }
        flags |= EFIFO_257B_WORD;
      }
      state.word++;
      state.count = 0;
      state.data = 0;
    }
  }

  if (++state.position < EFIFO_BLOCK_BITS) return flags;

  // End of the block
  state.position = 0;
  if (state.invalid && deliver) state.invalid_blocks++;

  if (state.skip) {
    state.skip = 0;
  } else if (!state.locked) {
    if (state.invalid) {
      state.valid_run = 0;
      state.slip = state.skip = 1;
      state.slips++;
    } else if (++state.valid_run == lock_blocks) {
      state.locked = 1;
      state.window = state.window_invalid = 0;
      flags |= EFIFO_257B_LOCK;
    }
  } else {
    state.window++;
    if (state.invalid) state.window_invalid++;
    if (state.window_invalid == window_limit) {
      state.locked = 0;
      state.valid_run = 0;
      state.classifier = efifo_lane_history{};
      state.slip = state.skip = 1;
      state.slips++;
      flags |= EFIFO_257B_UNLOCK;
    } else if (state.window == window_blocks) {
      state.window = state.window_invalid = 0;
    }
  }
  return flags;
}

}  // extern "C"
