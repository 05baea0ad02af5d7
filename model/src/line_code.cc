// ============================================================================
// line_code.cc
// Word classifier and 8b/10b line code
// ============================================================================

#include "model_internal.h"

namespace {

// ----------------------------------------------------------------------------
// 8b/10b sub-block tables, RD- column, abcdei and fghj
// ----------------------------------------------------------------------------
const uint8_t code_6b[32] = {
    0x27, 0x1D, 0x2D, 0x31, 0x35, 0x29, 0x19, 0x38,
    0x39, 0x25, 0x15, 0x34, 0x0D, 0x2C, 0x1C, 0x17,
    0x1B, 0x23, 0x13, 0x32, 0x0B, 0x2A, 0x1A, 0x3A,
    0x33, 0x26, 0x16, 0x36, 0x0E, 0x2E, 0x1E, 0x2B};

const uint8_t code_4b[8] = {0xB, 0x9, 0x5, 0xC, 0xD, 0xA, 0x6, 0xE};
const uint8_t code_4b_alternate = 0x7;
const uint8_t code_6b_k28 = 0x0F;

int ones(unsigned value) { return __builtin_popcount(value); }

bool valid_k(unsigned byte) {
  unsigned x = byte & 0x1F;
  unsigned y = byte >> 5;
  return x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
}

uint32_t encode_character(unsigned byte, bool k, int &disparity) {
  unsigned x = byte & 0x1F;
  unsigned y = (byte >> 5) & 0x7;

  // 5b/6b, D.07 is neutral but still follows the disparity
  unsigned six = (k && x == 28) ? code_6b_k28 : code_6b[x];
  if (disparity > 0 && (ones(six) != 3 || six == 0x38)) six ^= 0x3F;
  if (ones(six) != 3) disparity = ones(six) > 3 ? 1 : -1;

  // 3b/4b
  bool alternate = y == 7 && (k || (disparity < 0 ? (x == 17 || x == 18 || x == 20)
                                                  : (x == 11 || x == 13 || x == 14)));
  unsigned four = alternate ? code_4b_alternate : code_4b[y];
  bool neutral = ones(four) == 2 && four != 0xC;

  // K28.1, .2, .5 and .6 complement their neutral fghj after a negative 6b
  // sub-block, unlike the data characters
  if (disparity > 0 ? !neutral : (k && x == 28 && neutral)) four ^= 0xF;
  if (ones(four) != 2) disparity = ones(four) > 2 ? 1 : -1;

  return (six << 4) | four;
}

// ----------------------------------------------------------------------------
// Decode table, built from the encoder
// ----------------------------------------------------------------------------
struct DecodeEntry {
  int16_t value[2];  // byte | k << 8 for RD- and RD+, or -1
};

struct DecodeTable {
  DecodeEntry entry[1024];
  DecodeTable() {
    for (auto &item : entry) item.value[0] = item.value[1] = -1;
    for (int k = 0; k < 2; k++)
      for (unsigned byte = 0; byte < 256; byte++) {
        if (k && !valid_k(byte)) continue;
        for (int side = 0; side < 2; side++) {
          int disparity = side ? 1 : -1;
          uint32_t code = encode_character(byte, k, disparity);
          entry[code].value[side] = static_cast<int16_t>(byte | k << 8);
        }
      }
  }
};

const DecodeTable &decode_table() {
  static const DecodeTable table;
  return table;
}

// ----------------------------------------------------------------------------
// Ordered set recognition
// ----------------------------------------------------------------------------
unsigned ordered_set_class(uint32_t data) {
  unsigned byte1 = (data >> 16) & 0xFF;
  unsigned tail = data & 0xFFFF;

  switch (data) {
    case 0xBC95B5B5: return EFIFO_FILL;
    case 0xBCF0F0F0: return EFIFO_MARK;
    case 0xBC55BF45:
    case 0xBC358A55:
    case 0xBC49BF49:
    case 0xBC35BF49: return EFIFO_SEQ;
    case 0xBCB55656:
    case 0xBCB53636:
    case 0xBCB55555:
    case 0xBCB53535:
    case 0xBCB55858: return EFIFO_SOF;
    default: break;
  }

  // EOFa (BC 95 F5 F5) also fits the VC_RDY pattern, and EOF wins
  bool eof_tail = tail == 0x7575 || tail == 0x9595 || tail == 0xF5F5 || tail == 0xD5D5;
  if (eof_tail && (byte1 == 0x95 || byte1 == 0xB5)) return EFIFO_EOF;
  return EFIFO_SIGNAL;
}

}  // namespace

