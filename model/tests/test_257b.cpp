// ============================================================================
// test_257b.cpp
// 257b schedule, transcoder, block lock and servo
// ============================================================================

#include <algorithm>
#include <cstdlib>
#include <cstring>
#include <random>

#include "bench.h"
#include "checker.h"
#include "harness.h"
#include "line_code.h"

namespace {

// Ticks 1 to 4 are in reset, so tick 5 is edge 0 of a port in 257b mode
const uint64_t EDGE_ZERO_TICK = RESET_TICKS + 1;
const uint64_t BIT_PS = 2000;
const int W_257B = 16;
const int H_257B = 2;

uint64_t decision_edge(uint64_t column) { return 2 + (257 * (column / 8) + 32 * (column % 8)) / 10; }

efifo_config config_257b() { return make_config(0, H_257B, 1, 3, 1000, 1); }

bool same_fields(uint64_t first, uint64_t second) { return (first & 0xFFFFFFFFFull) == (second & 0xFFFFFFFFFull); }

// ---------------------------------------------------------------------------
// Reference line code, written from the block format alone
// ---------------------------------------------------------------------------
typedef std::vector<uint8_t> Bits;

void append_value(Bits &bits, uint32_t value, int count) {
  for (int bit = count - 1; bit >= 0; --bit) bits.push_back((value >> bit) & 1);
}

Bits reference_block(const uint64_t words[8]) {
  bool error = false;
  unsigned mask = 0;
  for (int word = 0; word < 8; ++word) {
    unsigned control = EFIFO_WORD_CONTROL(words[word]);
    uint32_t data = EFIFO_WORD_DATA(words[word]);
    if (control == 0x8 && (data >> 24) == 0xBC)
      mask |= 1u << word;
    else if (control != 0)
      error = true;
  }

  Bits bits;
  if (error) return Bits(257, 0);
  bits.push_back(mask == 0);
  if (mask)
    for (int word = 0; word < 8; ++word) bits.push_back((mask >> word) & 1);
  bool first = true;
  for (int word = 0; word < 8; ++word) {
    bool ordered_set = (mask >> word) & 1;
    append_value(bits, EFIFO_WORD_DATA(words[word]), ordered_set && first ? 24 : 32);
    if (ordered_set) first = false;
  }
  return bits;
}

// Scrambles payload bits in place, s(n) = d(n) ^ s(n-39) ^ s(n-58)
struct ReferenceScrambler {
  std::vector<uint8_t> sent;
  uint8_t at(long index) const { return index < 0 ? 1 : sent[size_t(index)]; }
  void scramble(Bits &block) {
    for (size_t bit = 1; bit < block.size(); ++bit) {
      long index = long(sent.size());
      block[bit] = block[bit] ^ at(index - 39) ^ at(index - 58);
      sent.push_back(block[bit]);
    }
  }
};

Bits hex_bits(const char *hex) {
  Bits bits;
  for (const char *digit = hex; *digit; ++digit) {
    unsigned value = unsigned(strtoul(std::string(1, *digit).c_str(), nullptr, 16));
    append_value(bits, value, 4);
  }
  return bits;
}

std::string bit_text(const Bits &bits, size_t first, size_t count) {
  std::string text;
  for (size_t index = first; index < first + count && index < bits.size(); ++index) text += char('0' + bits[index]);
  return text;
}

// Line bits that the lanes of a 257b port send, from its sent columns
std::vector<Bits> reference_line(const std::vector<Output> &outputs, size_t first, size_t blocks) {
  std::vector<Bits> lanes(EFIFO_LANES);
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    ReferenceScrambler scrambler;
    for (size_t block = 0; block < blocks; ++block) {
      uint64_t words[8];
      for (int word = 0; word < 8; ++word)
        words[word] = block == 0 ? os_word(OS_IDLE, EFIFO_FILL) : outputs[first + 8 * (block - 1) + word].column[lane];
      Bits bits = reference_block(words);
      scrambler.scramble(bits);
      lanes[lane].insert(lanes[lane].end(), bits.begin(), bits.end());
    }
  }
  return lanes;
}

// Compares every predicted code group with the reference line from the
// first group on
void check_line(TestContext &test, const char *name, const std::vector<Output> &outputs, size_t first_column,
                const std::vector<uint32_t> *codes, size_t first_code, size_t groups) {
  size_t blocks = (groups * 10) / 257 + 2;
  if (!test.check(first_column + 8 * (blocks - 1) <= outputs.size() + 16, "%s: %zu columns for %zu blocks", name,
                  outputs.size() - first_column, blocks))
    return;
  while (first_column + 8 * (blocks - 1) > outputs.size()) --blocks;
  std::vector<Bits> lines = reference_line(outputs, first_column, blocks);
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    if (!test.check(codes[lane].size() >= first_code + groups, "%s lane %d: %zu code groups, expected %zu", name, lane,
                    codes[lane].size() - first_code, groups))
      continue;
    size_t checked = std::min(groups, lines[lane].size() / 10);
    for (size_t group = 0; group < checked; ++group) {
      uint32_t want = 0;
      for (int bit = 0; bit < 10; ++bit) want = want << 1 | lines[lane][10 * group + bit];
      uint32_t have = codes[lane][first_code + group];
      if (!test.check(want == have, "%s lane %d group %zu (line bits %zu to %zu): predicted %03x, reference %03x", name,
                      lane, group, 10 * group, 10 * group + 9, have, want))
        break;
    }
    test.check(checked + 30 >= groups, "%s lane %d: only %zu of %zu groups compared", name, lane, checked, groups);
  }
}

// ---------------------------------------------------------------------------
// Line streams for the decoder
// ---------------------------------------------------------------------------
struct Line {
  Bits bits;
  std::vector<uint64_t> words;  // source words, eight per block
  efifo_scrambler scrambler;
  Line() { efifo_scrambler_reset(&scrambler); }

  void block(const uint64_t words_in[8]) {
    uint8_t encoded[EFIFO_BLOCK_BITS];
    efifo_257b_encode(words_in, &scrambler, encoded);
    bits.insert(bits.end(), encoded, encoded + EFIFO_BLOCK_BITS);
    words.insert(words.end(), words_in, words_in + 8);
  }

  // A plain block, changed by the caller, then scrambled
  void raw_block(const Bits &plain, const uint64_t words_in[8]) {
    for (size_t bit = 0; bit < plain.size(); ++bit)
      bits.push_back(bit == 0 ? plain[0] : uint8_t(efifo_scramble_bit(&scrambler, plain[bit])));
    words.insert(words.end(), words_in, words_in + 8);
  }

  void error_block() {
    uint64_t words_in[8];
    for (uint64_t &word : words_in) word = error_word();
    block(words_in);
  }
};

