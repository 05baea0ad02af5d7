// ============================================================================
// test_engine.cpp
// Directed tests of the compensation engine
// ============================================================================

#include "bench.h"
#include "checker.h"
#include "harness.h"
#include "line_code.h"

namespace {

// Pattern columns from source index 161 reach the head at slot 166 with a
// DELETE request pending and a level near 29.
const size_t REGIME_SOURCE = PATTERN_BASE + 100;
const size_t REGIME_SLOT = PATTERN_SLOT + 100;

Stream deletion_regime_stream() {
  Stream stream = standard_prefix();
  stream.frame(397);
  return stream;
}

Feed deletion_regime_feed() {
  Feed feed;
  for (int snapshot = 70; snapshot < 80; ++snapshot) feed.delta[snapshot] = 2;
  return feed;
}

void deletion_case(TestContext &test, Stream stream, int min_gap, const std::vector<std::pair<size_t, int>> &expected) {
  stream.idle(80);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, min_gap, 3), deletion_regime_feed(), REGIME_SLOT + expected.size() + 4);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE - 1, REGIME_SOURCE - 1);
  for (const auto &item : expected) list.add(stream, item.first, item.second);
  expect_outputs(test, bench, PATTERN_SLOT - 1, list);
  test.check(bench.counters().insertions == 0, "insertions %llu", (unsigned long long)bench.counters().insertions);
}

// Pattern columns from source index 141 reach the head at slot 146, with a
// level of 7 and a servo sum of exactly 8 x (W - H).
const size_t INSERT_SOURCE = PATTERN_BASE + 80;

Stream insertion_stream() {
  Stream stream = standard_prefix();
  stream.frame(317);
  return stream;
}

// The request is raised at the slot after source index `after_sent` is sent,
// and the copy is expected right after source index `copied`.
void insertion_case(TestContext &test, Stream stream, int recognition, size_t after_sent, size_t copied) {
  stream.idle(40);
  Feed feed;
  feed.delta[70] = -1;
  feed.delta[71] = -1;
  feed.pulse(int(after_sent) + 5, -1);

  Bench bench;
  size_t last_slot = copied + 10;
  run_start(bench, stream, make_config(8, 1, 1, recognition), feed, last_slot);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE - 1, copied);
  list.add(stream.columns[copied], OP_INSERTED, "copy of " + stream.labels[copied]);
  list.add_range(stream, copied + 1, std::min(copied + 3, stream.size() - 1));
  expect_outputs(test, bench, PATTERN_SLOT - 1, list);

  efifo_counters counters = bench.counters();
  test.check(counters.insertions == 1 && counters.deletions == 0, "insertions %llu deletions %llu",
             (unsigned long long)counters.insertions, (unsigned long long)counters.deletions);
}

}  // namespace

// ---------------------------------------------------------------------------
// Timing and generated fill
// ---------------------------------------------------------------------------
MODEL_TEST(engine_first_slot_after_reset) {
  Bench bench;
  bench.configure(make_config(8, 1, 1, 3));
  for (uint64_t tick = 1; tick <= RESET_TICKS + 3; ++tick) {
    bench.run_to_tick(tick);
    test.check(bench.outputs.empty(), "column sent at edge %llu", (unsigned long long)tick);
  }
  bench.run_to_tick(RESET_TICKS + 4);
  test.check(bench.outputs.size() == 1, "%zu columns after the fourth edge out of reset", bench.outputs.size());

  bench.run_slots(20);
  test.check(bench.outputs.size() == 20, "%zu columns in 20 slots", bench.outputs.size());
  for (size_t slot = 0; slot < bench.outputs.size(); ++slot)
    test.check(bench.outputs[slot].tick == slot_tick(slot), "slot %zu sent at edge %llu", slot,
               (unsigned long long)bench.outputs[slot].tick);
  expect_generated(test, bench, 0, 19, {});
}

// Eight columns with W = 8. The eighth decides the slot at which SEEK starts,
// and the underflow at the end of SEEK shows that slot 40 edges later.
MODEL_TEST(engine_write_seen_third_edge_after) {
  struct Variant {
    const char *name;
    uint64_t time;
    bool ticks_first;
    uint64_t expected;
  };
  const uint64_t decision = slot_tick(20);
  const Variant variants[] = {
      {"one ps before edge D-2", tick_time(decision - 2) - 1, false, decision + 40},
      {"at edge D-2, written first", tick_time(decision - 2), false, decision + 44},
      {"at edge D-2, ticked first", tick_time(decision - 2), true, decision + 44},
      {"at edge D-3", tick_time(decision - 3), false, decision + 40},
      {"at edge D-3, ticked first", tick_time(decision - 3), true, decision + 40},
  };

  for (const Variant &variant : variants) {
    Bench bench;
    bench.ticks_first_at_equal_time = variant.ticks_first;
    bench.configure(make_config(8, 1, 1, 3));
    for (int index = 0; index < 7; ++index) bench.write(tick_time(40 + index) + TX_PERIOD_PS / 2, idle_column());
    bench.write(variant.time, idle_column());

    uint64_t tick = underflow_tick(bench, decision + 80);
    test.check(tick == variant.expected, "%s: underflow at edge %llu, expected %llu", variant.name,
               (unsigned long long)tick, (unsigned long long)variant.expected);
  }
}

MODEL_TEST(engine_generated_fill_markers) {
  Bench bench;
  bench.configure(make_config(8, 1, 1, 3));
  bench.run_slots(330);
  expect_generated(test, bench, 0, 329, {63, 127, 191, 255, 319});
  test.check(bench.counters().underflows == 0, "underflow counted in FILLGEN");
}

