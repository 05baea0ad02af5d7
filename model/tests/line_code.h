// ============================================================================
// line_code.h
// Words, columns and 8b/10b tables for the tests
// ============================================================================

#ifndef MODEL_TESTS_LINE_CODE_H
#define MODEL_TESTS_LINE_CODE_H

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "efifo_model.h"

// ---------------------------------------------------------------------------
// Ordered sets
// ---------------------------------------------------------------------------
const uint32_t OS_IDLE   = 0xBC95B5B5;
const uint32_t OS_R_RDY  = 0xBC954A4A;
const uint32_t OS_BB_SCS = 0xBC959696;
const uint32_t OS_BB_SCR = 0xBC95D6D6;
const uint32_t OS_ARB_FF = 0xBC94FFFF;
const uint32_t OS_SOFI3  = 0xBCB55656;
const uint32_t OS_SOFN3  = 0xBCB53636;
const uint32_t OS_SOFI2  = 0xBCB55555;
const uint32_t OS_SOFN2  = 0xBCB53535;
const uint32_t OS_SOFF   = 0xBCB55858;
const uint32_t OS_EOFT   = 0xBC957575;
const uint32_t OS_EOFDT  = 0xBC959595;
const uint32_t OS_EOFA   = 0xBC95F5F5;
const uint32_t OS_EOFN   = 0xBC95D5D5;
const uint32_t OS_NOS    = 0xBC55BF45;
const uint32_t OS_OLS    = 0xBC358A55;
const uint32_t OS_LR     = 0xBC49BF49;
const uint32_t OS_LRR    = 0xBC35BF49;
const uint32_t OS_MARK   = 0xBCF0F0F0;

const unsigned CONTROL_OS = 0x8;

// ---------------------------------------------------------------------------
// Words and columns
// ---------------------------------------------------------------------------
typedef std::array<uint64_t, EFIFO_LANES> Column;

uint64_t make_word(uint32_t data, unsigned control, unsigned word_class, unsigned flag = 0);
uint64_t os_word(uint32_t data, unsigned word_class, unsigned flag = 0);
uint64_t data_word(uint32_t data);
uint64_t error_word();

Column uniform_column(uint64_t word);
Column idle_column();
Column mark_column();
Column abort_column();
unsigned column_class(const Column &column);
bool column_has_class(const Column &column, unsigned word_class);
std::string describe_column(const Column &column);

// ---------------------------------------------------------------------------
// Source stream builder
// ---------------------------------------------------------------------------
// SEQ flags are set per lane as the classifier sets them, so the columns are
// exactly what the deskew bank writes into the elastic bank.
class Stream {
public:
  std::vector<Column> columns;
  std::vector<std::string> labels;

  void idle(int count = 1);
  void mark();
  void signal(uint32_t data = OS_R_RDY);
  void sequence(uint32_t data, int count = 1);
  void error_column();
  void data_column();
  // Frame of the given number of words, SOF and EOF included
  void frame(int words, uint32_t sof = OS_SOFN3, uint32_t eof = OS_EOFN);
  void frame_payload(const std::vector<uint32_t> &payload, uint32_t sof = OS_SOFN3, uint32_t eof = OS_EOFN);
  void append(const Column &column, const std::string &label);
  size_t size() const { return columns.size(); }

private:
  std::array<uint64_t, EFIFO_LANES> previous_{{0, 0, 0, 0}};
  uint32_t counter_ = 0x10000;
  int frames_ = 0;
  void push(Column column, const std::string &label);
};

// ---------------------------------------------------------------------------
// 8b/10b reference coder
// ---------------------------------------------------------------------------
// Running disparity is held as -1 or +1. Code groups hold the first bit in
// bit 9.
uint32_t reference_encode(unsigned byte, bool k, int &disparity);
bool reference_decode(uint32_t code, int &disparity, unsigned &byte, bool &k);
bool reference_k_valid(unsigned byte);

#endif