std::vector<uint64_t> lane_words(size_t count, uint32_t seed, int lane = 0) {
  Stream stream;
  random_traffic(stream, count + 200, seed);
  std::vector<uint64_t> words;
  for (size_t index = 0; index < count; ++index) words.push_back(stream.columns[index][lane]);
  return words;
}

void fill_line(Line &line, const std::vector<uint64_t> &words, size_t first_block, size_t blocks) {
  for (size_t block = first_block; block < first_block + blocks; ++block) line.block(&words[8 * block]);
}

struct Decoded {
  std::vector<uint64_t> words;
  std::vector<uint64_t> word_bits;
  std::vector<uint64_t> locks;
  std::vector<uint64_t> unlocks;
  std::vector<uint64_t> errors;
  std::vector<uint64_t> slips;
  uint64_t slips_at_first_lock = 0;
  efifo_257b_decoder decoder;
};

Decoded decode(const Bits &bits) {
  Decoded result;
  efifo_257b_decoder_reset(&result.decoder);
  for (size_t index = 0; index < bits.size(); ++index) {
    uint64_t word = 0;
    int flags = efifo_257b_decode_bit(&result.decoder, bits[index], &word);
    if (flags & EFIFO_257B_WORD) {
      result.words.push_back(word);
      result.word_bits.push_back(index);
    }
    if (flags & EFIFO_257B_LOCK) {
      if (result.locks.empty()) result.slips_at_first_lock = result.decoder.slips;
      result.locks.push_back(index);
    }
    if (flags & EFIFO_257B_UNLOCK) result.unlocks.push_back(index);
    if (flags & EFIFO_257B_CODE_ERROR) result.errors.push_back(index);
    if (result.decoder.slips != result.slips.size()) result.slips.push_back(index);
  }
  return result;
}

// Words delivered after a lock at the end of line block first - 1, against
// the source words from block first on
bool check_words(TestContext &test, const char *name, const Decoded &decoded, size_t first_word_index,
                 const std::vector<uint64_t> &source, size_t first_source, size_t count) {
  for (size_t index = 0; index < count; ++index) {
    size_t have = first_word_index + index;
    if (!test.check(have < decoded.words.size(), "%s: %zu words delivered, expected more", name,
                    decoded.words.size()))
      return false;
    if (!test.check(same_fields(decoded.words[have], source[first_source + index]),
                    "%s: word %zu decoded %010llx, sent %010llx", name, have,
                    (unsigned long long)decoded.words[have], (unsigned long long)source[first_source + index]))
      return false;
  }
  return true;
}

// ---------------------------------------------------------------------------
// Model runs without the bench
// ---------------------------------------------------------------------------
struct PortRecord {
  std::vector<Output> outputs;
  std::vector<uint32_t> codes[EFIFO_LANES];
  std::vector<uint64_t> code_ticks[EFIFO_LANES];
};

void collect(efifo_model *model, uint64_t tick, PortRecord records[EFIFO_PORTS]) {
  for (int port = 0; port < EFIFO_PORTS; ++port) {
    uint64_t words[EFIFO_LANES];
    int op = 0;
    while (efifo_model_pop_column(model, port, words, &op)) {
      Output output;
      std::copy(words, words + EFIFO_LANES, output.column.begin());
      output.op = op;
      output.tick = tick;
      records[port].outputs.push_back(output);
    }
    for (int lane = 0; lane < EFIFO_LANES; ++lane) {
      uint32_t code = 0;
      while (efifo_model_pop_code(model, port, lane, &code)) {
        records[port].codes[lane].push_back(code);
        records[port].code_ticks[lane].push_back(tick);
      }
    }
  }
}

}  // namespace

