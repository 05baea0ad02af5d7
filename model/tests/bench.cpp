// ============================================================================
// bench.cpp
// Clocked stimulus and output capture around the model
// ============================================================================

#include "bench.h"

#include <algorithm>
#include <cstdio>

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
Bench::Bench(int port) : model(efifo_model_create()), port(port) {}

Bench::~Bench() { efifo_model_destroy(model); }

void Bench::configure(const efifo_config &config) { efifo_model_configure(model, port, &config); }

// Append in the common in-order case. With the checked standard library a
// search on every call scans the whole queue, and a 215,000 column drift
// run then ran into the test time-out.
void Bench::write(uint64_t time_ps, const Column &column) {
  if (writes_.size() == next_write_ || writes_.back().time <= time_ps) {
    writes_.push_back(Write{time_ps, column});
    return;
  }
  auto position = std::upper_bound(writes_.begin() + long(next_write_), writes_.end(), time_ps,
                                   [](uint64_t time, const Write &item) { return time < item.time; });
  writes_.insert(position, Write{time_ps, column});
}

void Bench::lose_clock(int side, uint64_t first_tick, uint64_t last_tick) {
  lost_.push_back(Interval{side, first_tick, last_tick});
}

void Bench::hold_reset(uint64_t first_tick, uint64_t last_tick) {
  resets_.push_back(Interval{0, first_tick, last_tick});
}

void Bench::issue_writes(uint64_t time, bool inclusive) {
  while (next_write_ < writes_.size()) {
    const Write &next = writes_[next_write_];
    if (next.time > time || (!inclusive && next.time == time)) break;
    efifo_model_write(model, port, next.time, next.column.data());
    ++next_write_;
    ++writes_issued;
  }
}

void Bench::drain() {
  for (int other = 0; other < EFIFO_PORTS; ++other) {
    uint64_t words[EFIFO_LANES];
    int op = -1;
    while (efifo_model_pop_column(model, other, words, &op)) {
      if (other != port) continue;
      Output output;
      std::copy(words, words + EFIFO_LANES, output.column.begin());
      output.op = op;
      output.tick = tick;
      outputs.push_back(output);
    }
    for (int lane = 0; lane < EFIFO_LANES; ++lane) {
      uint32_t code = 0;
      while (efifo_model_pop_code(model, other, lane, &code))
        if (other == port && collect_codes) codes[lane].push_back(code);
    }
  }
}

void Bench::run_to_tick(uint64_t last) {
  while (tick < last) {
    ++tick;
    uint64_t time = tick_time(tick);
    int lost = 0;
    for (const Interval &interval : lost_)
      if (tick >= interval.first && tick <= interval.last) lost |= 1 << interval.side;

    int reset = tick <= RESET_TICKS ? 1 : 0;
    for (const Interval &interval : resets_)
      if (tick >= interval.first && tick <= interval.last) reset = 1;

    issue_writes(time, !ticks_first_at_equal_time);
    efifo_model_tx_tick(model, time, reset, lost);
    issue_writes(time, true);
    drain();
  }
}

void Bench::run_slots(size_t slots) { run_to_tick(slot_tick(slots - 1)); }

efifo_counters Bench::counters() const {
  efifo_counters result;
  efifo_model_counters(model, port, &result);
  return result;
}

std::string Bench::last_error() const {
  const char *text = efifo_model_last_error(model);
  return text ? text : "";
}

efifo_config make_config(int watermark, int hysteresis, int min_gap, int recognition, int limit, int mode) {
  efifo_config config;
  config.mode = mode;
  config.watermark = watermark;
  config.hysteresis = hysteresis;
  config.min_gap = min_gap;
  config.recognition = recognition;
  config.limit = limit;
  return config;
}

// ---------------------------------------------------------------------------
// Directed runs
// ---------------------------------------------------------------------------
int Feed::count(int snapshot) const {
  if (snapshot > last_snapshot) return 0;
  int base = snapshot < 2 ? 0 : (snapshot < 4 ? 4 : 1);
  auto found = delta.find(snapshot);
  if (found != delta.end()) base += found->second;
  return std::max(0, std::min(4, base));
}

// A level change of +amount for one slot only: the level of slot s + 1 moves
// by amount and that of slot s + 2 is back where it was.
void Feed::pulse(int snapshot, int amount) {
  delta[snapshot] += amount;
  delta[snapshot + 1] -= amount;
}

Stream standard_prefix() {
  Stream stream;
  stream.idle(59);
  stream.mark();
  stream.idle();
  return stream;
}

