// ============================================================================
// test_deskew.cpp
// Marker deskew of one port
// ============================================================================

#include <algorithm>

#include "harness.h"
#include "line_code.h"

namespace {

const uint64_t BASE_CYCLE = 1000;
const size_t FIRST_MARK = 20;

// Markers every 64 columns, the shortest legal spacing, with short frames
// and two-column gaps between them
Stream marked_stream(int blocks) {
  Stream stream;
  stream.idle(5);
  stream.frame(9);
  stream.idle(12);
  for (int block = 0; block < blocks; ++block) {
    stream.mark();
    for (int index = 0; index < 12; ++index) {
      stream.idle(2);
      stream.frame(9);
    }
    stream.idle(3);
  }
  stream.idle(5);
  return stream;
}

struct Popped {
  std::vector<Column> columns;
  std::vector<uint64_t> cycles;
};

uint64_t write_cycle(size_t word, const int *skew, int lane) { return BASE_CYCLE + 4 * word + uint64_t(skew[lane]); }

Popped run_deskew(efifo_deskew *deskew, const std::vector<Column> &source, const int *skew) {
  struct Event {
    uint64_t cycle;
    int lane;
    size_t word;
  };
  std::vector<Event> events;
  for (size_t word = 0; word < source.size(); ++word)
    for (int lane = 0; lane < EFIFO_LANES; ++lane) events.push_back(Event{write_cycle(word, skew, lane), lane, word});
  std::stable_sort(events.begin(), events.end(),
                   [](const Event &left, const Event &right) { return left.cycle < right.cycle; });

  Popped popped;
  auto drain = [&]() {
    uint64_t words[EFIFO_LANES];
    uint64_t cycle = 0;
    while (efifo_deskew_pop_column(deskew, words, &cycle)) {
      Column column;
      std::copy(words, words + EFIFO_LANES, column.begin());
      popped.columns.push_back(column);
      popped.cycles.push_back(cycle);
    }
  };
  for (const Event &event : events) {
    efifo_deskew_write(deskew, event.lane, event.cycle, source[event.word][event.lane]);
    drain();
  }
  return popped;
}

// Columns first..last of the source, in order, from popped column `offset`
bool expect_columns(TestContext &test, const Popped &popped, size_t offset, const std::vector<Column> &source,
                    size_t first, size_t last) {
  for (size_t index = first; index <= last; ++index) {
    size_t position = offset + index - first;
    if (!test.check(position < popped.columns.size(), "column %zu of the source never read", index)) return false;
    if (!test.check(popped.columns[position] == source[index], "read column %zu is %s, expected source %zu %s",
                    position, describe_column(popped.columns[position]).c_str(), index,
                    describe_column(source[index]).c_str()))
      return false;
  }
  return true;
}

}  // namespace

// ---------------------------------------------------------------------------
// Alignment
// ---------------------------------------------------------------------------
// Skew of up to 64 characters in both directions, with markers at the
// shortest spacing. A column is read once every lane has written its word.
MODEL_TEST(r5_deskew_minimum_spacing) {
  static const int skews[][EFIFO_LANES] = {{0, 0, 0, 64},  {64, 64, 64, 0}, {0, 21, 43, 64},
                                           {64, 43, 21, 0}, {0, 64, 0, 64},  {3, 0, 64, 17}};
  Stream stream = marked_stream(10);
  const size_t last = stream.size() - 1;

  for (const int *skew : skews) {
    efifo_deskew *deskew = efifo_deskew_create(0);
    Popped popped = run_deskew(deskew, stream.columns, skew);
    size_t failures = test.failures.size();

    expect_columns(test, popped, 0, stream.columns, FIRST_MARK, last);
    test.check(popped.columns.size() == last - FIRST_MARK + 1, "%zu columns read, expected %zu",
               popped.columns.size(), last - FIRST_MARK + 1);
    test.check(efifo_deskew_aligned(deskew) == 1 && efifo_deskew_misaligned(deskew) == 0,
               "aligned %d misaligned %llu", efifo_deskew_aligned(deskew),
               (unsigned long long)efifo_deskew_misaligned(deskew));

    for (size_t index = 0; index < popped.cycles.size(); ++index) {
      uint64_t ready = 0;
      for (int lane = 0; lane < EFIFO_LANES; ++lane)
        ready = std::max(ready, write_cycle(FIRST_MARK + index, skew, lane));
      if (!test.check(popped.cycles[index] >= ready && popped.cycles[index] <= ready + 1,
                      "column %zu readable at cycle %llu, its words all written at %llu", index,
                      (unsigned long long)popped.cycles[index], (unsigned long long)ready))
        break;
    }

    if (test.failures.size() != failures)
      test.fail("skew %d %d %d %d cycles", skew[0], skew[1], skew[2], skew[3]);
    efifo_deskew_destroy(deskew);
  }
}

