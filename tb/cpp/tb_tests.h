// ============================================================================
// tb_tests.h
// Test settings and the test table
// ============================================================================

#ifndef TB_TESTS_H
#define TB_TESTS_H

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

constexpr uint64_t NS = 1000;
constexpr uint64_t US = 1000 * NS;

// ----------------------------------------------------------------------------
// Source traffic of one port
// ----------------------------------------------------------------------------
struct TrafficPlan {
  int frame_min = 9;
  int frame_max = 64;
  int gap_min = 2;
  int gap_max = 6;
  double signal_chance = 0.3;
  double run_chance = 0.1;
  int run_min = 1;
  int run_max = 40;
  bool sequences_only = false;
  int marker_min = 64;
  int marker_max = 400;
  double error_rate = 0.0;
  bool r1_pairs = false;
  bool r7_pattern = false;
};

// ----------------------------------------------------------------------------
// Time for a port to pass traffic again
// ----------------------------------------------------------------------------
enum RecoveryCause { AFTER_POWER_UP, AFTER_RESET, AFTER_CLOCK_STOP, AFTER_LOCK_LOSS };

struct RecoveryBound {
  uint64_t present_ps = 0;
  uint64_t training_ps = 0;
  uint64_t word_lock_ps = 0;
  uint64_t deskew_ps = 0;
  uint64_t fill_ps = 0;
  uint64_t seek_ps = 0;
  uint64_t start_ps = 0;
  uint64_t anchor_ps = 0;
  uint64_t latency_ps = 0;

  uint64_t total() const {
    return present_ps + training_ps + word_lock_ps + deskew_ps + fill_ps + seek_ps + start_ps +
           anchor_ps + latency_ps;
  }
};

constexpr int DEFAULT_WATERMARK = 12;
constexpr uint64_t COLUMN_8B10B_PS = 80000;
constexpr uint64_t COLUMN_257B_PS = 64250;
constexpr uint64_t BLOCK_PS = 514000;

inline uint64_t column_ps(int mode) { return mode ? COLUMN_257B_PS : COLUMN_8B10B_PS; }

int frame_columns(const TrafficPlan &plan);
int comma_interval(const TrafficPlan &plan);
int marker_spacing_limit(const TrafficPlan &plan);
RecoveryBound recovery_bound(const TrafficPlan &plan, RecoveryCause cause,
                             int watermark = DEFAULT_WATERMARK, int mode = 0);

// ----------------------------------------------------------------------------
// Scenario events
// ----------------------------------------------------------------------------
enum StopPosition { STOP_IN_FRAME, STOP_IN_GAP, STOP_IN_RUN };

struct StopPlan {
  int side;
  StopPosition position;
  uint64_t armed_ps;
  uint64_t duration_ps;
};

struct ResetPulse {
  uint64_t start_ps;
  uint64_t width_ps;
};

struct BurstPlan {
  int port;
  int lane;
  uint64_t armed_ps;
  int words;
};

// ----------------------------------------------------------------------------
// Port registers and the bus scenario
// ----------------------------------------------------------------------------
struct PortRegisters {
  int mode = 0;
  int watermark = 0;
  int hysteresis = 2;
  int minimum_gap = 1;
  int recognition = 3;
  int limit = 1000;

  int nominal() const { return watermark ? watermark : (mode ? 16 : DEFAULT_WATERMARK); }
};

enum BusScenario {
  BUS_IDLE,
  BUS_CAPTURE,
  BUS_CAPTURE_RESETS,
  BUS_SECDED,
  BUS_REGISTERS,
  BUS_COUNTERS,
  BUS_DOMAIN_RESET,
  BUS_OVERFLOW,
  BUS_CONFIG_KEPT,
  BUS_CONFIGURE,
  BUS_CONFIG_KEPT_257B,
  BUS_TRAINING,
  BUS_RESET_CONFIG,
  BUS_RESET_TRANSMIT,
  BUS_RESET_STATUS,
  BUS_RESET_TRAINING,
};

// ----------------------------------------------------------------------------
// Anchored schedule of the 257b tests
// ----------------------------------------------------------------------------
// A checkpoint is reached when every port passes traffic, and every port
// with a from time has passed traffic again since then. Every later time of
// the test then moves forward by what was left to due_ps, so a test does
// not wait out the worst-case training of 257b lock.
struct Checkpoint {
  uint64_t due_ps;
  std::array<uint64_t, 4> from_ps;
};