// ---------------------------------------------------------------------------
// Transmit slot schedule
// ---------------------------------------------------------------------------
MODEL_TEST(b257_schedule) {
  // Schedule function against its definition
  const uint64_t first_edges[] = {2, 5, 8, 11, 14, 18, 21, 24, 27, 30};
  for (size_t column = 0; column < sizeof first_edges / sizeof first_edges[0]; ++column)
    test.check(decision_edge(column) == first_edges[column], "column %zu decided at edge %llu", column,
               (unsigned long long)decision_edge(column));
  std::vector<uint8_t> expected(3000000, 0);
  for (uint64_t column = 0; decision_edge(column) < expected.size(); ++column) expected[decision_edge(column)] = 1;
  uint64_t last = 0;
  size_t count = 0;
  for (uint64_t edge = 0; edge < expected.size(); ++edge) {
    int decided = efifo_257b_decision(edge);
    if (!test.check(decided == expected[edge], "edge %llu: efifo_257b_decision %d", (unsigned long long)edge, decided))
      break;
    if (!decided) continue;
    if (count && !test.check(edge - last == 3 || edge - last == 4, "decisions at edges %llu and %llu",
                             (unsigned long long)last, (unsigned long long)edge))
      break;
    last = edge;
    ++count;
  }
  size_t defined = 0;
  while (decision_edge(defined) < expected.size()) ++defined;
  test.check(count == defined, "%zu decisions, expected %zu", count, defined);
  size_t in_ten_blocks = 0;
  for (uint64_t edge = 2; edge < 2 + 257; ++edge) in_ten_blocks += efifo_257b_decision(edge);
  test.check(in_ten_blocks == 80, "%zu decisions in the 257 edges of ten blocks", in_ten_blocks);

  // The model's own schedule on a 257b port, the phase counter on an 8b/10b one
  {
    efifo_model *model = efifo_model_create();
    efifo_config config = config_257b();
    efifo_model_configure(model, 0, &config);
    PortRecord records[EFIFO_PORTS];
    for (uint64_t tick = 1; tick <= 4000; ++tick) {
      efifo_model_tx_tick(model, tick_time(tick), tick <= RESET_TICKS, 0);
      collect(model, tick, records);
    }
    size_t wrong = 0;
    for (size_t column = 0; column < records[0].outputs.size(); ++column)
      if (records[0].outputs[column].tick != EDGE_ZERO_TICK + decision_edge(column) && !wrong++)
        test.fail("257b column %zu decided at tick %llu, expected %llu", column,
                  (unsigned long long)records[0].outputs[column].tick,
                  (unsigned long long)(EDGE_ZERO_TICK + decision_edge(column)));
    size_t expected_columns = 0;
    while (EDGE_ZERO_TICK + decision_edge(expected_columns) <= 4000) ++expected_columns;
    test.check(records[0].outputs.size() == expected_columns, "257b port sent %zu columns, expected %zu",
               records[0].outputs.size(), expected_columns);
    for (size_t column = 0; column < records[1].outputs.size(); ++column)
      if (!test.check(records[1].outputs[column].tick == slot_tick(column), "8b/10b column %zu at tick %llu", column,
                      (unsigned long long)records[1].outputs[column].tick))
        break;
    test.check(records[1].outputs.size() == (4000 - slot_tick(0)) / 4 + 1, "8b/10b port sent %zu columns",
               records[1].outputs.size());
    efifo_model_destroy(model);
  }

  // Given decisions: followed, and a departure from the schedule counted
  for (int variant = 0; variant < 3; ++variant) {
    efifo_model *model = efifo_model_create();
    efifo_config config = config_257b();
    efifo_model_configure(model, 2, &config);
    PortRecord records[EFIFO_PORTS];
    const uint64_t odd_edge = 700;
    const uint64_t late_edge = decision_edge(300);
    for (uint64_t tick = 1; tick <= 3000; ++tick) {
      uint64_t edge = tick - EDGE_ZERO_TICK;
      int slot = tick >= EDGE_ZERO_TICK && efifo_257b_decision(edge);
      if (variant == 1 && edge == odd_edge) slot = 1;
      if (variant == 2 && edge == late_edge) slot = 0;
      if (variant == 2 && edge == late_edge + 1) slot = 1;
      efifo_model_tx_tick_slots(model, tick_time(tick), tick <= RESET_TICKS, 0, slot ? 0xF : 0);
      collect(model, tick, records);
    }
    efifo_counters counters;
    efifo_model_counters(model, 2, &counters);
    std::string error = efifo_model_last_error(model);
    size_t scheduled = 0;
    while (EDGE_ZERO_TICK + decision_edge(scheduled) <= 3000) ++scheduled;
    size_t extra = variant == 1 ? 1 : 0;
    test.check(records[2].outputs.size() == scheduled + extra, "given slots, variant %d: %zu columns, expected %zu",
               variant, records[2].outputs.size(), scheduled + extra);
    uint64_t violations = variant == 0 ? 0 : (variant == 1 ? 1 : 2);
    test.check(counters.violations == violations, "given slots, variant %d: %llu violations (%s)", variant,
               (unsigned long long)counters.violations, error.c_str());
    if (variant == 1)
      test.check(error.find("slot decision at edge 700") != std::string::npos, "off-schedule decision reported as: %s",
                 error.c_str());
    if (variant == 2) {
      bool found = false;
      for (const Output &output : records[2].outputs) found |= output.tick == EDGE_ZERO_TICK + late_edge + 1;
      test.check(found, "late decision at edge %llu not followed", (unsigned long long)(late_edge + 1));
    }
    // The 8b/10b ports ignore their bits
    for (size_t column = 0; column < records[0].outputs.size(); ++column)
      if (!test.check(records[0].outputs[column].tick == slot_tick(column), "8b/10b port with given slots: column %zu at tick %llu",
                      column, (unsigned long long)records[0].outputs[column].tick))
        break;
    efifo_model_destroy(model);
  }

  // The DPI entry points reach the same model
  efifo_dpi_create();
  efifo_dpi_configure(1, 1, 0, 2, 1, 3, 1000);
  efifo_dpi_keep_deleted(1);
  uint64_t given = 0;
  for (uint64_t tick = 1; tick <= 500; ++tick) {
    int slot = tick >= EDGE_ZERO_TICK && efifo_257b_decision(tick - EDGE_ZERO_TICK);
    given += slot;
    efifo_dpi_tx_tick_slots(tick_time(tick), tick <= RESET_TICKS, 0, slot << 1);
  }
  test.check(efifo_dpi_counter(1, 1) == given && efifo_dpi_violations() == 0, "DPI: %llu columns for %llu decisions, %d violations",
             (unsigned long long)efifo_dpi_counter(1, 1), (unsigned long long)given, efifo_dpi_violations());
}

// ---------------------------------------------------------------------------
// Transcoder against hand-worked blocks
// ---------------------------------------------------------------------------
MODEL_TEST(b257_transcoder_blocks) {
  struct Case {
    const char *name;
    uint64_t words[8];
    int header;
    const char *payload;
    int valid;
  };
  const uint64_t sof = os_word(OS_SOFN3, EFIFO_SOF);
  auto r1 = [](int word) { return data_word(0x01000000u + unsigned(word)); };
  std::vector<Case> cases = {
      {"all data",
       {data_word(0x01234567), data_word(0x89ABCDEF), data_word(0x00000000), data_word(0xFFFFFFFF),
        data_word(0x01000000), data_word(0xBC95B5B5), data_word(0xDEADBEEF), data_word(0x5A5A5A5A)},
       1, "0123456789ABCDEF00000000FFFFFFFF01000000BC95B5B5DEADBEEF5A5A5A5A", 1},
      {"IDLE block",
       {os_word(OS_IDLE, EFIFO_FILL), os_word(OS_IDLE, EFIFO_FILL), os_word(OS_IDLE, EFIFO_FILL),
        os_word(OS_IDLE, EFIFO_FILL), os_word(OS_IDLE, EFIFO_FILL), os_word(OS_IDLE, EFIFO_FILL),
        os_word(OS_IDLE, EFIFO_FILL), os_word(OS_IDLE, EFIFO_FILL)},
       0, "FF95B5B5BC95B5B5BC95B5B5BC95B5B5BC95B5B5BC95B5B5BC95B5B5BC95B5B5", 1},
      {"SOF in word 0", {sof, r1(1), r1(2), r1(3), r1(4), r1(5), r1(6), r1(7)}, 0,
       "80B5363601000001010000020100000301000004010000050100000601000007", 1},
      {"SOF in word 1", {r1(0), sof, r1(2), r1(3), r1(4), r1(5), r1(6), r1(7)}, 0,
       "4001000000B53636010000020100000301000004010000050100000601000007", 1},
      {"SOF in word 2", {r1(0), r1(1), sof, r1(3), r1(4), r1(5), r1(6), r1(7)}, 0,
       "200100000001000001B536360100000301000004010000050100000601000007", 1},
      {"SOF in word 3, data word 0 starting with 0x01", {r1(0), r1(1), r1(2), sof, r1(4), r1(5), r1(6), r1(7)}, 0,
       "10010000000100000101000002B5363601000004010000050100000601000007", 1},
      {"SOF in word 4", {r1(0), r1(1), r1(2), r1(3), sof, r1(5), r1(6), r1(7)}, 0,
       "0801000000010000010100000201000003B53636010000050100000601000007", 1},
      {"SOF in word 5", {r1(0), r1(1), r1(2), r1(3), r1(4), sof, r1(6), r1(7)}, 0,
       "040100000001000001010000020100000301000004B536360100000601000007", 1},
      {"SOF in word 6", {r1(0), r1(1), r1(2), r1(3), r1(4), r1(5), sof, r1(7)}, 0,
       "02010000000100000101000002010000030100000401000005B5363601000007", 1},
      {"SOF in word 7", {r1(0), r1(1), r1(2), r1(3), r1(4), r1(5), r1(6), sof}, 0,
       "0101000000010000010100000201000003010000040100000501000006B53636", 1},
      {"IDLE, SOF and EOF with byte B5",
       {data_word(0x10), os_word(OS_IDLE, EFIFO_FILL), os_word(OS_SOFI3, EFIFO_SOF), data_word(0x13),
        data_word(0x14), data_word(0x01020304), os_word(0xBCB5D5D5, EFIFO_EOF), data_word(0x17)},
       0, "620000001095B5B5BCB55656000000130000001401020304BCB5D5D500000017", 1},
      {"ERROR word",
       {r1(0), r1(1), error_word(), r1(3), sof, r1(5), r1(6), r1(7)}, 0,
       "0000000000000000000000000000000000000000000000000000000000000000", 0},
      {"K28.7 in byte 0",
       {os_word(0xFC95B5B5, EFIFO_ERROR), r1(1), r1(2), r1(3), r1(4), r1(5), r1(6), r1(7)}, 0,
       "0000000000000000000000000000000000000000000000000000000000000000", 0},
      {"K character in byte 1",
       {r1(0), r1(1), r1(2), r1(3), r1(4), r1(5), r1(6), make_word(0x01BC0000, 0x4, EFIFO_ERROR)}, 0,
       "0000000000000000000000000000000000000000000000000000000000000000", 0},
  };

  for (const Case &item : cases) {
    uint8_t bits[EFIFO_BLOCK_BITS];
    memset(bits, 0xAA, sizeof bits);
    int valid = efifo_257b_encode(item.words, nullptr, bits);
    Bits have(bits, bits + EFIFO_BLOCK_BITS);
    Bits want = hex_bits(item.payload);
    want.insert(want.begin(), uint8_t(item.header));
    test.check(valid == item.valid, "%s: encoder returns %d", item.name, valid);
    for (size_t bit = 0; bit < EFIFO_BLOCK_BITS; ++bit)
      if (!test.check(have[bit] == want[bit], "%s: bit %zu is %d, block starts %s", item.name, bit, have[bit],
                      bit_text(have, 0, 48).c_str()))
        break;
    Bits reference = reference_block(item.words);
    test.check(reference == want, "%s: the test's own encoder disagrees with the hand-worked block", item.name);
  }

  // The R1 block back through the decoder after lock, with the SOF in word 3
  Line line;
  std::vector<uint64_t> words = lane_words(8 * 80, 7);
  fill_line(line, words, 0, 70);
  line.block(cases[5].words);
  fill_line(line, words, 71, 4);
  Decoded decoded = decode(line.bits);
  if (test.check(decoded.locks.size() == 1 && decoded.words.size() == 8 * 10, "R1 block: %zu locks, %zu words",
                 decoded.locks.size(), decoded.words.size())) {
    const uint64_t *got = &decoded.words[8 * 5];
    test.check(EFIFO_WORD_CLASS(got[0]) == EFIFO_DATA && EFIFO_WORD_DATA(got[0]) == 0x01000000,
               "R1 block word 0 decoded as %010llx", (unsigned long long)got[0]);
    test.check(got[3] == os_word(OS_SOFN3, EFIFO_SOF), "R1 block word 3 decoded as %010llx",
               (unsigned long long)got[3]);
  }
}

