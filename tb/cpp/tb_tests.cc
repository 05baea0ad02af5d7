// ============================================================================
// tb_tests.cc
// Test settings and the test table
// ============================================================================

#include "tb_tests.h"

#include <algorithm>
#include <functional>
#include <map>

namespace tb {

namespace {

using Builder = std::function<void(TestSettings &)>;

// ----------------------------------------------------------------------------
// Figures of the recovery bound
// ----------------------------------------------------------------------------
constexpr uint64_t CHARACTER_TIME_PS = 20 * NS;
constexpr uint64_t COLUMN_TIME_PS = 80 * NS;
constexpr uint64_t WORD_CYCLE_PS = 20 * NS;

// The shell's PLL model locks 272 stable input periods after its input
// returns, on the next interval edge, so one interval of up to 16 periods is
// added. A reset_n pulse leaves the PLLs locked.
constexpr uint64_t PLL_LOCK_PERIODS = 272 + 16;
constexpr uint64_t RECEIVE_INPUT_PERIOD_PS = 4 * NS;
constexpr uint64_t REFERENCE_PERIOD_PS = 8 * NS;
constexpr uint64_t PRESENT_CYCLES = 256 + 4;

constexpr int DELAY_TAPS = 128;
constexpr int STEP_CYCLES = 4;
constexpr int TAP_STRIDE = 4;
constexpr int IGNORED_CHARACTERS = 16;
constexpr int DECODED_CHARACTERS = 64;
constexpr int LOCK_ORDERED_SETS = 3;
constexpr int SKEW_COLUMNS = 16;
constexpr int RECOGNITION = 3;
constexpr uint64_t LATENCY_LIMIT_PS = 5 * US;

// 257b lock of section 5.3: a setting passes with lock within 1,000 blocks
// and 64 valid blocks after it
constexpr uint64_t TAP_BLOCKS_257B = 1000 + 64;
constexpr uint64_t LOCK_BLOCKS_257B = 1000;
constexpr int SKEW_COLUMNS_257B = 28;
constexpr int R1_PAIR_EXTRA_COLUMNS = 4 + 8;

constexpr uint64_t TRAFFIC_PS = 200 * US;
constexpr uint64_t SETTLE_PS = 50 * US;
constexpr uint64_t LATENCY_SPAN_PS = 150 * US;

// Bus scenarios
constexpr uint64_t REGISTER_HOLD_PS = 250 * US;
constexpr uint64_t COUNTER_SETTLE_PS = 30 * US;
constexpr int OVERFLOW_LIMIT = 40;
constexpr double OVERFLOW_PPM = 200.0;

const std::array<std::array<int, 4>, 4> widest_skew = {{
    {{64, 0, 0, 0}},
    {{0, 0, 0, 64}},
    {{0, 64, 32, 0}},
    {{64, 0, 64, 0}},
}};

uint64_t last_stop_end(const TestSettings &test) {
  uint64_t end = 0;
  for (const StopPlan &stop : test.stops)
    end = std::max(end, stop.armed_ps + STOP_SEARCH_PS + stop.duration_ps +
                            recovery_bound(test.traffic, AFTER_CLOCK_STOP, largest_watermark(test),
                                           bound_mode(test)).total());
  return end;
}

uint64_t bound_of(const TestSettings &test, RecoveryCause cause) {
  return recovery_bound(test.traffic, cause, largest_watermark(test), bound_mode(test)).total();
}

// ----------------------------------------------------------------------------
// Short tests
// ----------------------------------------------------------------------------
void smoke(TestSettings &test) {
  test.summary = "all 16 lanes, 0 ppm, short frames";
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
}

void drift(TestSettings &test) {
  test.summary = "+200 ppm host side, -200 ppm line side, 64-character skew";
  test.ppm = {{200.0, -200.0}};
  test.random_skew = false;
  test.skew = {{{{0, 64, 17, 40}}, {{64, 3, 0, 22}}, {{31, 0, 64, 9}}, {{5, 48, 2, 64}}}};
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
}

void servo(TestSettings &test) {
  test.summary = "+1,500 and -1,500 ppm to exercise deletion and insertion";
  test.ppm = {{1500.0, -1500.0}};
  test.traffic.run_chance = 0.3;
  test.traffic.run_min = 1;
  test.traffic.run_max = 30;
  test.skew_max = 16;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
}

void errors(TestSettings &test) {
  test.summary = "coding errors, one lock-breaking burst on port 1";
  test.ppm = {{100.0, -100.0}};
  test.traffic.error_rate = 0.01;
  uint64_t burst = startup_bound(test) + SETTLE_PS;
  test.bursts.push_back({1, 2, burst, 8});
  test.duration_ps = burst + bound_of(test, AFTER_LOCK_LOSS) + TRAFFIC_PS;
}

void r2_sequences(TestSettings &test) {
  test.summary = "start-up into continuous sequences with markers, no gaps";
  test.ppm = {{1500.0, -1500.0}};
  test.traffic.sequences_only = true;
  test.traffic.run_min = 1;
  test.traffic.run_max = 300;
  test.traffic.marker_max = 300;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
}

void r5_skew(TestSettings &test) {
  test.summary = "64-character skew both ways, markers every 64 columns";
  test.ppm = {{200.0, -200.0}};
  test.random_skew = false;
  test.skew = widest_skew;
  test.traffic.marker_min = 64;
  test.traffic.marker_max = 64;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
}

// The stop on side 1 falls into the recovery of side 0, which shows that
// the host-to-line direction is left alone.
void r6_lost_clock(TestSettings &test) {
  test.summary = "forwarded clock lost in a frame, a gap and a sequence run";
  test.traffic.run_chance = 0.4;
  test.traffic.run_min = 12;
  test.traffic.run_max = 60;
  test.traffic.frame_min = 24;
  uint64_t first = startup_bound(test) + SETTLE_PS;
  test.stops.push_back({0, STOP_IN_FRAME, first, 10 * US});
  test.stops.push_back({1, STOP_IN_GAP, first + SETTLE_PS, 10 * US});
  test.stops.push_back({0, STOP_IN_RUN, last_stop_end(test) + SETTLE_PS, 10 * US});
  test.duration_ps = last_stop_end(test) + TRAFFIC_PS;
}

// The stops of r6_lost_clock with windows that excuse the receive side
// only, so that the output stream of each restart is checked
void lost_clock_restart(TestSettings &test) {
  r6_lost_clock(test);
  test.summary = "forwarded clock lost in a frame, a gap and a run, every restart checked";
  test.strict_restarts = true;
}

// The link comes up on the default traffic, because the lanes train slowly
// on maximum frames, and the minimum gap starts once every port runs.
void r3_min_gap(TestSettings &test) {
  test.summary = "537-word frames, gaps at the minimum register, +200 ppm";
  test.ppm = {{200.0, 200.0}};
  test.later = test.traffic;
  test.later.frame_min = 537;
  test.later.frame_max = 537;
  test.later.gap_min = 1;
  test.later.gap_max = 1;
  test.later.signal_chance = 0.0;
  test.later.run_chance = 0.0;
  test.later_ps = startup_bound(test);
  test.duration_ps = test.later_ps + 1400 * US;
  test.no_site = true;
}

void reset_midtraffic(TestSettings &test) {
  test.summary = "reset_n pulsed in mid traffic";
  test.ppm = {{200.0, -200.0}};
  uint64_t pulse = startup_bound(test) + SETTLE_PS;
  test.resets.push_back({pulse, 2 * US});
  test.duration_ps = pulse + 2 * US + bound_of(test, AFTER_RESET) + TRAFFIC_PS;
}

// ----------------------------------------------------------------------------
// Register bus tests
// ----------------------------------------------------------------------------
// The forwarded clocks are held stopped while registers are written, so no
// engine runs with a value that the model does not share.
void registers(TestSettings &test) {
  test.summary = "register map through the bridge, clocks held during the writes";
  test.bus = BUS_REGISTERS;
  test.hold_ps = REGISTER_HOLD_PS;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
}

void counters(TestSettings &test) {
  servo(test);
  test.summary = "event counters against the operations seen at the pins, +/-1,500 ppm";
  test.bus = BUS_COUNTERS;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS + COUNTER_SETTLE_PS;
}

void domain_reset(TestSettings &test) {
  test.summary = "each domain reset bit alone in mid traffic";
  test.ppm = {{200.0, -200.0}};
  test.bus = BUS_DOMAIN_RESET;
  for (PortRegisters &registers : test.registers) registers.limit = 999;
  test.duration_ps = domain_reset_time(test, 3) + DOMAIN_RESET_HELD_PS + TRAFFIC_PS;
}

// At +200 ppm with no deletion site the level rises one column in 5,000
// columns, or 400 us per column. From one below the lowest level of the
// servo band it passes the limit after (limit + 1 - (W - H - 1)) x 400 us.
void r3_overflow(TestSettings &test) {
  r3_min_gap(test);
  test.summary = "overflow limit 40, 537-word frames at the minimum gap, +200 ppm";
  test.no_site = false;
  test.bus = BUS_OVERFLOW;
  for (PortRegisters &registers : test.registers) registers.limit = OVERFLOW_LIMIT;

  const PortRegisters &registers = test.registers[0];
  uint64_t column_rise_ps = uint64_t(double(COLUMN_TIME_PS) / (OVERFLOW_PPM * 1e-6));
  int lowest = registers.nominal() - registers.hysteresis - 1;
  int highest = registers.nominal() + registers.hysteresis + 1;
  test.overflow_from_ps = test.later_ps + uint64_t(OVERFLOW_LIMIT + 1 - highest - 1) * column_rise_ps;
  test.overflow_due_ps = test.later_ps + uint64_t(OVERFLOW_LIMIT + 1 - lowest) * column_rise_ps +
                         uint64_t(frame_columns(test.later) + 1) * COLUMN_TIME_PS;
  test.duration_ps = test.overflow_due_ps + recovery_bound(test.later, AFTER_LOCK_LOSS).total() + TRAFFIC_PS;
}

// Port 0 runs at a watermark of 30 and port 1 at the default, with the same
// lane skew, so their latencies differ by the level alone.
void r8_config_kept(TestSettings &test) {
  servo(test);
  test.summary = "port 0 registers kept through a lost clock, latency follows the watermark";
  test.bus = BUS_CONFIG_KEPT;
  test.random_skew = false;
  test.skew = {{{{0, 3, 1, 2}}, {{0, 3, 1, 2}}, {{5, 0, 9, 2}}, {{0, 7, 1, 16}}}};
  test.registers[0].watermark = 30;
  test.registers[0].hysteresis = 3;
  test.registers[0].minimum_gap = 3;
  uint64_t stop = startup_bound(test) + SETTLE_PS;
  test.stops.push_back({0, STOP_IN_GAP, stop, 10 * US});
  test.duration_ps = last_stop_end(test) + TRAFFIC_PS;
}

// ----------------------------------------------------------------------------
// Long tests
// ----------------------------------------------------------------------------
void long_sweep(TestSettings &test) {
  test.summary = "full-length traffic, both sides swept over +/-200 ppm";
  test.sweep = true;
  test.sweep_period_ps = 2000 * US;
  test.traffic.frame_max = 537;
  test.traffic.gap_max = 12;
  test.traffic.run_chance = 0.1;
  test.traffic.run_max = 200;
  test.traffic.marker_max = 3800;
  test.skew_max = 64;
  test.duration_ps = std::max<uint64_t>(5000 * US, startup_bound(test) + 4000 * US);
}

void r3_min_gap_long(TestSettings &test) {
  r3_min_gap(test);
  test.summary = "537-word frames at the minimum gap for 3 ms at +200 ppm";
  test.duration_ps = test.later_ps + 3000 * US;
}

void r6_lost_clock_long(TestSettings &test) {
  r6_lost_clock(test);
  test.summary = "forwarded clock lost twelve times, both sides, all positions";
  test.stops.clear();

  // Each side waits for its own recovery before the next stop
  std::array<uint64_t, 2> ready{{startup_bound(test) + SETTLE_PS, startup_bound(test) + 2 * SETTLE_PS}};
  uint64_t back = recovery_bound(test.traffic, AFTER_CLOCK_STOP).total();
  for (int index = 0; index < 12; ++index) {
    int side = index & 1;
    uint64_t duration = (5 + 3 * uint64_t(index)) * US;
    test.stops.push_back({side, StopPosition(index % 3), ready[side], duration});
    ready[side] += STOP_SEARCH_PS + duration + back + SETTLE_PS;
  }
  test.duration_ps = last_stop_end(test) + TRAFFIC_PS;
}

// ----------------------------------------------------------------------------
// 257b tests
// ----------------------------------------------------------------------------
// The ports leave reset in 8b/10b, and the mode registers are written at
// once over the bus, so lanes and engines restart in 257b before traffic.
void in_257b(TestSettings &test, unsigned ports = 0xF) {
  for (int port = 0; port < 4; ++port)
    if ((ports >> port) & 1) test.registers[port].mode = 1;
  if (test.bus == BUS_IDLE) test.bus = BUS_CONFIGURE;
  test.anchored = true;
}

void checkpoint(TestSettings &test, uint64_t due_ps, unsigned ports, uint64_t from_ps) {
  Checkpoint point{due_ps, {}};
  for (int port = 0; port < 4; ++port) point.from_ps[port] = ((ports >> port) & 1) ? from_ps : 0;
  test.checkpoints.push_back(point);
}

void power_up(TestSettings &test) { checkpoint(test, startup_bound(test), 0, 0); }

void smoke_257b(TestSettings &test) {
  in_257b(test);
  smoke(test);
  test.summary = "all 16 lanes in 257b, 0 ppm, short frames";
  power_up(test);
}

void drift_257b(TestSettings &test) {
  in_257b(test);
  drift(test);
  test.summary = "257b, +200 ppm host side, -200 ppm line side, 64-character skew";
  power_up(test);
}

void servo_257b(TestSettings &test) {
  in_257b(test);
  servo(test);
  test.summary = "257b, +1,500 and -1,500 ppm to exercise deletion and insertion";
  power_up(test);
}

// Header and payload bit errors, and 40 error blocks on port 1 lane 2, of
// which 16 in one window of 64 blocks break its block lock
void errors_257b(TestSettings &test) {
  in_257b(test);
  test.summary = "257b header and payload bit errors, block lock lost on port 1 lane 2";
  test.ppm = {{100.0, -100.0}};
  test.traffic.error_rate = 0.01;
  uint64_t burst = startup_bound(test) + SETTLE_PS;
  test.bursts.push_back({1, 2, burst, 40});
  power_up(test);
  uint64_t due = burst + 40 * BLOCK_PS + bound_of(test, AFTER_LOCK_LOSS);
  checkpoint(test, due, 1u << 1, burst);
  test.duration_ps = due + TRAFFIC_PS;
}

void r2_sequences_257b(TestSettings &test) {
  in_257b(test);
  r2_sequences(test);
  test.summary = "257b, start-up into continuous sequences with markers, no gaps";
  power_up(test);
}

void r3_min_gap_257b(TestSettings &test) {
  in_257b(test);
  r3_min_gap(test);
  test.summary = "257b, 537-word frames, gaps at the minimum register, +200 ppm";
  power_up(test);
}

void r5_skew_257b(TestSettings &test) {
  in_257b(test);
  r5_skew(test);
  test.summary = "257b, 64-character skew both ways, markers every 64 columns";
  power_up(test);
}

void r6_lost_clock_257b(TestSettings &test) {
  in_257b(test);
  test.summary = "257b, forwarded clock lost in a frame, a gap and a sequence run";
  test.traffic.run_chance = 0.4;
  test.traffic.run_min = 12;
  test.traffic.run_max = 60;
  test.traffic.frame_min = 24;
  uint64_t first = startup_bound(test) + SETTLE_PS;
  test.stops.push_back({0, STOP_IN_FRAME, first, 10 * US});
  test.stops.push_back({1, STOP_IN_GAP, first + SETTLE_PS, 10 * US});
  power_up(test);
  Checkpoint both{last_stop_end(test), {{first, first, first + SETTLE_PS, first + SETTLE_PS}}};
  test.checkpoints.push_back(both);
  uint64_t third = last_stop_end(test) + SETTLE_PS;
  test.stops.push_back({0, STOP_IN_RUN, third, 10 * US});
  checkpoint(test, last_stop_end(test), 0x3, third);
  test.duration_ps = last_stop_end(test) + TRAFFIC_PS;
}

void reset_midtraffic_257b(TestSettings &test) {
  in_257b(test);
  test.summary = "257b, reset_n pulsed in mid traffic";
  test.ppm = {{200.0, -200.0}};
  uint64_t pulse = startup_bound(test) + SETTLE_PS;
  test.resets.push_back({pulse, 2 * US});
  power_up(test);
  uint64_t due = pulse + 2 * US + bound_of(test, AFTER_RESET);
  checkpoint(test, due, 0xF, pulse);
  test.duration_ps = due + TRAFFIC_PS;
}

void domain_reset_257b(TestSettings &test) {
  test.bus = BUS_DOMAIN_RESET;
  in_257b(test);
  domain_reset(test);
  test.summary = "257b, each domain reset bit alone in mid traffic";
  power_up(test);
  static const unsigned ports[] = {0x3, 0xC, 0xF};
  for (int bit = 0; bit < 3; ++bit) {
    uint64_t set = domain_reset_time(test, bit);
    checkpoint(test, set + DOMAIN_RESET_HELD_PS + bound_of(test, AFTER_RESET), ports[bit], set);
  }
}

// H0 and L1 in 257b, H1 and L0 in 8b/10b, so each side and each direction
// carries both formats
void mixed_modes(TestSettings &test) {
  in_257b(test, 0x9);
  drift(test);
  test.summary = "257b on H0 and L1, 8b/10b on H1 and L0, +/-200 ppm, 64-character skew";
  power_up(test);
}

// H1 changes to 257b and back in mid traffic, with one register write each
void mode_change(TestSettings &test) {
  test.bus = BUS_CONFIGURE;
  test.anchored = true;
  test.summary = "H1 changes from 8b/10b to 257b and back in mid traffic";
  test.ppm = {{200.0, -200.0}};
  test.mode_changes.push_back({1, 1, 0});
  power_up(test);
  uint64_t first = startup_bound(test) + SETTLE_PS;
  test.mode_changes.front().time_ps = first;
  uint64_t due = first + bound_of(test, AFTER_LOCK_LOSS);
  checkpoint(test, due, 1u << 1, first);
  uint64_t second = due + SETTLE_PS;
  test.mode_changes.push_back({1, 0, second});
  due = second + bound_of(test, AFTER_LOCK_LOSS);
  checkpoint(test, due, 1u << 1, second);
  test.duration_ps = due + TRAFFIC_PS;
}

void r1_mask_257b(TestSettings &test) {
  in_257b(test);
  test.summary = "257b, review case R1: SOF in word 3 of a block whose data word 0 starts with 0x01";
  test.traffic.r1_pairs = true;
  test.traffic.frame_max = 48;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
  power_up(test);
}

// Port 0 at watermark 27, hysteresis 3 and minimum gap 3 in 257b. The mode
// must survive a lost clock and then a receive domain reset of side 0.
void r8_config_kept_257b(TestSettings &test) {
  servo(test);
  in_257b(test);
  test.bus = BUS_CONFIG_KEPT_257B;
  test.summary = "257b mode and port 0 registers kept through a lost clock and a receive domain reset";
  test.random_skew = false;
  test.skew = {{{{0, 3, 1, 2}}, {{0, 3, 1, 2}}, {{5, 0, 9, 2}}, {{0, 7, 1, 16}}}};
  test.registers[0].watermark = 27;
  test.registers[0].hysteresis = 3;
  test.registers[0].minimum_gap = 3;
  power_up(test);
  uint64_t stop = startup_bound(test) + LATENCY_SPAN_PS;
  test.stops.push_back({0, STOP_IN_GAP, stop, 10 * US});
  checkpoint(test, last_stop_end(test), 0x3, stop);
  uint64_t reset = last_stop_end(test) + LATENCY_SPAN_PS;
  test.domain_bits.push_back({0, reset});
  uint64_t due = reset + DOMAIN_RESET_HELD_PS + bound_of(test, AFTER_RESET);
  checkpoint(test, due, 0x3, reset);
  test.duration_ps = due + TRAFFIC_PS;
}

// Review case R7: IDLE, LR, LR, LRR with N = 3 under insertion pressure
void r7_short_runs(TestSettings &test) {
  test.summary = "review case R7: IDLE, LR, LR, LRR at -1,500 ppm, no copy completes a run";
  test.ppm = {{-1500.0, -1500.0}};
  test.traffic.r7_pattern = true;
  test.traffic.run_chance = 0.6;
  test.traffic.run_min = 1;
  test.traffic.run_max = 3;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
}

void r7_short_runs_257b(TestSettings &test) {
  in_257b(test);
  r7_short_runs(test);
  test.summary = "257b, review case R7: IDLE, LR, LR, LRR at -1,500 ppm, no copy completes a run";
  power_up(test);
}

void latency_257b(TestSettings &test) {
  in_257b(test);
  test.summary = "257b pin-to-pin latency at the nominal watermark, 64-character skew, 0 ppm";
  test.random_skew = false;
  test.skew = widest_skew;
  test.duration_ps = startup_bound(test) + TRAFFIC_PS;
  power_up(test);
}

void drift_257b_long(TestSettings &test) {
  drift_257b(test);
  test.summary = "257b, 25 ms at +200 ppm host side and -200 ppm line side, operations counted";
  test.duration_ps = startup_bound(test) + 25000 * US;
  test.count_operations = true;
}

// ----------------------------------------------------------------------------
// Capture tests
// ----------------------------------------------------------------------------
// A readout moves about 0.9 bytes per bus cycle with the device rarely
// full, and a column takes about 4.6 ring words with its share of headers
// and events.
constexpr uint64_t CAPTURE_SETTLE_PS = 20 * US;
constexpr uint64_t CAPTURE_MARGIN_PS = 300 * US;
constexpr uint32_t EFIFO_RING_WORDS_TB = 16777080;

uint64_t readout_time(uint64_t capture_ps) {
  uint64_t words = capture_ps / COLUMN_TIME_PS * 46 / 10 + 2 * 145;
  return words * 4 * 16667 * 10 / 9 + CAPTURE_SETTLE_PS;
}

CapturePlan bit_capture(uint64_t arm_ps, uint64_t trigger_ps, uint32_t post) {
  CapturePlan plan;
  plan.source = 0;
  plan.post = post;
  plan.arm_ps = arm_ps;
  plan.trigger_ps = trigger_ps;
  plan.read_ps = trigger_ps + uint64_t(post) * COLUMN_TIME_PS + CAPTURE_SETTLE_PS;
  return plan;
}

// Port 0 sees its side swept over +/-12,000 ppm in 200 us, about 7 columns
// of drift each way. The sweep falls through 0 ppm near the arm, so the
// servo inserts and then deletes before the clock of side 0 is stopped, and
// the trigger comes 100 us after the stop, in the recovery.
void capture_midtraffic(TestSettings &test) {
  test.summary = "port 0 captured over a swept and a lost clock, register trigger";
  test.sweep = true;
  test.sweep_period_ps = 200 * US;
  test.sweep_ppm = {{12000.0, 0.0}};
  test.sweep_phase = {{0.67, 0.75}};
  test.bus = BUS_CAPTURE;
  test.bridge_fast = true;
  uint64_t start = startup_bound(test);
  test.stops.push_back({0, STOP_IN_GAP, start + 160 * US, 10 * US});
  uint64_t trigger = start + 160 * US + STOP_SEARCH_PS + 10 * US + 100 * US;
  test.captures.push_back(bit_capture(start, trigger, 300));
  uint64_t read = test.captures.back().read_ps;
  test.duration_ps = std::max(last_stop_end(test) + TRAFFIC_PS, read + readout_time(read - start)) + CAPTURE_MARGIN_PS;
}

// The trigger bit, a deletion through the trigger mask and an IDLE column
// in lane 0, one capture after another on port 0 at +1,500 ppm
void capture_triggers(TestSettings &test) {
  test.summary = "trigger bit, event kind and lane 0 compare, post-trigger count and stop address";
  test.ppm = {{1500.0, -1500.0}};
  test.bus = BUS_CAPTURE;
  test.bridge_fast = true;
  uint64_t start = startup_bound(test);
  test.captures.push_back(bit_capture(start, start + 20 * US, 300));
  uint64_t next = test.captures.back().read_ps + readout_time(44 * US);

  CapturePlan event = bit_capture(next, 0, 200);
  event.source = 1;
  event.mask = 1u << 0;
  event.read_ps = next + 150 * US;
  test.captures.push_back(event);
  next = event.read_ps + readout_time(150 * US);

  CapturePlan column = bit_capture(next, 0, 250);
  column.source = 2;
  column.mask = 0xFFFFFFFF;
  column.compare = 0xBC95B5B5;
  column.read_ps = next + 50 * US;
  test.captures.push_back(column);
  test.duration_ps = column.read_ps + readout_time(30 * US) + CAPTURE_MARGIN_PS;
}

// The controller is held for 150 us, far longer than the 1,024 entries of
// the capture FIFO last at 12.5 M entries per second.
void capture_overflow(TestSettings &test) {
  test.summary = "capture FIFO overrun with the SDRAM controller stalled";
  test.bus = BUS_CAPTURE;
  test.bridge_fast = true;
  uint64_t start = startup_bound(test);
  CapturePlan plan = bit_capture(start, start + 200 * US, 300);
  plan.stall_from_ps = start + 5 * US;
  plan.stall_ps = 150 * US;
  plan.expect_overrun = true;
  test.captures.push_back(plan);
  test.duration_ps = plan.read_ps + readout_time(200 * US) + CAPTURE_MARGIN_PS;
}

// Single flips in data bits of the port 0 banks and double flips in check
// bits of the port 1 banks, written well after link-up, by the plusargs of
// tests/top/tests.list. The double flips leave the data intact, so only the
// counters, the ERROR class and the bank error records tell them. Port 1 is
// captured from 120 us to 260 us after the start-up bound, around the reads
// of the flipped words, which come about 180 us after it.
void secded_top(TestSettings &test) {
  test.summary = "single and double bit errors in elastic and deskew bank RAMs, port 1 captured";
  test.bus = BUS_SECDED;
  test.bridge_fast = true;
  test.bank_errors[0] = {{2, 0}};
  test.bank_errors[1] = {{0, 2}};
  uint64_t start = startup_bound(test);
  CapturePlan plan = bit_capture(start + 120 * US, start + 260 * US, 200);
  plan.port = 1;
  plan.bank_errors = 2;
  test.captures.push_back(plan);
  test.duration_ps = plan.read_ps + readout_time(plan.read_ps - plan.arm_ps) + CAPTURE_MARGIN_PS;
}

// The first capture is ended by the SDRAM domain reset bit 20 us after its
// arm, and the second is armed 20 us after the release, in the power-up
// sequence of 100.6 us, so it is written only once the part is ready.
void capture_resets(TestSettings &test) {
  test.summary = "SDRAM domain reset in a capture and in a readout";
  test.ppm = {{200.0, -200.0}};
  test.bus = BUS_CAPTURE_RESETS;
  test.bridge_fast = true;
  uint64_t start = startup_bound(test);
  CapturePlan first = bit_capture(start, 0, 200);
  first.stop_ps = start + 20 * US;
  first.read_ps = first.stop_ps + DOMAIN_RESET_HELD_PS;
  test.captures.push_back(first);
  uint64_t arm = first.read_ps + 20 * US;
  test.captures.push_back(bit_capture(arm, arm + 20 * US, 200));
  test.duration_ps = arm + 200 * US + readout_time(40 * US) + 2 * 500 * US + CAPTURE_MARGIN_PS;
}

// Port 0 is armed at link-up and triggered 30 us later, with the bus domain
// forced into reset before and after the trigger, then twice in readouts of
// 1,000 words and twice with the bus idle. The 2 ms leave room for two
// readouts that never end, which the device gives up after 0.6 ms each.
void capture_bus_reset(TestSettings &test) {
  test.summary = "bus domain reset alone in a capture and in a readout";
  test.ppm = {{200.0, -200.0}};
  test.bus = BUS_CAPTURE_RESETS;
  test.bus_domain_reset = true;
  test.bridge_fast = true;
  uint64_t start = startup_bound(test);
  CapturePlan plan = bit_capture(start, start + 30 * US, 500);
  test.captures.push_back(plan);
  test.duration_ps = plan.read_ps + readout_time(plan.read_ps - start) + 2000 * US + CAPTURE_MARGIN_PS;
}

// All ports in 257b at +/-200 ppm with 64 characters of skew, port 0 armed
// at link-up and triggered by register 100 us later. A 257b column takes
// 64.3 ns against 80 ns in 8b/10b, so the readout bound is scaled by 5/4.
void capture_257b(TestSettings &test) {
  in_257b(test);
  drift(test);
  test.summary = "257b, port 0 captured at +/-200 ppm with 64 characters of skew, register trigger";
  test.bus = BUS_CAPTURE;
  test.bridge_fast = true;
  power_up(test);
  uint64_t start = startup_bound(test);
  test.captures.push_back(bit_capture(start, start + 100 * US, 300));
  uint64_t read = test.captures.back().read_ps;
  test.duration_ps = read + readout_time((read - start) * 5 / 4) + CAPTURE_MARGIN_PS;
}

// ----------------------------------------------------------------------------
// SDRAM read training
// ----------------------------------------------------------------------------
// Port 0 is captured as in capture_triggers once training is done, with the
// read window of the SDRAM model at the offset of the test's plusarg.
void training_capture(TestSettings &test, int offset_ps) {
  test.ppm = {{1500.0, -1500.0}};
  test.bus = BUS_TRAINING;
  test.bridge_fast = true;
  test.sdram_read_offset_ps = offset_ps;
  uint64_t start = startup_bound(test);
  test.captures.push_back(bit_capture(start, start + 20 * US, 300));
  test.duration_ps = test.captures.back().read_ps + readout_time(44 * US) + CAPTURE_MARGIN_PS;
}

void sdram_training(TestSettings &test) {
  test.summary = "read training at the nominal SDRAM read window, capture read back";
  training_capture(test, 0);
}

void sdram_training_early(TestSettings &test) {
  test.summary = "read training with the SDRAM read window 2.71 ns early, capture read back";
  training_capture(test, -2710);
}

void sdram_training_late(TestSettings &test) {
  test.summary = "read training with the SDRAM read window 2.71 ns late, capture read back";
  training_capture(test, 2710);
}

// At 2.81 ns early taps 71 to 127 pass, the shortest run accepted
void sdram_training_minimum(TestSettings &test) {
  test.summary = "read training with the shortest passing run accepted, capture read back";
  training_capture(test, -2810);
}

// Read delay register at 0x140 before a forced SDRAM reset, so the next
// power-up sequence skips the training and uses tap 64
void sdram_training_off(TestSettings &test) {
  test.summary = "read training turned off at tap 64, capture read back";
  training_capture(test, 0);
  test.training_off = true;
}

// The window 6 ns early is out of reach of every tap, so training fails,
// and arm and readout stay refused.
void sdram_training_unreachable(TestSettings &test) {
  test.summary = "read training with the SDRAM read window out of reach, failure reported";
  test.bus = BUS_TRAINING;
  test.sdram_read_offset_ps = -6000;
  test.training_unreachable = true;
  test.duration_ps = std::max(startup_bound(test) + TRAFFIC_PS, 700 * US);
}

// At 2.835 ns early taps 72 to 127 pass, one tap fewer than the shortest
// run that the training accepts
void sdram_training_short(TestSettings &test) {
  test.summary = "read training with a passing run one tap short, failure reported";
  test.bus = BUS_TRAINING;
  test.sdram_read_offset_ps = -2835;
  test.training_short = true;
  test.duration_ps = std::max(startup_bound(test) + TRAFFIC_PS, 700 * US);
}

// ----------------------------------------------------------------------------
// Bus domain reset alone
// ----------------------------------------------------------------------------
// H1 is written to 257b after link-up, and a forced bus reset later returns
// it to 8b/10b, as a write of mode 0 would
void bus_reset_config(TestSettings &test) {
  test.bus = BUS_RESET_CONFIG;
  test.anchored = true;
  test.summary = "bus domain reset alone: H1 back from 257b to 8b/10b, every register at its reset value";
  test.ppm = {{200.0, -200.0}};
  test.registers[0].limit = 999;
  test.registers[2].limit = 500;
  test.mode_changes.push_back({1, 1, 0});
  power_up(test);
  uint64_t first = startup_bound(test) + SETTLE_PS;
  test.mode_changes.front().time_ps = first;
  uint64_t due = first + bound_of(test, AFTER_LOCK_LOSS);
  checkpoint(test, due, 1u << 1, first);
  uint64_t second = due + SETTLE_PS;
  test.mode_changes.push_back({1, 0, second});
  due = second + bound_of(test, AFTER_LOCK_LOSS);
  checkpoint(test, due, 1u << 1, second);
  test.duration_ps = due + TRAFFIC_PS;
}

// Two captures, each armed by the first trace control write accepted after
// a bus reset that overlaps a transmit or an SDRAM domain reset, and each
// stopped by register. The post-trigger count keeps its reset value.
void bus_reset_transmit(TestSettings &test) {
  test.summary = "bus domain reset inside a transmit and an SDRAM domain reset, next arm acts once";
  test.ppm = {{200.0, -200.0}};
  test.bus = BUS_RESET_TRANSMIT;
  test.bridge_fast = true;
  uint64_t start = startup_bound(test);
  CapturePlan plan;
  plan.post = 1800000;
  plan.arm_ps = start;
  test.captures.push_back(plan);
  test.captures.push_back(plan);
  test.duration_ps = start + bound_of(test, AFTER_RESET) + 2 * readout_time(30 * US) + 300 * US + CAPTURE_MARGIN_PS;
}

// Each trial holds the SDRAM domain in reset by its bit and takes the
// delay to the bit 27 change plus about 10 us, 133 us with read training.
// The calibration takes up to six more releases.
void bus_reset_sdram_status(TestSettings &test) {
  test.summary = "bus domain reset in the bus cycles around the SDRAM ready change, status read at once";
  test.ppm = {{200.0, -200.0}};
  test.bus = BUS_RESET_STATUS;
  test.bridge_fast = true;
  test.sweep_trials = 16;
  test.duration_ps = startup_bound(test) + uint64_t(test.sweep_trials + 6) * 150 * US + 100 * US;
}

// Two read training cycles of about 125 us each, the writes and the two
// bus resets between them
void bus_reset_training(TestSettings &test) {
  test.summary = "bus domain reset alone between read delay writes and an SDRAM reset, training copies kept";
  test.ppm = {{200.0, -200.0}};
  test.bus = BUS_RESET_TRAINING;
  test.bridge_fast = true;
  test.duration_ps = startup_bound(test) + 500 * US;
}

// Traffic of the sustained capture runs: drift with full-length frames
void sustained_capture(TestSettings &test) {
  drift(test);
  test.traffic.frame_max = 537;
  test.traffic.run_chance = 0.1;
  test.traffic.run_max = 200;
  test.traffic.marker_max = 3800;
  test.bus = BUS_CAPTURE;
  test.bridge_fast = true;
  test.count_operations = true;
}

// All sixteen lanes at +/-200 ppm with 64 characters of skew and full-length
// frames, port 0 captured at the full column rate until the ring of
// 16,777,080 words has filled and wrapped: at the 226.5 MB/s measured over
// 20 ms the ring fills in 0.296 s, so a trigger 310 ms after the arm leaves
// about 5 % of it overwritten. The lanes have no jitter and no sub-bit delay,
// so the eight lanes of a side change together and the run takes about half
// the time steps; the short tests keep both. Once the capture has stopped the
// forwarded clocks stop and the transmit pins are no longer sampled, so the
// readout of the whole ring (about 1.2 s of bus time) runs on the SDRAM and
// bus clocks alone.
void capture_wrap_long(TestSettings &test) {
  sustained_capture(test);
  test.summary = "+/-200 ppm on every lane, port 0 captured around the full ring and read back whole";
  test.jitter_ps = 0;
  test.lane_delay_max_ps = 0;
  uint64_t start = startup_bound(test);
  CapturePlan plan = bit_capture(start, start + 310000 * US, 1000);
  plan.wrapped_words = EFIFO_RING_WORDS_TB;
  test.captures.push_back(plan);
  test.quiet_from_ps = plan.read_ps;
  test.duration_ps = plan.read_ps + 1600000 * US;
}

// capture_wrap_long in eight runs of the same capture, each of which reads
// one eighth of the ring through the pins and takes the rest from the SDRAM
// model's memory, so that each still compares the whole ring with the
// prediction. The whole readout through the pins takes about 1.2 s of bus
// time, which one run reads back at about 76 us a second; in eight parts the
// runs take the time of the capture and an eighth of the readout side by
// side. Each run prints a digest of the ring, which is the same in all eight.
constexpr uint32_t WRAP_PARTS = 8;

template <uint32_t PART>
void capture_wrap_long_part(TestSettings &test) {
  capture_wrap_long(test);
  test.summary = "+/-200 ppm on every lane, port 0 captured around the full ring, part " + std::to_string(PART) +
                 " of " + std::to_string(WRAP_PARTS) + " read back through the pins";
  test.captures.back().readout_part = PART - 1;
  test.captures.back().readout_parts = WRAP_PARTS;
}

// All sixteen lanes at +/-200 ppm with 64 characters of skew and full-length
// frames, and port 0 captured at the full column rate for 20 ms. The readout
// runs with the forwarded clocks stopped, as in capture_wrap_long.
void capture_sustained_long(TestSettings &test) {
  sustained_capture(test);
  test.summary = "+/-200 ppm on every lane, port 0 captured for 20 ms and read back whole";
  uint64_t start = startup_bound(test);
  test.captures.push_back(bit_capture(start, start + 20000 * US, 1000));
  uint64_t read = test.captures.back().read_ps;
  test.quiet_from_ps = read;
  test.duration_ps = read + readout_time(read - start) + CAPTURE_MARGIN_PS;
}

// The 257b counterpart of capture_sustained_long: every port in 257b, all
// lanes at +/-200 ppm, port 0 captured at the full column rate for 20 ms
void capture_sustained_257b_long(TestSettings &test) {
  in_257b(test);
  sustained_capture(test);
  test.summary = "257b, +/-200 ppm on every lane, port 0 captured for 20 ms and read back whole";
  power_up(test);
  uint64_t start = startup_bound(test);
  test.captures.push_back(bit_capture(start, start + 20000 * US, 1000));
  uint64_t read = test.captures.back().read_ps;
  test.quiet_from_ps = read;
  test.duration_ps = read + readout_time((read - start) * 5 / 4) + CAPTURE_MARGIN_PS;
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
      {"lost_clock_restart", lost_clock_restart},
      {"r3_min_gap", r3_min_gap},
      {"reset_midtraffic", reset_midtraffic},
      {"long_sweep", long_sweep},
      {"r3_min_gap_long", r3_min_gap_long},
      {"r6_lost_clock_long", r6_lost_clock_long},
      {"registers", registers},
      {"counters", counters},
      {"domain_reset", domain_reset},
      {"r3_overflow", r3_overflow},
      {"r8_config_kept", r8_config_kept},
      {"smoke_257b", smoke_257b},
      {"drift_257b", drift_257b},
      {"servo_257b", servo_257b},
      {"errors_257b", errors_257b},
      {"r2_sequences_257b", r2_sequences_257b},
      {"r3_min_gap_257b", r3_min_gap_257b},
      {"r5_skew_257b", r5_skew_257b},
      {"r6_lost_clock_257b", r6_lost_clock_257b},
      {"reset_midtraffic_257b", reset_midtraffic_257b},
      {"domain_reset_257b", domain_reset_257b},
      {"mixed_modes", mixed_modes},
      {"mode_change", mode_change},
      {"r1_mask_257b", r1_mask_257b},
      {"r8_config_kept_257b", r8_config_kept_257b},
      {"r7_short_runs", r7_short_runs},
      {"r7_short_runs_257b", r7_short_runs_257b},
      {"latency_257b", latency_257b},
      {"drift_257b_long", drift_257b_long},
      {"capture_midtraffic", capture_midtraffic},
      {"capture_triggers", capture_triggers},
      {"capture_overflow", capture_overflow},
      {"capture_resets", capture_resets},
      {"capture_bus_reset", capture_bus_reset},
      {"secded_top", secded_top},
      {"capture_wrap_long", capture_wrap_long},
      {"capture_wrap_long_1", capture_wrap_long_part<1>},
      {"capture_wrap_long_2", capture_wrap_long_part<2>},
      {"capture_wrap_long_3", capture_wrap_long_part<3>},
      {"capture_wrap_long_4", capture_wrap_long_part<4>},
      {"capture_wrap_long_5", capture_wrap_long_part<5>},
      {"capture_wrap_long_6", capture_wrap_long_part<6>},
      {"capture_wrap_long_7", capture_wrap_long_part<7>},
      {"capture_wrap_long_8", capture_wrap_long_part<8>},
      {"capture_sustained_long", capture_sustained_long},
      {"capture_257b", capture_257b},
      {"capture_sustained_257b_long", capture_sustained_257b_long},
      {"sdram_training", sdram_training},
      {"sdram_training_early", sdram_training_early},
      {"sdram_training_late", sdram_training_late},
      {"sdram_training_unreachable", sdram_training_unreachable},
      {"sdram_training_minimum", sdram_training_minimum},
      {"sdram_training_short", sdram_training_short},
      {"sdram_training_off", sdram_training_off},
      {"bus_reset_config", bus_reset_config},
      {"bus_reset_transmit", bus_reset_transmit},
      {"bus_reset_sdram_status", bus_reset_sdram_status},
      {"bus_reset_training", bus_reset_training},
  };
  return tests;
}

}  // namespace

