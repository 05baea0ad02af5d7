// ============================================================================
// test_traffic.cpp
// Long drifting traffic and the stream checker
// ============================================================================

#include <algorithm>
#include <set>

#include "bench.h"
#include "checker.h"
#include "harness.h"
#include "line_code.h"

namespace {

bool same_sequence(const Column &left, const Column &right) {
  return column_class(left) == EFIFO_SEQ && column_class(right) == EFIFO_SEQ &&
         EFIFO_WORD_DATA(left[0]) == EFIFO_WORD_DATA(right[0]);
}

// Length of the source run holding index, MARK columns excluded
size_t source_run(const std::vector<Column> &source, size_t index, size_t &first) {
  first = index;
  for (size_t back = index; back > 0;) {
    --back;
    if (column_class(source[back]) == EFIFO_MARK) continue;
    if (!same_sequence(source[back], source[index])) break;
    first = back;
  }
  size_t length = 0;
  for (size_t ahead = first; ahead < source.size(); ++ahead) {
    if (column_class(source[ahead]) == EFIFO_MARK) continue;
    if (!same_sequence(source[ahead], source[index])) break;
    ++length;
  }
  return length;
}

// Gaps, runs and markers of the output against the source
void check_invariants(TestContext &test, const std::vector<Column> &source, const std::vector<Output> &outputs,
                      const StreamCheck &check, int min_gap, int recognition) {
  size_t start = check.segment_starts.empty() ? outputs.size() : check.segment_starts[0];
  size_t traffic = start;
  while (traffic < outputs.size() && column_class(outputs[traffic].column) == EFIFO_MARK) ++traffic;

  long gap = -1;
  size_t run_length = 0;
  size_t run_slot = 0;
  long run_source = -1;
  auto close_run = [&](size_t slot) {
    if (run_source < 0) return;
    size_t first = 0;
    size_t length = source_run(source, size_t(run_source), first);
    bool whole = run_slot > traffic;
    if (whole && length < size_t(recognition))
      test.check(run_length == length, "run ending at slot %zu: %zu columns sent from a run of %zu", slot, run_length,
                 length);
    if (whole && length >= size_t(recognition))
      test.check(run_length >= size_t(recognition), "run ending at slot %zu: %zu columns sent from a run of %zu",
                 slot, run_length, length);
    run_source = -1;
    run_length = 0;
  };

  for (size_t slot = traffic; slot < outputs.size(); ++slot) {
    const Column &column = outputs[slot].column;
    unsigned kind = column_class(column);
    if (kind == EFIFO_MARK) continue;

    if (kind == EFIFO_SEQ && run_length > 0 && same_sequence(column, outputs[run_slot].column)) {
      ++run_length;
    } else {
      close_run(slot);
      if (kind == EFIFO_SEQ) {
        run_slot = slot;
        run_length = 1;
        run_source = check.sent_from[slot];
      }
    }

    if (column_has_class(column, EFIFO_EOF)) gap = 0;
    else if (kind == EFIFO_FILL && gap >= 0) ++gap;
    else if (column_has_class(column, EFIFO_SOF)) {
      if (gap >= 0) test.check(gap >= min_gap, "gap of %ld FILL columns before slot %zu", gap, slot);
      gap = -1;
    }
  }

  std::set<long> sent(check.sent_from.begin(), check.sent_from.end());
  long first = -1;
  long last = -1;
  for (long index : check.sent_from)
    if (index >= 0) {
      if (first < 0) first = index;
      last = index;
    }
  for (long index = first; index >= 0 && index <= last; ++index)
    if (column_class(source[size_t(index)]) == EFIFO_MARK && !sent.count(index)) {
      test.fail("source MARK %ld never sent", index);
      break;
    }
}

// Markers exactly every 64 columns, with frames of 3 to 8 columns and gaps
// of 2 to 4 IDLE between them
Stream marked_every_64(size_t columns, uint32_t seed) {
  uint64_t state = seed * 0x9E3779B97F4A7C15ull + 1;
  auto next = [&](int low, int high) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int((state >> 16) % uint64_t(high - low + 1));
  };

