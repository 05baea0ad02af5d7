// ============================================================================
// test_findings.cpp
// Cases of the design review findings
// ============================================================================

#include <algorithm>
#include <cstdlib>

#include "bench.h"
#include "checker.h"
#include "harness.h"
#include "line_code.h"

namespace {

const uint64_t BLOCK_PERIOD_PS = 514000;
const uint64_t COLUMN_257B_PS = BLOCK_PERIOD_PS / 8;

bool configure_257b(TestContext &test, Bench &bench, const efifo_config &config) {
  bench.configure(config);
  std::string error = bench.last_error();
  return test.check(error.empty(), "257b port refused by the model: %s", error.c_str());
}

// ---------------------------------------------------------------------------
// 257b block decoder
// ---------------------------------------------------------------------------
// Header bit first, then 256 payload bits through the x^58 + x^39 + 1
// self-synchronizing descrambler. A header of 0 starts the payload with the
// ordered-set mask (payload bit w for word w), and the first ordered set
// leaves out its K28.5 byte.
bool decode_block(const std::vector<uint8_t> &payload, int header, std::vector<uint64_t> &words) {
  size_t position = 0;
  auto take = [&](int count) {
    uint32_t value = 0;
    for (int bit = 0; bit < count; ++bit) value = (value << 1) | payload[position++];
    return value;
  };

  if (header) {
    for (int word = 0; word < 8; ++word) words.push_back(make_word(take(32), 0, 0));
    return true;
  }

  // Payload bit w of the mask marks word w, so the first bit sent is word 0
  unsigned mask = 0;
  for (int word = 0; word < 8; ++word) mask |= take(1) << word;
  if (!mask) return false;
  int first = __builtin_ctz(mask);
  for (int word = 0; word < 8; ++word) {
    if (word == first) {
      words.push_back(make_word(0xBC000000u | take(24), CONTROL_OS, 0));
    } else if (mask & (1u << word)) {
      uint32_t data = take(32);
      if ((data >> 24) != 0xBC) return false;
      words.push_back(make_word(data, CONTROL_OS, 0));
    } else {
      words.push_back(make_word(take(32), 0, 0));
    }
  }
  return true;
}

std::vector<uint64_t> decode_lane(const std::vector<uint32_t> &codes) {
  std::vector<uint8_t> bits;
  for (uint32_t code : codes)
    for (int bit = 9; bit >= 0; --bit) bits.push_back((code >> bit) & 1);

  for (size_t offset = 0; offset < 257; ++offset) {
    std::vector<uint8_t> scrambled;
    std::vector<uint64_t> words;
    int valid = 0;
    for (size_t start = offset; start + 257 <= bits.size(); start += 257) {
      std::vector<uint8_t> payload;
      for (size_t bit = 0; bit < 256; ++bit) {
        scrambled.push_back(bits[start + 1 + bit]);
        size_t index = scrambled.size() - 1;
        payload.push_back(index >= 58 ? scrambled[index] ^ scrambled[index - 39] ^ scrambled[index - 58] : 0);
      }
      if (start == offset) continue;
      if (!decode_block(payload, bits[start], words)) break;
      ++valid;
    }
    if (valid >= 16) return words;
  }
  return {};
}

bool same_lane_word(uint64_t decoded, uint64_t predicted) {
  uint64_t fields = 0xFFFFFFFFFull;
  uint64_t want = predicted & fields;
  uint64_t have = decoded & fields;
  if (EFIFO_WORD_CLASS(predicted) == EFIFO_EOF) {
    uint64_t byte = uint64_t(0xFF) << 16;
    have = (have & ~byte) | (want & byte);
  }
  return want == have;
}

// ---------------------------------------------------------------------------
// Stream helpers
// ---------------------------------------------------------------------------
Stream sequence_stream(uint32_t kind, int length) {
  Stream stream;
  stream.sequence(kind, 59);
  stream.mark();
  for (int index = 0; index < length; ++index)
    if (index % 100 == 99)
      stream.mark();
    else
      stream.sequence(kind);
  return stream;
}

size_t first_op_after(const std::vector<Output> &outputs, size_t slot, int op) {
  while (slot < outputs.size() && outputs[slot].op != op) ++slot;
  return slot;
}

// Deletions may bring markers down to 59 columns apart. Without them every
// marker is at least 64 after the one before.
bool check_spacing(TestContext &test, const char *name, const Bench &bench) {
  const std::vector<Output> &outputs = bench.outputs;
  const size_t shortest = bench.counters().deletions ? 59 : 64;
  MarkerSpacing spacing = marker_spacing(outputs, 0, outputs.size());
  size_t first = 0;
  size_t last = 0;
  for (size_t slot = 0; slot < outputs.size(); ++slot)
    if (column_class(outputs[slot].column) == EFIFO_MARK) {
      if (!last && !first) first = slot;
      last = slot;
    }
  bool good = true;
  good &= test.check(spacing.markers > 0 && first <= 4096, "%s: first marker at slot %zu", name, first);
  good &= test.check(spacing.markers < 2 || spacing.shortest >= shortest, "%s: markers %zu apart at slot %zu", name,
                     spacing.shortest, spacing.shortest_at);
  good &= test.check(spacing.markers < 2 || spacing.longest <= 4096, "%s: markers %zu apart at slot %zu", name,
                     spacing.longest, spacing.longest_at);
  good &= test.check(outputs.size() - last <= 4096, "%s: no marker in the last %zu columns (from slot %zu)", name,
                     outputs.size() - last, last);
  return good;
}

}  // namespace