// ----------------------------------------------------------------------------
// Recovery bound
// ----------------------------------------------------------------------------
// A pair of review case R1 adds a 14-word frame and up to a block of fill
int frame_columns(const TrafficPlan &plan) {
  return plan.sequences_only ? 0 : (plan.frame_max + 3) / 4;
}

// Longest stretch of a lane without K28.5, in characters
int comma_interval(const TrafficPlan &plan) { return 4 * (frame_columns(plan) + 1); }

// A marker due inside a frame follows its EOF, and one due next to a
// pending disparity error waits one more column.
int marker_spacing_limit(const TrafficPlan &plan) {
  return plan.marker_max + frame_columns(plan) + 1 + (plan.r1_pairs ? R1_PAIR_EXTRA_COLUMNS : 0);
}

RecoveryBound recovery_bound(const TrafficPlan &plan, RecoveryCause cause, int watermark, int mode) {
  RecoveryBound bound;
  switch (cause) {
    case AFTER_POWER_UP:
      bound.present_ps = PLL_LOCK_PERIODS * REFERENCE_PERIOD_PS + PRESENT_CYCLES * WORD_CYCLE_PS;
      break;
    case AFTER_RESET:
      bound.present_ps = PRESENT_CYCLES * WORD_CYCLE_PS;
      break;
    case AFTER_CLOCK_STOP:
      bound.present_ps = PLL_LOCK_PERIODS * RECEIVE_INPUT_PERIOD_PS + PRESENT_CYCLES * WORD_CYCLE_PS;
      break;
    case AFTER_LOCK_LOSS:
      break;
  }

  // Step to tap 0, test every fourth tap, step back to the centre
  int comma = comma_interval(plan);
  int tested = DELAY_TAPS / TAP_STRIDE;
  uint64_t steps = uint64_t(DELAY_TAPS - 1) * STEP_CYCLES + uint64_t(DELAY_TAPS - TAP_STRIDE) * STEP_CYCLES;
  if (mode) {
    uint64_t characters = steps + uint64_t(tested) * (TAP_STRIDE * STEP_CYCLES + IGNORED_CHARACTERS);
    bound.training_ps = characters * CHARACTER_TIME_PS + uint64_t(tested) * TAP_BLOCKS_257B * BLOCK_PS;
    bound.word_lock_ps = LOCK_BLOCKS_257B * BLOCK_PS;
  } else {
    uint64_t training = steps + uint64_t(tested) * (TAP_STRIDE * STEP_CYCLES + IGNORED_CHARACTERS + comma +
                                                    DECODED_CHARACTERS);
    bound.training_ps = training * CHARACTER_TIME_PS;
    bound.word_lock_ps = uint64_t(LOCK_ORDERED_SETS) * comma * CHARACTER_TIME_PS;
  }

  // Deskew and SEEK each wait for a source marker
  uint64_t column = mode ? COLUMN_257B_PS : COLUMN_TIME_PS;
  uint64_t spacing = uint64_t(marker_spacing_limit(plan));
  bound.deskew_ps = (spacing + (mode ? SKEW_COLUMNS_257B : SKEW_COLUMNS)) * column;
  bound.fill_ps = uint64_t(watermark + 1) * column;
  bound.seek_ps = spacing * column;
  bound.start_ps = uint64_t(frame_columns(plan) + RECOGNITION + 1 + (plan.r1_pairs ? R1_PAIR_EXTRA_COLUMNS : 0)) * column;

  // Fill and a run are placed only at the first column after them
  bool runs = plan.sequences_only || plan.run_chance > 0.0;
  uint64_t anchor = uint64_t(plan.gap_max + 2) + (runs ? uint64_t(plan.run_max + 2) : 0);
  bound.anchor_ps = anchor * column;
  bound.latency_ps = LATENCY_LIMIT_PS;
  return bound;
}