// ---------------------------------------------------------------------------
// Scrambler
// ---------------------------------------------------------------------------
MODEL_TEST(b257_scrambler) {
  std::mt19937 random(257);
  Bits data(20000);
  for (uint8_t &bit : data) bit = random() & 1;

  // All-zero data from the all-ones state, worked by hand: 39 zeros, 19 ones
  {
    efifo_scrambler scrambler;
    efifo_scrambler_reset(&scrambler);
    Bits sent;
    for (int bit = 0; bit < 78; ++bit) sent.push_back(uint8_t(efifo_scramble_bit(&scrambler, 0)));
    std::string want = std::string(39, '0') + std::string(19, '1') + std::string(20, '0');
    test.check(bit_text(sent, 0, 78) == want, "zero data scrambles to %s", bit_text(sent, 0, 78).c_str());
  }

  // Round trip against the reference, from several descrambler states
  efifo_scrambler scrambler;
  efifo_scrambler_reset(&scrambler);
  ReferenceScrambler reference;
  Bits sent;
  for (uint8_t bit : data) sent.push_back(uint8_t(efifo_scramble_bit(&scrambler, bit)));
  Bits block(1, 0);
  block.insert(block.end(), data.begin(), data.end());
  reference.scramble(block);
  test.check(Bits(block.begin() + 1, block.end()) == sent, "scrambler differs from s(n) = d(n) ^ s(n-39) ^ s(n-58)");

  const uint64_t starts[] = {0x3FFFFFFFFFFFFFFull, 0, 0x3FFFFFFFFFFFFFEull, 0x123456789ABCDEFull & 0x3FFFFFFFFFFFFFFull};
  for (uint64_t start : starts) {
    efifo_scrambler descrambler;
    descrambler.history = start;
    Bits received;
    for (uint8_t bit : sent) received.push_back(uint8_t(efifo_descramble_bit(&descrambler, bit)));
    size_t last_wrong = 0;
    bool wrong = false;
    for (size_t bit = 0; bit < data.size(); ++bit)
      if (received[bit] != data[bit]) {
        last_wrong = bit;
        wrong = true;
      }
    test.check(!wrong || last_wrong < 58, "descrambler from %015llx wrong at bit %zu", (unsigned long long)start,
               last_wrong);
    // A start that differs in the newest bit only is wrong at the 58th bit
    if (start == 0x3FFFFFFFFFFFFFEull)
      test.check(wrong && last_wrong == 57, "descrambler one bit off: last wrong bit %zu", last_wrong);
  }

  // Self-synchronization after a slip of the stream
  efifo_scrambler descrambler;
  descrambler.history = 0;
  Bits received;
  for (size_t bit = 1000; bit < sent.size(); ++bit) received.push_back(uint8_t(efifo_descramble_bit(&descrambler, sent[bit])));
  bool good = true;
  for (size_t bit = 58; bit < received.size() && good; ++bit) good = received[bit] == data[bit + 1000];
  test.check(good, "descrambler entered mid-stream is not in step from its 59th bit");
}

