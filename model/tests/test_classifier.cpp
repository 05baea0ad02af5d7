// ============================================================================
// test_classifier.cpp
// Word classifier against the ordered-set table
// ============================================================================

#include "harness.h"
#include "line_code.h"

namespace {

struct Case {
  const char *name;
  uint32_t data;
  unsigned control;
  unsigned expected;
};

const char *class_name(unsigned value) {
  static const char *names[] = {"DATA", "SOF", "EOF", "FILL", "SIGNAL", "SEQ", "MARK", "ERROR", "MIXED"};
  return value < 9 ? names[value] : "?";
}

void run_cases(TestContext &test, const Case *cases, size_t count) {
  for (size_t index = 0; index < count; ++index) {
    const Case &item = cases[index];
    unsigned got = efifo_classify(item.data, item.control);
    test.check(got == item.expected, "%s (%08x control %x): expected %s, got %s (%u)", item.name, item.data,
               item.control, class_name(item.expected), class_name(got), got);
  }
}

}  // namespace

MODEL_TEST(classifier_ordered_sets) {
  static const Case cases[] = {
      {"IDLE", OS_IDLE, 0x8, EFIFO_FILL},
      {"R_RDY", OS_R_RDY, 0x8, EFIFO_SIGNAL},
      {"VC_RDY 00", 0xBCF50000, 0x8, EFIFO_SIGNAL},
      {"VC_RDY 07", 0xBCF50707, 0x8, EFIFO_SIGNAL},
      {"VC_RDY F5", 0xBCF5F5F5, 0x8, EFIFO_SIGNAL},
      {"BB_SCs", OS_BB_SCS, 0x8, EFIFO_SIGNAL},
      {"BB_SCr", OS_BB_SCR, 0x8, EFIFO_SIGNAL},
      {"ARB(ff)", OS_ARB_FF, 0x8, EFIFO_SIGNAL},
      {"SOFi3", OS_SOFI3, 0x8, EFIFO_SOF},
      {"SOFn3", OS_SOFN3, 0x8, EFIFO_SOF},
      {"SOFi2", OS_SOFI2, 0x8, EFIFO_SOF},
      {"SOFn2", OS_SOFN2, 0x8, EFIFO_SOF},
      {"SOFf", OS_SOFF, 0x8, EFIFO_SOF},
      {"NOS", OS_NOS, 0x8, EFIFO_SEQ},
      {"OLS", OS_OLS, 0x8, EFIFO_SEQ},
      {"LR", OS_LR, 0x8, EFIFO_SEQ},
      {"LRR", OS_LRR, 0x8, EFIFO_SEQ},
      {"MARK", OS_MARK, 0x8, EFIFO_MARK},
  };
  run_cases(test, cases, sizeof cases / sizeof cases[0]);
}

MODEL_TEST(classifier_end_of_frame) {
  static const Case cases[] = {
      {"EOFt 95", 0xBC957575, 0x8, EFIFO_EOF},  {"EOFt B5", 0xBCB57575, 0x8, EFIFO_EOF},
      {"EOFdt 95", 0xBC959595, 0x8, EFIFO_EOF}, {"EOFdt B5", 0xBCB59595, 0x8, EFIFO_EOF},
      {"EOFa 95", 0xBC95F5F5, 0x8, EFIFO_EOF},  {"EOFa B5", 0xBCB5F5F5, 0x8, EFIFO_EOF},
      {"EOFn 95", 0xBC95D5D5, 0x8, EFIFO_EOF},  {"EOFn B5", 0xBCB5D5D5, 0x8, EFIFO_EOF},
      {"EOFn 55", 0xBC55D5D5, 0x8, EFIFO_SIGNAL}, {"EOFt 35", 0xBC357575, 0x8, EFIFO_SIGNAL},
  };
  run_cases(test, cases, sizeof cases / sizeof cases[0]);
}

MODEL_TEST(classifier_unknown_ordered_set) {
  static const Case cases[] = {
      {"BC 12 34 56", 0xBC123456, 0x8, EFIFO_SIGNAL},
      {"IDLE byte 3 off", 0xBC95B5B6, 0x8, EFIFO_SIGNAL},
      {"ARB(00)", 0xBC940000, 0x8, EFIFO_SIGNAL},
      {"MARK byte 1 off", 0xBCF1F0F0, 0x8, EFIFO_SIGNAL},
      {"OLS byte 3 off", 0xBC358A56, 0x8, EFIFO_SIGNAL},
      {"SOF byte 3 off", 0xBCB55657, 0x8, EFIFO_SIGNAL},
      {"BC 00 00 00", 0xBC000000, 0x8, EFIFO_SIGNAL},
  };
  run_cases(test, cases, sizeof cases / sizeof cases[0]);
}

MODEL_TEST(classifier_errors) {
  static const Case cases[] = {
      {"K28.5 in byte 1", 0xBCBC0000, 0xC, EFIFO_ERROR},
      {"K28.5 in byte 3 only", 0x000000BC, 0x1, EFIFO_ERROR},
      {"IDLE with K in byte 2", OS_IDLE, 0xA, EFIFO_ERROR},
      {"K28.5 in every byte", 0xBCBCBCBC, 0xF, EFIFO_ERROR},
      {"K30.7 in byte 2", 0x1234FE56, 0x2, EFIFO_ERROR},
      {"K28.3 in byte 0", 0x7C95B5B5, 0x8, EFIFO_ERROR},
      {"K28.1 in byte 0", 0x3C95B5B5, 0x8, EFIFO_ERROR},
      {"K30.7 in byte 0", 0xFE000000, 0x8, EFIFO_ERROR},
      {"K23.7 in byte 0", 0xF7F0F0F0, 0x8, EFIFO_ERROR},
      {"K28.7 in byte 0", 0xFC95B5B5, 0x8, EFIFO_ERROR},
  };
  run_cases(test, cases, sizeof cases / sizeof cases[0]);
}

MODEL_TEST(classifier_data) {
  static const Case cases[] = {
      {"zero", 0x00000000, 0x0, EFIFO_DATA},
      {"IDLE bytes without K", OS_IDLE, 0x0, EFIFO_DATA},
      {"MARK bytes without K", OS_MARK, 0x0, EFIFO_DATA},
      {"all ones", 0xFFFFFFFF, 0x0, EFIFO_DATA},
      {"pattern", 0x01020408, 0x0, EFIFO_DATA},
  };
  run_cases(test, cases, sizeof cases / sizeof cases[0]);
}