// ---------------------------------------------------------------------------
// R1, R4: 257b
// ---------------------------------------------------------------------------
// Frame words whose first byte is a one-bit mask, at every word position of
// the block, so a receiver that takes a data byte for the mask is caught.
MODEL_TEST(r1_mask_location) {
  Bench bench;
  bench.collect_codes = true;
  if (!configure_257b(test, bench, make_config(0, 2, 1, 3, 1000, 1))) return;

  Stream stream = standard_prefix();
  for (int shift = 0; shift < 8; ++shift) {
    stream.idle(2);
    std::vector<uint32_t> payload;
    for (int word = 0; word < 40; ++word) payload.push_back((1u << ((word + shift) % 8)) << 24 | (0x5A00u + word));
    stream.frame_payload(payload);
  }
  stream.idle(300);
  write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20), COLUMN_257B_PS);
  bench.run_to_tick(20 + stream.size() * COLUMN_257B_PS / TX_PERIOD_PS);

  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    std::vector<uint64_t> decoded = decode_lane(bench.codes[lane]);
    if (!test.check(decoded.size() >= 64, "lane %d: no 257b block alignment in %zu code groups", lane,
                    bench.codes[lane].size()))
      continue;

    std::vector<uint64_t> predicted;
    for (const Output &output : bench.outputs) predicted.push_back(output.column[lane]);
    size_t start = 0;
    bool found = false;
    for (; start + 32 <= predicted.size() && !found; ++start) {
      found = true;
      for (size_t index = 0; index < 32 && found; ++index)
        found = same_lane_word(decoded[index], predicted[start + index]);
    }
    if (!test.check(found, "lane %d: decoded words match no stretch of the column predictions", lane)) continue;
    --start;
    for (size_t index = 0; index < decoded.size() && start + index < predicted.size(); ++index)
      if (!test.check(same_lane_word(decoded[index], predicted[start + index]),
                      "lane %d word %zu: decoded %010llx, predicted %010llx", lane, index,
                      (unsigned long long)decoded[index], (unsigned long long)predicted[start + index]))
        break;
  }
}