MODEL_TEST(engine_seek_at_watermark) {
  Bench bench;
  bench.configure(make_config(10, 1, 1, 3));
  for (int index = 0; index < 9; ++index) bench.write(tick_time(40 + index) + TX_PERIOD_PS / 2, idle_column());
  bench.run_slots(195);
  test.check(bench.counters().underflows == 0, "left FILLGEN at level 9 with W = 10");

  bench.write(snapshot_time(200, 0), idle_column());
  uint64_t tick = underflow_tick(bench, slot_tick(260));
  test.check(tick == slot_tick(212), "underflow at edge %llu, expected %llu (slot 212)", (unsigned long long)tick,
             (unsigned long long)slot_tick(212));
  bench.run_slots(260);
  expect_generated(test, bench, 0, 259, {63, 127, 191, 255});
}

// ---------------------------------------------------------------------------
// SEEK and START
// ---------------------------------------------------------------------------
// A source without markers keeps the engine in SEEK. Its own markers come
// when K reaches 4,031.
MODEL_TEST(engine_seek_marker_at_4031) {
  Stream stream;
  stream.idle(8200);
  Bench bench;
  efifo_model_keep_output(bench.model, 1, 0);
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 8100);
  expect_generated(test, bench, 0, 8099, {4031, 8063});
  test.check(bench.counters().underflows == 0, "underflow counted in SEEK");
}
MODEL_TEST(engine_seek_forwards_first_mark) {
  Stream stream = standard_prefix();
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 75);
  expect_generated(test, bench, 0, 63, {});
  ExpectList list;
  list.add_range(stream, 59, 69);
  expect_outputs(test, bench, 64, list);
}

// A MARK at the head with K = 63 is discarded, the next one with K = 65 is sent
MODEL_TEST(engine_seek_mark_needs_k_64) {
  Stream stream;
  stream.idle(58);
  stream.mark();
  stream.idle();
  stream.mark();
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 75);
  expect_generated(test, bench, 0, 64, {});
  ExpectList list;
  list.add_range(stream, 60, 69);
  expect_outputs(test, bench, 65, list);
}

MODEL_TEST(engine_start_discards_to_fill) {
  Stream stream;
  stream.idle(59);
  stream.mark();
  stream.frame(9);
  stream.signal(OS_R_RDY);
  stream.signal(OS_BB_SCS);
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 75);
  expect_generated(test, bench, 65, 69, {});
  ExpectList list;
  list.add_range(stream, 65, 68);
  expect_outputs(test, bench, 70, list);
}

MODEL_TEST(engine_start_sends_mark) {
  Stream stream;
  stream.idle(59);
  stream.mark();
  stream.frame(249);
  stream.mark();
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 135);
  expect_generated(test, bench, 65, 127, {});
  ExpectList list;
  list.add_range(stream, 123, 127);
  expect_outputs(test, bench, 128, list);
}

MODEL_TEST(engine_start_new_sequence) {
  Stream stream;
  stream.idle(59);
  stream.mark();
  stream.frame(9);
  stream.sequence(OS_OLS, 6);
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 78);
  expect_generated(test, bench, 65, 67, {});
  ExpectList list;
  list.add_range(stream, 63, 71);
  expect_outputs(test, bench, 68, list);
}

MODEL_TEST(engine_start_short_run_discarded) {
  Stream stream;
  stream.idle(55);
  stream.sequence(OS_OLS, 4);
  stream.mark();
  stream.sequence(OS_OLS, 2);
  stream.sequence(OS_LR, 3);
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 76);
  expect_generated(test, bench, 65, 66, {});
  ExpectList list;
  list.add(stream, 59);
  expect_outputs(test, bench, 64, list);
  list.items.clear();
  list.add_range(stream, 62, 67);
  expect_outputs(test, bench, 67, list);
}

MODEL_TEST(engine_start_inside_run) {
  Stream stream;
  stream.idle(55);
  stream.sequence(OS_OLS, 4);
  stream.mark();
  stream.sequence(OS_OLS, 5);
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 76);
  expect_generated(test, bench, 0, 63, {});
  ExpectList list;
  list.add_range(stream, 59, 68);
  expect_outputs(test, bench, 64, list);
}

MODEL_TEST(engine_start_lookahead_skips_mark) {
  Stream stream;
  stream.idle(55);
  stream.sequence(OS_OLS, 4);
  stream.mark();
  stream.sequence(OS_OLS, 1);
  stream.mark();
  stream.sequence(OS_OLS, 2);
  stream.sequence(OS_LR, 1);
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 76);
  ExpectList list;
  list.add_range(stream, 59, 68);
  expect_outputs(test, bench, 64, list);
}

MODEL_TEST(engine_start_lookahead_too_short) {
  Stream stream;
  stream.idle(55);
  stream.sequence(OS_OLS, 4);
  stream.mark();
  stream.sequence(OS_OLS, 1);
  stream.mark();
  stream.sequence(OS_OLS, 1);
  stream.sequence(OS_LR, 1);
  stream.idle(40);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), Feed(), 76);
  ExpectList list;
  list.add(stream, 59);
  list.add(idle_column(), OP_GENERATED, "discard OLS");
  list.add(stream, 61);
  list.add(idle_column(), OP_GENERATED, "discard OLS");
  list.add_range(stream, 63, 67);
  expect_outputs(test, bench, 64, list);
}