// ---------------------------------------------------------------------------
// Block lock, slip and loss of lock
// ---------------------------------------------------------------------------
MODEL_TEST(b257_block_lock) {
  std::vector<uint64_t> words = lane_words(8 * 2000, 31);

  // Aligned from the first bit: block 0 is skipped, blocks 1 to 64 lock
  {
    Line line;
    fill_line(line, words, 0, 100);
    Decoded decoded = decode(line.bits);
    if (test.check(decoded.locks.size() == 1, "aligned: %zu locks", decoded.locks.size())) {
      test.check(decoded.locks[0] == 65 * 257 - 1, "aligned: lock at bit %llu, expected %d",
                 (unsigned long long)decoded.locks[0], 65 * 257 - 1);
      test.check(decoded.slips_at_first_lock == 0, "aligned: %llu slips", (unsigned long long)decoded.slips_at_first_lock);
      test.check(decoded.words.size() == 8 * 35, "aligned: %zu words delivered", decoded.words.size());
      check_words(test, "aligned", decoded, 0, words, 8 * 65, 8 * 35);
      test.check(!decoded.word_bits.empty() && decoded.word_bits[0] > decoded.locks[0] &&
                     decoded.word_bits.back() == 100 * 257 - 1,
                 "aligned: words delivered from bit %llu to %llu",
                 (unsigned long long)(decoded.word_bits.empty() ? 0 : decoded.word_bits[0]),
                 (unsigned long long)(decoded.word_bits.empty() ? 0 : decoded.word_bits.back()));
    }
  }

  // Offset boundaries: one slip per bit of offset
  const size_t offsets[] = {1, 5, 37, 256};
  for (size_t offset : offsets) {
    Line line;
    std::mt19937 random{unsigned(offset)};
    for (size_t bit = 0; bit < offset; ++bit) line.bits.push_back(random() & 1);
    fill_line(line, words, 0, 1200);
    Decoded decoded = decode(line.bits);
    char name[48];
    snprintf(name, sizeof name, "offset %zu", offset);
    if (!test.check(decoded.locks.size() == 1, "%s: %zu locks", name, decoded.locks.size())) continue;
    test.check(decoded.slips_at_first_lock == offset, "%s: %llu slips", name,
               (unsigned long long)decoded.slips_at_first_lock);

    // A slip moves the boundary one bit, and the block after it is skipped,
    // so every slip comes at least two blocks and one bit after the last.
    // The reset counts as a slip whose bit came just before bit 0.
    uint64_t previous = uint64_t(0) - 2;
    for (uint64_t slip : decoded.slips) {
      uint64_t distance = slip - previous;
      if (!test.check(distance % 257 == 1 && distance >= 2 * 257 + 1, "%s: slip at bit %llu, %llu bits after the last",
                      name, (unsigned long long)slip, (unsigned long long)distance))
        break;
      previous = slip;
    }
    uint64_t end = decoded.locks[0] + 1 - offset;
    if (!test.check(end % 257 == 0, "%s: lock at bit %llu, not a block end", name, (unsigned long long)decoded.locks[0]))
      continue;
    size_t first_block = size_t(end / 257);
    check_words(test, name, decoded, 0, words, 8 * first_block, 8 * (1200 - first_block));
  }

  // One invalid block before lock restarts the count and sends the hunt
  // once round all 257 positions
  {
    Line line;
    fill_line(line, words, 0, 30);
    line.error_block();
    fill_line(line, words, 31, 1400 - 31);
    Decoded decoded = decode(line.bits);
    if (test.check(decoded.locks.size() == 1, "invalid block in the hunt: %zu locks", decoded.locks.size())) {
      test.check(decoded.slips_at_first_lock == 257, "invalid block in the hunt: %llu slips",
                 (unsigned long long)decoded.slips_at_first_lock);
      test.check((decoded.locks[0] + 1) % 257 == 0, "invalid block in the hunt: lock at bit %llu",
                 (unsigned long long)decoded.locks[0]);
      test.check(decoded.errors.empty(), "invalid block in the hunt: %zu code errors", decoded.errors.size());
    }
  }

  // Windows of 64 blocks from the lock at the end of block 64: 15 invalid
  // in one window, 8 and 8 across a window boundary, then 16 in one window
  {
    Line line;
    std::vector<size_t> invalid;
    for (size_t block = 70; block < 85; ++block) invalid.push_back(block);
    for (size_t block = 185; block < 201; ++block) invalid.push_back(block);
    for (size_t block = 260; block < 276; ++block) invalid.push_back(block);
    for (size_t block = 0; block < 2000; ++block)
      if (std::find(invalid.begin(), invalid.end(), block) != invalid.end())
        line.error_block();
      else
        line.block(&words[8 * block]);
    Decoded decoded = decode(line.bits);
    if (test.check(decoded.locks.size() >= 1 && decoded.unlocks.size() == 1, "windows: %zu locks, %zu losses",
                   decoded.locks.size(), decoded.unlocks.size())) {
      test.check(decoded.locks[0] == 65 * 257 - 1, "windows: first lock at bit %llu", (unsigned long long)decoded.locks[0]);
      test.check(decoded.unlocks[0] == 276 * 257 - 1, "windows: lock lost at bit %llu, expected the end of block 275",
                 (unsigned long long)decoded.unlocks[0]);
      test.check(decoded.errors.size() == 15 + 16 + 16, "windows: %zu code errors, expected 47", decoded.errors.size());
      for (size_t index = 0; index < decoded.errors.size() && index < 47; ++index) {
        size_t block = invalid[index];
        if (!test.check(decoded.errors[index] == block * 257 + 8, "windows: code error at bit %llu, expected %zu",
                        (unsigned long long)decoded.errors[index], block * 257 + 8))
          break;
      }
      test.check(decoded.locks.size() == 2 && decoded.decoder.locked, "windows: no lock again after the loss");

      // Words up to the loss, error blocks as eight ERROR words each
      std::vector<uint64_t> expected;
      for (size_t block = 65; block < 276; ++block)
        for (int word = 0; word < 8; ++word) {
          bool error = std::find(invalid.begin(), invalid.end(), block) != invalid.end();
          expected.push_back(error ? error_word() : words[8 * block + word]);
        }
      bool good = decoded.words.size() >= expected.size();
      for (size_t index = 0; good && index < expected.size(); ++index) {
        good = same_fields(decoded.words[index], expected[index]);
        if (good && EFIFO_WORD_CONTROL(expected[index]) == 0xF)
          good = decoded.words[index] == error_word();
        if (!good)
          test.fail("windows: word %zu decoded %010llx, expected %010llx", index,
                    (unsigned long long)decoded.words[index], (unsigned long long)expected[index]);
      }
      test.check(decoded.words.size() >= expected.size(), "windows: %zu words before the loss, expected %zu",
                 decoded.words.size(), expected.size());
    }
  }

  // An ordered set after the first without 0xBC: words before it stay,
  // that word and the rest of the block are ERROR words
  {
    Line line;
    fill_line(line, words, 0, 70);
    uint64_t block_words[8] = {data_word(0x11111111), os_word(OS_IDLE, EFIFO_FILL), data_word(0x22222222),
                               data_word(0x33333333), os_word(OS_R_RDY, EFIFO_SIGNAL), data_word(0x55555555),
                               os_word(OS_IDLE, EFIFO_FILL), data_word(0x77777777)};
    uint8_t plain[EFIFO_BLOCK_BITS];
    efifo_257b_encode(block_words, nullptr, plain);
    Bits changed(plain, plain + EFIFO_BLOCK_BITS);
    const size_t byte_start = 1 + 8 + 32 + 24 + 32 + 32;
    changed[byte_start] = 0;  // BC to 3C
    line.raw_block(changed, block_words);
    fill_line(line, words, 71, 4);
    Decoded decoded = decode(line.bits);
    if (test.check(decoded.words.size() == 8 * 10 && decoded.locks.size() == 1, "late ordered set: %zu words",
                   decoded.words.size())) {
      const uint64_t *got = &decoded.words[8 * 5];
      for (int word = 0; word < 4; ++word)
        test.check(same_fields(got[word], block_words[word]), "late ordered set: word %d decoded %010llx", word,
                   (unsigned long long)got[word]);
      for (int word = 4; word < 8; ++word)
        test.check(got[word] == error_word(), "late ordered set: word %d decoded %010llx, expected ERROR", word,
                   (unsigned long long)got[word]);
      test.check(decoded.errors.size() == 1 && decoded.errors[0] == 70 * 257 + byte_start + 7,
                 "late ordered set: %zu code errors, first at bit %llu", decoded.errors.size(),
                 (unsigned long long)(decoded.errors.empty() ? 0 : decoded.errors[0]));
      check_words(test, "after the late ordered set", decoded, 8 * 6, words, 8 * 71, 8 * 4);
    }
  }
}

