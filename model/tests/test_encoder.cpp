// ============================================================================
// test_encoder.cpp
// 8b/10b encoder and transmit lane code groups
// ============================================================================

#include <algorithm>

#include "bench.h"
#include "checker.h"
#include "harness.h"
#include "line_code.h"

namespace {

const int NEGATIVE = -1;
const int POSITIVE = 1;

struct Known {
  const char *name;
  unsigned byte;
  int k;
  int disparity;
  uint32_t code;
  int after;
};

std::string bits(uint32_t code) {
  std::string text;
  for (int bit = 9; bit >= 0; --bit) text += ((code >> bit) & 1) ? '1' : '0';
  return text;
}

bool is_negative(int disparity) { return disparity == NEGATIVE; }

// Code groups of one lane for the predicted columns, byte 1 of every EOF
// chosen from the running disparity. The disparity restarts negative at the
// columns listed in restarts.
std::vector<uint32_t> expected_codes(const std::vector<Output> &outputs, int lane, const std::vector<size_t> &restarts,
                                     std::vector<int> *disparity_at_restart = nullptr) {
  std::vector<uint32_t> codes;
  int disparity = NEGATIVE;
  for (size_t slot = 0; slot < outputs.size(); ++slot) {
    if (std::find(restarts.begin(), restarts.end(), slot) != restarts.end()) {
      if (disparity_at_restart) disparity_at_restart->push_back(disparity);
      disparity = NEGATIVE;
    }
    uint64_t word = outputs[slot].column[lane];
    uint32_t data = EFIFO_WORD_DATA(word);
    unsigned control = EFIFO_WORD_CONTROL(word);
    if (EFIFO_WORD_CLASS(word) == EFIFO_EOF)
      data = (data & 0xFF00FFFF) | (uint32_t(is_negative(disparity) ? 0x95 : 0xB5) << 16);
    for (int byte = 0; byte < 4; ++byte)
      codes.push_back(reference_encode((data >> (24 - 8 * byte)) & 0xFF, (control >> (3 - byte)) & 1, disparity));
  }
  return codes;
}

}  // namespace

// ---------------------------------------------------------------------------
// Encoder function
// ---------------------------------------------------------------------------
MODEL_TEST(encoder_known_code_groups) {
  static const Known cases[] = {
      {"K28.5-", 0xBC, 1, NEGATIVE, 0x0FA, POSITIVE}, {"K28.5+", 0xBC, 1, POSITIVE, 0x305, NEGATIVE},
      {"D21.5-", 0xB5, 0, NEGATIVE, 0x2AA, NEGATIVE}, {"D21.5+", 0xB5, 0, POSITIVE, 0x2AA, POSITIVE},
      {"D0.0-", 0x00, 0, NEGATIVE, 0x274, NEGATIVE},  {"D0.0+", 0x00, 0, POSITIVE, 0x18B, POSITIVE},
      {"D21.4-", 0x95, 0, NEGATIVE, 0x2AD, POSITIVE}, {"D21.4+", 0x95, 0, POSITIVE, 0x2A2, NEGATIVE},
      {"D23.7-", 0xF7, 0, NEGATIVE, 0x3A1, NEGATIVE}, {"D23.7+", 0xF7, 0, POSITIVE, 0x05E, POSITIVE},
      {"D17.7-", 0xF1, 0, NEGATIVE, 0x237, POSITIVE}, {"D17.7+", 0xF1, 0, POSITIVE, 0x231, NEGATIVE},
      {"D11.7-", 0xEB, 0, NEGATIVE, 0x34E, POSITIVE}, {"D11.7+", 0xEB, 0, POSITIVE, 0x348, NEGATIVE},
      {"D7.0-", 0x07, 0, NEGATIVE, 0x38B, POSITIVE},  {"D7.0+", 0x07, 0, POSITIVE, 0x074, NEGATIVE},
      {"D10.2-", 0x4A, 0, NEGATIVE, 0x155, NEGATIVE}, {"D10.2+", 0x4A, 0, POSITIVE, 0x155, POSITIVE},
      {"K28.1-", 0x3C, 1, NEGATIVE, 0x0F9, POSITIVE}, {"K28.1+", 0x3C, 1, POSITIVE, 0x306, NEGATIVE},
      {"K28.7-", 0xFC, 1, NEGATIVE, 0x0F8, NEGATIVE}, {"K28.7+", 0xFC, 1, POSITIVE, 0x307, POSITIVE},
      {"K30.7-", 0xFE, 1, NEGATIVE, 0x1E8, NEGATIVE}, {"K30.7+", 0xFE, 1, POSITIVE, 0x217, POSITIVE},
  };

  for (const Known &item : cases) {
    int reference = item.disparity;
    uint32_t table = reference_encode(item.byte, item.k, reference);
    test.check(table == item.code && reference == item.after, "%s: test table gives %s", item.name,
               bits(table).c_str());

    int disparity = item.disparity;
    uint32_t code = efifo_encode_8b10b(item.byte, item.k, &disparity);
    test.check(code == item.code, "%s: expected %s, got %s", item.name, bits(item.code).c_str(),
               bits(code).c_str());
    test.check(disparity == item.after, "%s: disparity after is %d, expected %d", item.name, disparity,
               item.after);
  }
}