// Eight columns arrive together once per block. At 0 ppm the servo must stay
// quiet, and at 200 ppm the operations must follow the drift.
MODEL_TEST(r4_257b_ripple) {
  const int rates[] = {0, 200, -200};
  for (int ppm : rates) {
    Bench bench;
    efifo_model_keep_output(bench.model, 1, 0);
    if (!configure_257b(test, bench, make_config(0, 2, 1, 3, 1000, 1))) return;

    Stream stream;
    random_traffic(stream, 120000, 4 + ppm);
    size_t blocks = stream.size() / 8;
    uint64_t period = uint64_t(int64_t(BLOCK_PERIOD_PS) - int64_t(BLOCK_PERIOD_PS) * ppm / 1000000);
    for (size_t block = 0; block < blocks; ++block)
      for (size_t word = 0; word < 8; ++word)
        bench.write(tick_time(20) + (block + 1) * period + word * TX_PERIOD_PS, stream.columns[block * 8 + word]);
    bench.run_to_tick(20 + (blocks * period) / TX_PERIOD_PS);

    efifo_counters counters = bench.counters();
    long drift = long(blocks * 8) * ppm / 1000000;
    long net = long(counters.deletions) - long(counters.insertions);
    long total = long(counters.deletions + counters.insertions);
    test.check(std::labs(net - drift) <= 3 && total <= std::labs(drift) + 4,
               "%+d ppm: %llu deletions and %llu insertions for a drift of %ld columns", ppm,
               (unsigned long long)counters.deletions, (unsigned long long)counters.insertions, drift);
    test.check(counters.underflows == 0 && counters.overflows == 0 && counters.violations == 0,
               "%+d ppm: underflows %llu overflows %llu violations %llu (%s)", ppm,
               (unsigned long long)counters.underflows, (unsigned long long)counters.overflows,
               (unsigned long long)counters.violations, bench.last_error().c_str());
  }
}

// ---------------------------------------------------------------------------
// R2, S1: continuous sequences
// ---------------------------------------------------------------------------
// Start-up into a sequence with no gaps, then the clock is lost inside the
// run and comes back into the same run.
MODEL_TEST(r2_continuous_sequences) {
  const uint32_t kinds[] = {OS_OLS, OS_NOS, OS_LR, OS_LRR};
  for (uint32_t kind : kinds) {
    Stream stream = sequence_stream(kind, 1300);
    const size_t stop = 500;
    Bench bench;
    bench.configure(make_config(8, 1, 1, 3));
    Feed feed;
    feed.last_index = stop;
    schedule(bench, stream.columns, feed);
    bench.lose_clock(0, 4 * (stop - 4) + 18, slot_tick(560));
    schedule_from(bench, stream.columns, stop + 1, stream.size() - 1, 570);
    bench.run_slots(1400);

    size_t failures = test.failures.size();
    expect_generated(test, bench, 0, 63, {});
    ExpectList list;
    list.add_range(stream, 59, stop);
    list.add(idle_column(), OP_GENERATED, "drained");
    expect_outputs(test, bench, 64, list);

    size_t restart = first_op_after(bench.outputs, stop + 7, OP_SENT);
    if (test.check(restart < bench.outputs.size() && column_class(bench.outputs[restart].column) == EFIFO_MARK,
                   "no MARK forwarded after the clock returned")) {
      size_t sequences = 0;
      for (size_t slot = restart; slot < bench.outputs.size(); ++slot) {
        const Output &output = bench.outputs[slot];
        unsigned kind_sent = column_class(output.column);
        if (!test.check(output.op == OP_SENT && (kind_sent == EFIFO_MARK || EFIFO_WORD_DATA(output.column[0]) == kind),
                        "slot %zu after the restart: %s", slot, describe_output(output).c_str()))
          break;
        sequences += kind_sent == EFIFO_SEQ;
      }
      test.check(sequences >= 600, "%zu sequence columns after the restart", sequences);
    }

    efifo_counters counters = bench.counters();
    test.check(counters.underflows == 0 && counters.insertions == 0 && counters.deletions == 0,
               "underflows %llu insertions %llu deletions %llu", (unsigned long long)counters.underflows,
               (unsigned long long)counters.insertions, (unsigned long long)counters.deletions);
    if (test.failures.size() != failures) {
      test.fail("sequence %08x", kind);
      return;
    }
  }
}

MODEL_TEST(s1_lock_inside_sequence) {
  for (int recognition = 1; recognition <= 3; ++recognition) {
    Stream stream = sequence_stream(OS_NOS, 700);
    Bench bench;
    run_start(bench, stream, make_config(8, 1, 1, recognition), Feed(), 700);
    size_t failures = test.failures.size();
    expect_generated(test, bench, 0, 63, {});
    ExpectList list;
    list.add_range(stream, 59, 694);
    expect_outputs(test, bench, 64, list);
    if (test.failures.size() != failures) test.fail("N = %d", recognition);
  }
}