// ============================================================================
// C interface
// ============================================================================
extern "C" {

unsigned efifo_classify(uint32_t data, unsigned control) {
  control &= 0xF;
  if (control == 0) return EFIFO_DATA;
  if (control != 0x8 || (data >> 24) != 0xBC) return EFIFO_ERROR;
  return ordered_set_class(data);
}

uint64_t efifo_lane_word(efifo_lane_history *history, uint32_t data, unsigned control,
                         int coding_error) {
  unsigned word_class = coding_error ? unsigned(EFIFO_ERROR) : efifo_classify(data, control);
  unsigned flag = 0;

  if (word_class == EFIFO_ERROR) flag = coding_error ? 1 : 0;
  if (word_class == EFIFO_SEQ) flag = !(history->sequence && history->data == data);

  if (word_class != EFIFO_MARK) {
    history->sequence = word_class == EFIFO_SEQ;
    history->data = data;
  }
  return (uint64_t)flag << 39 | (uint64_t)word_class << 36 | (uint64_t)(control & 0xF) << 32 |
         data;
}

unsigned efifo_column_class(const uint64_t words[EFIFO_LANES]) {
  unsigned word_class = EFIFO_WORD_CLASS(words[0]);
  for (int lane = 1; lane < EFIFO_LANES; lane++)
    if (EFIFO_WORD_CLASS(words[lane]) != word_class) return EFIFO_MIXED;

  // Fill, sequence and marker columns need four equal words
  if (word_class == EFIFO_FILL || word_class == EFIFO_SEQ || word_class == EFIFO_MARK)
    for (int lane = 1; lane < EFIFO_LANES; lane++)
      if (EFIFO_WORD_DATA(words[lane]) != EFIFO_WORD_DATA(words[0])) return EFIFO_MIXED;
  return word_class;
}

uint32_t efifo_encode_8b10b(unsigned byte, int k, int *disparity) {
  int running = *disparity > 0 ? 1 : -1;
  byte &= 0xFF;

  // An invalid K character goes out as K30.7, like a coding error
  if (k && !valid_k(byte)) byte = 0xFE;
  uint32_t code = encode_character(byte, k != 0, running);
  *disparity = running;
  return code;
}

int efifo_decode_8b10b(uint32_t code, int *disparity, unsigned *byte, int *k) {
  code &= 0x3FF;
  int side = *disparity > 0 ? 1 : 0;
  int value = decode_table().entry[code].value[side];
  int count = ones(code);

  if (count != 5) *disparity = count > 5 ? 1 : -1;
  else *disparity = side ? 1 : -1;

  if (value < 0) {
    *byte = 0xFE;
    *k = 1;
    return 0;
  }
  *byte = value & 0xFF;
  *k = value >> 8;
  return 1;
}

}  // extern "C"

// ============================================================================
// Column helpers
// ============================================================================
namespace efifo {

uint64_t make_word(uint32_t data, unsigned control) {
  return (uint64_t)efifo_classify(data, control) << 36 | (uint64_t)(control & 0xF) << 32 | data;
}

unsigned column_class(const Column &column) { return efifo_column_class(column.data()); }

bool holds_class(const Column &column, unsigned word_class) {
  for (uint64_t word : column)
    if (EFIFO_WORD_CLASS(word) == word_class) return true;
  return false;
}

bool same_sequence(const Column &first, const Column &second) {
  if (column_class(first) != EFIFO_SEQ || column_class(second) != EFIFO_SEQ) return false;
  for (int lane = 0; lane < EFIFO_LANES; lane++)
    if (EFIFO_WORD_DATA(first[lane]) != EFIFO_WORD_DATA(second[lane])) return false;
  return true;
}

bool same_column(const Column &first, const Column &second) { return first == second; }

namespace {
Column uniform(uint32_t data) {
  uint64_t word = make_word(data, 0x8);
  return Column{word, word, word, word};
}
}  // namespace

const Column &idle_column() {
  static const Column column = uniform(0xBC95B5B5);
  return column;
}

const Column &mark_column() {
  static const Column column = uniform(0xBCF0F0F0);
  return column;
}

const Column &abort_column() {
  static const Column column = [] {
    Column value = uniform(0xBC95B5B5);
    value[0] = make_word(0xBC95F5F5, 0x8);
    return value;
  }();
  return column;
}

}  // namespace efifo
