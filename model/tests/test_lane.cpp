// ============================================================================
// test_lane.cpp
// Decoder, lane classifier and column class
// ============================================================================

#include "harness.h"
#include "line_code.h"

namespace {

uint64_t lane_word(efifo_lane_history &history, uint32_t data, unsigned control, int coding_error = 0) {
  return efifo_lane_word(&history, data, control, coding_error);
}

void expect_word(TestContext &test, const char *name, uint64_t word, uint32_t data, unsigned control,
                 unsigned word_class, unsigned flag) {
  test.check(word == make_word(data, control, word_class, flag),
             "%s: expected class %u flag %u data %08x control %x, got %010llx", name, word_class, flag, data, control,
             (unsigned long long)word);
}

}  // namespace

// ---------------------------------------------------------------------------
// Decoder
// ---------------------------------------------------------------------------
MODEL_TEST(decoder_every_code_group) {
  for (int start = 0; start < 2; ++start)
    for (uint32_t code = 0; code < 1024; ++code) {
      int expected_disparity = start ? 1 : -1;
      unsigned expected_byte = 0;
      bool expected_k = false;
      bool valid = reference_decode(code, expected_disparity, expected_byte, expected_k);

      int disparity = start ? 1 : -1;
      unsigned byte = 0;
      int k = 0;
      int result = efifo_decode_8b10b(code, &disparity, &byte, &k);
      if (valid)
        test.check(result == 1 && byte == expected_byte && (k != 0) == expected_k && disparity == expected_disparity,
                   "%03x from %s: expected %c %02x, got result %d %c %02x disparity %d", code,
                   start ? "RD+" : "RD-", expected_k ? 'K' : 'D', expected_byte, result, k ? 'K' : 'D', byte,
                   disparity);
      else
        test.check(result == 0 && byte == 0xFE && k != 0, "%03x from %s is not a code group, got result %d %c %02x",
                   code, start ? "RD+" : "RD-", result, k ? 'K' : 'D', byte);
    }
}

// ---------------------------------------------------------------------------
// Lane classifier
// ---------------------------------------------------------------------------
MODEL_TEST(lane_sequence_flag) {
  efifo_lane_history history = {0, 0};
  expect_word(test, "first OLS", lane_word(history, OS_OLS, CONTROL_OS), OS_OLS, CONTROL_OS, EFIFO_SEQ, 1);
  expect_word(test, "second OLS", lane_word(history, OS_OLS, CONTROL_OS), OS_OLS, CONTROL_OS, EFIFO_SEQ, 0);
  expect_word(test, "MARK in run", lane_word(history, OS_MARK, CONTROL_OS), OS_MARK, CONTROL_OS, EFIFO_MARK, 0);
  expect_word(test, "OLS after MARK", lane_word(history, OS_OLS, CONTROL_OS), OS_OLS, CONTROL_OS, EFIFO_SEQ, 0);
  expect_word(test, "NOS after OLS", lane_word(history, OS_NOS, CONTROL_OS), OS_NOS, CONTROL_OS, EFIFO_SEQ, 1);
  expect_word(test, "IDLE", lane_word(history, OS_IDLE, CONTROL_OS), OS_IDLE, CONTROL_OS, EFIFO_FILL, 0);
  expect_word(test, "NOS after IDLE", lane_word(history, OS_NOS, CONTROL_OS), OS_NOS, CONTROL_OS, EFIFO_SEQ, 1);
  expect_word(test, "LR", lane_word(history, OS_LR, CONTROL_OS), OS_LR, CONTROL_OS, EFIFO_SEQ, 1);
  expect_word(test, "LRR after LR", lane_word(history, OS_LRR, CONTROL_OS), OS_LRR, CONTROL_OS, EFIFO_SEQ, 1);
  expect_word(test, "LRR", lane_word(history, OS_LRR, CONTROL_OS), OS_LRR, CONTROL_OS, EFIFO_SEQ, 0);
  expect_word(test, "R_RDY", lane_word(history, OS_R_RDY, CONTROL_OS), OS_R_RDY, CONTROL_OS, EFIFO_SIGNAL, 0);
  expect_word(test, "LRR after R_RDY", lane_word(history, OS_LRR, CONTROL_OS), OS_LRR, CONTROL_OS, EFIFO_SEQ, 1);
  expect_word(test, "data", lane_word(history, 0x12345678, 0), 0x12345678, 0, EFIFO_DATA, 0);
  expect_word(test, "LRR after data", lane_word(history, OS_LRR, CONTROL_OS), OS_LRR, CONTROL_OS, EFIFO_SEQ, 1);
}

