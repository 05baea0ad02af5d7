// ============================================================================
// bench.h
// Clocked stimulus and output capture around the model
// ============================================================================

#ifndef MODEL_TESTS_BENCH_H
#define MODEL_TESTS_BENCH_H

#include <climits>
#include <map>
#include <string>
#include <vector>

#include "harness.h"
#include "line_code.h"

// ---------------------------------------------------------------------------
// Clock grid
// ---------------------------------------------------------------------------
// Transmit edge k is at k x 20 ns. Edges 1 to 4 are in reset, so slot n is
// decided at edge 8 + 4n.
const uint64_t TX_PERIOD_PS = 20000;
const uint64_t COLUMN_PERIOD_PS = 80000;
const int RESET_TICKS = 4;

inline uint64_t tick_time(uint64_t tick) { return tick * TX_PERIOD_PS; }
inline uint64_t slot_tick(uint64_t slot) { return RESET_TICKS + 4 + 4 * slot; }

// A write at this time is in the snapshot of slot s and not in that of s - 1,
// so it counts in the level of slot s + 1. Up to four writes fit (j = 0..3).
inline uint64_t snapshot_time(int snapshot, int index) {
  return uint64_t(4 * snapshot + 2 + index) * TX_PERIOD_PS + TX_PERIOD_PS / 2;
}

enum { OP_SENT = 0, OP_INSERTED = 1, OP_AFTER_DELETION = 2, OP_GENERATED = 3, OP_ABORT = 4 };

struct Output {
  Column column;
  int op;
  uint64_t tick;
};

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
class Bench {
public:
  explicit Bench(int port = 0);
  ~Bench();
  Bench(const Bench &) = delete;
  Bench &operator=(const Bench &) = delete;

  void configure(const efifo_config &config);
  void write(uint64_t time_ps, const Column &column);
  void lose_clock(int side, uint64_t first_tick, uint64_t last_tick);
  void hold_reset(uint64_t first_tick, uint64_t last_tick);
  void run_to_tick(uint64_t tick);
  void run_slots(size_t slots);
  efifo_counters counters() const;
  std::string last_error() const;

  efifo_model *model;
  int port;
  bool collect_codes = false;
  bool ticks_first_at_equal_time = false;
  uint64_t tick = 0;
  size_t writes_issued = 0;
  std::vector<Output> outputs;
  std::vector<uint32_t> codes[EFIFO_LANES];

private:
  struct Write {
    uint64_t time;
    Column column;
  };
  struct Interval {
    int side;
    uint64_t first;
    uint64_t last;
  };
  std::vector<Write> writes_;
  size_t next_write_ = 0;
  std::vector<Interval> lost_;
  std::vector<Interval> resets_;
  void issue_writes(uint64_t time, bool inclusive);
  void drain();
};

efifo_config make_config(int watermark, int hysteresis, int min_gap, int recognition, int limit = 1000,
                         int mode = 0);

// ---------------------------------------------------------------------------
// Directed runs
// ---------------------------------------------------------------------------
// The source starts with 59 IDLE, a MARK at index 59 and an IDLE at index 60.
// With W = 8 the default feed enters SEEK at slot 5, forwards the MARK at
// slot 64 (K = 64), starts at slot 65 and then sends source n - 5 at slot n
// with a level of 9 until an operation happens.
const int PATTERN_BASE = 61;
const int PATTERN_SLOT = 66;

struct Feed {
  std::map<int, int> delta;
  int last_snapshot = INT_MAX;
  size_t last_index = SIZE_MAX;
  int count(int snapshot) const;
  void pulse(int snapshot, int amount);
};

Stream standard_prefix();
void schedule(Bench &bench, const std::vector<Column> &source, const Feed &feed);

struct Expect {
  Column column;
  int op;
  std::string label;
};

class ExpectList {
public:
  std::vector<Expect> items;
  void add(const Stream &stream, size_t index, int op = OP_SENT);
  void add_range(const Stream &stream, size_t first, size_t last, int op = OP_SENT);
  void add(const Column &column, int op, const std::string &label);
};

void expect_outputs(TestContext &test, const Bench &bench, size_t first_slot, const ExpectList &expected);
void run_start(Bench &bench, const Stream &stream, const efifo_config &config, const Feed &feed, size_t slots);

// Source first..last from the given snapshot on, four a slot for two slots
// and then one a slot, as the default feed does from snapshot 2
void schedule_from(Bench &bench, const std::vector<Column> &source, size_t first, size_t last, int snapshot);

// One column every period from start_ps, for drift runs
void write_steady(Bench &bench, const std::vector<Column> &source, size_t first, size_t last, uint64_t start_ps,
                  uint64_t period_ps);

// Number of writes in the snapshot P taken at a slot, from sorted write times
uint64_t visible_writes(const std::vector<uint64_t> &times, size_t slot);

void expect_generated(TestContext &test, const Bench &bench, size_t first, size_t last,
                      const std::vector<size_t> &markers);

// Edge at which the underflow counter first reads one, or 0
uint64_t underflow_tick(Bench &bench, uint64_t last_tick);

bool columns_match(const Column &expected, const Column &got);
std::string describe_output(const Output &output);

#endif