// ---------------------------------------------------------------------------
// Deletion sites with a request always pending
// ---------------------------------------------------------------------------
MODEL_TEST(engine_delete_gap_above_minimum) {
  Stream stream = deletion_regime_stream();
  stream.idle(6);
  stream.frame(9);
  stream.idle(2);
  stream.frame(9);
  stream.idle(20);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 3, OP_AFTER_DELETION}, {base + 5, OP_AFTER_DELETION},
                 {base + 6, OP_SENT}, {base + 7, OP_SENT}, {base + 8, OP_SENT}, {base + 9, OP_SENT},
                 {base + 10, OP_SENT}, {base + 11, OP_SENT}, {base + 12, OP_SENT}, {base + 13, OP_SENT}});
}

MODEL_TEST(engine_delete_one_per_slot) {
  Stream stream = deletion_regime_stream();
  stream.idle(10);
  stream.frame(9);
  stream.idle(3);
  stream.frame(9);
  stream.idle(20);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 1,
                {{base, OP_SENT}, {base + 2, OP_AFTER_DELETION}, {base + 4, OP_AFTER_DELETION},
                 {base + 6, OP_AFTER_DELETION}, {base + 8, OP_AFTER_DELETION}, {base + 10, OP_AFTER_DELETION},
                 {base + 11, OP_SENT}, {base + 12, OP_SENT}, {base + 13, OP_SENT}, {base + 15, OP_AFTER_DELETION},
                 {base + 16, OP_SENT}, {base + 17, OP_SENT}, {base + 18, OP_SENT}});
}

MODEL_TEST(engine_delete_sequence_above_recognition) {
  Stream stream = deletion_regime_stream();
  stream.idle(2);
  stream.sequence(OS_OLS, 7);
  stream.idle(2);
  stream.frame(9);
  stream.idle(2);
  stream.frame(9);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 2, OP_SENT}, {base + 3, OP_SENT}, {base + 4, OP_SENT},
                 {base + 6, OP_AFTER_DELETION}, {base + 8, OP_AFTER_DELETION}, {base + 9, OP_SENT},
                 {base + 10, OP_SENT}, {base + 11, OP_SENT}, {base + 12, OP_SENT}, {base + 13, OP_SENT},
                 {base + 14, OP_SENT}, {base + 15, OP_SENT}});
}

MODEL_TEST(engine_delete_new_sequence_restarts_run) {
  Stream stream = deletion_regime_stream();
  stream.idle(2);
  stream.sequence(OS_OLS, 3);
  stream.sequence(OS_NOS, 5);
  stream.idle(2);
  stream.frame(9);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 2, OP_SENT}, {base + 3, OP_SENT}, {base + 4, OP_SENT},
                 {base + 5, OP_SENT}, {base + 6, OP_SENT}, {base + 7, OP_SENT}, {base + 9, OP_AFTER_DELETION},
                 {base + 10, OP_SENT}, {base + 11, OP_SENT}, {base + 12, OP_SENT}, {base + 13, OP_SENT},
                 {base + 14, OP_SENT}});
}

MODEL_TEST(engine_delete_signal_ends_run) {
  Stream stream = deletion_regime_stream();
  stream.idle(2);
  stream.sequence(OS_OLS, 3);
  stream.signal(OS_R_RDY);
  stream.sequence(OS_OLS, 4);
  stream.idle(2);
  stream.frame(9);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 2, OP_SENT}, {base + 3, OP_SENT}, {base + 4, OP_SENT},
                 {base + 5, OP_SENT}, {base + 6, OP_SENT}, {base + 7, OP_SENT}, {base + 8, OP_SENT},
                 {base + 10, OP_AFTER_DELETION}, {base + 11, OP_SENT}, {base + 12, OP_SENT}, {base + 13, OP_SENT},
                 {base + 14, OP_SENT}});
}

MODEL_TEST(engine_delete_error_column_resets_gap) {
  Stream stream = deletion_regime_stream();
  stream.idle(2);
  stream.error_column();
  stream.idle(3);
  stream.frame(9);
  stream.idle(2);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 2, OP_SENT}, {base + 3, OP_SENT}, {base + 4, OP_SENT},
                 {base + 6, OP_AFTER_DELETION}, {base + 7, OP_SENT}, {base + 8, OP_SENT}, {base + 9, OP_SENT}});
}

// A forwarded MARK blocks deletions for 58 columns. Sixty R_RDY columns
// keep the gap open that long without moving G, so the sites after them
// still show where the MARK left the gap position.
MODEL_TEST(engine_marker_transparent_in_gap) {
  const int signals = 60;
  Stream stream = deletion_regime_stream();
  stream.idle(1);
  stream.mark();
  for (int index = 0; index < signals; ++index) stream.signal(OS_R_RDY);
  stream.idle(4);
  stream.frame(9);
  stream.idle(2);
  const size_t base = REGIME_SOURCE;
  const size_t after = base + 2 + signals;
  std::vector<std::pair<size_t, int>> expected;
  for (size_t index = base; index <= after; ++index) expected.push_back({index, OP_SENT});
  expected.insert(expected.end(), {{after + 2, OP_AFTER_DELETION}, {after + 4, OP_AFTER_DELETION},
                                   {after + 5, OP_SENT}, {after + 6, OP_SENT}, {after + 7, OP_SENT},
                                   {after + 8, OP_SENT}});
  deletion_case(test, stream, 2, expected);
}

