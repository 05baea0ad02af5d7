// ============================================================================
// tb_tests.cc
// Test settings and the test table
// ============================================================================

#include "tb_tests.h"

#include <functional>
#include <map>

namespace tb {

namespace {

using Builder = std::function<void(TestSettings &)>;

const std::array<std::array<int, 4>, 4> widest_skew = {{
    {{64, 0, 0, 0}},
    {{0, 0, 0, 64}},
    {{0, 64, 32, 0}},
    {{64, 0, 64, 0}},
}};

// ----------------------------------------------------------------------------
// Short tests
// ----------------------------------------------------------------------------
void smoke(TestSettings &test) {
  test.summary = "all 16 lanes, 0 ppm, short frames";
  test.duration_ps = 200 * US;
}

void drift(TestSettings &test) {
  test.summary = "+200 ppm host side, -200 ppm line side, 64-character skew";
  test.duration_ps = 300 * US;
  test.ppm = {{200.0, -200.0}};
  test.random_skew = false;
  test.skew = {{{{0, 64, 17, 40}}, {{64, 3, 0, 22}}, {{31, 0, 64, 9}}, {{5, 48, 2, 64}}}};
}

void servo(TestSettings &test) {
  test.summary = "+1,500 and -1,500 ppm to exercise deletion and insertion";
  test.duration_ps = 300 * US;
  test.ppm = {{1500.0, -1500.0}};
  test.traffic.run_chance = 0.3;
  test.traffic.run_min = 1;
  test.traffic.run_max = 30;
  test.skew_max = 16;
}

void errors(TestSettings &test) {
  test.summary = "coding errors, one lock-breaking burst on port 1";
  test.duration_ps = 300 * US;
  test.ppm = {{100.0, -100.0}};
  test.traffic.error_rate = 0.01;
  test.bursts.push_back({1, 2, 180 * US, 8});
}

void r2_sequences(TestSettings &test) {
  test.summary = "start-up into continuous sequences with markers, no gaps";
  test.duration_ps = 300 * US;
  test.ppm = {{1500.0, -1500.0}};
  test.traffic.sequences_only = true;
  test.traffic.run_min = 1;
  test.traffic.run_max = 300;
  test.traffic.marker_max = 300;
}

void r5_skew(TestSettings &test) {
  test.summary = "64-character skew both ways, markers every 64 columns";
  test.duration_ps = 300 * US;
  test.ppm = {{200.0, -200.0}};
  test.random_skew = false;
  test.skew = widest_skew;
  test.traffic.marker_min = 64;
  test.traffic.marker_max = 64;
}

void r6_lost_clock(TestSettings &test) {
  test.summary = "forwarded clock lost in a frame, a gap and a sequence run";
  test.duration_ps = 400 * US;
  test.traffic.run_chance = 0.4;
  test.traffic.run_min = 12;
  test.traffic.run_max = 60;
  test.traffic.frame_min = 24;
  test.stops.push_back({0, STOP_IN_FRAME, 60 * US, 10 * US});
  test.stops.push_back({1, STOP_IN_GAP, 160 * US, 10 * US});
  test.stops.push_back({0, STOP_IN_RUN, 260 * US, 10 * US});
}

void r3_min_gap(TestSettings &test) {
  test.summary = "537-word frames, gaps at the minimum register, +200 ppm";
  test.duration_ps = 300 * US;
  test.ppm = {{200.0, 200.0}};
  test.traffic.frame_min = 537;
  test.traffic.frame_max = 537;
  test.traffic.gap_min = 1;
  test.traffic.gap_max = 1;
  test.traffic.signal_chance = 0.0;
  test.traffic.run_chance = 0.0;
  test.traffic.marker_max = 400;
  test.no_site = true;
}

void reset_midtraffic(TestSettings &test) {
  test.summary = "reset_n pulsed in mid traffic";
  test.duration_ps = 300 * US;
  test.ppm = {{200.0, -200.0}};
  test.resets.push_back({120 * US, 2 * US});
}

// ----------------------------------------------------------------------------
// Long tests
// ----------------------------------------------------------------------------
void long_sweep(TestSettings &test) {
  test.summary = "full-length traffic, both sides swept over +/-200 ppm";
  test.duration_ps = 5000 * US;
  test.sweep = true;
  test.sweep_period_ps = 2000 * US;
  test.traffic.frame_max = 537;
  test.traffic.gap_max = 12;
  test.traffic.run_chance = 0.1;
  test.traffic.run_max = 200;
  test.traffic.marker_max = 3800;
  test.skew_max = 64;
  test.startup_ps = 700 * US;
}

void r3_min_gap_long(TestSettings &test) {
  r3_min_gap(test);
  test.summary = "537-word frames at the minimum gap for 3 ms at +200 ppm";
  test.duration_ps = 3000 * US;
}

void r6_lost_clock_long(TestSettings &test) {
  r6_lost_clock(test);
  test.summary = "forwarded clock lost twelve times, both sides, all positions";
  test.duration_ps = 1400 * US;
  test.stops.clear();
  for (int index = 0; index < 12; ++index)
    test.stops.push_back({index & 1, StopPosition(index % 3), (60 + 110 * uint64_t(index)) * US,
                          (5 + 3 * uint64_t(index)) * US});
}

const std::map<std::string, Builder> &table() {
  static const std::map<std::string, Builder> tests = {
      {"smoke", smoke},
      {"drift", drift},
      {"servo", servo},
      {"errors", errors},
      {"r2_sequences", r2_sequences},
      {"r5_skew", r5_skew},
      {"r6_lost_clock", r6_lost_clock},
      {"r3_min_gap", r3_min_gap},
      {"reset_midtraffic", reset_midtraffic},
      {"long_sweep", long_sweep},
      {"r3_min_gap_long", r3_min_gap_long},
      {"r6_lost_clock_long", r6_lost_clock_long},
  };
  return tests;
}

}  // namespace

bool find_test(const std::string &name, TestSettings &settings) {
  auto entry = table().find(name);
  if (entry == table().end()) return false;
  settings = TestSettings();
  settings.name = name;
  entry->second(settings);
  return true;
}

std::vector<std::string> test_names() {
  std::vector<std::string> names;
  for (const auto &entry : table()) names.push_back(entry.first);
  return names;
}

}  // namespace tb