  Stream stream;
  stream.idle(8);
  while (stream.size() < columns) {
    stream.mark();
    int remaining = 63;
    while (remaining > 0) {
      int gap = std::min(remaining, next(2, 4));
      stream.idle(gap);
      remaining -= gap;
      if (remaining < 5) {
        stream.idle(remaining);
        break;
      }
      int length = next(3, std::min(8, remaining - 2));
      stream.frame(4 * length - next(0, 3));
      remaining -= length;
    }
  }
  return stream;
}

void drift_run(TestContext &test, int ppm, const Stream &stream) {
  const int watermark = 12;
  const int hysteresis = 2;

  Bench bench;
  efifo_model_keep_output(bench.model, 1, 0);
  bench.configure(make_config(0, hysteresis, 1, 3));
  const uint64_t period = uint64_t(int64_t(COLUMN_PERIOD_PS) - int64_t(COLUMN_PERIOD_PS) * ppm / 1000000);
  std::vector<uint64_t> times;
  for (size_t index = 0; index < stream.size(); ++index) times.push_back(tick_time(20) + index * period);
  write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20), period);
  bench.run_to_tick(times[stream.size() - 40] / TX_PERIOD_PS);

  efifo_counters counters = bench.counters();
  test.check(counters.underflows == 0 && counters.overflows == 0 && counters.violations == 0,
             "underflows %llu overflows %llu violations %llu %s", (unsigned long long)counters.underflows,
             (unsigned long long)counters.overflows, (unsigned long long)counters.violations,
             bench.last_error().c_str());
  test.check(efifo_model_misuse(bench.model) == 0, "interface misuse counted");
  test.check(counters.columns_in == bench.writes_issued, "columns_in %llu for %zu writes",
             (unsigned long long)counters.columns_in, bench.writes_issued);

  StreamCheck check = check_stream(stream.columns, bench.outputs, 1, 3);
  for (const std::string &error : check.errors) test.fail("%s", error.c_str());
  if (!test.check(check.segment_starts.size() == 1 && check.segment_ends.empty(),
                  "%zu stretches of traffic, %zu ends", check.segment_starts.size(), check.segment_ends.size()))
    return;
  size_t start = check.segment_starts[0];
  test.check(bench.outputs.size() - start >= 200000, "%zu columns of traffic", bench.outputs.size() - start);
  test.check(check.deletions == counters.deletions && check.insertions == counters.insertions,
             "counters show %llu deletions and %llu insertions, the output %llu and %llu",
             (unsigned long long)counters.deletions, (unsigned long long)counters.insertions,
             (unsigned long long)check.deletions, (unsigned long long)check.insertions);

  long drift = long(bench.outputs.size() - start) * ppm / 1000000;
  long net = long(check.deletions) - long(check.insertions);
  test.check(std::labs(net - drift) <= 2 * hysteresis + 4, "%ld net deletions for a drift of %ld columns", net,
             drift);

  long lowest = 1 << 30;
  long highest = 0;
  for (size_t slot = start + 200; slot < bench.outputs.size(); ++slot) {
    long level = long(visible_writes(times, slot - 1)) - check.head[slot];
    lowest = std::min(lowest, level);
    highest = std::max(highest, level);
  }
  test.check(lowest >= watermark - hysteresis - 3 && highest <= watermark + hysteresis + 3,
             "level between %ld and %ld", lowest, highest);
  test.note("%zu slots of traffic, %llu deletions, %llu insertions, level %ld to %ld", bench.outputs.size() - start,
            (unsigned long long)check.deletions, (unsigned long long)check.insertions, lowest, highest);

  check_invariants(test, stream.columns, bench.outputs, check, 1, 3);

  // Deletions may bring markers down to 59 columns apart
  MarkerSpacing spacing = marker_spacing(bench.outputs, 0, bench.outputs.size());
  const size_t shortest = counters.deletions ? 59 : 64;
  test.check(spacing.markers > 1, "%zu markers sent", spacing.markers);
  test.check(spacing.longest <= 4096, "markers %zu apart at slot %zu", spacing.longest, spacing.longest_at);
  test.check(spacing.shortest >= shortest, "markers %zu apart at slot %zu", spacing.shortest, spacing.shortest_at);
  test.note("markers %zu to %zu columns apart", spacing.shortest, spacing.longest);
}

}  // namespace

