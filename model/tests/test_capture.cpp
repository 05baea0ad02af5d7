// ============================================================================
// test_capture.cpp
// Capture predictor, ring decoder and comparer
// ============================================================================

#include <algorithm>
#include <cinttypes>
#include <cstring>
#include <vector>

#include "bench.h"
#include "efifo_capture.h"
#include "harness.h"
#include "line_code.h"

namespace {

// ---------------------------------------------------------------------------
// Records
// ---------------------------------------------------------------------------
struct Lane {
  uint32_t data;
  unsigned control;
};
using Lanes = std::array<Lane, EFIFO_LANES>;

const Lanes RECORD_A = {{{0xA0A1A2A3, 0x1}, {0xB0B1B2B3, 0x2}, {0xC0C1C2C3, 0x4}, {0xD0D1D2D3, 0x8}}};
const Lanes RECORD_B = {{{0x10203040, 0xF}, {0x50607080, 0x0}, {0x90A0B0C0, 0x9}, {0xD0E0F001, 0x6}}};
const Lanes RECORD_C = {{{0xFFFFFFFF, 0x8}, {0x00000000, 0x8}, {0x80000001, 0x0}, {0x7FFFFFFE, 0x3}}};

// Class and flag bits are set on purpose, because a record must drop them
Column model_words(const Lanes &lanes) {
  Column words;
  for (int lane = 0; lane < EFIFO_LANES; ++lane)
    words[lane] = uint64_t(0xD) << 36 | uint64_t(lanes[lane].control) << 32 | lanes[lane].data;
  return words;
}

// Lane 0 data holds the column number, so lost or reordered records show
Column numbered(uint32_t number) {
  Column words;
  for (int lane = 0; lane < EFIFO_LANES; ++lane)
    words[lane] = uint64_t(lane) << 32 | (uint64_t(lane) << 28 | number);
  return words;
}

Column ordered_set(uint32_t data) { return uniform_column(os_word(data, efifo_classify(data, CONTROL_OS))); }

int feed(efifo_capture *capture, uint64_t cycle, const Column &words, int op) {
  return efifo_capture_column(capture, cycle, words.data(), op);
}

efifo_event_record event(unsigned kind, unsigned port, unsigned lane, uint32_t time, uint32_t column) {
  efifo_event_record record;
  record.kind = kind;
  record.port = port;
  record.lane = lane;
  record.time = time;
  record.column = column;
  return record;
}

// ---------------------------------------------------------------------------
// Unit checks
// ---------------------------------------------------------------------------
std::string where(uint32_t group, int unit) {
  return "group " + std::to_string(group) + " unit " + std::to_string(unit);
}

void expect_columns(TestContext &test, efifo_capture *capture, uint32_t group, int unit, int code,
                    const std::vector<uint32_t> &numbers) {
  efifo_capture_unit got;
  if (!test.check(efifo_capture_unit_at(capture, group, unit, &got) == 1, "%s missing", where(group, unit).c_str()))
    return;
  if (!test.check(got.code == code && got.count == int(numbers.size()), "%s: code %d with %d records, expected %d",
                  where(group, unit).c_str(), got.code, got.count, code))
    return;
  for (size_t record = 0; record < numbers.size(); ++record)
    test.check(EFIFO_WORD_DATA(got.columns[record][0]) == numbers[record], "%s record %zu is column %u, expected %u",
               where(group, unit).c_str(), record, EFIFO_WORD_DATA(got.columns[record][0]), numbers[record]);
}

void expect_events(TestContext &test, efifo_capture *capture, uint32_t group, int unit,
                   const std::vector<efifo_event_record> &records) {
  efifo_capture_unit got;
  if (!test.check(efifo_capture_unit_at(capture, group, unit, &got) == 1, "%s missing", where(group, unit).c_str()))
    return;
  if (!test.check(got.code == EFIFO_UNIT_EVENTS && got.count == int(records.size()),
                  "%s: code %d with %d records, expected %zu events", where(group, unit).c_str(), got.code, got.count,
                  records.size()))
    return;
  for (size_t index = 0; index < records.size(); ++index) {
    const efifo_event_record &have = got.events[index];
    const efifo_event_record &want = records[index];
    test.check(have.kind == want.kind && have.port == want.port && have.lane == want.lane && have.time == want.time &&
                   have.column == want.column,
               "%s event %zu: kind %u port %u lane %u time %u column %u, expected %u %u %u %u %u",
               where(group, unit).c_str(), index, have.kind, have.port, have.lane, have.time, have.column, want.kind,
               want.port, want.lane, want.time, want.column);
  }
}

void expect_codes(TestContext &test, efifo_capture *capture, uint32_t group, const std::vector<int> &codes) {
  for (int unit = 0; unit < EFIFO_GROUP_UNITS; ++unit) {
    efifo_capture_unit got;
    if (!test.check(efifo_capture_unit_at(capture, group, unit, &got) == 1, "%s missing", where(group, unit).c_str()))
      return;
    test.check(got.code == codes[size_t(unit)], "%s: code %d, expected %d", where(group, unit).c_str(), got.code,
               codes[size_t(unit)]);
  }
}

void expect_status(TestContext &test, efifo_capture *capture, unsigned status, uint32_t stop, uint32_t groups) {
  test.check(efifo_capture_status(capture) == status, "status 0x%02x, expected 0x%02x", efifo_capture_status(capture),
             status);
  test.check(efifo_capture_stop_address(capture) == stop, "stop address %u, expected %u",
             efifo_capture_stop_address(capture), stop);
  test.check(efifo_capture_groups(capture) == groups, "%u groups held, expected %u", efifo_capture_groups(capture),
             groups);
}

// ---------------------------------------------------------------------------
// Ring images
// ---------------------------------------------------------------------------
std::vector<uint32_t> image_of(efifo_capture *capture) {
  std::vector<uint32_t> ring(size_t(efifo_capture_ring_groups(capture)) * EFIFO_GROUP_WORDS, 0);
  efifo_capture_image(capture, ring.data());
  return ring;
}

efifo_ring *decode_image(efifo_capture *capture, const std::vector<uint32_t> &ring) {
  unsigned status = efifo_capture_status(capture);
  return efifo_ring_decode(ring.data(), efifo_capture_ring_groups(capture), efifo_capture_stop_address(capture),
                           (status & EFIFO_TRACE_WRAPPED) != 0);
}

// The predicted image, read back through the decoder, must agree with the
// prediction
void expect_round_trip(TestContext &test, efifo_capture *capture) {
  std::vector<uint32_t> ring = image_of(capture);
  efifo_ring *decoded = decode_image(capture, ring);
  uint32_t address = 0;
  test.check(efifo_ring_error(decoded, &address) == 0, "decoder error at %u: %s", address,
             efifo_ring_error_text(decoded));
  efifo_capture_mismatch mismatch;
  test.check(efifo_capture_compare(capture, decoded, &mismatch) == 0, "round trip: %s", mismatch.text);
  efifo_ring_destroy(decoded);
}

void expect_decode_error(TestContext &test, const char *label, const std::vector<uint32_t> &ring, uint32_t groups,
                         uint32_t stop, int wrapped, uint32_t address) {
  efifo_ring *decoded = efifo_ring_decode(ring.data(), groups, stop, wrapped);
  uint32_t found = 0;
  if (test.check(efifo_ring_error(decoded, &found) == 1, "%s: no decoder error", label))
    test.check(found == address, "%s: error at %u, expected %u (%s)", label, found, address,
               efifo_ring_error_text(decoded));
  efifo_ring_destroy(decoded);
}

void expect_mismatch(TestContext &test, const char *label, efifo_capture *capture, const std::vector<uint32_t> &ring,
                     uint32_t stop, int wrapped, int unit, const char *field) {
  efifo_ring *decoded = efifo_ring_decode(ring.data(), efifo_capture_ring_groups(capture), stop, wrapped);
  efifo_capture_mismatch mismatch;
  if (test.check(efifo_capture_compare(capture, decoded, &mismatch) == 1, "%s: no mismatch", label))
    test.check(mismatch.unit == unit && strcmp(mismatch.field, field) == 0, "%s: unit %d field '%s', expected %d '%s'",
               label, mismatch.unit, mismatch.field, unit, field);
  efifo_ring_destroy(decoded);
}

// ---------------------------------------------------------------------------
// Hand-worked group
// ---------------------------------------------------------------------------
// Column A pending when the trigger bit is written, B completes the pair and
// the trigger unit follows it, C is the last record and closes as a single.
efifo_capture *pair_trigger_single(uint32_t ring_groups) {
  efifo_capture *capture = efifo_capture_create(ring_groups);
  efifo_capture_arm(capture, 1000, 1, EFIFO_TRIGGER_BIT, 0, 0, 1);
  feed(capture, 1000, model_words(RECORD_A), 0);
  efifo_capture_trigger(capture, 1002);
  feed(capture, 1004, model_words(RECORD_B), 0);
  feed(capture, 1008, model_words(RECORD_C), 0);
  feed(capture, 1012, model_words(RECORD_A), 0);
  return capture;
}

const uint32_t PAIR_AB[EFIFO_UNIT_WORDS] = {0xA0A1A2A3, 0x0B1B2B31, 0xC1C2C32B, 0x1D2D34C0, 0x30408D0D,
                                            0x080F1020, 0xC0050607, 0x1990A0B0, 0x6D0E0F00};
const uint32_t SINGLE_C[EFIFO_UNIT_WORDS] = {0xFFFFFFFF, 0x00000008, 0x00000180, 0xFFFFE080, 0x000037FF, 0, 0, 0, 0};

std::vector<uint32_t> hand_worked_group() {
  std::vector<uint32_t> words(EFIFO_GROUP_WORDS, 0);
  words[0] = 0xFFFFFFD8;
  std::copy(PAIR_AB, PAIR_AB + EFIFO_UNIT_WORDS, words.begin() + 1);
  words[10] = 1;
  words[11] = 0xD4000002;
  words[12] = 1;
  std::copy(SINGLE_C, SINGLE_C + EFIFO_UNIT_WORDS, words.begin() + 19);
  return words;
}

}  // namespace