// The PLLs lock from time 0, and the transmit reset ends with reset_n or
// with the lock of the transmit PLL, whichever is later.
uint64_t startup_bound(const TestSettings &settings) {
  int watermark = largest_watermark(settings);
  int mode = bound_mode(settings);
  RecoveryBound bound = recovery_bound(settings.traffic, AFTER_POWER_UP, watermark, mode);
  uint64_t lock = PLL_LOCK_PERIODS * REFERENCE_PERIOD_PS;
  uint64_t startup = std::max(settings.reset_ps, lock) - lock + bound.total();
  if (settings.hold_ps)
    startup = std::max(startup, settings.hold_ps +
                                    recovery_bound(settings.traffic, AFTER_CLOCK_STOP, watermark, mode).total());
  return startup;
}

int largest_watermark(const TestSettings &settings) {
  int watermark = 0;
  for (const PortRegisters &registers : settings.registers)
    watermark = std::max(watermark, registers.nominal());
  return watermark;
}

// Bounds follow 257b lock when any port runs in 257b at any time
int bound_mode(const TestSettings &settings) {
  for (const PortRegisters &registers : settings.registers)
    if (registers.mode) return 1;
  for (const ModeChange &change : settings.mode_changes)
    if (change.mode) return 1;
  return 0;
}

// Bits 0 to 3 in turn, each after the recovery from the one before
uint64_t domain_reset_time(const TestSettings &settings, int bit) {
  uint64_t recovery = bound_of(settings, AFTER_RESET);
  uint64_t time = startup_bound(settings) + SETTLE_PS;
  for (int earlier = 0; earlier < bit; ++earlier)
    time += DOMAIN_RESET_HELD_PS + (earlier < 3 ? recovery : 0) + SETTLE_PS;
  return time;
}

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
