// ============================================================================
// line_code.cpp
// Words, columns and 8b/10b tables for the tests
// ============================================================================

#include "line_code.h"

#include <cstdio>
#include <map>

// ---------------------------------------------------------------------------
// Words and columns
// ---------------------------------------------------------------------------
uint64_t make_word(uint32_t data, unsigned control, unsigned word_class, unsigned flag) {
  return uint64_t(data) | (uint64_t(control & 0xF) << 32) | (uint64_t(word_class & 7) << 36) |
         (uint64_t(flag & 1) << 39);
}

uint64_t os_word(uint32_t data, unsigned word_class, unsigned flag) {
  return make_word(data, CONTROL_OS, word_class, flag);
}

uint64_t data_word(uint32_t data) { return make_word(data, 0, EFIFO_DATA); }

// K30.7 in every byte, as the decoder leaves a word whose characters all failed
uint64_t error_word() { return make_word(0xFEFEFEFE, 0xF, EFIFO_ERROR, 1); }

Column uniform_column(uint64_t word) { return Column{{word, word, word, word}}; }
Column idle_column() { return uniform_column(os_word(OS_IDLE, EFIFO_FILL)); }
Column mark_column() { return uniform_column(os_word(OS_MARK, EFIFO_MARK)); }

Column abort_column() {
  Column column = idle_column();
  column[0] = os_word(OS_EOFA, EFIFO_EOF);
  return column;
}

unsigned column_class(const Column &column) {
  unsigned first = EFIFO_WORD_CLASS(column[0]);
  bool uniform_data = first == EFIFO_FILL || first == EFIFO_SEQ || first == EFIFO_MARK;
  for (int lane = 1; lane < EFIFO_LANES; ++lane) {
    if (EFIFO_WORD_CLASS(column[lane]) != first) return EFIFO_MIXED;
    if (uniform_data && EFIFO_WORD_DATA(column[lane]) != EFIFO_WORD_DATA(column[0])) return EFIFO_MIXED;
  }
  return first;
}

bool column_has_class(const Column &column, unsigned word_class) {
  for (int lane = 0; lane < EFIFO_LANES; ++lane)
    if (EFIFO_WORD_CLASS(column[lane]) == word_class) return true;
  return false;
}

static const char *os_name(uint32_t data) {
  static const std::map<uint32_t, const char *> names = {
      {OS_IDLE, "IDLE"},   {OS_R_RDY, "R_RDY"}, {OS_BB_SCS, "BB_SCs"}, {OS_BB_SCR, "BB_SCr"},
      {OS_ARB_FF, "ARB"},  {OS_SOFI3, "SOFi3"}, {OS_SOFN3, "SOFn3"},   {OS_SOFI2, "SOFi2"},
      {OS_SOFN2, "SOFn2"}, {OS_SOFF, "SOFf"},   {OS_EOFT, "EOFt"},     {OS_EOFDT, "EOFdt"},
      {OS_EOFA, "EOFa"},   {OS_EOFN, "EOFn"},   {OS_NOS, "NOS"},       {OS_OLS, "OLS"},
      {OS_LR, "LR"},       {OS_LRR, "LRR"},     {OS_MARK, "MARK"}};
  auto found = names.find(data);
  return found == names.end() ? nullptr : found->second;
}

std::string describe_column(const Column &column) {
  char buffer[160];
  bool uniform = column[0] == column[1] && column[0] == column[2] && column[0] == column[3];
  const char *name = EFIFO_WORD_CONTROL(column[0]) == CONTROL_OS ? os_name(EFIFO_WORD_DATA(column[0])) : nullptr;
  if (uniform && name) {
    snprintf(buffer, sizeof buffer, "%s", name);
    return buffer;
  }
  std::string text = "[";
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    snprintf(buffer, sizeof buffer, "%s%010llx", lane ? " " : "", (unsigned long long)column[lane]);
    text += buffer;
  }
  return text + "]";
}

// ---------------------------------------------------------------------------
// Source stream builder
// ---------------------------------------------------------------------------
void Stream::push(Column column, const std::string &label) {
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    uint64_t &word = column[lane];
    unsigned word_class = EFIFO_WORD_CLASS(word);
    if (word_class == EFIFO_SEQ) {
      bool same = EFIFO_WORD_CLASS(previous_[lane]) == EFIFO_SEQ &&
                  EFIFO_WORD_DATA(previous_[lane]) == EFIFO_WORD_DATA(word);
      word = make_word(EFIFO_WORD_DATA(word), EFIFO_WORD_CONTROL(word), EFIFO_SEQ, same ? 0 : 1);
    }
    if (word_class != EFIFO_MARK) previous_[lane] = word;
  }
  columns.push_back(column);
  labels.push_back(label);
}

void Stream::append(const Column &column, const std::string &label) { push(column, label); }

void Stream::idle(int count) {
  for (int index = 0; index < count; ++index) push(idle_column(), "IDLE");
}

void Stream::mark() { push(mark_column(), "MARK"); }

void Stream::signal(uint32_t data) {
  const char *name = os_name(data);
  push(uniform_column(os_word(data, EFIFO_SIGNAL)), name ? name : "SIGNAL");
}