// Markers written at most 116 cycles apart are within the window
MODEL_TEST(deskew_window_limit) {
  static const int inside[][EFIFO_LANES] = {{0, 0, 0, 112}, {0, 0, 0, 116}, {116, 116, 116, 0}, {0, 58, 116, 30}};
  static const int outside[][EFIFO_LANES] = {{0, 0, 0, 117}, {117, 117, 117, 0}, {0, 58, 117, 30}, {0, 0, 0, 120}};
  Stream stream = marked_stream(6);

  for (const int *skew : inside) {
    efifo_deskew *deskew = efifo_deskew_create(0);
    Popped popped = run_deskew(deskew, stream.columns, skew);
    size_t failures = test.failures.size();
    test.check(efifo_deskew_aligned(deskew) == 1, "not aligned");
    expect_columns(test, popped, 0, stream.columns, FIRST_MARK, FIRST_MARK + 100);
    if (test.failures.size() != failures)
      test.fail("skew %d %d %d %d cycles", skew[0], skew[1], skew[2], skew[3]);
    efifo_deskew_destroy(deskew);
  }

  for (const int *skew : outside) {
    efifo_deskew *deskew = efifo_deskew_create(0);
    Popped popped = run_deskew(deskew, stream.columns, skew);
    test.check(efifo_deskew_aligned(deskew) == 0 && popped.columns.empty(),
               "skew %d %d %d %d cycles: aligned %d with %zu columns read", skew[0], skew[1], skew[2], skew[3],
               efifo_deskew_aligned(deskew), popped.columns.size());
    efifo_deskew_destroy(deskew);
  }
}

// A marker column with IDLE in one lane is counted, not written, and reading
// resumes at the next whole marker column.
MODEL_TEST(deskew_misaligned_marker) {
  static const int skew[EFIFO_LANES] = {0, 21, 43, 64};
  for (int broken_lane = 0; broken_lane < EFIFO_LANES; ++broken_lane) {
    Stream stream = marked_stream(6);
    const size_t broken = FIRST_MARK + 3 * 64;
    const size_t resumed = broken + 64;
    stream.columns[broken][broken_lane] = os_word(OS_IDLE, EFIFO_FILL);

    efifo_deskew *deskew = efifo_deskew_create(0);
    Popped popped = run_deskew(deskew, stream.columns, skew);
    size_t failures = test.failures.size();

    if (expect_columns(test, popped, 0, stream.columns, FIRST_MARK, broken - 1))
      expect_columns(test, popped, broken - FIRST_MARK, stream.columns, resumed, stream.size() - 1);
    test.check(popped.columns.size() == (broken - FIRST_MARK) + (stream.size() - resumed),
               "%zu columns read", popped.columns.size());
    test.check(efifo_deskew_misaligned(deskew) == 1, "misaligned count %llu",
               (unsigned long long)efifo_deskew_misaligned(deskew));

    if (test.failures.size() != failures) test.fail("IDLE in lane %d of the marker column", broken_lane);
    efifo_deskew_destroy(deskew);
  }
}