// ---------------------------------------------------------------------------
// Transmit prediction
// ---------------------------------------------------------------------------
// Every code group of a 257b port from edge 8 on, against a line built from
// the sent columns by the block format of the specification
MODEL_TEST(b257_transmit_line) {
  Stream stream = standard_prefix();
  random_traffic(stream, 3000, 57);
  stream.idle(3);
  stream.error_column();
  stream.idle(3);
  stream.frame(40, OS_SOFI3, 0xBCB57575);
  stream.idle(200);

  Bench bench;
  bench.collect_codes = true;
  bench.configure(config_257b());
  write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20), 64250);
  const uint64_t last_tick = 20 + stream.size() * 64250 / TX_PERIOD_PS;
  bench.run_to_tick(last_tick);

  size_t groups = size_t(last_tick - (EDGE_ZERO_TICK + 8) + 1);
  for (int lane = 0; lane < EFIFO_LANES; ++lane)
    test.check(bench.codes[lane].size() == groups, "lane %d: %zu code groups in %llu edges from edge 8", lane,
               bench.codes[lane].size(), (unsigned long long)(last_tick - EDGE_ZERO_TICK - 7));
  if (!bench.codes[0].empty()) {
    test.check(bench.codes[0][0] == 0x1FF, "first group %03x, expected 1FF (header 0, mask FF, first bit of 95)",
               bench.codes[0][0]);
    test.check(bench.codes[0].size() > 1 && bench.codes[0][1] == 0x0AD, "second group %03x, expected 0AD",
               bench.codes[0].size() > 1 ? bench.codes[0][1] : 0);
  }
  check_line(test, "traffic", bench.outputs, 0, bench.codes, 0, groups);

  size_t errors = 0;
  size_t eofs = 0;
  for (const Output &output : bench.outputs) {
    errors += column_class(output.column) == EFIFO_ERROR;
    for (int lane = 0; lane < EFIFO_LANES; ++lane) eofs += EFIFO_WORD_DATA(output.column[lane]) == 0xBCB57575;
  }
  test.check(errors == 1 && eofs == 1, "%zu ERROR columns and %zu EOFt with byte B5 sent", errors, eofs);
  efifo_counters counters = bench.counters();
  test.check(counters.violations == 0 && counters.underflows == 0, "violations %llu underflows %llu (%s)",
             (unsigned long long)counters.violations, (unsigned long long)counters.underflows, bench.last_error().c_str());
}

