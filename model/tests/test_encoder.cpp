// ============================================================================
// test_encoder.cpp
// 8b/10b encoder and transmit lane code groups
// ============================================================================

#include "bench.h"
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
    int disparity = (codes[0] == 0x0FA) ? NEGATIVE : POSITIVE;
    test.check(codes[0] == 0x0FA || codes[0] == 0x305, "lane %d: first code group %s is not K28.5", lane,
               bits(codes[0]).c_str());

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