// ---------------------------------------------------------------------------
// R3: gaps at the register minimum
// ---------------------------------------------------------------------------
// Maximum frames with two-IDLE gaps, M = 2 and +200 ppm. No column can be
// deleted, so the level climbs one column per 5,000 until it passes 40.
MODEL_TEST(r3_min_gap_overflow) {
  Stream stream;
  stream.idle(70);
  stream.mark();
  stream.idle(2);
  for (int frame = 0; stream.size() < 190000; ++frame) {
    stream.frame(537);
    stream.idle(1);
    if (frame % 20 == 19) stream.mark();
    stream.idle(1);
  }

  Bench bench;
  efifo_model_keep_output(bench.model, 1, 0);
  bench.configure(make_config(8, 1, 2, 3, 40));
  const uint64_t period = COLUMN_PERIOD_PS - COLUMN_PERIOD_PS * 200 / 1000000;
  std::vector<uint64_t> times;
  for (size_t index = 0; index < stream.size(); ++index) times.push_back(tick_time(20) + index * period);
  write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20), period);

  uint64_t end_tick = 20 + stream.size() * period / TX_PERIOD_PS;
  while (bench.tick < end_tick && bench.counters().overflows == 0) bench.run_to_tick(bench.tick + 4000);
  bench.run_to_tick(bench.tick + 400);

  efifo_counters counters = bench.counters();
  if (!test.check(counters.overflows >= 1, "no overflow after %zu slots", bench.outputs.size())) return;

  StreamCheck check = check_stream(stream.columns, bench.outputs, 2, 3);
  for (const std::string &error : check.errors) test.fail("%s", error.c_str());
  if (!test.check(!check.segment_ends.empty() && !check.segment_starts.empty(), "traffic never ended")) return;

  size_t end = check.segment_ends[0];
  size_t before = end - 1;
  long head = check.head[before] + (bench.outputs[before].op == OP_SENT ? 1 : bench.outputs[before].op == OP_AFTER_DELETION ? 2 : 0);
  long level = long(visible_writes(times, end - 1)) - head;
  long previous = long(visible_writes(times, before - 1)) - check.head[before];
  test.check(level == 41 && previous <= 40, "overflow at slot %zu with level %ld, level %ld the slot before", end,
             level, previous);
  test.check(check.deletions == 0, "%llu deletions with every gap at the minimum",
             (unsigned long long)check.deletions);
  test.check(bench.outputs[end].op == OP_ABORT || bench.outputs[end].op == OP_GENERATED,
             "overflow slot sends %s", describe_output(bench.outputs[end]).c_str());
  test.check(counters.underflows == 0, "underflows %llu", (unsigned long long)counters.underflows);
}

// ---------------------------------------------------------------------------
// R9, S3: marker spacing
// ---------------------------------------------------------------------------
MODEL_TEST(r9_marker_spacing) {
  // Traffic at -200 ppm
  {
    Stream stream;
    random_traffic(stream, 60000, 9);
    Bench bench;
    bench.configure(make_config(0, 2, 1, 3));
    const uint64_t period = COLUMN_PERIOD_PS + COLUMN_PERIOD_PS * 200 / 1000000;
    write_steady(bench, stream.columns, 0, stream.size() - 1, tick_time(20), period);
    bench.run_to_tick(20 + (stream.size() - 40) * period / TX_PERIOD_PS);
    check_spacing(test, "-200 ppm", bench);
    StreamCheck check = check_stream(stream.columns, bench.outputs, 1, 3);
    test.check(check.errors.empty() && check.segment_ends.empty(), "-200 ppm traffic: %s",
               check.errors.empty() ? "restarted" : check.errors[0].c_str());
  }

  // Generated fill after an underflow and after a lost clock, entered more
  // than 64 columns after the last marker
  for (int lost = 0; lost < 2; ++lost) {
    Stream stream = standard_prefix();
    stream.idle(150);
    stream.frame(537);
    stream.idle(40);
    const size_t stop = PATTERN_BASE + 200;
    Feed feed;
    feed.last_index = stop;
    Bench bench;
    if (lost) bench.lose_clock(0, 4 * (stop - 4) + 18, 1000000);
    run_start(bench, stream, make_config(8, 1, 1, 3), feed, 6500);

    size_t abort_slot = first_op_after(bench.outputs, 66, OP_ABORT);
    test.check(abort_slot == stop + 6, "%s: abort at slot %zu, expected %zu", lost ? "lost clock" : "underflow",
               abort_slot, stop + 6);
    check_spacing(test, lost ? "fill after a lost clock" : "fill after an underflow", bench);
  }
}