MODEL_TEST(encoder_every_character) {
  for (int start = 0; start < 2; ++start)
    for (unsigned value = 0; value < 512; ++value) {
      bool k = value >= 256;
      unsigned byte = value & 0xFF;
      if (k && !reference_k_valid(byte)) continue;
      int expected_disparity = start ? POSITIVE : NEGATIVE;
      int disparity = expected_disparity;
      uint32_t expected = reference_encode(byte, k, expected_disparity);
      uint32_t code = efifo_encode_8b10b(byte, k, &disparity);
      test.check(code == expected && disparity == expected_disparity,
                 "%c%u.%u from %s: expected %s, got %s (disparity %d)", k ? 'K' : 'D', byte & 31, byte >> 5,
                 start ? "RD+" : "RD-", bits(expected).c_str(), bits(code).c_str(), disparity);
    }
}

MODEL_TEST(encoder_disparity_sequence) {
  uint32_t state = 0x12345678;
  int reference = NEGATIVE;
  int disparity = NEGATIVE;
  int decoded_disparity = NEGATIVE;
  for (int index = 0; index < 20000; ++index) {
    state = state * 1664525u + 1013904223u;
    unsigned byte = state >> 24;
    bool k = (state & 0x300) == 0 && reference_k_valid(byte);
    if ((state & 0xF000) == 0) {
      byte = 0xBC;
      k = true;
    }

    uint32_t expected = reference_encode(byte, k, reference);
    uint32_t code = efifo_encode_8b10b(byte, k, &disparity);
    if (!test.check(code == expected && is_negative(disparity) == is_negative(reference),
                    "character %d (%c %02x): expected %s, got %s", index, k ? 'K' : 'D', byte,
                    bits(expected).c_str(), bits(code).c_str()))
      return;

    unsigned decoded = 0;
    bool decoded_k = false;
    if (!test.check(reference_decode(code, decoded_disparity, decoded, decoded_k) && decoded == byte &&
                        decoded_k == k,
                    "character %d: %s does not decode in the running disparity", index, bits(code).c_str()))
      return;
  }
}