// No SEQ column can be deleted within 58 columns of a MARK, so the run
// position across the MARK is seen through an insertion. OLS, OLS, MARK,
// OLS reaches R = 3 only if the MARK leaves R alone.
MODEL_TEST(engine_marker_transparent_in_run) {
  Stream stream = insertion_stream();
  stream.sequence(OS_OLS, 2);
  stream.mark();
  stream.sequence(OS_OLS, 1);
  stream.signal(OS_R_RDY);
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE + 3, INSERT_SOURCE + 3);
}

// The MARK goes out in the deletion slot and restarts K, so the IDLE after
// it is sent even though its gap position would allow a deletion.
MODEL_TEST(engine_marker_sent_after_deletion) {
  Stream stream = deletion_regime_stream();
  stream.idle(3);
  stream.mark();
  stream.idle(1);
  stream.frame(9);
  stream.idle(2);
  stream.frame(9);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 3, OP_AFTER_DELETION}, {base + 4, OP_SENT},
                 {base + 5, OP_SENT}, {base + 6, OP_SENT}, {base + 7, OP_SENT}, {base + 8, OP_SENT},
                 {base + 9, OP_SENT}, {base + 10, OP_SENT}, {base + 11, OP_SENT}, {base + 12, OP_SENT}});
}

// A MARK right after the frame, then 56 frame columns and IDLE. The second
// IDLE is a site with K = 57 and is sent, the third is deleted with K = 58.
// With a MARK after the third IDLE, the markers leave 59 slots apart.
MODEL_TEST(engine_delete_needs_k_58) {
  const size_t base = REGIME_SOURCE;
  {
    Stream stream = deletion_regime_stream();
    stream.mark();
    stream.frame(224);
    stream.idle(4);
    stream.frame(9);
    stream.idle(2);
    std::vector<std::pair<size_t, int>> expected;
    for (size_t index = base; index <= base + 58; ++index) expected.push_back({index, OP_SENT});
    expected.insert(expected.end(), {{base + 60, OP_AFTER_DELETION}, {base + 61, OP_SENT}, {base + 62, OP_SENT},
                                     {base + 63, OP_SENT}, {base + 64, OP_SENT}});
    size_t failures = test.failures.size();
    deletion_case(test, stream, 1, expected);
    if (test.failures.size() != failures) test.fail("IDLE after the frame");
  }
  {
    Stream stream = deletion_regime_stream();
    stream.mark();
    stream.frame(224);
    stream.idle(3);
    stream.mark();
    stream.idle(3);
    stream.frame(9);
    std::vector<std::pair<size_t, int>> expected;
    for (size_t index = base; index <= base + 58; ++index) expected.push_back({index, OP_SENT});
    expected.insert(expected.end(), {{base + 60, OP_AFTER_DELETION}, {base + 61, OP_SENT}, {base + 62, OP_SENT},
                                     {base + 63, OP_SENT}, {base + 64, OP_SENT}, {base + 65, OP_SENT}});
    size_t failures = test.failures.size();
    deletion_case(test, stream, 1, expected);
    if (test.failures.size() != failures) test.fail("MARK after the deleted IDLE");
  }
}

// OLS in lanes 0 to 2 and NOS in lane 3 form a MIXED column. It is no
// deletion site and it ends the run.
MODEL_TEST(engine_unequal_sequence_column) {
  Stream stream = deletion_regime_stream();
  stream.idle(2);
  stream.sequence(OS_OLS, 3);
  Column mixed = uniform_column(os_word(OS_OLS, EFIFO_SEQ));
  mixed[3] = os_word(OS_NOS, EFIFO_SEQ);
  stream.append(mixed, "OLS/NOS");
  stream.sequence(OS_OLS, 4);
  stream.idle(2);
  stream.frame(9);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 2, OP_SENT}, {base + 3, OP_SENT}, {base + 4, OP_SENT},
                 {base + 5, OP_SENT}, {base + 6, OP_SENT}, {base + 7, OP_SENT}, {base + 8, OP_SENT},
                 {base + 10, OP_AFTER_DELETION}, {base + 11, OP_SENT}, {base + 12, OP_SENT}, {base + 13, OP_SENT},
                 {base + 14, OP_SENT}});
}

MODEL_TEST(s4_signal_in_gap) {
  Stream stream = deletion_regime_stream();
  stream.idle(1);
  stream.signal(OS_R_RDY);
  stream.idle(1);
  stream.frame(9);
  stream.idle(2);
  stream.signal(OS_R_RDY);
  stream.idle(1);
  stream.frame(9);
  stream.idle(2);
  const size_t base = REGIME_SOURCE;
  deletion_case(test, stream, 2,
                {{base, OP_SENT}, {base + 1, OP_SENT}, {base + 2, OP_SENT}, {base + 3, OP_SENT}, {base + 4, OP_SENT},
                 {base + 5, OP_SENT}, {base + 6, OP_SENT}, {base + 7, OP_SENT}, {base + 8, OP_SENT},
                 {base + 10, OP_AFTER_DELETION}, {base + 11, OP_SENT}, {base + 12, OP_SENT}});
}