// ----------------------------------------------------------------------------
// Captures through the bridge
// ----------------------------------------------------------------------------
// A capture is armed at arm_ps, triggered by register at trigger_ps and
// stopped by register at stop_ps when these are not 0, and read back from
// read_ps on. A plan with bank_errors of 0 or more must record that many
// uncorrectable bank errors.
struct CapturePlan {
  int port = 0;
  int source = 0;
  uint32_t mask = 0;
  uint32_t compare = 0;
  uint32_t post = 100;
  uint64_t arm_ps = 0;
  uint64_t trigger_ps = 0;
  uint64_t stop_ps = 0;
  uint64_t read_ps = 0;
  uint64_t stall_from_ps = 0;
  uint64_t stall_ps = 0;
  bool expect_overrun = false;
  int bank_errors = -1;
  uint32_t wrapped_words = 0;
  // Part of the ring read through the pins, by whole groups: part
  // readout_part of readout_parts. The other words are taken from the SDRAM
  // model's memory.
  uint32_t readout_part = 0;
  uint32_t readout_parts = 1;
};

struct ModeChange {
  int port;
  int mode;
  uint64_t time_ps;
};

// ----------------------------------------------------------------------------
// Test
// ----------------------------------------------------------------------------
struct TestSettings {
  std::string name;
  std::string summary;
  uint64_t duration_ps = 200 * US;
  uint64_t reset_ps = 1 * US;
  uint64_t seed = 1;

  TrafficPlan traffic;
  TrafficPlan later;
  uint64_t later_ps = UINT64_MAX;
  std::array<double, 2> ppm{{0.0, 0.0}};
  bool sweep = false;
  uint64_t sweep_period_ps = 1000 * US;
  std::array<double, 2> sweep_ppm{{200.0, 200.0}};
  std::array<double, 2> sweep_phase{{0.25, 0.75}};
  bool random_skew = true;
  int skew_max = 8;
  std::array<std::array<int, 4>, 4> skew{};
  int lane_delay_max_ps = 1500;
  int jitter_ps = 60;

  std::vector<StopPlan> stops;
  // Clock stops excuse the receive side only, so every restart after one
  // is held to the drain, generated fill and restart rules
  bool strict_restarts = false;
  std::vector<ResetPulse> resets;
  std::vector<BurstPlan> bursts;
  bool no_site = false;

  BusScenario bus = BUS_IDLE;
  std::array<PortRegisters, 4> registers{};
  uint64_t hold_ps = 0;
  uint64_t overflow_from_ps = UINT64_MAX;
  uint64_t overflow_due_ps = UINT64_MAX;

  bool anchored = false;
  std::vector<Checkpoint> checkpoints;
  std::vector<ModeChange> mode_changes;
  std::vector<std::pair<int, uint64_t>> domain_bits;
  bool count_operations = false;

  std::vector<CapturePlan> captures;
  bool bridge_fast = false;

  // From this time both forwarded clocks stop for the rest of the test and
  // the transmit pins are no longer sampled or checked, so that a long
  // readout runs on the SDRAM and bus clocks alone. Flow errors of the model
  // are checked at this time, before the clocks stop.
  uint64_t quiet_from_ps = UINT64_MAX;
  bool bus_domain_reset = false;

  // Read window offset of the SDRAM model that the test is built for, given
  // by +sdram_read_offset_ps, whether no tap can reach the window or the
  // passing run is shorter than the training accepts, and training off
  int sdram_read_offset_ps = 0;
  bool training_unreachable = false;
  bool training_short = false;
  bool training_off = false;

  // Bus resets placed around the SDRAM ready change, one bus cycle apart
  int sweep_trials = 0;

  // Bank words flipped by the +ram_flip plusargs of the test, as corrected
  // and uncorrectable errors of each port
  std::array<std::array<uint32_t, 2>, 4> bank_errors{};
};

constexpr uint64_t STOP_SEARCH_PS = 50 * US;
constexpr uint64_t DOMAIN_RESET_HELD_PS = 20 * US;

uint64_t startup_bound(const TestSettings &settings);
int largest_watermark(const TestSettings &settings);
int bound_mode(const TestSettings &settings);
uint64_t domain_reset_time(const TestSettings &settings, int bit);
bool find_test(const std::string &name, TestSettings &settings);
std::vector<std::string> test_names();

}  // namespace tb

#endif