// ---------------------------------------------------------------------------
// Layout of groups, units and records
// ---------------------------------------------------------------------------
MODEL_TEST(capture_group_words) {
  efifo_capture *capture = pair_trigger_single(4);
  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 145, 1);
  test.check(efifo_capture_columns(capture) == 3, "%" PRIu64 " column records", efifo_capture_columns(capture));

  uint32_t address = 99;
  uint32_t words[EFIFO_GROUP_WORDS];
  if (test.check(efifo_capture_group(capture, 0, &address, words) == 1, "group 0 missing")) {
    std::vector<uint32_t> expected = hand_worked_group();
    test.check(address == 0, "group 0 at %u", address);
    for (int word = 0; word < EFIFO_GROUP_WORDS; ++word)
      test.check(words[word] == expected[size_t(word)], "word %d: 0x%08x, expected 0x%08x", word, words[word],
                 expected[size_t(word)]);
  }

  // Decoder on the hand-worked words alone
  std::vector<uint32_t> ring(4 * EFIFO_GROUP_WORDS, 0);
  std::vector<uint32_t> group = hand_worked_group();
  std::copy(group.begin(), group.end(), ring.begin());
  efifo_ring *decoded = efifo_ring_decode(ring.data(), 4, 145, 0);
  test.check(efifo_ring_error(decoded, nullptr) == 0, "decoder error: %s", efifo_ring_error_text(decoded));
  test.check(efifo_ring_groups(decoded) == 1, "%u groups decoded", efifo_ring_groups(decoded));
  struct Placed {
    int unit;
    int record;
    const Lanes *lanes;
  };
  const Placed placed[] = {{0, 0, &RECORD_A}, {0, 1, &RECORD_B}, {2, 0, &RECORD_C}};
  efifo_capture_unit unit;
  for (const Placed &item : placed) {
    efifo_ring_unit(decoded, 0, item.unit, &unit);
    for (int lane = 0; lane < EFIFO_LANES; ++lane) {
      const Lane &want = (*item.lanes)[size_t(lane)];
      uint64_t have = unit.columns[item.record][lane];
      uint64_t expected = uint64_t(want.control) << 32 | want.data;
      test.check(have == expected, "unit %d record %d lane %d: 0x%09" PRIx64 ", expected 0x%09" PRIx64, item.unit,
                 item.record, lane, have, expected);
    }
  }
  efifo_ring_unit(decoded, 0, 1, &unit);
  test.check(unit.code == EFIFO_UNIT_EVENTS && unit.count == 1 && unit.events[0].kind == 13 &&
                 unit.events[0].port == 1 && unit.events[0].time == 2 && unit.events[0].column == 1,
             "trigger unit decoded as code %d count %d kind %u port %u time %u column %u", unit.code, unit.count,
             unit.events[0].kind, unit.events[0].port, unit.events[0].time, unit.events[0].column);
  efifo_ring_unit(decoded, 0, 15, &unit);
  test.check(unit.code == EFIFO_UNIT_PADDING && unit.count == 0, "unit 15 code %d", unit.code);
  efifo_ring_destroy(decoded);

  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// Time is counted from the arm modulo 2^24, and a stop completes the group