// ---------------------------------------------------------------------------
// Mode change in mid-traffic
// ---------------------------------------------------------------------------
// Port 0 goes from 8b/10b to 257b at one edge and back at a later one while
// port 1 carries traffic. Port 1 must see nothing of it.
MODEL_TEST(b257_mode_change) {
  Stream first;
  random_traffic(first, 60000, 91);
  Stream other;
  random_traffic(other, 40000, 92);
  const uint64_t last_tick = 160000;
  uint64_t to_257b = 0;  // configured after this tick
  const uint64_t to_8b10b = 100002;

  PortRecord changed[EFIFO_PORTS];
  PortRecord steady[EFIFO_PORTS];
  uint64_t flushes_before = 0;
  uint64_t flushes_after = 0;
  efifo_counters final_counters{};
  std::string last_error;
  for (int run = 0; run < 2; ++run) {
    bool change = run == 1;
    PortRecord *records = change ? changed : steady;
    efifo_model *model = efifo_model_create();
    efifo_config config = make_config(0, 2, 1, 3);
    efifo_model_configure(model, 0, &config);
    efifo_model_configure(model, 1, &config);

    // Port 0 columns at the rate of its mode, port 1 at 8b/10b
    std::vector<std::pair<uint64_t, size_t>> writes;
    uint64_t time = tick_time(20);
    for (size_t index = 0; index < first.size() && time < tick_time(last_tick); ++index) {
      writes.push_back({time, index});
      bool fast = change && time >= tick_time(to_257b) && time < tick_time(to_8b10b);
      time += fast ? 64250 : COLUMN_PERIOD_PS;
    }
    size_t next_first = 0;
    size_t next_other = 0;
    bool open = false;
    for (uint64_t tick = 1; tick <= last_tick; ++tick) {
      uint64_t now = tick_time(tick);
      while (next_first < writes.size() && writes[next_first].first <= now) {
        efifo_model_write(model, 0, writes[next_first].first, first.columns[writes[next_first].second].data());
        ++next_first;
      }
      while (next_other < other.size() && tick_time(20) + next_other * COLUMN_PERIOD_PS <= now) {
        efifo_model_write(model, 1, tick_time(20) + next_other * COLUMN_PERIOD_PS, other.columns[next_other].data());
        ++next_other;
      }
      efifo_model_tx_tick(model, now, tick <= RESET_TICKS, 0);
      size_t sent = records[0].outputs.size();
      collect(model, tick, records);

      // The steady run picks an edge with a frame open on port 0
      for (size_t index = sent; index < records[0].outputs.size(); ++index) {
        if (column_has_class(records[0].outputs[index].column, EFIFO_EOF)) open = false;
        if (column_has_class(records[0].outputs[index].column, EFIFO_SOF)) open = true;
      }
      if (!change && !to_257b && tick >= 40000 && open) to_257b = tick;

      if (change && (tick == to_257b || tick == to_8b10b)) {
        efifo_counters counters;
        efifo_model_counters(model, 0, &counters);
        if (tick == to_257b) flushes_before = counters.flushes;
        efifo_config next = make_config(0, 2, 1, 3, 1000, tick == to_257b ? 1 : 0);
        efifo_model_configure(model, 0, &next);
        // A second write of the same mode changes nothing
        efifo_model_configure(model, 0, &next);
      }
      if (change && tick == to_257b + 1) {
        efifo_counters counters;
        efifo_model_counters(model, 0, &counters);
        flushes_after = counters.flushes;
      }
    }
    if (change) {
      efifo_model_counters(model, 0, &final_counters);
      last_error = efifo_model_last_error(model);
    }
    efifo_model_destroy(model);
    if (!test.check(to_257b != 0 && to_257b < 41000, "no open frame on port 0 near edge 40,000")) return;
  }

  // Port 1 untouched
  bool same = changed[1].outputs.size() == steady[1].outputs.size();
  for (size_t index = 0; same && index < changed[1].outputs.size(); ++index)
    same = changed[1].outputs[index].column == steady[1].outputs[index].column &&
           changed[1].outputs[index].op == steady[1].outputs[index].op &&
           changed[1].outputs[index].tick == steady[1].outputs[index].tick;
  for (int lane = 0; lane < EFIFO_LANES; ++lane) same = same && changed[1].codes[lane] == steady[1].codes[lane];
  test.check(same, "port 1 changed with the mode of port 0");

  // Decisions of port 0 around both changes
  const std::vector<Output> &outputs = changed[0].outputs;
  size_t before = 0;
  while (before < outputs.size() && outputs[before].tick <= to_257b) ++before;
  size_t middle = before;
  while (middle < outputs.size() && outputs[middle].tick <= to_8b10b) ++middle;
  test.check(before > 0 && outputs[before - 1].tick == slot_tick(before - 1), "8b/10b decisions off before the change");
  const uint64_t edge_zero = to_257b + 2;
  for (size_t index = before; index < middle; ++index)
    if (!test.check(outputs[index].tick == edge_zero + decision_edge(index - before), "257b column %zu at tick %llu, expected %llu",
                    index - before, (unsigned long long)outputs[index].tick,
                    (unsigned long long)(edge_zero + decision_edge(index - before))))
      break;
  for (size_t index = middle; index < outputs.size(); ++index)
    if (!test.check(outputs[index].tick == to_8b10b + 5 + 4 * (index - middle), "8b/10b column %zu after the change at tick %llu",
                    index - middle, (unsigned long long)outputs[index].tick))
      break;
  test.check(flushes_after == flushes_before + 1, "flushes %llu before and %llu after the mode change",
             (unsigned long long)flushes_before, (unsigned long long)flushes_after);

  // The open frame is closed without an abort, and fill restarts with K = 0
  test.check(outputs[before].op == OP_GENERATED && outputs[before].column == idle_column(),
             "first 257b column %s", describe_output(outputs[before]).c_str());
  size_t marker = before;
  while (marker < middle && column_class(outputs[marker].column) != EFIFO_MARK) ++marker;
  test.check(marker - before >= 63, "first marker %zu columns after the change", marker - before);
  test.check(final_counters.aborts == 0 && final_counters.violations == 0 && final_counters.underflows == 0,
             "port 0: aborts %llu violations %llu underflows %llu (%s)", (unsigned long long)final_counters.aborts,
             (unsigned long long)final_counters.violations, (unsigned long long)final_counters.underflows,
             last_error.c_str());

  // Code groups: four per column before, one per edge from edge 8, then
  // 8b/10b again from RD-
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    const std::vector<uint64_t> &ticks = changed[0].code_ticks[lane];
    size_t first_257b = 0;
    while (first_257b < ticks.size() && ticks[first_257b] <= to_257b) ++first_257b;
    size_t first_back = first_257b;
    while (first_back < ticks.size() && ticks[first_back] <= to_8b10b) ++first_back;
    test.check(first_257b == 4 * before, "lane %d: %zu 8b/10b code groups for %zu columns", lane, first_257b, before);
    size_t groups = size_t(to_8b10b - (edge_zero + 8) + 1);
    test.check(first_back - first_257b == groups, "lane %d: %zu 257b groups, expected %zu", lane,
               first_back - first_257b, groups);
    test.check(first_257b < ticks.size() && ticks[first_257b] == edge_zero + 8, "lane %d: first 257b group at tick %llu",
               lane, (unsigned long long)(first_257b < ticks.size() ? ticks[first_257b] : 0));
    test.check(ticks.size() - first_back == 4 * (outputs.size() - middle), "lane %d: %zu 8b/10b groups after the change for %zu columns",
               lane, ticks.size() - first_back, outputs.size() - middle);
    test.check(first_back < ticks.size() && changed[0].codes[lane][first_back] == 0x0FA,
               "lane %d: first code group after the change %03x, expected K28.5 RD- (0FA)", lane,
               first_back < ticks.size() ? changed[0].codes[lane][first_back] : 0);
  }
  std::vector<uint32_t> line_codes[EFIFO_LANES];
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    size_t start = 4 * before;
    size_t groups = size_t(to_8b10b - (edge_zero + 8) + 1);
    if (changed[0].codes[lane].size() >= start + groups)
      line_codes[lane].assign(changed[0].codes[lane].begin() + long(start), changed[0].codes[lane].begin() + long(start + groups));
  }
  std::vector<Output> section(outputs.begin() + long(before), outputs.begin() + long(middle));
  check_line(test, "after the change", section, 0, line_codes, 0, size_t(to_8b10b - (edge_zero + 8) + 1));

  // The old mode written back before the next edge cancels the change
  Bench bench;
  bench.configure(make_config(0, 2, 1, 3));
  bench.run_to_tick(1001);
  bench.configure(make_config(0, 2, 1, 3, 1000, 1));
  bench.configure(make_config(0, 2, 1, 3, 1000, 0));
  bench.run_to_tick(2000);
  bool regular = bench.outputs.size() == (2000 - slot_tick(0)) / 4 + 1;
  for (size_t index = 0; regular && index < bench.outputs.size(); ++index)
    regular = bench.outputs[index].tick == slot_tick(index);
  test.check(regular && bench.counters().flushes == 1, "cancelled mode change: %zu columns, %llu flushes",
             bench.outputs.size(), (unsigned long long)bench.counters().flushes);
}