void schedule(Bench &bench, const std::vector<Column> &source, const Feed &feed) {
  size_t last = std::min(feed.last_index, source.size() - 1);
  size_t index = 0;
  for (int snapshot = 0; index <= last && snapshot <= feed.last_snapshot; ++snapshot)
    for (int slot = 0; slot < feed.count(snapshot) && index <= last; ++slot)
      bench.write(snapshot_time(snapshot, slot), source[index++]);
}

void ExpectList::add(const Stream &stream, size_t index, int op) {
  items.push_back(Expect{stream.columns.at(index), op, stream.labels.at(index)});
}

void ExpectList::add_range(const Stream &stream, size_t first, size_t last, int op) {
  for (size_t index = first; index <= last; ++index) add(stream, index, op);
}

void ExpectList::add(const Column &column, int op, const std::string &label) {
  items.push_back(Expect{column, op, label});
}

// The transmit lane rewrites the second byte of every EOF, so a column
// prediction may carry either disparity value there.
bool columns_match(const Column &expected, const Column &got) {
  for (int lane = 0; lane < EFIFO_LANES; ++lane) {
    uint64_t want = expected[lane];
    uint64_t have = got[lane];
    if (EFIFO_WORD_CLASS(want) == EFIFO_EOF && EFIFO_WORD_CLASS(have) == EFIFO_EOF) {
      uint64_t byte = (have >> 16) & 0xFF;
      if (byte == 0x95 || byte == 0xB5) have = (have & ~(uint64_t(0xFF) << 16)) | (want & (uint64_t(0xFF) << 16));
    }
    if (want != have) return false;
  }
  return true;
}

std::string describe_output(const Output &output) {
  char buffer[32];
  snprintf(buffer, sizeof buffer, " op %d", output.op);
  return describe_column(output.column) + buffer;
}

void expect_outputs(TestContext &test, const Bench &bench, size_t first_slot, const ExpectList &expected) {
  int mismatches = 0;
  for (size_t index = 0; index < expected.items.size(); ++index) {
    size_t slot = first_slot + index;
    const Expect &item = expected.items[index];
    if (slot >= bench.outputs.size()) {
      test.fail("slot %zu: no column, expected %s op %d", slot, item.label.c_str(), item.op);
      return;
    }
    const Output &got = bench.outputs[slot];
    if (!columns_match(item.column, got.column) || got.op != item.op) {
      test.fail("slot %zu: expected %s op %d, got %s", slot, item.label.c_str(), item.op,
                describe_output(got).c_str());
      if (++mismatches >= 4) return;
    }
  }
}

void expect_generated(TestContext &test, const Bench &bench, size_t first, size_t last,
                      const std::vector<size_t> &markers) {
  for (size_t slot = first; slot <= last; ++slot) {
    if (!test.check(slot < bench.outputs.size(), "slot %zu: no column", slot)) return;
    bool marker = false;
    for (size_t position : markers) marker |= position == slot;
    const Output &got = bench.outputs[slot];
    Column want = marker ? mark_column() : idle_column();
    if (!test.check(got.column == want && got.op == OP_GENERATED, "slot %zu: expected generated %s, got %s",
                    slot, marker ? "MARK" : "IDLE", describe_output(got).c_str()))
      return;
  }
}

uint64_t underflow_tick(Bench &bench, uint64_t last_tick) {
  while (bench.tick < last_tick) {
    bench.run_to_tick(bench.tick + 1);
    if (bench.counters().underflows) return bench.tick;
  }
  return 0;
}

void run_start(Bench &bench, const Stream &stream, const efifo_config &config, const Feed &feed, size_t slots) {
  bench.configure(config);
  schedule(bench, stream.columns, feed);
  bench.run_slots(slots);
}

void schedule_from(Bench &bench, const std::vector<Column> &source, size_t first, size_t last, int snapshot) {
  size_t index = first;
  for (int burst = 0; burst < 2; ++burst, ++snapshot)
    for (int slot = 0; slot < 4 && index <= last; ++slot) bench.write(snapshot_time(snapshot, slot), source[index++]);
  for (; index <= last; ++snapshot) bench.write(snapshot_time(snapshot, 0), source[index++]);
}

void write_steady(Bench &bench, const std::vector<Column> &source, size_t first, size_t last, uint64_t start_ps,
                  uint64_t period_ps) {
  for (size_t index = first; index <= last; ++index)
    bench.write(start_ps + (index - first) * period_ps, source[index]);
}

// Plain bisection, because the checked library scans the whole range on
// every std::lower_bound and a drift run calls this for each slot.
uint64_t visible_writes(const std::vector<uint64_t> &times, size_t slot) {
  uint64_t limit = tick_time(slot_tick(slot) - 2);
  size_t low = 0;
  size_t high = times.size();
  while (low < high) {
    size_t middle = low + (high - low) / 2;
    if (times[middle] < limit)
      low = middle + 1;
    else
      high = middle;
  }
  return low;
}