void Stream::sequence(uint32_t data, int count) {
  const char *name = os_name(data);
  for (int index = 0; index < count; ++index)
    push(uniform_column(os_word(data, EFIFO_SEQ)), name ? name : "SEQ");
}

void Stream::error_column() { push(uniform_column(error_word()), "ERROR"); }

void Stream::data_column() {
  Column column;
  for (int lane = 0; lane < EFIFO_LANES; ++lane) column[lane] = data_word(counter_++);
  push(column, "DATA");
}

void Stream::frame(int words, uint32_t sof, uint32_t eof) {
  std::vector<uint32_t> payload;
  for (int index = 0; index < words - 2; ++index) payload.push_back(counter_++);
  frame_payload(payload, sof, eof);
}

void Stream::frame_payload(const std::vector<uint32_t> &payload, uint32_t sof, uint32_t eof) {
  std::vector<uint64_t> sequence;
  sequence.push_back(os_word(sof, EFIFO_SOF));
  for (uint32_t data : payload) sequence.push_back(data_word(data));
  sequence.push_back(os_word(eof, EFIFO_EOF));
  while (sequence.size() % EFIFO_LANES) sequence.push_back(os_word(OS_IDLE, EFIFO_FILL));

  int number = frames_++;
  size_t count = sequence.size() / EFIFO_LANES;
  for (size_t index = 0; index < count; ++index) {
    Column column;
    for (int lane = 0; lane < EFIFO_LANES; ++lane) column[lane] = sequence[index * EFIFO_LANES + lane];
    char label[48];
    snprintf(label, sizeof label, "F%d.%zu%s", number, index,
             index == 0 ? " SOF" : (index + 1 == count ? " EOF" : ""));
    push(column, label);
  }
}

// ---------------------------------------------------------------------------
// 8b/10b reference coder
// ---------------------------------------------------------------------------
// 6b groups for a negative running disparity, abcdei with a in bit 5
static const uint8_t six_negative[32] = {
    0x27, 0x1D, 0x2D, 0x31, 0x35, 0x29, 0x19, 0x38, 0x39, 0x25, 0x15, 0x34, 0x0D, 0x2C, 0x1C, 0x17,
    0x1B, 0x23, 0x13, 0x32, 0x0B, 0x2A, 0x1A, 0x3A, 0x33, 0x26, 0x16, 0x36, 0x0E, 0x2E, 0x1E, 0x2B};

// 4b groups for a negative running disparity, fghj with f in bit 3
static const uint8_t four_data_negative[8] = {0xB, 0x9, 0x5, 0xC, 0xD, 0xA, 0x6, 0xE};
static const uint8_t four_control_negative[8] = {0xB, 0x6, 0xA, 0xC, 0xD, 0x5, 0x9, 0x7};

static int ones(unsigned value) { return __builtin_popcount(value); }

static void update_disparity(unsigned group, int width, int &disparity) {
  int count = ones(group);
  if (count * 2 > width) disparity = 1;
  if (count * 2 < width) disparity = -1;
}

bool reference_k_valid(unsigned byte) {
  unsigned low = byte & 0x1F;
  unsigned high = byte >> 5;
  if (low == 28) return true;
  return high == 7 && (low == 23 || low == 27 || low == 29 || low == 30);
}

uint32_t reference_encode(unsigned byte, bool k, int &disparity) {
  unsigned low = byte & 0x1F;
  unsigned high = (byte >> 5) & 7;

  unsigned six;
  if (k && low == 28)
    six = disparity < 0 ? 0x0F : 0x30;
  else {
    six = six_negative[low];
    if (disparity > 0 && (ones(six) != 3 || six == 0x38)) six = (~six) & 0x3F;
  }
  update_disparity(six, 6, disparity);

  unsigned four;
  if (k) {
    four = four_control_negative[high];
    if (disparity > 0) four = (~four) & 0xF;
  } else if (high == 7) {
    bool alternate = (disparity < 0 && (low == 17 || low == 18 || low == 20)) ||
                     (disparity > 0 && (low == 11 || low == 13 || low == 14));
    four = alternate ? 0x7 : 0xE;
    if (disparity > 0) four = (~four) & 0xF;
  } else {
    four = four_data_negative[high];
    if (disparity > 0 && (ones(four) != 2 || four == 0xC)) four = (~four) & 0xF;
  }
  update_disparity(four, 4, disparity);

  return (six << 4) | four;
}

bool reference_decode(uint32_t code, int &disparity, unsigned &byte, bool &k) {
  struct Entry {
    unsigned byte;
    bool k;
    int after;
  };
  static std::map<uint32_t, Entry> tables[2];
  if (tables[0].empty()) {
    for (int start = 0; start < 2; ++start)
      for (unsigned value = 0; value < 512; ++value) {
        bool control = value >= 256;
        unsigned character = value & 0xFF;
        if (control && !reference_k_valid(character)) continue;
        int running = start ? 1 : -1;
        uint32_t group = reference_encode(character, control, running);
        tables[start][group] = Entry{character, control, running};
      }
  }

  const std::map<uint32_t, Entry> &table = tables[disparity > 0 ? 1 : 0];
  auto found = table.find(code & 0x3FF);
  if (found == table.end()) return false;
  byte = found->second.byte;
  k = found->second.k;
  disparity = found->second.after;
  return true;
}