// ---------------------------------------------------------------------------
// Servo
// ---------------------------------------------------------------------------
// Columns arrive as a locked 257b lane delivers them, each when the last bit
// of its word has arrived on every lane.
MODEL_TEST(b257_servo) {
  const int rates[] = {0, 200, -200};
  for (int ppm : rates) {
    Stream stream = standard_prefix();
    random_traffic(stream, 110000, 300 + ppm);

    // Arrival of each column from the block layout of every lane
    std::vector<uint64_t> last_bit(stream.size(), 0);
    for (int lane = 0; lane < EFIFO_LANES; ++lane)
      for (size_t block = 0; 8 * block + 8 <= stream.size(); ++block) {
        uint64_t words[8];
        for (int word = 0; word < 8; ++word) words[word] = stream.columns[8 * block + word][lane];
        Bits bits = reference_block(words);
        uint64_t position = 257 * block + (bits[0] ? 1 : 9);
        bool first = true;
        for (int word = 0; word < 8; ++word) {
          bool ordered_set = !bits[0] && bits[1 + word];
          position += ordered_set && first ? 24 : 32;
          if (ordered_set) first = false;
          last_bit[8 * block + word] = std::max(last_bit[8 * block + word], position);
        }
      }
    size_t columns = stream.size() / 8 * 8;

    Bench bench;
    efifo_model_keep_output(bench.model, 1, 0);
    bench.configure(config_257b());
    std::vector<uint64_t> times;
    for (size_t index = 0; index < columns; ++index) {
      times.push_back(tick_time(20) + last_bit[index] * BIT_PS * uint64_t(1000000 - ppm) / 1000000);
      bench.write(times.back(), stream.columns[index]);
    }
    bench.run_to_tick((times.back() - 30 * 64250) / TX_PERIOD_PS);

    char name[32];
    snprintf(name, sizeof name, "%+d ppm", ppm);
    efifo_counters counters = bench.counters();
    long drift = long(bench.outputs.size()) * ppm / 1000000;
    long net = long(counters.deletions) - long(counters.insertions);
    long total = long(counters.deletions + counters.insertions);
    test.check(ppm != 0 || total == 0, "%s: %ld operations", name, total);
    test.check(std::labs(net - drift) <= 3 && total <= std::labs(drift) + 4,
               "%s: %llu deletions and %llu insertions for a drift of %ld columns", name,
               (unsigned long long)counters.deletions, (unsigned long long)counters.insertions, drift);
    test.check(counters.underflows == 0 && counters.overflows == 0 && counters.violations == 0,
               "%s: underflows %llu overflows %llu violations %llu (%s)", name, (unsigned long long)counters.underflows,
               (unsigned long long)counters.overflows, (unsigned long long)counters.violations, bench.last_error().c_str());

    // Level of every traffic slot from the writes seen at the slot before
    StreamCheck check = check_stream(stream.columns, bench.outputs, 1, 3);
    for (size_t index = 0; index < check.errors.size() && index < 4; ++index) test.fail("%s: %s", name, check.errors[index].c_str());
    double sum = 0;
    size_t counted = 0;
    long lowest = LONG_MAX;
    long highest = LONG_MIN;
    for (size_t slot = 1000; slot < bench.outputs.size(); ++slot) {
      if (check.head[slot] < 0) continue;
      uint64_t limit = tick_time(bench.outputs[slot - 1].tick - 2);
      long seen = long(std::lower_bound(times.begin(), times.end(), limit) - times.begin());
      long level = seen - check.head[slot];
      sum += double(level);
      ++counted;
      lowest = std::min(lowest, level);
      highest = std::max(highest, level);
    }
    double mean = counted ? sum / double(counted) : 0;
    test.check(counted > 90000, "%s: %zu traffic slots", name, counted);
    // The servo holds the level inside W - H to W + H, on the side of the drift
    bool centred = ppm == 0 ? mean >= W_257B - 1 && mean <= W_257B + 1
                            : (ppm > 0 ? mean > W_257B && mean <= W_257B + H_257B : mean < W_257B && mean >= W_257B - H_257B);
    test.check(centred, "%s: mean level %.2f, watermark %d", name, mean, W_257B);
    test.check(lowest >= W_257B - H_257B - 3 && highest <= W_257B + H_257B + 3, "%s: level from %ld to %ld", name,
               lowest, highest);
    test.note("%s: %llu deletions, %llu insertions, level %ld to %ld, mean %.2f", name,
              (unsigned long long)counters.deletions, (unsigned long long)counters.insertions, lowest, highest, mean);
  }
}

// ---------------------------------------------------------------------------
// Deleted columns in the column stream
// ---------------------------------------------------------------------------
MODEL_TEST(b257_keep_deleted) {
  for (int mode = 0; mode < 2; ++mode) {
    Stream stream = standard_prefix();
    random_traffic(stream, 60000, 77 + mode);
    std::vector<Output> runs[2];
    efifo_counters counters[2];
    for (int keep = 0; keep < 2; ++keep) {
      Bench bench;
      efifo_model_keep_deleted(bench.model, keep);
      bench.configure(make_config(0, 2, 1, 3, 1000, mode));
      uint64_t period = mode ? 64250 : COLUMN_PERIOD_PS;
      period -= period * 200 / 1000000;
      write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20), period);
      bench.run_to_tick(20 + (stream.size() - 40) * period / TX_PERIOD_PS);
      runs[keep] = bench.outputs;
      counters[keep] = bench.counters();
    }

    const char *name = mode ? "257b" : "8b/10b";
    std::vector<Output> filtered;
    size_t deleted = 0;
    for (size_t index = 0; index < runs[1].size(); ++index) {
      const Output &output = runs[1][index];
      if (output.op != 5) {
        filtered.push_back(output);
        continue;
      }
      ++deleted;
      unsigned deleted_class = column_class(output.column);
      test.check(deleted_class == EFIFO_FILL || deleted_class == EFIFO_SEQ, "%s: deleted column %s", name,
                 describe_output(output).c_str());
      test.check(index + 1 < runs[1].size() && runs[1][index + 1].op == OP_AFTER_DELETION &&
                     runs[1][index + 1].tick == output.tick,
                 "%s: deleted column at %zu not followed by its replacement", name, index);
    }
    test.check(deleted == counters[1].deletions && deleted > 0, "%s: %zu deleted columns for %llu deletions", name,
               deleted, (unsigned long long)counters[1].deletions);
    bool same = filtered.size() == runs[0].size();
    for (size_t index = 0; same && index < filtered.size(); ++index)
      same = filtered[index].column == runs[0][index].column && filtered[index].op == runs[0][index].op;
    test.check(same, "%s: the stream without op 5 differs from a run without keep_deleted", name);

    // Each deleted column is the source column just before its replacement
    StreamCheck check = check_stream(stream.columns, runs[0], 1, 3);
    size_t position = 0;
    for (size_t index = 0; index < runs[1].size(); ++index) {
      if (runs[1][index].op != 5) {
        ++position;
        continue;
      }
      long source = position < check.sent_from.size() ? check.sent_from[position] : -1;
      if (!test.check(source > 0 && runs[1][index].column == stream.columns[size_t(source - 1)],
                      "%s: deleted column %s is not source %ld", name, describe_output(runs[1][index]).c_str(), source - 1))
        break;
    }
  }
}
