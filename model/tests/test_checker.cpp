// ============================================================================
// test_checker.cpp
// Frame tracking of the model's invariant checker
// ============================================================================

#include "../src/model_internal.h"

#include "bench.h"
#include "harness.h"
#include "line_code.h"

namespace {

// Replace one lane of a column by a data word, as a 257b header error does
void corrupt_lane(Stream &stream, size_t index, int lane) {
  stream.columns[index][lane] = data_word(0x5A5A0000u + uint32_t(index));
}

efifo_counters steady_run(Bench &bench, const Stream &stream) {
  bench.configure(make_config(0, 2, 1, 3));
  write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20), COLUMN_PERIOD_PS);
  bench.run_to_tick(20 + (stream.size() - 40) * COLUMN_PERIOD_PS / TX_PERIOD_PS);
  return bench.counters();
}

}  // namespace

// ---------------------------------------------------------------------------
// Frame that lost its EOF
// ---------------------------------------------------------------------------
// Lane 1 of the EOF column and of the two IDLE columns after it arrives as
// data, so no column between the frame and the next SOF is FILL. The open
// frame must end at that SOF, and every later frame is still checked.
MODEL_TEST(checker_eof_lost_before_sof) {
  Stream stream = standard_prefix();
  stream.idle(20);
  stream.frame(30);
  stream.idle(4);
  stream.frame(18);
  size_t eof = stream.size() - 1;
  stream.idle(2);
  stream.frame(40);
  stream.idle(3);
  stream.frame(24);
  stream.idle(80);
  for (size_t index = eof; index < eof + 3; ++index) corrupt_lane(stream, index, 1);

  test.check(column_class(stream.columns[eof]) == EFIFO_MIXED && column_class(stream.columns[eof + 1]) == EFIFO_MIXED &&
                 column_has_class(stream.columns[eof + 3], EFIFO_SOF),
             "stream: EOF column %s, next SOF %s", describe_column(stream.columns[eof]).c_str(),
             describe_column(stream.columns[eof + 3]).c_str());

  Bench bench;
  efifo_counters counters = steady_run(bench, stream);
  size_t frames = 0;
  for (const Output &output : bench.outputs) frames += column_has_class(output.column, EFIFO_SOF);
  test.check(frames == 4, "%zu SOF columns sent, expected 4", frames);
  test.check(counters.underflows == 0 && counters.overflows == 0 && counters.violations == 0,
             "underflows %llu overflows %llu violations %llu (%s)", (unsigned long long)counters.underflows,
             (unsigned long long)counters.overflows, (unsigned long long)counters.violations,
             bench.last_error().c_str());
}

// ---------------------------------------------------------------------------
// Checker alone, with a sent stream that the engine would never make
// ---------------------------------------------------------------------------
// The EOF column of a frame that is whole at the input is left out of the
// sent stream, and the next SOF follows at once. The SOF must not hide it.
namespace {

struct CheckerRun {
  efifo::Report report;
  efifo::Checker checker{0, report};
  uint64_t time_ps = 0;

  void send(const Stream &stream, size_t index) {
    time_ps += COLUMN_PERIOD_PS;
    checker.sent(stream.columns[index], efifo::OP_SENT, efifo::EVENT_NONE, index, time_ps);
  }
};

void two_frames(Stream &stream, size_t &eof) {
  stream.idle(8);
  stream.frame(18);
  eof = stream.size() - 1;
  stream.idle(2);
  stream.frame(22);
  stream.idle(8);
}

}  // namespace

MODEL_TEST(checker_whole_frame_cut_at_sof) {
  Stream stream;
  size_t eof = 0;
  two_frames(stream, eof);

  CheckerRun kept;
  CheckerRun cut;
  for (size_t index = 0; index < stream.size(); ++index) {
    kept.checker.written(stream.columns[index], index * COLUMN_PERIOD_PS);
    cut.checker.written(stream.columns[index], index * COLUMN_PERIOD_PS);
  }
  for (size_t index = 0; index < stream.size(); ++index) {
    kept.send(stream, index);
    if (index < eof || index > eof + 2) cut.send(stream, index);
  }
  test.check(kept.checker.violations == 0, "whole stream: %llu violations (%s)",
             (unsigned long long)kept.checker.violations, kept.report.last_error.c_str());
  test.check(cut.checker.violations > 0 && cut.report.last_error.find("(a)") != std::string::npos,
             "EOF and gap left out: %llu violations (%s)", (unsigned long long)cut.checker.violations,
             cut.report.last_error.c_str());
}