MODEL_TEST(capture_event_word_and_stop) {
  efifo_capture *capture = efifo_capture_create(2);
  efifo_capture_arm(capture, 7, 2, EFIFO_TRIGGER_BIT, 0, 0, 100);
  efifo_capture_event(capture, 7 + (uint64_t(1) << 24) + 0x123456, EFIFO_EVENT_CODING_ERROR, 2, 3);
  efifo_capture_stop(capture, 7 + (uint64_t(1) << 24) + 0x123460);
  feed(capture, 7 + (uint64_t(1) << 24) + 0x123460, numbered(0), 0);
  expect_status(test, capture, EFIFO_TRACE_STOPPED, 145, 1);

  uint32_t words[EFIFO_GROUP_WORDS];
  if (test.check(efifo_capture_group(capture, 0, nullptr, words) == 1, "group 0 missing")) {
    test.check(words[0] == 0xFFFFFFFE, "header 0x%08x", words[0]);
    test.check(words[1] == 1 && words[2] == 0xBB123456 && words[3] == 0, "event unit 0x%08x 0x%08x 0x%08x", words[1],
               words[2], words[3]);
    for (int word = 4; word < EFIFO_GROUP_WORDS; ++word)
      test.check(words[word] == 0, "word %d holds 0x%08x", word, words[word]);
  }
  test.check(efifo_capture_columns(capture) == 0, "column recorded at the stop cycle");
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Every event kind
// ---------------------------------------------------------------------------
MODEL_TEST(capture_every_event_kind) {
  const unsigned port = 2;
  efifo_capture *capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 5000, int(port), EFIFO_TRIGGER_BIT, 0, 0, 3);

  feed(capture, 5000, numbered(0), OP_GENERATED);
  efifo_capture_event(capture, 5002, EFIFO_EVENT_SIDE_LOST, 3, 2);
  feed(capture, 5004, numbered(1), OP_SENT);
  efifo_capture_event(capture, 5006, EFIFO_EVENT_LOCK_LOST, 2, 1);
  efifo_capture_event(capture, 5006, EFIFO_EVENT_BANK_ERROR, 2, 2);
  efifo_capture_event(capture, 5006, EFIFO_EVENT_CODING_ERROR, 2, 3);
  efifo_capture_event(capture, 5006, EFIFO_EVENT_MISALIGNED, 2, 3);
  feed(capture, 5008, numbered(2), EFIFO_OP_DELETED);
  feed(capture, 5008, numbered(3), OP_AFTER_DELETION);
  feed(capture, 5012, numbered(4), OP_INSERTED);
  efifo_capture_event(capture, 5013, EFIFO_EVENT_MARKER_SPACING, 2, 0);
  efifo_capture_event(capture, 5013, EFIFO_EVENT_DROPPED, 2, 0);
  feed(capture, 5016, numbered(5), OP_SENT);
  efifo_capture_event(capture, 5016, EFIFO_EVENT_UNDERFLOW, 2, 0);
  efifo_capture_event(capture, 5020, EFIFO_EVENT_OVERFLOW, 2, 0);
  feed(capture, 5020, numbered(6), OP_ABORT);
  feed(capture, 5024, numbered(7), OP_GENERATED);
  efifo_capture_event(capture, 5024, EFIFO_EVENT_SIDE_PRESENT, 0, 0);
  efifo_capture_event(capture, 5024, EFIFO_EVENT_LOST_DRAIN, 2, 0);
  efifo_capture_trigger(capture, 5026);
  for (uint32_t number = 8; number <= 12; ++number) feed(capture, 5028 + 4 * (number - 8), numbered(number), 0);

  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 145, 1);
  test.check(efifo_capture_columns(capture) == 12, "%" PRIu64 " column records", efifo_capture_columns(capture));
  expect_codes(test, capture, 0, {0, 2, 0, 0, 2, 0, 2, 0, 2, 2, 0, 3, 3, 3, 3, 3});

  // Side lost is taken at 5005. The four records of 5006 fill a unit by
  // 5012, which opens a pair, so it waits for 5016. Deletion to dropped
  // column fill the next unit by 5020 and wait for 5024, underflow to lost
  // drain for 5032, and side present and the trigger go alone at 5035.
  expect_columns(test, capture, 0, 0, EFIFO_UNIT_PAIR, {0, 1});
  expect_events(test, capture, 0, 1, {event(6, port, 0, 2, 1)});
  expect_columns(test, capture, 0, 2, EFIFO_UNIT_PAIR, {2, 3});
  expect_columns(test, capture, 0, 3, EFIFO_UNIT_PAIR, {4, 5});
  expect_events(test, capture, 0, 4,
                {event(8, port, 0, 6, 2), event(11, port, 3, 6, 2), event(12, port, 1, 6, 2), event(15, port, 2, 6, 2)});
  expect_columns(test, capture, 0, 5, EFIFO_UNIT_PAIR, {6, 7});
  expect_events(test, capture, 0, 6,
                {event(0, port, 0, 8, 2), event(1, port, 0, 12, 4), event(9, port, 0, 13, 5), event(10, port, 0, 13, 5)});
  expect_columns(test, capture, 0, 7, EFIFO_UNIT_PAIR, {8, 9});
  expect_events(test, capture, 0, 8,
                {event(2, port, 0, 16, 5), event(3, port, 0, 20, 6), event(4, port, 0, 20, 6), event(5, port, 0, 24, 7)});
  expect_events(test, capture, 0, 9, {event(7, port, 0, 24, 7), event(13, port, 0, 26, 8)});
  expect_columns(test, capture, 0, 10, EFIFO_UNIT_PAIR, {10, 11});

  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// Six events of one cycle fill a unit of four, taken when the pair closes,