// ---------------------------------------------------------------------------
// Drift
// ---------------------------------------------------------------------------
MODEL_TEST(invariants_plus_200_ppm) {
  Stream stream;
  random_traffic(stream, 215000, 1);
  drift_run(test, 200, stream);
}

MODEL_TEST(invariants_minus_200_ppm) {
  Stream stream;
  random_traffic(stream, 215000, 2);
  drift_run(test, -200, stream);
}

// Deletion sites only in the last columns before each marker
MODEL_TEST(invariants_markers_every_64) {
  Stream stream = marked_every_64(215000, 3);
  size_t previous = 0;
  for (size_t index = 1; index < stream.size(); ++index)
    if (column_class(stream.columns[index]) == EFIFO_MARK) {
      if (!test.check(previous == 0 || index - previous == 64, "source markers %zu apart at %zu", index - previous,
                      index))
        return;
      previous = index;
    }
  drift_run(test, 200, stream);
}

// ---------------------------------------------------------------------------
// Checker
// ---------------------------------------------------------------------------
// A legal output passes, and each planted fault is reported.
MODEL_TEST(checker_rejects_faults) {
  Stream stream = standard_prefix();
  stream.idle(3);
  stream.frame(9);
  stream.idle(2);
  stream.sequence(OS_OLS, 2);
  stream.idle(2);
  stream.frame(9);
  stream.idle(3);
  stream.mark();
  stream.idle(10);

  std::vector<Output> legal;
  for (int slot = 0; slot < 64; ++slot) legal.push_back(Output{idle_column(), OP_GENERATED, 0});
  for (size_t index = 59; index < stream.size(); ++index) legal.push_back(Output{stream.columns[index], OP_SENT, 0});
  StreamCheck clean = check_stream(stream.columns, legal, 1, 3);
  test.check(clean.errors.empty(), "legal output rejected: %s", clean.errors.empty() ? "" : clean.errors[0].c_str());

  const size_t first_gap = 64 + (64 - 59) + 3;
  const size_t run = first_gap + 2;
  const size_t marker = run + 2 + 2 + 3 + 3;
  struct Fault {
    const char *name;
    size_t slot;
    int kind;
  };
  const Fault faults[] = {
      {"deletion at gap position 1", first_gap, 0},
      {"insertion after a run of 1", run + 1, 1},
      {"frame word changed", first_gap - 2, 2},
      {"MARK deleted", marker, 0},
      {"abort with no open frame", first_gap + 1, 3},
  };
  for (const Fault &fault : faults) {
    std::vector<Output> outputs(legal.begin(), legal.begin() + long(fault.slot));
    if (fault.kind == 0) {
      outputs.push_back(Output{legal[fault.slot + 1].column, OP_AFTER_DELETION, 0});
      outputs.insert(outputs.end(), legal.begin() + long(fault.slot) + 2, legal.end());
    } else if (fault.kind == 1) {
      outputs.push_back(Output{legal[fault.slot - 1].column, OP_INSERTED, 0});
      outputs.insert(outputs.end(), legal.begin() + long(fault.slot), legal.end());
    } else if (fault.kind == 2) {
      Output changed = legal[fault.slot];
      changed.column[2] ^= 1;
      outputs.push_back(changed);
      outputs.insert(outputs.end(), legal.begin() + long(fault.slot) + 1, legal.end());
    } else {
      outputs.push_back(Output{abort_column(), OP_ABORT, 0});
      outputs.insert(outputs.end(), legal.begin() + long(fault.slot) + 1, legal.end());
    }
    StreamCheck check = check_stream(stream.columns, outputs, 1, 3);
    test.check(!check.errors.empty(), "%s not reported", fault.name);
  }
}
