// ============================================================================
// tb_words.cc
// Transmission words, ordered sets and columns
// ============================================================================

#include "tb_words.h"

#include "tb_code.h"

#include <cstdio>

namespace tb {

const char *class_name(unsigned word_class) {
  static const char *const names[] = {"DATA", "SOF",  "EOF",   "FILL", "SIGNAL",
                                      "SEQ",  "MARK", "ERROR", "MIXED"};
  return word_class <= CLASS_MIXED ? names[word_class] : "?";
}

// ----------------------------------------------------------------------------
// Classifier
// ----------------------------------------------------------------------------
unsigned classify(const Word &word) {
  if (word.control == 0) return CLASS_DATA;

  unsigned byte0 = word.data >> 24;
  if (word.control != OS_CONTROL || byte0 != K28_5) return CLASS_ERROR;

  uint32_t data = word.data;
  switch (data) {
    case OS_IDLE: return CLASS_FILL;
    case OS_SOFI3: case OS_SOFN3: case OS_SOFI2: case OS_SOFN2: case OS_SOFF:
      return CLASS_SOF;
    case OS_NOS: case OS_OLS: case OS_LR: case OS_LRR: return CLASS_SEQ;
    case OS_MARK: return CLASS_MARK;
    default: break;
  }

  // EOF second byte follows the transmitter disparity
  unsigned byte1 = (data >> 16) & 0xFF;
  if (byte1 == D21_4 || byte1 == D21_5) {
    uint32_t normal = (data & 0xFF00FFFFu) | (D21_4 << 16);
    if (normal == OS_EOFT || normal == OS_EOFDT || normal == OS_EOFA || normal == OS_EOFN)
      return CLASS_EOF;
  }
  return CLASS_SIGNAL;
}

uint64_t pack_word(const Word &word, unsigned word_class, bool flag) {
  return uint64_t(word.data) | (uint64_t(word.control & 0xF) << 32) |
         (uint64_t(word_class & 0x7) << 36) | (uint64_t(flag ? 1 : 0) << 39);
}

Word unpack_word(uint64_t packed) {
  return Word{uint32_t(packed), unsigned((packed >> 32) & 0xF)};
}

Word canonical(const Word &word) {
  if (classify(word) != CLASS_EOF) return word;
  return Word{(word.data & 0xFF00FFFFu) | (D21_4 << 16), word.control};
}

std::string format_word(const Word &word) {
  char text[32];
  std::snprintf(text, sizeof text, "%08X/%X", unsigned(word.data), word.control);
  return text;
}

// ----------------------------------------------------------------------------
// Columns
// ----------------------------------------------------------------------------
unsigned column_class(const Column &column) {
  unsigned first = classify(column[0]);
  for (int lane = 1; lane < 4; ++lane) {
    if (classify(column[lane]) != first) return CLASS_MIXED;
    if (first == CLASS_SEQ && column[lane] != column[0]) return CLASS_MIXED;
  }
  return first;
}

bool same_column(const Column &first, const Column &second) {
  for (int lane = 0; lane < 4; ++lane)
    if (canonical(first[lane]) != canonical(second[lane])) return false;
  return true;
}

bool is_abort(const Column &column) {
  if (canonical(column[0]) != ordered_set(OS_EOFA)) return false;
  for (int lane = 1; lane < 4; ++lane)
    if (column[lane] != ordered_set(OS_IDLE)) return false;
  return true;
}

bool holds_class(const Column &column, unsigned word_class) {
  for (const Word &word : column)
    if (classify(word) == word_class) return true;
  return false;
}

Column uniform_column(uint32_t data) {
  Column column;
  column.fill(ordered_set(data));
  return column;
}

std::string format_column(const Column &column) {
  std::string text;
  for (int lane = 0; lane < 4; ++lane) {
    if (lane) text += ' ';
    text += format_word(column[lane]);
  }
  return text;
}

}  // namespace tb