// and the last two go with the trigger record at the stop
MODEL_TEST(capture_event_unit_limit) {
  efifo_capture *capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, 1);
  for (int lane = 0; lane < EFIFO_LANES; ++lane) efifo_capture_event(capture, 2, EFIFO_EVENT_CODING_ERROR, 0, 3 - lane);
  efifo_capture_event(capture, 2, EFIFO_EVENT_DROPPED, 0, 0);
  efifo_capture_event(capture, 2, EFIFO_EVENT_MISALIGNED, 0, 0);
  feed(capture, 4, numbered(0), 0);
  efifo_capture_trigger(capture, 4);
  feed(capture, 8, numbered(1), 0);

  expect_codes(test, capture, 0, {0, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_columns(test, capture, 0, 0, EFIFO_UNIT_PAIR, {0, 1});
  expect_events(test, capture, 0, 1,
                {event(8, 0, 0, 2, 0), event(10, 0, 0, 2, 0), event(11, 0, 0, 2, 0), event(11, 0, 1, 2, 0)});
  expect_events(test, capture, 0, 2, {event(11, 0, 2, 2, 0), event(11, 0, 3, 2, 0), event(13, 0, 0, 4, 0)});
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Unit boundaries
// ---------------------------------------------------------------------------
// Columns every four cycles from cycle 100. A lone event of cycle c can be
// written from c + 3. The event in the cycle of column 0 waits for its pair
// to close, the one between columns 2 and 3 follows their pair, and the one
// at 121 misses the boundary before column 6 and follows the pair of 6 and 7.
MODEL_TEST(capture_unit_boundary) {
  efifo_capture *capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 100, 0, EFIFO_TRIGGER_BIT, 0, 0, 0);
  for (uint32_t number = 0; number < 12; ++number) {
    uint64_t cycle = 100 + 4 * number;
    if (number == 0) efifo_capture_event(capture, cycle, EFIFO_EVENT_DROPPED, 0, 0);
    feed(capture, cycle, numbered(number), OP_SENT);
    if (number == 2) efifo_capture_event(capture, cycle + 2, EFIFO_EVENT_DROPPED, 0, 0);
    if (number == 5) efifo_capture_event(capture, cycle + 1, EFIFO_EVENT_DROPPED, 0, 0);
  }
  efifo_capture_stop(capture, 148);
  expect_codes(test, capture, 0, {0, 2, 0, 2, 0, 0, 2, 0, 0, 3, 3, 3, 3, 3, 3, 3});
  expect_columns(test, capture, 0, 0, EFIFO_UNIT_PAIR, {0, 1});
  expect_events(test, capture, 0, 1, {event(10, 0, 0, 0, 0)});
  expect_columns(test, capture, 0, 2, EFIFO_UNIT_PAIR, {2, 3});
  expect_events(test, capture, 0, 3, {event(10, 0, 0, 10, 3)});
  expect_columns(test, capture, 0, 5, EFIFO_UNIT_PAIR, {6, 7});
  expect_events(test, capture, 0, 6, {event(10, 0, 0, 21, 6)});
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);

  // Five records of cycle 9 fill a unit by 15, which is taken in the
  // boundary after the pair of columns 0 and 1. The fifth is ready at 17,
  // but the first unit is still being written then, so it follows the pair
  // opened at 18. An underflow at 14 joins the fifth record in that unit.
  for (int underflow = 0; underflow < 2; ++underflow) {
    capture = efifo_capture_create(4);
    efifo_capture_arm(capture, 9, 0, EFIFO_TRIGGER_BIT, 0, 0, 0);
    efifo_capture_event(capture, 9, EFIFO_EVENT_CODING_ERROR, 0, 1);
    efifo_capture_event(capture, 9, EFIFO_EVENT_CODING_ERROR, 0, 0);
    efifo_capture_event(capture, 9, EFIFO_EVENT_DROPPED, 0, 0);
    efifo_capture_event(capture, 9, EFIFO_EVENT_MARKER_SPACING, 0, 0);
    efifo_capture_event(capture, 9, EFIFO_EVENT_MISALIGNED, 0, 0);
    for (uint32_t number = 0; number < 6; ++number) {
      feed(capture, 10 + 4 * number, numbered(number), OP_SENT);
      if (number == 1 && underflow) efifo_capture_event(capture, 14, EFIFO_EVENT_UNDERFLOW, 0, 0);
    }
    efifo_capture_stop(capture, 40);
    expect_codes(test, capture, 0, {0, 2, 0, 2, 0, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
    expect_events(test, capture, 0, 1,
                  {event(8, 0, 0, 0, 0), event(9, 0, 0, 0, 0), event(10, 0, 0, 0, 0), event(11, 0, 0, 0, 0)});
    expect_columns(test, capture, 0, 2, EFIFO_UNIT_PAIR, {2, 3});
    if (underflow)
      expect_events(test, capture, 0, 3, {event(11, 0, 1, 0, 0), event(2, 0, 0, 5, 1)});
    else
      expect_events(test, capture, 0, 3, {event(11, 0, 1, 0, 0)});
    expect_round_trip(test, capture);
    efifo_capture_destroy(capture);
  }

  // The event unit taken at 125 opens group 1, so the header of group 0 is
  // due. Its halves take 126 and 127 and the header 128, so the fifth
  // record, ready at 127, misses 128 and follows the pair opened at 129.
  capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, 0);
  for (uint32_t number = 0; number < 32; ++number) {
    if (number == 30) {
      efifo_capture_event(capture, 119, EFIFO_EVENT_MISALIGNED, 0, 0);
      efifo_capture_event(capture, 119, EFIFO_EVENT_MARKER_SPACING, 0, 0);
      efifo_capture_event(capture, 119, EFIFO_EVENT_DROPPED, 0, 0);
      efifo_capture_event(capture, 119, EFIFO_EVENT_CODING_ERROR, 0, 0);
      efifo_capture_event(capture, 119, EFIFO_EVENT_CODING_ERROR, 0, 1);
    }
    feed(capture, 4 * number, numbered(number), OP_SENT);
  }
  feed(capture, 129, numbered(32), OP_SENT);
  feed(capture, 133, numbered(33), OP_SENT);
  efifo_capture_stop(capture, 140);
  expect_codes(test, capture, 0, std::vector<int>(16, 0));
  expect_codes(test, capture, 1, {2, 0, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_events(test, capture, 1, 0,
                {event(8, 0, 0, 119, 30), event(9, 0, 0, 119, 30), event(10, 0, 0, 119, 30), event(11, 0, 0, 119, 30)});
  expect_columns(test, capture, 1, 1, EFIFO_UNIT_PAIR, {32, 33});
  expect_events(test, capture, 1, 2, {event(11, 0, 1, 119, 30)});
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Deletion and insertion
// ---------------------------------------------------------------------------
MODEL_TEST(capture_deletion_and_insertion) {
  efifo_capture *capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 0, 1, EFIFO_TRIGGER_BIT, 0, 0, 0);
  Column idle = ordered_set(OS_IDLE);
  Column sof = ordered_set(OS_SOFN3);
  Column rdy = ordered_set(OS_R_RDY);

  // The deleted IDLE and the SOF sent in its slot share cycle 4
  feed(capture, 0, idle, OP_SENT);
  feed(capture, 4, idle, EFIFO_OP_DELETED);
  feed(capture, 4, sof, OP_AFTER_DELETION);
  feed(capture, 8, rdy, OP_SENT);
  feed(capture, 12, rdy, OP_INSERTED);
  efifo_capture_stop(capture, 16);
  test.check(efifo_capture_columns(capture) == 5, "%" PRIu64 " column records", efifo_capture_columns(capture));

  // The deleted IDLE closes the first pair and the SOF opens the next, so
  // the deletion record waits for that pair. The insertion record follows
  // the single column of the stop.
  expect_codes(test, capture, 0, {0, 0, 2, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_events(test, capture, 0, 2, {event(0, 1, 0, 4, 1)});
  expect_events(test, capture, 0, 4, {event(1, 1, 0, 12, 4)});
  efifo_capture_unit unit;
  efifo_capture_unit_at(capture, 0, 0, &unit);
  test.check(EFIFO_WORD_DATA(unit.columns[0][0]) == OS_IDLE && EFIFO_WORD_DATA(unit.columns[1][0]) == OS_IDLE,
             "first pair 0x%08x 0x%08x", EFIFO_WORD_DATA(unit.columns[0][0]), EFIFO_WORD_DATA(unit.columns[1][0]));
  efifo_capture_unit_at(capture, 0, 1, &unit);
  test.check(EFIFO_WORD_DATA(unit.columns[0][0]) == OS_SOFN3 && EFIFO_WORD_DATA(unit.columns[1][0]) == OS_R_RDY,
             "second pair 0x%08x 0x%08x", EFIFO_WORD_DATA(unit.columns[0][0]), EFIFO_WORD_DATA(unit.columns[1][0]));
  efifo_capture_unit_at(capture, 0, 3, &unit);
  test.check(EFIFO_WORD_DATA(unit.columns[0][0]) == OS_R_RDY && unit.columns[0][3] == (uint64_t(8) << 32 | OS_R_RDY),
             "inserted copy 0x%09" PRIx64, unit.columns[0][3]);
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Triggers and the post-trigger count
// ---------------------------------------------------------------------------
MODEL_TEST(capture_trigger_on_event) {
  efifo_capture *capture = efifo_capture_create(4);
  uint32_t mask = 1u << EFIFO_EVENT_SIDE_LOST | 1u << EFIFO_EVENT_CODING_ERROR;
  efifo_capture_arm(capture, 100, 0, EFIFO_TRIGGER_EVENT, mask, 0, 0);
  feed(capture, 100, numbered(0), 0);
  efifo_capture_event(capture, 101, EFIFO_EVENT_SIDE_PRESENT, 0, 0);
  efifo_capture_event(capture, 101, EFIFO_EVENT_CODING_ERROR, 1, 2);
  feed(capture, 104, numbered(1), 0);
  test.check(!(efifo_capture_status(capture) & EFIFO_TRACE_TRIGGERED), "triggered by an unselected kind or port");
  efifo_capture_event(capture, 106, EFIFO_EVENT_SIDE_LOST, 1, 0);
  feed(capture, 108, numbered(2), 0);
  feed(capture, 112, numbered(3), 0);

  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 145, 1);
  expect_codes(test, capture, 0, {0, 2, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_events(test, capture, 0, 1, {event(7, 0, 0, 1, 1), event(11, 1, 2, 1, 1)});
  expect_columns(test, capture, 0, 2, EFIFO_UNIT_SINGLE, {2});
  expect_events(test, capture, 0, 3, {event(6, 0, 0, 6, 2), event(13, 0, 0, 6, 2)});
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// A bank error of another port or an unselected kind does not trigger, and
// the trigger record follows the bank error record of its cycle
MODEL_TEST(capture_trigger_on_bank_error) {
  efifo_capture *capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 200, 1, EFIFO_TRIGGER_EVENT, 1u << EFIFO_EVENT_BANK_ERROR, 0, 1);
  feed(capture, 200, numbered(0), 0);
  efifo_capture_event(capture, 201, EFIFO_EVENT_BANK_ERROR, 0, 3);
  efifo_capture_event(capture, 201, EFIFO_EVENT_CODING_ERROR, 1, 3);
  feed(capture, 204, numbered(1), 0);
  test.check(!(efifo_capture_status(capture) & EFIFO_TRACE_TRIGGERED), "triggered by an unselected kind or port");
  efifo_capture_event(capture, 206, EFIFO_EVENT_BANK_ERROR, 1, 3);
  efifo_capture_event(capture, 206, EFIFO_EVENT_LOCK_LOST, 1, 0);
  feed(capture, 208, numbered(2), 0);
  feed(capture, 212, numbered(3), 0);

  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 145, 1);
  expect_codes(test, capture, 0, {0, 2, 0, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_events(test, capture, 0, 1, {event(11, 1, 3, 1, 1), event(15, 0, 3, 1, 1)});
  expect_columns(test, capture, 0, 2, EFIFO_UNIT_PAIR, {2, 3});
  expect_events(test, capture, 0, 3, {event(12, 1, 0, 6, 2), event(15, 1, 3, 6, 2), event(13, 1, 0, 6, 2)});
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

MODEL_TEST(capture_trigger_on_column) {
  efifo_capture *capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 0, 3, EFIFO_TRIGGER_COLUMN, 0xFFFF0000, 0xBCB51234, 2);
  feed(capture, 0, ordered_set(OS_IDLE), OP_SENT);
  feed(capture, 4, ordered_set(OS_IDLE), OP_SENT);
  feed(capture, 8, ordered_set(OS_SOFN3), OP_SENT);
  feed(capture, 12, ordered_set(OS_SOFI3), OP_SENT);
  feed(capture, 16, ordered_set(OS_IDLE), OP_SENT);
  feed(capture, 20, ordered_set(OS_IDLE), OP_SENT);

  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 145, 1);
  test.check(efifo_capture_columns(capture) == 5, "%" PRIu64 " column records", efifo_capture_columns(capture));
  expect_codes(test, capture, 0, {0, 0, 2, 1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_events(test, capture, 0, 2, {event(13, 3, 0, 8, 2)});
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);

  // A deleted column triggers like any other record
  capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_COLUMN, 0xFFFFFFFF, OS_IDLE, 1);
  feed(capture, 0, ordered_set(OS_R_RDY), OP_SENT);
  feed(capture, 4, ordered_set(OS_IDLE), EFIFO_OP_DELETED);
  feed(capture, 4, ordered_set(OS_IDLE), OP_AFTER_DELETION);
  feed(capture, 8, ordered_set(OS_IDLE), OP_SENT);
  expect_codes(test, capture, 0, {0, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_events(test, capture, 0, 2, {event(0, 0, 0, 4, 1), event(13, 0, 0, 4, 1)});
  test.check(efifo_capture_columns(capture) == 3, "%" PRIu64 " column records", efifo_capture_columns(capture));
  efifo_capture_destroy(capture);
}

// The trigger bit acts in every source, once, and only while running
MODEL_TEST(capture_trigger_bit) {
  for (int source = EFIFO_TRIGGER_BIT; source <= EFIFO_TRIGGER_COLUMN; ++source) {
    efifo_capture *capture = efifo_capture_create(4);
    test.check(efifo_capture_trigger(capture, 0) == 0, "trigger before arm refused");
    efifo_capture_arm(capture, 10, 1, source, 0xFFFFFFFF, 0x12345678, 1);
    feed(capture, 10, numbered(0), 0);
    efifo_capture_trigger(capture, 11);
    efifo_capture_trigger(capture, 12);
    test.check(efifo_capture_arm(capture, 13, 2, EFIFO_TRIGGER_BIT, 0, 0, 0) == 0, "arm while running refused");
    feed(capture, 14, numbered(1), 0);
    efifo_capture_event(capture, 15, EFIFO_EVENT_SIDE_LOST, 1, 0);
    efifo_capture_trigger(capture, 16);
    feed(capture, 18, numbered(2), 0);
    feed(capture, 22, numbered(3), 0);

    expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 145, 1);
    test.check(efifo_capture_columns(capture) == 3, "source %d: %" PRIu64 " column records", source,
               efifo_capture_columns(capture));
    expect_codes(test, capture, 0, {0, 2, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
    expect_events(test, capture, 0, 1, {event(13, 1, 0, 1, 1)});
    expect_events(test, capture, 0, 3, {event(6, 1, 0, 5, 2)});
    efifo_capture_destroy(capture);
  }
}

MODEL_TEST(capture_post_trigger_count) {
  const uint32_t counts[] = {0, 1, 5, 40};
  for (uint32_t post : counts) {
    efifo_capture *capture = efifo_capture_create(8);
    efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, post);
    for (uint32_t number = 0; number < 100; ++number) {
      if (number == 7) efifo_capture_trigger(capture, 4 * number - 1);
      feed(capture, 4 * number, numbered(number), 0);
    }
    uint64_t recorded = efifo_capture_columns(capture);
    test.check(recorded == 7 + post + 1, "post count %u: %" PRIu64 " column records", post, recorded);

    // Last record and the completed group
    uint32_t groups = efifo_capture_groups(capture);
    uint32_t last_number = 0;
    int padding = 0;
    for (int unit = 0; unit < EFIFO_GROUP_UNITS; ++unit) {
      efifo_capture_unit got;
      efifo_capture_unit_at(capture, groups - 1, unit, &got);
      if (got.code == EFIFO_UNIT_PAIR || got.code == EFIFO_UNIT_SINGLE)
        last_number = EFIFO_WORD_DATA(got.columns[got.count - 1][0]);
      padding += got.code == EFIFO_UNIT_PADDING;
    }
    test.check(last_number == 7 + post, "post count %u: last record is column %u", post, last_number);
    test.check(efifo_capture_stop_address(capture) == groups * 145, "post count %u: stop address %u for %u groups",
               post, efifo_capture_stop_address(capture), groups);
    test.check(padding > 0, "post count %u: no padding in the last group", post);
    expect_round_trip(test, capture);
    efifo_capture_destroy(capture);
  }

  // Range of the register
  efifo_capture *capture = efifo_capture_create(4);
  test.check(efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, EFIFO_POST_MAXIMUM + 1) == -1,
             "post count 3,600,001 taken");
  test.check(efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, EFIFO_POST_MAXIMUM) == 0,
             "post count 3,600,000 refused: %s", efifo_capture_last_error(capture));
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Ring wrap
// ---------------------------------------------------------------------------
// A compare trigger at column 150 with a post-trigger count of 40 writes 97
// units, so 7 groups go round a ring of 3 and the stop address is 145.
MODEL_TEST(capture_ring_wrap) {
  efifo_capture *capture = efifo_capture_create(3);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_COLUMN, 0xFFFFFFFF, 150, 40);
  for (uint32_t number = 0; number < 300; ++number) feed(capture, 4 * number, numbered(number), 0);

  unsigned done = EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED | EFIFO_TRACE_WRAPPED;
  expect_status(test, capture, done, 145, 3);
  uint32_t addresses[3] = {};
  for (uint32_t group = 0; group < 3; ++group) efifo_capture_group(capture, group, &addresses[group], nullptr);
  test.check(addresses[0] == 145 && addresses[1] == 290 && addresses[2] == 0, "groups at %u %u %u", addresses[0],
             addresses[1], addresses[2]);
  expect_columns(test, capture, 0, 0, EFIFO_UNIT_PAIR, {128, 129});
  expect_columns(test, capture, 0, 11, EFIFO_UNIT_PAIR, {150, 151});
  expect_events(test, capture, 0, 12, {event(13, 0, 0, 600, 150)});
  expect_columns(test, capture, 1, 15, EFIFO_UNIT_PAIR, {188, 189});
  expect_codes(test, capture, 2, {1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3});
  expect_columns(test, capture, 2, 0, EFIFO_UNIT_SINGLE, {190});

  std::vector<uint32_t> ring = image_of(capture);
  efifo_ring *decoded = decode_image(capture, ring);
  test.check(efifo_ring_groups(decoded) == 3 && efifo_ring_group_address(decoded, 0) == 145,
             "%u groups decoded, oldest at %u", efifo_ring_groups(decoded), efifo_ring_group_address(decoded, 0));
  efifo_capture_unit unit;
  efifo_ring_unit(decoded, 0, 0, &unit);
  test.check(EFIFO_WORD_DATA(unit.columns[0][0]) == 128, "oldest record read back as column %u",
             EFIFO_WORD_DATA(unit.columns[0][0]));
  efifo_ring_destroy(decoded);
  expect_round_trip(test, capture);

  // Padding is allowed only in the newest group
  std::vector<uint32_t> planted = ring;
  planted[145] |= 3u << 30;
  std::fill(planted.begin() + 145 + 1 + 15 * 9, planted.begin() + 290, 0);
  expect_decode_error(test, "padding in the oldest group", planted, 3, 145, 1, 145);
  efifo_capture_destroy(capture);

  // 48 units fill the ring exactly, so the stop address is 0 with the wrapped bit set
  capture = efifo_capture_create(3);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, 93);
  efifo_capture_trigger(capture, 0);
  for (uint32_t number = 0; number < 120; ++number) feed(capture, 4 * number, numbered(number), 0);
  expect_status(test, capture, done, 0, 3);
  expect_columns(test, capture, 0, 0, EFIFO_UNIT_PAIR, {0, 1});
  expect_events(test, capture, 0, 1, {event(13, 0, 0, 0, 0)});
  expect_columns(test, capture, 2, 15, EFIFO_UNIT_PAIR, {92, 93});
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);

  // Two groups in a ring of three
  capture = efifo_capture_create(3);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, 40);
  efifo_capture_trigger(capture, 0);
  for (uint32_t number = 0; number < 120; ++number) feed(capture, 4 * number, numbered(number), 0);
  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 290, 2);
  expect_round_trip(test, capture);
  efifo_capture_destroy(capture);
}

// The full ring, 115,704 groups
MODEL_TEST(capture_full_ring) {
  efifo_capture *capture = efifo_capture_create(0);
  test.check(efifo_capture_ring_groups(capture) == EFIFO_RING_GROUPS, "ring of %u groups",
             efifo_capture_ring_groups(capture));
  test.check(uint64_t(EFIFO_RING_GROUPS) * EFIFO_GROUP_WORDS == EFIFO_RING_WORDS, "ring words");
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, 2);
  efifo_capture_trigger(capture, 0);
  for (uint32_t number = 0; number < 8; ++number) feed(capture, 4 * number, numbered(number), 0);
  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 145, 1);
  expect_round_trip(test, capture);

  std::vector<uint32_t> ring = image_of(capture);
  expect_decode_error(test, "stop beyond the ring", ring, 0, EFIFO_RING_WORDS, 0, EFIFO_RING_WORDS);
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Decoder on planted format errors
// ---------------------------------------------------------------------------
MODEL_TEST(capture_decoder_format_errors) {
  std::vector<uint32_t> good(4 * EFIFO_GROUP_WORDS, 0);
  std::vector<uint32_t> group = hand_worked_group();
  std::copy(group.begin(), group.end(), good.begin());

  struct Plant {
    const char *label;
    uint32_t address;
    uint32_t value;
    uint32_t error;
  };
  // Unit 1 events at 10 to 18, unit 2 single at 19 to 27, unit 3 padding from 28
  const Plant plants[] = {
      {"single, second record in word 4", 23, SINGLE_C[4] | 0x10000, 23},
      {"single, second record in word 6", 25, 1, 25},
      {"event count 0", 10, 0, 10},
      {"event count 5", 10, 5, 10},
      {"event count word bit 3", 10, 9, 10},
      {"reserved kind 14", 11, 0xE4000002, 11},
      {"lane on a trigger record", 11, 0xD6000002, 11},
      {"unused event head", 13, 1, 13},
      {"unused event column", 18, 7, 18},
      {"padding word", 30, 1, 30},
      {"last padding word", 144, 0x80000000, 144},
      {"pair after padding", 0, 0xFFFFFCD8, 0},
      {"group starting with padding", 0, 0xFFFFFFDB, 0},
  };
  for (const Plant &plant : plants) {
    std::vector<uint32_t> ring = good;
    ring[plant.address] = plant.value;
    expect_decode_error(test, plant.label, ring, 4, 145, 0, plant.error);
  }

  // Lanes are allowed on coding error and lane lock lost records
  std::vector<uint32_t> ring = good;
  ring[11] = 0xB6000002;
  efifo_ring *decoded = efifo_ring_decode(ring.data(), 4, 145, 0);
  test.check(efifo_ring_error(decoded, nullptr) == 0, "coding error on lane 2 refused: %s",
             efifo_ring_error_text(decoded));
  efifo_ring_destroy(decoded);
  ring[11] = 0xC7000002;
  decoded = efifo_ring_decode(ring.data(), 4, 145, 0);
  test.check(efifo_ring_error(decoded, nullptr) == 0, "lane lock lost on lane 3 refused: %s",
             efifo_ring_error_text(decoded));
  efifo_ring_destroy(decoded);
  ring[11] = 0xF5000002;
  decoded = efifo_ring_decode(ring.data(), 4, 145, 0);
  test.check(efifo_ring_error(decoded, nullptr) == 0, "bank error on lane 1 refused: %s",
             efifo_ring_error_text(decoded));
  efifo_ring_destroy(decoded);

  // Stop address off a group start, past the ring, and an empty capture
  expect_decode_error(test, "stop address 100", good, 4, 100, 0, 100);
  expect_decode_error(test, "stop address at the ring end", good, 4, 580, 0, 580);
  decoded = efifo_ring_decode(good.data(), 4, 0, 0);
  test.check(efifo_ring_error(decoded, nullptr) == 0 && efifo_ring_groups(decoded) == 0,
             "empty capture: %u groups, %s", efifo_ring_groups(decoded), efifo_ring_error_text(decoded));
  efifo_ring_destroy(decoded);

  // An error in the second group keeps the first
  std::vector<uint32_t> two = good;
  std::copy(group.begin(), group.end(), two.begin() + 145);
  two[0] = 0x0;
  two[145 + 11] = 0xE4000002;
  decoded = efifo_ring_decode(two.data(), 4, 290, 0);
  uint32_t address = 0;
  test.check(efifo_ring_error(decoded, &address) == 1 && address == 156 && efifo_ring_groups(decoded) == 1,
             "second group: error at %u, %u groups kept", address, efifo_ring_groups(decoded));
  efifo_ring_destroy(decoded);
}

// ---------------------------------------------------------------------------
// Comparer on planted mismatches
// ---------------------------------------------------------------------------
MODEL_TEST(capture_comparer_mismatches) {
  efifo_capture *capture = pair_trigger_single(4);
  std::vector<uint32_t> good = image_of(capture);

  struct Plant {
    const char *label;
    uint32_t address;
    uint32_t flip;
    int unit;
    const char *field;
  };
  // Word 5 holds unit bits 159 to 128, lane 3 of the first record up to bit
  // 143 and lane 0 of the second above it
  const Plant plants[] = {
      {"first record lane 3 data", 5, 1u << 0, 0, "column 0 lane 3 data"},
      {"first record lane 3 control", 5, 1u << 12, 0, "column 0 lane 3 control"},
      {"second record lane 0 data", 5, 1u << 16, 0, "column 1 lane 0 data"},
      {"second record lane 3 control", 9, 1u << 31, 0, "column 1 lane 3 control"},
      {"event time", 11, 1u << 3, 1, "event 0 time"},
      {"event port", 11, 1u << 27, 1, "event 0 port"},
      {"event kind", 11, 1u << 28, 1, "event 0 kind"},
      {"event column", 12, 1u << 31, 1, "event 0 column"},
      {"single record lane 2 data", 22, 1u << 0, 2, "column 0 lane 2 data"},
      {"single read as pair", 0, 1u << 4, 2, "unit code"},
  };
  for (const Plant &plant : plants) {
    std::vector<uint32_t> ring = good;
    ring[plant.address] ^= plant.flip;
    expect_mismatch(test, plant.label, capture, ring, 145, 0, plant.unit, plant.field);
  }

  expect_mismatch(test, "wrapped", capture, good, 145, 1, -1, "wrapped");

  // A stop address one group late leaves padding in an older group
  expect_mismatch(test, "stop address one group late", capture, good, 290, 0, -1, "format");
  std::vector<uint32_t> ring = good;
  ring[10] = 0;
  expect_mismatch(test, "format error", capture, ring, 145, 0, 1, "format");
  efifo_capture_destroy(capture);

  // Stop address one group short of a two-group capture
  capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, 40);
  efifo_capture_trigger(capture, 0);
  for (uint32_t number = 0; number < 50; ++number) feed(capture, 4 * number, numbered(number), 0);
  expect_status(test, capture, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED, 290, 2);
  expect_mismatch(test, "stop address", capture, image_of(capture), 145, 0, -1, "stop address");
  efifo_capture_destroy(capture);

  // A prediction that has not stopped never matches
  capture = efifo_capture_create(4);
  efifo_capture_arm(capture, 0, 0, EFIFO_TRIGGER_BIT, 0, 0, 10);
  feed(capture, 0, numbered(0), 0);
  expect_mismatch(test, "running", capture, good, 0, 0, -1, "prediction stopped");
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Refused calls
// ---------------------------------------------------------------------------
MODEL_TEST(capture_refused_calls) {
  efifo_capture *capture = efifo_capture_create(4);
  uint64_t words[EFIFO_LANES] = {};
  test.check(efifo_capture_arm(capture, 0, 4, 0, 0, 0, 0) == -1, "arm of port 4 taken");
  test.check(efifo_capture_arm(capture, 0, 0, 3, 0, 0, 0) == -1, "reserved trigger source taken");
  test.check(efifo_capture_arm(capture, 50, 0, 0, 0, 0, 10) == 0, "arm refused");
  test.check(efifo_capture_column(capture, 50, words, 6) == -1, "op 6 taken");
  for (int kind : {0, 1, 4, 13, 14, 16, -1})
    test.check(efifo_capture_event(capture, 50, kind, 0, 0) == -1, "event kind %d taken", kind);
  test.check(efifo_capture_event(capture, 50, EFIFO_EVENT_CODING_ERROR, 0, 4) == -1, "lane 4 taken");
  test.check(efifo_capture_event(capture, 50, EFIFO_EVENT_BANK_ERROR, 0, 4) == -1, "bank error of lane 4 taken");
  test.check(efifo_capture_event(capture, 50, EFIFO_EVENT_BANK_ERROR, 0, 3) == 0, "bank error refused");
  test.check(efifo_capture_event(capture, 50, EFIFO_EVENT_DROPPED, 5, 0) == -1, "port 5 taken");
  test.check(efifo_capture_column(capture, 49, words, 0) == -1, "column before the arm taken");
  test.check(efifo_capture_column(capture, 54, words, 0) == 0, "column refused");
  test.check(efifo_capture_event(capture, 53, EFIFO_EVENT_DROPPED, 0, 0) == -1, "event out of order taken");
  efifo_capture_status(capture);
  test.check(efifo_capture_column(capture, 54, words, 0) == -1, "column in a settled cycle taken");
  test.check(strlen(efifo_capture_last_error(capture)) > 0, "no reason given");
  efifo_capture_destroy(capture);
}

// ---------------------------------------------------------------------------
// Random streams
// ---------------------------------------------------------------------------
// Numbered columns with random ops, events and triggers. Every record must
// come back once and in order, each op 1, 4 and 5 record must carry its
// event, an event unit must follow its column by at most two records, and
// the capture must end at T + P.
MODEL_TEST(capture_random_streams) {
  uint64_t state = 0x2545F4914F6CDD1Dull;
  auto next = [&](uint32_t range) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return uint32_t((state >> 11) % range);
  };

  for (int trial = 0; trial < 200; ++trial) {
    uint32_t ring_groups = 2 + next(6);
    int source = int(next(3));
    uint32_t post = next(120);
    uint32_t port = next(4);
    uint32_t trigger_number = 20 + next(200);
    efifo_capture *capture = efifo_capture_create(ring_groups);
    efifo_capture_arm(capture, 3, int(port), source, source == EFIFO_TRIGGER_EVENT ? 1u << EFIFO_EVENT_DROPPED
                                                                                     : 0xFFFFFFFF,
                      trigger_number, post);

    std::vector<int> ops;
    uint32_t number = 0;
    uint32_t stop_number = 0;
    for (uint64_t cycle = 7; number < 400; cycle += 4) {
      std::vector<uint32_t> offsets;
      for (uint32_t extra = next(3); extra > 0; --extra) offsets.push_back(next(4));
      std::sort(offsets.rbegin(), offsets.rend());
      for (uint32_t offset : offsets) {
        int kind = int(next(9)) + 5;
        if (kind == EFIFO_EVENT_TRIGGER) kind = EFIFO_EVENT_BANK_ERROR;
        efifo_capture_event(capture, cycle - offset, kind, int(next(4)), int(next(4)));
      }
      if (source == EFIFO_TRIGGER_EVENT && number == trigger_number)
        efifo_capture_event(capture, cycle, EFIFO_EVENT_DROPPED, int(port), 0);
      if (source == EFIFO_TRIGGER_BIT && number == trigger_number) efifo_capture_trigger(capture, cycle);

      uint32_t choice = next(20);
      if (choice == 0) {
        feed(capture, cycle, numbered(number++), EFIFO_OP_DELETED);
        ops.push_back(EFIFO_OP_DELETED);
        feed(capture, cycle, numbered(number++), OP_AFTER_DELETION);
        ops.push_back(OP_AFTER_DELETION);
      } else {
        int op = choice == 1 ? OP_INSERTED : choice == 2 ? OP_ABORT : OP_SENT;
        feed(capture, cycle, numbered(number++), op);
        ops.push_back(op);
      }
      if (number >= 300 && !stop_number) {
        efifo_capture_stop(capture, cycle + 4);
        stop_number = number;
      }
    }

    std::vector<uint32_t> ring = image_of(capture);
    efifo_ring *decoded = decode_image(capture, ring);
    efifo_capture_mismatch mismatch;
    if (!test.check(efifo_capture_compare(capture, decoded, &mismatch) == 0, "trial %d: %s", trial, mismatch.text)) {
      efifo_ring_destroy(decoded);
      efifo_capture_destroy(capture);
      return;
    }

    // Walk the decoded ring
    std::vector<uint32_t> columns;
    std::vector<efifo_event_record> events;
    for (uint32_t group = 0; group < efifo_ring_groups(decoded); ++group)
      for (int index = 0; index < EFIFO_GROUP_UNITS; ++index) {
        efifo_capture_unit unit;
        efifo_ring_unit(decoded, group, index, &unit);
        if (unit.code == EFIFO_UNIT_EVENTS) {
          for (int record = 0; record < unit.count; ++record) {
            const efifo_event_record &item = unit.events[record];
            if (!events.empty())
              test.check(item.time >= events.back().time, "trial %d: event of time %u written after one of time %u",
                         trial, item.time, events.back().time);
            events.push_back(item);
            uint32_t before = columns.empty() ? 0 : columns.back() + 1;
            test.check(columns.empty() || item.column <= before,
                       "trial %d: event of column %u written before column record %u", trial, item.column, before);
          }
        }
        for (int record = 0; record < unit.count && unit.code != EFIFO_UNIT_EVENTS; ++record)
          columns.push_back(EFIFO_WORD_DATA(unit.columns[record][0]));
      }

    bool wrapped = efifo_capture_status(capture) & EFIFO_TRACE_WRAPPED;
    uint64_t recorded = efifo_capture_columns(capture);
    for (size_t index = 1; index < columns.size(); ++index)
      test.check(columns[index] == columns[index - 1] + 1, "trial %d: column %u follows %u", trial, columns[index],
                 columns[index - 1]);
    if (!columns.empty())
      test.check(columns.back() + 1 == recorded, "trial %d: last record %u of %" PRIu64, trial, columns.back(),
                 recorded);
    if (!wrapped) test.check(columns.size() == recorded, "trial %d: %zu records read back", trial, columns.size());

    int triggers = 0;
    uint32_t trigger_column = 0;
    std::vector<int> marked(ops.size(), 0);
    for (const efifo_event_record &record : events) {
      if (record.kind == EFIFO_EVENT_TRIGGER) {
        ++triggers;
        trigger_column = record.column;
      }
      if (record.kind == EFIFO_EVENT_DELETION || record.kind == EFIFO_EVENT_INSERTION ||
          record.kind == EFIFO_EVENT_ABORT) {
        int want = record.kind == EFIFO_EVENT_DELETION ? EFIFO_OP_DELETED
                   : record.kind == EFIFO_EVENT_INSERTION ? OP_INSERTED
                                                          : OP_ABORT;
        if (test.check(record.column < ops.size() && ops[record.column] == want, "trial %d: kind %u on column %u",
                       trial, record.kind, record.column))
          marked[record.column]++;
      }
    }
    if (!wrapped)
      for (size_t index = 0; index < recorded; ++index) {
        bool marks = ops[index] == EFIFO_OP_DELETED || ops[index] == OP_INSERTED || ops[index] == OP_ABORT;
        test.check(marked[index] == (marks ? 1 : 0), "trial %d: column %zu of op %d marked %d times", trial, index,
                   ops[index], marked[index]);
      }

    unsigned status = efifo_capture_status(capture);
    if (status & EFIFO_TRACE_TRIGGERED) {
      test.check(recorded == uint64_t(trigger_column) + post + 1 || (wrapped && triggers == 0),
                 "trial %d: %" PRIu64 " records for a trigger at %u and post count %u", trial, recorded,
                 trigger_column, post);
      test.check(triggers == 1 || wrapped, "trial %d: %d trigger records", trial, triggers);
    } else {
      test.check(triggers == 0 && recorded == stop_number, "trial %d: %d triggers, %" PRIu64 " records without a trigger",
                 trial, triggers, recorded);
    }
    efifo_ring_destroy(decoded);
    efifo_capture_destroy(capture);
  }
}

// ---------------------------------------------------------------------------
// Columns from the model
// ---------------------------------------------------------------------------
namespace {

// A source off by ppm makes the engine delete or insert, and a lost clock
// ends traffic with a lost drain, which triggers the capture. Engine events
// are taken from the counters at each edge.
void model_capture(TestContext &test, int ppm) {
  Stream stream = standard_prefix();
  while (stream.size() <= 5000) {
    stream.frame(24);
    stream.idle(6);
  }

  Bench bench;
  efifo_model_keep_output(bench.model, 1, 0);
  efifo_model_keep_deleted(bench.model, 1);
  bench.configure(make_config(0, 2, 1, 3));
  const uint64_t period = uint64_t(int64_t(COLUMN_PERIOD_PS) - int64_t(COLUMN_PERIOD_PS) * ppm / 1000000);
  write_steady(bench, stream.columns, 0, 5000, tick_time(20), period);
  const uint64_t lost_tick = (tick_time(20) + 5000 * period) / TX_PERIOD_PS + 1;
  bench.lose_clock(0, lost_tick, lost_tick + 4000);

  efifo_capture *capture = efifo_capture_create(256);
  const uint64_t arm_tick = 4000;
  const uint32_t post = 30;
  efifo_capture_arm(capture, arm_tick, 0, EFIFO_TRIGGER_EVENT, 1u << EFIFO_EVENT_LOST_DRAIN, 0, post);

  efifo_counters before = bench.counters();
  std::vector<Output> recorded;
  uint64_t drain_tick = 0;
  while (bench.tick < lost_tick + 2000) {
    size_t first = bench.outputs.size();
    bench.run_to_tick(bench.tick + 1);
    efifo_counters now = bench.counters();
    if (bench.tick >= arm_tick) {
      for (uint64_t count = before.underflows; count < now.underflows; ++count)
        efifo_capture_event(capture, bench.tick, EFIFO_EVENT_UNDERFLOW, 0, 0);
      for (uint64_t count = before.overflows; count < now.overflows; ++count)
        efifo_capture_event(capture, bench.tick, EFIFO_EVENT_OVERFLOW, 0, 0);
      for (uint64_t count = before.lost_drains; count < now.lost_drains; ++count) {
        efifo_capture_event(capture, bench.tick, EFIFO_EVENT_LOST_DRAIN, 0, 0);
        drain_tick = bench.tick;
      }
      for (size_t index = first; index < bench.outputs.size(); ++index) {
        feed(capture, bench.tick, bench.outputs[index].column, bench.outputs[index].op);
        recorded.push_back(bench.outputs[index]);
      }
    }
    before = now;
  }

  efifo_counters counters = bench.counters();
  uint64_t operations = ppm > 0 ? counters.deletions : counters.insertions;
  test.check(operations > 0 && counters.lost_drains == 1 && counters.violations == 0,
             "%d ppm: deletions %llu insertions %llu lost drains %llu violations %llu", ppm,
             (unsigned long long)counters.deletions, (unsigned long long)counters.insertions,
             (unsigned long long)counters.lost_drains, (unsigned long long)counters.violations);
  unsigned status = efifo_capture_status(capture);
  if (!test.check(status == (EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED), "%d ppm: status 0x%02x", ppm, status)) {
    efifo_capture_destroy(capture);
    return;
  }

  std::vector<uint32_t> ring = image_of(capture);
  efifo_ring *decoded = decode_image(capture, ring);
  efifo_capture_mismatch mismatch;
  test.check(efifo_capture_compare(capture, decoded, &mismatch) == 0, "%d ppm: %s", ppm, mismatch.text);

  // Records against the stream, and operation records against the ops
  size_t column = 0;
  size_t marks[2] = {0, 0};
  uint32_t trigger_column = 0;
  for (uint32_t group = 0; group < efifo_ring_groups(decoded); ++group)
    for (int index = 0; index < EFIFO_GROUP_UNITS; ++index) {
      efifo_capture_unit unit;
      efifo_ring_unit(decoded, group, index, &unit);
      if (unit.code == EFIFO_UNIT_EVENTS) {
        for (int record = 0; record < unit.count; ++record) {
          const efifo_event_record &item = unit.events[record];
          if (item.kind == EFIFO_EVENT_DELETION || item.kind == EFIFO_EVENT_INSERTION) {
            int op = item.kind == EFIFO_EVENT_DELETION ? EFIFO_OP_DELETED : OP_INSERTED;
            ++marks[item.kind];
            test.check(item.column < recorded.size() && recorded[item.column].op == op,
                       "%d ppm: event kind %u on column %u", ppm, item.kind, item.column);
          }
          if (item.kind == EFIFO_EVENT_TRIGGER) trigger_column = item.column;
          if (item.kind == EFIFO_EVENT_LOST_DRAIN)
            test.check(item.time == uint32_t(drain_tick - arm_tick), "%d ppm: lost drain at time %u, edge %llu",
                       ppm, item.time, (unsigned long long)(drain_tick - arm_tick));
        }
        continue;
      }
      for (int record = 0; record < unit.count; ++record, ++column) {
        if (!test.check(column < recorded.size(), "%d ppm: record %zu beyond the stream", ppm, column)) break;
        for (int lane = 0; lane < EFIFO_LANES; ++lane)
          test.check(unit.columns[record][lane] == (recorded[column].column[lane] & 0xFFFFFFFFFull),
                     "%d ppm: record %zu lane %d: 0x%09" PRIx64 ", sent %s", ppm, column, lane,
                     unit.columns[record][lane], describe_output(recorded[column]).c_str());
      }
    }

  size_t ops[2] = {0, 0};
  for (size_t index = 0; index < column && index < recorded.size(); ++index) {
    ops[0] += recorded[index].op == EFIFO_OP_DELETED;
    ops[1] += recorded[index].op == OP_INSERTED;
    if (recorded[index].op == EFIFO_OP_DELETED)
      test.check(index + 1 < recorded.size() && recorded[index + 1].op == OP_AFTER_DELETION &&
                     recorded[index + 1].tick == recorded[index].tick,
                 "%d ppm: deleted column %zu not followed by its replacement", ppm, index);
  }
  test.check(marks[0] == ops[0] && marks[1] == ops[1] && ops[ppm > 0 ? 0 : 1] > 0,
             "%d ppm: %zu deletion and %zu insertion records for %zu deleted columns and %zu copies", ppm, marks[0],
             marks[1], ops[0], ops[1]);
  test.check(column == size_t(trigger_column) + post + 1, "%d ppm: %zu records, trigger on column %u", ppm, column,
             trigger_column);
  test.check(trigger_column < recorded.size() && recorded[trigger_column].tick == drain_tick,
             "%d ppm: trigger column sent at edge %llu, drain at %llu", ppm,
             (unsigned long long)(trigger_column < recorded.size() ? recorded[trigger_column].tick : 0),
             (unsigned long long)drain_tick);
  test.note("%d ppm: %zu records, %zu deletion and %zu insertion records, trigger on column %u", ppm, column,
            marks[0], marks[1], trigger_column);
  efifo_ring_destroy(decoded);
  efifo_capture_destroy(capture);
}

}  // namespace

MODEL_TEST(capture_model_insertions) { model_capture(test, -2000); }

MODEL_TEST(capture_model_deletions) { model_capture(test, 2000); }