// The second IDLE after a frame at the head, a DELETE request held, K = 82
// and a level of 1 or 2. The level falls one column a slot, so its sum drops
// below 8 x (W - H) for every legal setting before it reaches 2. The clock is
// lost while the level falls, which keeps INSERT from replacing the request.
MODEL_TEST(engine_delete_needs_level_two) {
  for (int variant = 0; variant < 2; ++variant) {
    Stream stream = standard_prefix();
    stream.frame(317);
    stream.idle(4);
    const size_t end_of_frame = PATTERN_BASE + 79;
    if (!test.check(column_has_class(stream.columns[end_of_frame], EFIFO_EOF), "stream layout")) return;

    Feed feed;
    for (int snapshot = 70; snapshot < 74; ++snapshot) feed.delta[snapshot] = 1;
    feed.last_index = end_of_frame + 2 + variant;

    Bench bench;
    bench.lose_clock(0, 4 * (feed.last_index - 8) + 2 + 16, 100000);
    run_start(bench, stream, make_config(8, 1, 1, 3), feed, 160);

    ExpectList list;
    list.add_range(stream, PATTERN_BASE, end_of_frame + 1);
    if (variant == 0)
      list.add(stream, end_of_frame + 2);
    else
      list.add(stream, end_of_frame + 3, OP_AFTER_DELETION);
    list.add(idle_column(), OP_GENERATED, "drained");
    expect_outputs(test, bench, PATTERN_SLOT, list);

    efifo_counters counters = bench.counters();
    test.check(counters.deletions == uint64_t(variant) && counters.underflows == 0 && counters.insertions == 0,
               "level %d: deletions %llu underflows %llu insertions %llu", 1 + variant,
               (unsigned long long)counters.deletions, (unsigned long long)counters.underflows,
               (unsigned long long)counters.insertions);
  }
}

// ---------------------------------------------------------------------------
// Insertion sites, one request each
// ---------------------------------------------------------------------------
MODEL_TEST(engine_insert_after_fill) {
  Stream stream = insertion_stream();
  stream.idle();
  stream.signal(OS_R_RDY);
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE, INSERT_SOURCE);
}

MODEL_TEST(engine_insert_not_after_mark) {
  Stream stream = insertion_stream();
  stream.idle();
  stream.mark();
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE + 1, INSERT_SOURCE + 2);
}

MODEL_TEST(engine_insert_not_after_signal) {
  Stream stream = insertion_stream();
  stream.signal(OS_R_RDY);
  stream.signal(OS_R_RDY);
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE, INSERT_SOURCE + 2);
}

MODEL_TEST(engine_insert_not_after_frame_columns) {
  const size_t sent[] = {INSERT_SOURCE - 2, INSERT_SOURCE - 1};
  for (size_t after : sent) {
    Stream stream = insertion_stream();
    stream.idle(4);
    insertion_case(test, stream, 3, after, INSERT_SOURCE);
  }

  Stream stream = insertion_stream();
  stream.idle(2);
  stream.frame(9);
  stream.signal(OS_R_RDY);
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE + 2, INSERT_SOURCE + 6);
}

MODEL_TEST(engine_insert_not_after_error) {
  Stream stream = insertion_stream();
  stream.error_column();
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE, INSERT_SOURCE + 1);
}

MODEL_TEST(engine_insert_after_sequence_at_recognition) {
  Stream stream = insertion_stream();
  stream.sequence(OS_LR, 3);
  stream.signal(OS_R_RDY);
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE + 2, INSERT_SOURCE + 2);

  Stream single = insertion_stream();
  single.sequence(OS_LR, 1);
  single.signal(OS_R_RDY);
  single.idle(4);
  insertion_case(test, single, 1, INSERT_SOURCE, INSERT_SOURCE);
}

MODEL_TEST(engine_insert_not_after_short_sequence) {
  Stream stream = insertion_stream();
  stream.sequence(OS_LR, 2);
  stream.signal(OS_R_RDY);
  stream.idle(4);
  insertion_case(test, stream, 3, INSERT_SOURCE + 1, INSERT_SOURCE + 3);
}

// ---------------------------------------------------------------------------
// Servo
// ---------------------------------------------------------------------------
// An all-IDLE stream offers a site in every slot with K of 58 or more. The
// level sits exactly on each threshold for 200 slots, then a one-slot pulse
// crosses it. W = 10 enters SEEK two slots later than W = 8, so source n is
// sent at slot n + offset. With source markers every 100 columns, K is 64 and
// 62 at the deletion slots.
MODEL_TEST(engine_servo_thresholds) {
  struct Variant {
    int watermark;
    int hysteresis;
    int offset;
    int delete_slot;
    std::map<int, int> steps;
  };
  const Variant variants[] = {
      {8, 1, 5, 330, {{500, -1}}},
      {10, 4, 7, 430,
       {{200, 1}, {201, 1}, {202, 1}, {500, -1}, {501, -1}, {502, -1}, {503, -1}, {504, -1}, {505, -1}, {506, -1}}},
  };

  for (const Variant &variant : variants) {
    Stream stream = standard_prefix();
    for (int index = 0; index < 1000; ++index)
      if (index % 100 == 99)
        stream.mark();
      else
        stream.idle();

    Feed feed;
    feed.delta = variant.steps;
    const int delete_slot = variant.delete_slot;
    const int offset = variant.offset;
    feed.pulse(delete_slot - 1, 1);
    feed.pulse(700, -1);

    Bench bench;
    run_start(bench, stream, make_config(variant.watermark, variant.hysteresis, 1, 3), feed, 900);

    ExpectList list;
    for (int slot = 66; slot < 900; ++slot) {
      if (slot < delete_slot)
        list.add(stream, size_t(slot - offset));
      else if (slot == delete_slot)
        list.add(stream, size_t(slot - offset + 1), OP_AFTER_DELETION);
      else if (slot <= 700)
        list.add(stream, size_t(slot - offset + 1));
      else if (slot == 701)
        list.add(stream.columns[size_t(701 - offset)], OP_INSERTED, "copy of IDLE");
      else
        list.add(stream, size_t(slot - offset));
    }
    expect_outputs(test, bench, 66, list);

    efifo_counters counters = bench.counters();
    test.check(counters.deletions == 1 && counters.insertions == 1, "H = %d: deletions %llu insertions %llu",
               variant.hysteresis, (unsigned long long)counters.deletions, (unsigned long long)counters.insertions);
  }
}