MODEL_TEST(lane_error_flag) {
  efifo_lane_history history = {0, 0};
  expect_word(test, "coding error", lane_word(history, 0x12FE3456, 0x4, 1), 0x12FE3456, 0x4, EFIFO_ERROR, 1);
  expect_word(test, "K in byte 2", lane_word(history, 0x1234BC56, 0x2), 0x1234BC56, 0x2, EFIFO_ERROR, 0);
  expect_word(test, "OLS after error", lane_word(history, OS_OLS, CONTROL_OS), OS_OLS, CONTROL_OS, EFIFO_SEQ, 1);
  expect_word(test, "OLS", lane_word(history, OS_OLS, CONTROL_OS), OS_OLS, CONTROL_OS, EFIFO_SEQ, 0);
  expect_word(test, "error in run", lane_word(history, 0xBCFE8A55, 0xC, 1), 0xBCFE8A55, 0xC, EFIFO_ERROR, 1);
  expect_word(test, "OLS after error in run", lane_word(history, OS_OLS, CONTROL_OS), OS_OLS, CONTROL_OS,
              EFIFO_SEQ, 1);
  expect_word(test, "EOF", lane_word(history, 0xBCB5D5D5, CONTROL_OS), 0xBCB5D5D5, CONTROL_OS, EFIFO_EOF, 0);
}

// ---------------------------------------------------------------------------
// Column class
// ---------------------------------------------------------------------------
MODEL_TEST(column_class_common_or_mixed) {
  struct Case {
    const char *name;
    Column column;
    unsigned expected;
  };
  Column sequence = uniform_column(os_word(OS_OLS, EFIFO_SEQ, 1));
  sequence[2] = os_word(OS_OLS, EFIFO_SEQ, 0);
  Column frame = uniform_column(data_word(1));
  frame[0] = os_word(OS_SOFN3, EFIFO_SOF);

  // Class agrees in every lane, data does not
  Column two_sequences = uniform_column(os_word(OS_OLS, EFIFO_SEQ));
  two_sequences[3] = os_word(OS_NOS, EFIFO_SEQ);
  Column odd_fill = idle_column();
  odd_fill[1] = os_word(0xBC95B5B6, EFIFO_FILL);
  Column odd_mark = mark_column();
  odd_mark[2] = os_word(0xBCF0F0F1, EFIFO_MARK);
  Column circuits = uniform_column(os_word(0xBCF50101, EFIFO_SIGNAL));
  circuits[1] = os_word(0xBCF50202, EFIFO_SIGNAL);
  Column words = uniform_column(data_word(7));
  words[3] = data_word(8);
  const Case cases[] = {
      {"IDLE", idle_column(), EFIFO_FILL},
      {"MARK", mark_column(), EFIFO_MARK},
      {"R_RDY", uniform_column(os_word(OS_R_RDY, EFIFO_SIGNAL)), EFIFO_SIGNAL},
      {"OLS with mixed flags", sequence, EFIFO_SEQ},
      {"data", uniform_column(data_word(7)), EFIFO_DATA},
      {"error", uniform_column(error_word()), EFIFO_ERROR},
      {"SOF and data", frame, EFIFO_MIXED},
      {"abort", abort_column(), EFIFO_MIXED},
      {"OLS and NOS", two_sequences, EFIFO_MIXED},
      {"FILL with unequal data", odd_fill, EFIFO_MIXED},
      {"MARK with unequal data", odd_mark, EFIFO_MIXED},
      {"VC_RDY of two circuits", circuits, EFIFO_SIGNAL},
      {"data of four lanes", words, EFIFO_DATA},
  };
  for (const Case &item : cases) {
    unsigned got = efifo_column_class(item.column.data());
    test.check(got == item.expected, "%s: expected %u, got %u", item.name, item.expected, got);
  }
}
