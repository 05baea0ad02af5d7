// ============================================================================
// tb_words.h
// Transmission words, ordered sets and columns
// ============================================================================

#ifndef TB_WORDS_H
#define TB_WORDS_H

#include <array>
#include <cstdint>
#include <string>

namespace tb {

// ----------------------------------------------------------------------------
// Ordered sets, first byte in 31:24, control 4'b1000
// ----------------------------------------------------------------------------
constexpr uint32_t OS_IDLE  = 0xBC95B5B5;
constexpr uint32_t OS_R_RDY = 0xBC954A4A;
constexpr uint32_t OS_VC_RDY = 0xBC95F500;
constexpr uint32_t OS_BB_SCS = 0xBC959696;
constexpr uint32_t OS_BB_SCR = 0xBC95D6D6;
constexpr uint32_t OS_ARB_FF = 0xBC94FFFF;
constexpr uint32_t OS_SOFI3 = 0xBCB55656;
constexpr uint32_t OS_SOFN3 = 0xBCB53636;
constexpr uint32_t OS_SOFI2 = 0xBCB55555;
constexpr uint32_t OS_SOFN2 = 0xBCB53535;
constexpr uint32_t OS_SOFF  = 0xBCB55858;
constexpr uint32_t OS_EOFT  = 0xBC957575;
constexpr uint32_t OS_EOFDT = 0xBC959595;
constexpr uint32_t OS_EOFA  = 0xBC95F5F5;
constexpr uint32_t OS_EOFN  = 0xBC95D5D5;
constexpr uint32_t OS_NOS   = 0xBC55BF45;
constexpr uint32_t OS_OLS   = 0xBC358A55;
constexpr uint32_t OS_LR    = 0xBC49BF49;
constexpr uint32_t OS_LRR   = 0xBC35BF49;
constexpr uint32_t OS_MARK  = 0xBCF0F0F0;
constexpr unsigned OS_CONTROL = 0x8;

// ----------------------------------------------------------------------------
// Classes, MIXED only for columns
// ----------------------------------------------------------------------------
enum WordClass : unsigned {
  CLASS_DATA = 0,
  CLASS_SOF = 1,
  CLASS_EOF = 2,
  CLASS_FILL = 3,
  CLASS_SIGNAL = 4,
  CLASS_SEQ = 5,
  CLASS_MARK = 6,
  CLASS_ERROR = 7,
  CLASS_MIXED = 8,
};

const char *class_name(unsigned word_class);

// ----------------------------------------------------------------------------
// Words: data in 31:0, control in 35:32, class in 38:36, flag in 39
// ----------------------------------------------------------------------------
struct Word {
  uint32_t data = 0;
  unsigned control = 0;

  bool operator==(const Word &other) const {
    return data == other.data && control == other.control;
  }
  bool operator!=(const Word &other) const { return !(*this == other); }
};

inline Word ordered_set(uint32_t data) { return Word{data, OS_CONTROL}; }

unsigned classify(const Word &word);
uint64_t pack_word(const Word &word, unsigned word_class, bool flag);
Word unpack_word(uint64_t packed);
Word canonical(const Word &word);
std::string format_word(const Word &word);

// ----------------------------------------------------------------------------
// Columns
// ----------------------------------------------------------------------------
using Column = std::array<Word, 4>;

unsigned column_class(const Column &column);
bool same_column(const Column &first, const Column &second);
bool is_abort(const Column &column);
bool holds_class(const Column &column, unsigned word_class);
Column uniform_column(uint32_t data);
std::string format_column(const Column &column);

}  // namespace tb

#endif