// The pulse raises DELETE during a frame. The servo sum is back at the
// threshold long before the frame ends, and the request still waits for the
// first site after it.
MODEL_TEST(engine_request_held_until_site) {
  Stream stream = insertion_stream();
  stream.idle(3);
  stream.frame(9);
  stream.idle(40);
  Feed feed;
  feed.pulse(90, 1);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), feed, 160);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE, INSERT_SOURCE);
  list.add(stream, INSERT_SOURCE + 2, OP_AFTER_DELETION);
  list.add_range(stream, INSERT_SOURCE + 3, INSERT_SOURCE + 7);
  expect_outputs(test, bench, PATTERN_SLOT, list);
  test.check(bench.counters().deletions == 1, "deletions %llu", (unsigned long long)bench.counters().deletions);
}

// A held DELETE is replaced by INSERT. With M = 1 the second IDLE would be a
// deletion site, so the copy of the first IDLE in its slot shows which
// request won.
MODEL_TEST(engine_request_replaced) {
  Stream stream = standard_prefix();
  stream.frame(397);
  stream.idle(4);
  stream.frame(9);
  stream.idle(40);
  Feed feed;
  feed.pulse(80, 1);
  feed.delta[85] -= 1;
  feed.delta[86] -= 1;
  feed.pulse(100, -1);
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), feed, 175);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE, REGIME_SOURCE);
  list.add(stream.columns[REGIME_SOURCE], OP_INSERTED, "copy of IDLE");
  list.add_range(stream, REGIME_SOURCE + 1, REGIME_SOURCE + 3);
  expect_outputs(test, bench, PATTERN_SLOT, list);

  efifo_counters counters = bench.counters();
  test.check(counters.deletions == 0 && counters.insertions == 1, "deletions %llu insertions %llu",
             (unsigned long long)counters.deletions, (unsigned long long)counters.insertions);
}

// Columns arrive two a slot just before slot 126, so the level climbs from 0
// to W = 8 in FILLGEN. SEEK starts with K = 63, forwards the MARK at once
// and the next slot is a legal start. The history of the fill phase would
// raise an insertion there, while the preset history holds exactly W.
MODEL_TEST(engine_history_preset_at_start) {
  Stream stream;
  stream.idle();
  stream.mark();
  stream.idle(3);
  for (int index = 0; index < 20; ++index) {
    stream.frame(9);
    stream.idle(3);
  }
  stream.idle(200);

  Bench bench;
  bench.configure(make_config(8, 1, 1, 3));
  size_t index = 0;
  for (int snapshot = 122; snapshot <= 125; ++snapshot)
    for (int slot = 0; slot < 2; ++slot) bench.write(snapshot_time(snapshot, slot), stream.columns[index++]);
  for (int snapshot = 127; index < stream.size(); ++snapshot)
    bench.write(snapshot_time(snapshot, 0), stream.columns[index++]);
  const size_t slots = 400;
  bench.run_slots(slots);

  expect_generated(test, bench, 0, 127, {63});
  ExpectList list;
  list.add_range(stream, 1, slots - 128);
  expect_outputs(test, bench, 128, list);

  efifo_counters counters = bench.counters();
  test.check(counters.insertions == 0 && counters.deletions == 0 && counters.underflows == 0,
             "insertions %llu deletions %llu underflows %llu", (unsigned long long)counters.insertions,
             (unsigned long long)counters.deletions, (unsigned long long)counters.underflows);
}

// ---------------------------------------------------------------------------
// Underflow and overflow
// ---------------------------------------------------------------------------
MODEL_TEST(engine_underflow_aborts_open_frame) {
  Stream stream = standard_prefix();
  stream.frame(317);
  Feed feed;
  feed.last_index = PATTERN_BASE + 40;
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), feed, 200);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE, PATTERN_BASE + 40);
  list.add(abort_column(), OP_ABORT, "abort");
  expect_outputs(test, bench, PATTERN_SLOT, list);
  expect_generated(test, bench, 108, 199, {128, 192});

  efifo_counters counters = bench.counters();
  test.check(counters.underflows == 1 && counters.aborts == 1 && counters.insertions == 0,
             "underflows %llu aborts %llu insertions %llu", (unsigned long long)counters.underflows,
             (unsigned long long)counters.aborts, (unsigned long long)counters.insertions);
}

MODEL_TEST(engine_underflow_after_frame) {
  Stream stream = standard_prefix();
  stream.frame(317);
  stream.idle(2);
  stream.frame(237);
  stream.idle(4);
  const size_t last = PATTERN_BASE + 80 + 2 + 59;
  if (!test.check(column_has_class(stream.columns[last], EFIFO_EOF), "stream layout")) return;
  Feed feed;
  feed.last_index = last;
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), feed, 215);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE, last);
  list.add(idle_column(), OP_GENERATED, "underflow IDLE");
  expect_outputs(test, bench, PATTERN_SLOT, list);

  efifo_counters counters = bench.counters();
  test.check(counters.underflows == 1 && counters.aborts == 0 && counters.insertions == 0,
             "underflows %llu aborts %llu insertions %llu", (unsigned long long)counters.underflows,
             (unsigned long long)counters.aborts, (unsigned long long)counters.insertions);
}