// Generated fill for a varied time, then an IDLE source with markers at
// varied phases, 64 or 4,000 columns apart
MODEL_TEST(s3_marker_handover) {
  const int starts[] = {2, 30, 58, 59, 60, 61, 62, 90};
  const int phases[] = {0, 3, 31, 62, 63, 64, 65, 127};
  const int spacings[] = {64, 4000};
  int failed = 0;
  int runs = 0;
  for (int spacing : spacings)
    for (int start : starts)
      for (int phase : phases) {
        int offset = phase % spacing;
        size_t slots = size_t(start + 2 * spacing + 200);
        Stream stream;
        for (size_t index = 0; index < slots + 20; ++index)
          if (int(index) % spacing == offset)
            stream.mark();
          else
            stream.idle();

        Bench bench;
        efifo_model_keep_output(bench.model, 1, 0);
        bench.configure(make_config(8, 1, 1, 3));
        schedule_from(bench, stream.columns, 0, stream.size() - 1, start);
        bench.run_slots(slots);

        char name[96];
        snprintf(name, sizeof name, "fill until snapshot %d, markers every %d from %d", start, spacing, offset);
        size_t forwarded = 0;
        for (const Output &output : bench.outputs)
          forwarded += output.op == OP_SENT && column_class(output.column) == EFIFO_MARK;
        size_t failures = test.failures.size();
        test.check(forwarded > 0, "%s: no source marker forwarded", name);
        check_spacing(test, name, bench);
        failed += test.failures.size() != failures;
        ++runs;
      }
  test.check(failed == 0, "%d of %d runs fail", failed, runs);
}

// ---------------------------------------------------------------------------
// S2: drain before flush
// ---------------------------------------------------------------------------
// Eight columns of a frame are in the bank when the clock stops. They are
// all sent, the frame is aborted, and after the clock returns only new
// columns are sent.
MODEL_TEST(s2_drain_before_flush) {
  Stream stream = standard_prefix();
  stream.idle(10);
  const size_t frame_start = stream.size();
  stream.frame(200);
  stream.idle(20);
  const size_t old_end = stream.size();
  random_traffic(stream, old_end + 4000, 22, TrafficShape{2, 10, 9, 200, 10, 20, 20, 64, 300});

  const size_t stop = frame_start + 7;
  Feed feed;
  feed.last_index = stop;
  Bench bench;
  bench.configure(make_config(8, 1, 1, 3));
  schedule(bench, stream.columns, feed);
  bench.lose_clock(0, 4 * (stop - 4) + 18, slot_tick(120));
  schedule_from(bench, stream.columns, old_end, stream.size() - 1, 130);
  bench.run_slots(3800);

  ExpectList list;
  list.add_range(stream, PATTERN_BASE - 1, stop);
  list.add(abort_column(), OP_ABORT, "abort");
  expect_outputs(test, bench, PATTERN_SLOT - 1, list);

  StreamCheck check = check_stream(stream.columns, bench.outputs, 1, 3);
  for (const std::string &error : check.errors) test.fail("%s", error.c_str());
  test.check(check.segment_starts.size() == 2 && check.segment_ends.size() == 1,
             "%zu stretches of traffic, %zu ends", check.segment_starts.size(), check.segment_ends.size());
  for (size_t slot = stop + 6; slot < bench.outputs.size(); ++slot)
    if (!test.check(check.sent_from[slot] < 0 || size_t(check.sent_from[slot]) >= old_end,
                    "slot %zu replays source %ld", slot, check.sent_from[slot]))
      break;

  efifo_counters counters = bench.counters();
  test.check(counters.underflows == 0 && counters.aborts == 1, "underflows %llu aborts %llu",
             (unsigned long long)counters.underflows, (unsigned long long)counters.aborts);
}