// ---------------------------------------------------------------------------
// Transmit lane code groups
// ---------------------------------------------------------------------------
// Frames of varied length give EOF words at both running disparities. Every
// code group is checked against the column prediction, with the second byte
// of an EOF chosen from the disparity at the start of the word.
MODEL_TEST(encoder_end_of_frame_disparity) {
  Stream stream = standard_prefix();
  uint32_t ends[] = {OS_EOFN, OS_EOFT, OS_EOFDT, OS_EOFA, 0xBCB5D5D5, 0xBCB57575};
  for (int index = 0; index < 60; ++index) {
    stream.idle(2 + index % 3);
    stream.frame(9 + (index * 37) % 120, OS_SOFN3, ends[index % 6]);
  }
  stream.idle(4);

  Bench bench;
  bench.collect_codes = true;
  bench.configure(make_config(8, 1, 1, 3));
  Feed feed;
  schedule(bench, stream.columns, feed);
  size_t slots = stream.size() + 5;
  bench.run_slots(slots);

  for (int lane = 0; lane < EFIFO_LANES; ++lane)
    if (!test.check(bench.codes[lane].size() == 4 * bench.outputs.size(),
                    "lane %d: %zu code groups for %zu columns", lane, bench.codes[lane].size(),
                    bench.outputs.size()))
      return;

  int eof_negative = 0;
  int eof_positive = 0;
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    const std::vector<uint32_t> &codes = bench.codes[lane];
    int disparity = NEGATIVE;
    test.check(codes[0] == 0x0FA, "lane %d: first code group %s is not K28.5 at RD-", lane, bits(codes[0]).c_str());

    for (size_t slot = 0; slot < bench.outputs.size(); ++slot) {
      uint64_t word = bench.outputs[slot].column[lane];
      uint32_t data = EFIFO_WORD_DATA(word);
      unsigned control = EFIFO_WORD_CONTROL(word);
      bool eof = EFIFO_WORD_CLASS(word) == EFIFO_EOF;
      if (eof) {
        data = (data & 0xFF00FFFF) | (uint32_t(is_negative(disparity) ? 0x95 : 0xB5) << 16);
        ++(is_negative(disparity) ? eof_negative : eof_positive);
      }

      for (int byte = 0; byte < 4; ++byte) {
        unsigned character = (data >> (24 - 8 * byte)) & 0xFF;
        bool k = (control >> (3 - byte)) & 1;
        uint32_t expected = reference_encode(character, k, disparity);
        uint32_t got = codes[4 * slot + byte];
        if (!test.check(got == expected, "lane %d slot %zu byte %d (%s): expected %s, got %s", lane, slot, byte,
                        describe_column(bench.outputs[slot].column).c_str(), bits(expected).c_str(),
                        bits(got).c_str()))
          return;
      }
      if (eof) test.check(is_negative(disparity), "lane %d slot %zu: disparity positive after EOF", lane, slot);
    }
  }

  test.check(eof_negative > 0 && eof_positive > 0, "EOF words seen at RD- %d times and RD+ %d times",
             eof_negative, eof_positive);
}

// Transmit resets at varied phases during traffic. Every lane must restart
// at RD- whatever its disparity was when the reset came.
MODEL_TEST(encoder_disparity_after_reset) {
  Stream stream;
  random_traffic(stream, 8000, 31, TrafficShape{2, 6, 9, 120, 10, 20, 20, 64, 300});

  Bench bench;
  bench.collect_codes = true;
  bench.configure(make_config(8, 1, 1, 3));
  write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20) + TX_PERIOD_PS / 2, COLUMN_PERIOD_PS);
  std::vector<uint64_t> reset_ends;
  for (int index = 1; index <= 16; ++index) {
    uint64_t first = slot_tick(size_t(400 * index)) + uint64_t(index % 4);
    uint64_t last = first + uint64_t(index % 3);
    bench.hold_reset(first, last);
    reset_ends.push_back(last);
  }
  bench.run_to_tick(slot_tick(400 * 17));

  std::vector<size_t> restarts;
  for (uint64_t end : reset_ends)
    for (size_t slot = 0; slot < bench.outputs.size(); ++slot)
      if (bench.outputs[slot].tick > end) {
        restarts.push_back(slot);
        break;
      }
  if (!test.check(restarts.size() == reset_ends.size(), "%zu of %zu resets followed by a column", restarts.size(),
                  reset_ends.size()))
    return;

  size_t traffic = 0;
  for (const Output &output : bench.outputs) traffic += output.op == OP_SENT;
  test.check(traffic > 3000, "%zu columns of traffic", traffic);

  int positive = 0;
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    std::vector<int> at_restart;
    std::vector<uint32_t> expected = expected_codes(bench.outputs, lane, restarts, &at_restart);
    positive += int(std::count(at_restart.begin(), at_restart.end(), POSITIVE));
    const std::vector<uint32_t> &codes = bench.codes[lane];
    if (!test.check(codes.size() == expected.size(), "lane %d: %zu code groups for %zu columns", lane, codes.size(),
                    bench.outputs.size()))
      continue;
    for (size_t index = 0; index < codes.size(); ++index)
      if (!test.check(codes[index] == expected[index], "lane %d slot %zu byte %zu: expected %s, got %s", lane,
                      index / 4, index % 4, bits(expected[index]).c_str(), bits(codes[index]).c_str()))
        break;
  }
  test.check(positive > 0, "no reset came at RD+");
}