// Level 40 for ten slots with limit 40, then 41
MODEL_TEST(engine_overflow_in_traffic) {
  Stream stream = standard_prefix();
  stream.frame(537);
  stream.idle(20);
  Feed feed;
  for (int snapshot = 70; snapshot <= 100; ++snapshot) feed.delta[snapshot] = 1;
  feed.delta[110] = 1;
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3, 40), feed, 116);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE, PATTERN_BASE + 44);
  list.add(abort_column(), OP_ABORT, "abort");
  for (int index = 0; index < 4; ++index) list.add(idle_column(), OP_GENERATED, "IDLE");
  expect_outputs(test, bench, PATTERN_SLOT, list);

  efifo_counters counters = bench.counters();
  test.check(counters.overflows == 1 && counters.deletions == 0 && counters.underflows == 0,
             "overflows %llu deletions %llu underflows %llu", (unsigned long long)counters.overflows,
             (unsigned long long)counters.deletions, (unsigned long long)counters.underflows);
}

// Four writes a slot from the start. SEEK gains three columns a slot and the
// level of slot n is 3n - 3, so slot 14 holds 39 and slot 15 overflows at 42.
MODEL_TEST(engine_overflow_in_seek) {
  Bench bench;
  bench.configure(make_config(8, 1, 1, 3, 40));
  Feed feed;
  for (int snapshot = 4; snapshot <= 20; ++snapshot) feed.delta[snapshot] = 3;
  feed.last_snapshot = 20;
  Stream stream;
  stream.idle(200);
  schedule(bench, stream.columns, feed);

  uint64_t overflow_tick = 0;
  while (bench.tick < slot_tick(30)) {
    bench.run_to_tick(bench.tick + 1);
    if (!overflow_tick && bench.counters().overflows) overflow_tick = bench.tick;
  }
  test.check(overflow_tick == slot_tick(15), "overflow at edge %llu, expected %llu", (unsigned long long)overflow_tick,
             (unsigned long long)slot_tick(15));
  test.check(bench.counters().overflows == 1, "overflows %llu", (unsigned long long)bench.counters().overflows);
  expect_generated(test, bench, 0, 29, {});
}

// ---------------------------------------------------------------------------
// Lost clock
// ---------------------------------------------------------------------------
// The clock stops after source index `last`, and the monitor reports it 16
// edges later, which is before the falling level raises an insertion.
MODEL_TEST(r6_lost_clock_positions) {
  Stream stream = standard_prefix();
  stream.idle(8);
  stream.frame(77);
  stream.idle(3);
  stream.sequence(OS_OLS, 12);
  stream.idle(2);
  stream.frame(37);
  stream.idle(4);

  for (size_t last = PATTERN_BASE + 8; last < stream.size() - 4; ++last) {
    Feed feed;
    feed.last_index = last;
    Bench bench;
    bench.lose_clock(0, 4 * (last - 4) + 2 + 16, 100000);
    run_start(bench, stream, make_config(8, 1, 1, 3), feed, 200);

    size_t drained = last + 5;
    bool open = false;
    for (size_t index = PATTERN_BASE; index <= last; ++index) {
      if (column_has_class(stream.columns[index], EFIFO_SOF)) open = true;
      if (column_has_class(stream.columns[index], EFIFO_EOF)) open = false;
    }

    ExpectList list;
    list.add_range(stream, PATTERN_BASE, last);
    if (open)
      list.add(abort_column(), OP_ABORT, "abort");
    else
      list.add(idle_column(), OP_GENERATED, "IDLE");
    size_t failures = test.failures.size();
    expect_outputs(test, bench, PATTERN_SLOT, list);
    expect_generated(test, bench, drained + 2, 199, {128, 192});

    efifo_counters counters = bench.counters();
    test.check(counters.underflows == 0 && counters.insertions == 0 && counters.deletions == 0,
               "stop after source %zu: underflows %llu insertions %llu deletions %llu", last,
               (unsigned long long)counters.underflows, (unsigned long long)counters.insertions,
               (unsigned long long)counters.deletions);
    if (test.failures.size() != failures) {
      test.fail("clock stopped after source %zu (%s)", last, stream.labels[last].c_str());
      return;
    }
  }
}

// The drain column goes out at slot last + 6 with K = last - 59. The first
// generated MARK follows once K reaches 63, at once when it is already past.
MODEL_TEST(engine_marker_after_drain) {
  const size_t stops[] = {120, 121, 122, 300};
  for (size_t last : stops) {
    Stream stream = standard_prefix();
    stream.idle(400);
    Feed feed;
    feed.last_index = last;
    Bench bench;
    bench.lose_clock(0, 4 * (last - 4) + 2 + 16, 100000);
    run_start(bench, stream, make_config(8, 1, 1, 3), feed, 700);

    size_t failures = test.failures.size();
    ExpectList list;
    list.add_range(stream, PATTERN_BASE, last);
    list.add(idle_column(), OP_GENERATED, "drained");
    expect_outputs(test, bench, PATTERN_SLOT, list);

    size_t fill = last + 7;
    size_t count = last - 58;
    std::vector<size_t> markers;
    for (size_t marker = count >= 63 ? fill : fill + 63 - count; marker < 700; marker += 64) markers.push_back(marker);
    expect_generated(test, bench, fill, 699, markers);
    if (test.failures.size() != failures) test.fail("clock lost after source %zu", last);
  }

  // Underflow inside a frame long after the last marker
  Stream stream = standard_prefix();
  stream.idle(150);
  stream.frame(537);
  stream.idle(40);
  const size_t stop = PATTERN_BASE + 200;
  Feed feed;
  feed.last_index = stop;
  Bench bench;
  run_start(bench, stream, make_config(8, 1, 1, 3), feed, 500);
  ExpectList list;
  list.add_range(stream, PATTERN_BASE, stop);
  list.add(abort_column(), OP_ABORT, "abort");
  expect_outputs(test, bench, PATTERN_SLOT, list);
  expect_generated(test, bench, stop + 7, 499, {stop + 7, stop + 71, stop + 135, stop + 199});
}

