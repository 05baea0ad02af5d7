// ============================================================================
// tb_code.cc
// Testbench 8b/10b encoder and decoder
// ============================================================================

#include "tb_code.h"

#include <array>

namespace tb {

namespace {

// ----------------------------------------------------------------------------
// 5b/6b and 3b/4b tables, negative disparity form, bit a or f first
// ----------------------------------------------------------------------------
const uint8_t code6_negative[32] = {
    0x27, 0x1D, 0x2D, 0x31, 0x35, 0x29, 0x19, 0x38,  // D.0  .. D.7
    0x39, 0x25, 0x15, 0x34, 0x0D, 0x2C, 0x1C, 0x17,  // D.8  .. D.15
    0x1B, 0x23, 0x13, 0x32, 0x0B, 0x2A, 0x1A, 0x3A,  // D.16 .. D.23
    0x33, 0x26, 0x16, 0x36, 0x0E, 0x2E, 0x1E, 0x2B,  // D.24 .. D.31
};
const uint8_t code6_k28_negative = 0x0F;

const uint8_t code4_data_negative[8] = {0xB, 0x9, 0x5, 0xC, 0xD, 0xA, 0x6, 0xE};
const uint8_t code4_alternate_negative = 0x7;

uint32_t encode_block(uint32_t negative_form, int width, int &disparity) {
  int count = ones(negative_form);
  uint32_t mask = (1u << width) - 1;
  if (2 * count == width) {
    // D.7 and x.3 are balanced but still change form with disparity
    if (disparity > 0 && (negative_form == 0x38 || negative_form == 0xC))
      return ~negative_form & mask;
    return negative_form;
  }
  uint32_t form = disparity < 0 ? negative_form : (~negative_form & mask);
  disparity = -disparity;
  return form;
}

bool valid_control(unsigned byte) {
  unsigned low = byte & 0x1F;
  unsigned high = byte >> 5;
  if (low == 28) return true;
  return high == 7 && (low == 23 || low == 27 || low == 29 || low == 30);
}

// ----------------------------------------------------------------------------
// Decode table per disparity, built from the encoder
// ----------------------------------------------------------------------------
struct Entry {
  bool valid = false;
  uint8_t byte = 0;
  bool control = false;
  int8_t next = 0;
};

struct Tables {
  std::array<Entry, 1024> negative{};
  std::array<Entry, 1024> positive{};

  Tables() {
    for (int start : {-1, 1}) {
      for (unsigned value = 0; value < 512; ++value) {
        unsigned byte = value & 0xFF;
        bool control = value >= 256;
        if (control && !valid_control(byte)) continue;
        int disparity = start;
        uint32_t code = encode(byte, control, disparity);
        Entry &entry = start < 0 ? negative[code] : positive[code];
        entry.valid = true;
        entry.byte = byte;
        entry.control = control;
        entry.next = disparity;
      }
    }
  }
};

const Tables &tables() {
  static const Tables instance;
  return instance;
}

}  // namespace

int ones(uint32_t value) { return __builtin_popcount(value); }

uint32_t encode(unsigned byte, bool control, int &disparity) {
  unsigned low = byte & 0x1F;
  unsigned high = (byte >> 5) & 0x7;
  if (disparity == 0) disparity = -1;

  uint32_t six_form = (control && low == 28) ? code6_k28_negative : code6_negative[low];
  uint32_t six = encode_block(six_form, 6, disparity);

  uint32_t four_form;
  if (control && high == 7) {
    four_form = code4_alternate_negative;
  } else if (high == 7) {
    bool alternate = (disparity < 0 && (low == 17 || low == 18 || low == 20)) ||
                     (disparity > 0 && (low == 11 || low == 13 || low == 14));
    four_form = alternate ? code4_alternate_negative : code4_data_negative[7];
  } else {
    four_form = code4_data_negative[high];
  }

  // K28.1, .2, .5 and .6 invert their balanced block after a 110000
  uint32_t four;
  if (control && low == 28 && ones(four_form) == 2 && four_form != 0xC) {
    four = disparity < 0 ? (~four_form & 0xFu) : four_form;
  } else {
    four = encode_block(four_form, 4, disparity);
  }
  return (six << 4) | four;
}

Decoded decode(uint32_t code, int &disparity) {
  const Tables &all = tables();
  code &= 0x3FF;
  const Entry &negative = all.negative[code];
  const Entry &positive = all.positive[code];
  Decoded result;

  const Entry *match = nullptr;
  if (disparity < 0) match = negative.valid ? &negative : nullptr;
  else if (disparity > 0) match = positive.valid ? &positive : nullptr;
  else match = negative.valid ? &negative : (positive.valid ? &positive : nullptr);

  if (match) {
    result.valid = true;
    result.byte = match->byte;
    result.control = match->control;
    if (disparity == 0 && negative.valid && positive.valid && negative.next != positive.next)
      disparity = 0;
    else
      disparity = match->next;
    return result;
  }

  // Resynchronize on the next unbalanced code after any error
  const Entry *other = negative.valid ? &negative : (positive.valid ? &positive : nullptr);
  if (other) {
    result.disparity_error = true;
    result.byte = other->byte;
    result.control = other->control;
  }
  disparity = 0;
  return result;
}

bool decode_any(uint32_t code, unsigned &byte, bool &control) {
  const Tables &all = tables();
  const Entry &negative = all.negative[code & 0x3FF];
  const Entry &positive = all.positive[code & 0x3FF];
  const Entry *match = negative.valid ? &negative : (positive.valid ? &positive : nullptr);
  if (!match) return false;
  byte = match->byte;
  control = match->control;
  return true;
}

bool is_comma(uint32_t code) {
  uint32_t head = (code >> 3) & 0x7F;
  return head == 0x1F || head == 0x60;
}

bool code_balanced(uint32_t code) {
  return ones(code >> 4) == 3 && ones(code & 0xF) == 2;
}

}  // namespace tb