// ---------------------------------------------------------------------------
// R10: register ranges
// ---------------------------------------------------------------------------
MODEL_TEST(r10_watermark_range) {
  // Refused watermark leaves W = 8
  {
    Bench bench;
    bench.configure(make_config(8, 1, 1, 3));
    bench.configure(make_config(7, 1, 1, 3));
    test.check(!bench.last_error().empty(), "watermark 7 accepted without an error");
    for (int index = 0; index < 7; ++index) bench.write(tick_time(40 + index) + TX_PERIOD_PS / 2, idle_column());
    bench.run_slots(300);
    test.check(bench.counters().underflows == 0, "watermark 7 took effect");
  }
  {
    Bench bench;
    bench.configure(make_config(8, 1, 1, 3));
    bench.configure(make_config(31, 1, 1, 3));
    test.check(!bench.last_error().empty(), "watermark 31 accepted without an error");
    for (int index = 0; index < 8; ++index) bench.write(tick_time(40 + index) + TX_PERIOD_PS / 2, idle_column());
    uint64_t tick = underflow_tick(bench, slot_tick(100));
    test.check(tick != 0, "watermark 31 took effect");
  }

  // Watermark 0 selects 12
  for (int columns = 11; columns <= 12; ++columns) {
    Bench bench;
    bench.configure(make_config(0, 1, 1, 3));
    test.check(bench.last_error().empty(), "watermark 0 refused: %s", bench.last_error().c_str());
    for (int index = 0; index < columns; ++index)
      bench.write(tick_time(40 + index) + TX_PERIOD_PS / 2, idle_column());
    uint64_t tick = underflow_tick(bench, slot_tick(100));
    test.check((tick != 0) == (columns == 12), "watermark 0 with %d columns: underflow at edge %llu", columns,
               (unsigned long long)tick);
  }

  // Every register at and beyond its limits
  struct Write {
    const char *name;
    efifo_config config;
    bool legal;
  };
  const Write writes[] = {
      {"watermark 8", make_config(8, 2, 1, 3), true},     {"watermark 30", make_config(30, 2, 1, 3), true},
      {"watermark 1", make_config(1, 2, 1, 3), false},    {"watermark 7", make_config(7, 2, 1, 3), false},
      {"watermark 31", make_config(31, 2, 1, 3), false},  {"watermark 1000", make_config(1000, 2, 1, 3), false},
      {"hysteresis 1", make_config(12, 1, 1, 3), true},   {"hysteresis 4", make_config(12, 4, 1, 3), true},
      {"hysteresis 0", make_config(12, 0, 1, 3), false},  {"hysteresis 5", make_config(12, 5, 1, 3), false},
      {"minimum gap 1", make_config(12, 2, 1, 3), true},  {"minimum gap 15", make_config(12, 2, 15, 3), true},
      {"minimum gap 0", make_config(12, 2, 0, 3), false},
      {"minimum gap 16", make_config(12, 2, 16, 3), false}, {"minimum gap -1", make_config(12, 2, -1, 3), false},
      {"recognition 1", make_config(12, 2, 1, 1), true},  {"recognition 0", make_config(12, 2, 1, 0), false},
      {"recognition 4", make_config(12, 2, 1, 4), false}, {"limit 40", make_config(12, 2, 1, 3, 40), true},
      {"limit 39", make_config(12, 2, 1, 3, 39), false},  {"limit 1001", make_config(12, 2, 1, 3, 1001), false},
      {"mode 2", make_config(12, 2, 1, 3, 1000, 2), false},
      {"W 8, H 2", make_config(8, 2, 1, 3), true},        {"W 8, H 3", make_config(8, 3, 1, 3), false},
      {"W 10, H 4", make_config(10, 4, 1, 3), true},      {"W 9, H 4", make_config(9, 4, 1, 3), false},
  };
  for (const Write &write : writes) {
    Bench bench;
    bench.configure(write.config);
    std::string error = bench.last_error();
    test.check(error.empty() == write.legal, "%s: %s", write.name,
               write.legal ? ("refused: " + error).c_str() : "accepted without an error");
  }
}