// IDLE, LR, LR, LRR with N = 3, then runs of 1 to N + 1 columns with the
// request raised after each position of the run
MODEL_TEST(r7_short_run_insertion) {
  Stream example = insertion_stream();
  example.idle();
  example.sequence(OS_LR, 2);
  example.sequence(OS_LRR, 1);
  example.signal(OS_R_RDY);
  example.idle(4);
  insertion_case(test, example, 3, INSERT_SOURCE + 1, INSERT_SOURCE + 5);

  for (size_t length = 1; length <= 4; ++length)
    for (size_t position = 0; position <= length; ++position) {
      Stream stream = insertion_stream();
      stream.signal(OS_R_RDY);
      stream.sequence(OS_LR, int(length));
      stream.signal(OS_R_RDY);
      stream.idle(4);
      size_t copied = length >= 3 ? INSERT_SOURCE + std::max<size_t>(position, 3) : INSERT_SOURCE + 2 + length;
      size_t failures = test.failures.size();
      insertion_case(test, stream, 3, INSERT_SOURCE + position, copied);
      if (test.failures.size() != failures) test.fail("run of %zu, request after position %zu", length, position);
    }
}

// ---------------------------------------------------------------------------
// Lost clock before traffic, transmit reset
// ---------------------------------------------------------------------------
// SEEK and START fall back to FILLGEN at once, which shows as generated
// markers where SEEK or START would send none or a forwarded one.
MODEL_TEST(engine_lost_clock_in_seek_and_start) {
  {
    Stream stream = standard_prefix();
    stream.idle(100);
    Feed feed;
    feed.last_snapshot = 25;
    Bench bench;
    bench.lose_clock(0, slot_tick(28) - 4, 100000);
    run_start(bench, stream, make_config(8, 1, 1, 3), feed, 200);
    expect_generated(test, bench, 0, 199, {63, 127, 191});
    test.check(bench.counters().underflows == 0, "SEEK: underflow counted");
  }
  {
    Stream stream;
    stream.idle(59);
    stream.mark();
    stream.frame(249);
    stream.mark();
    stream.idle(40);
    Feed feed;
    feed.last_snapshot = 85;
    Bench bench;
    bench.lose_clock(0, slot_tick(88) - 4, 100000);
    run_start(bench, stream, make_config(8, 1, 1, 3), feed, 200);
    ExpectList list;
    list.add(stream, 59);
    expect_outputs(test, bench, 64, list);
    expect_generated(test, bench, 65, 199, {128, 192});
    test.check(bench.counters().underflows == 0, "START: underflow counted");
  }
}

// Reset in the middle of a frame. No slot is decided in reset, the first
// one falls on the fourth edge after it, K restarts and the frame is closed
// without an abort column.
MODEL_TEST(engine_transmit_reset_in_traffic) {
  Stream stream = standard_prefix();
  stream.frame(537);
  Feed feed;
  feed.last_snapshot = 150;
  Bench bench;
  bench.configure(make_config(8, 1, 1, 3));
  schedule(bench, stream.columns, feed);
  const uint64_t reset_first = slot_tick(150) + 1;
  const uint64_t reset_last = reset_first + 5;
  bench.hold_reset(reset_first, reset_last);

  Stream fresh;
  random_traffic(fresh, 3000, 5, TrafficShape{2, 10, 9, 200, 10, 20, 20, 64, 300});
  write_steady(bench, fresh.columns, 0, fresh.size() - 1, tick_time(reset_last + 4 * 70) + TX_PERIOD_PS / 2,
               COLUMN_PERIOD_PS);
  bench.run_to_tick(reset_last + 4 * 2600);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE - 1, PATTERN_BASE + 84);
  expect_outputs(test, bench, PATTERN_SLOT - 1, list);
  const size_t first = 151;
  if (!test.check(bench.outputs.size() > first + 2400, "%zu columns", bench.outputs.size())) return;
  for (size_t slot = first; slot < first + 70; ++slot)
    if (!test.check(bench.outputs[slot].tick == reset_last + 4 + 4 * (slot - first), "column %zu sent at edge %llu",
                    slot, (unsigned long long)bench.outputs[slot].tick))
      break;
  expect_generated(test, bench, first, first + 69, {first + 63});

  std::vector<Output> after(bench.outputs.begin() + long(first), bench.outputs.end());
  StreamCheck check = check_stream(fresh.columns, after, 1, 3);
  for (const std::string &error : check.errors) test.fail("after the reset: %s", error.c_str());
  test.check(check.segment_starts.size() == 1 && check.segment_ends.empty(),
             "%zu stretches of traffic after the reset, %zu ends", check.segment_starts.size(),
             check.segment_ends.size());

  efifo_counters counters = bench.counters();
  test.check(counters.underflows == 0 && counters.aborts == 0 && counters.overflows == 0,
             "underflows %llu aborts %llu overflows %llu", (unsigned long long)counters.underflows,
             (unsigned long long)counters.aborts, (unsigned long long)counters.overflows);
}
