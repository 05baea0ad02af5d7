// ============================================================================
// tb_clocks.cc
// Forwarded receive clocks with offset, sweep and stops
// ============================================================================

#include "tb_clocks.h"

#include <cmath>

namespace tb {

void ForwardedClock::set_sweep(double amplitude_ppm, uint64_t period_ps, double phase) {
  sweep_ppm_ = amplitude_ppm;
  sweep_period_ps_ = period_ps;
  sweep_phase_ = phase;
}

void ForwardedClock::stop(uint64_t start_ps, uint64_t restart_ps) {
  stop_ps_ = start_ps;
  restart_ps_ = restart_ps;
}

double ForwardedClock::ppm(uint64_t time_ps) const {
  if (sweep_period_ps_ == 0) return offset_ppm_;

  // Triangle from -1 to +1 and back over one period
  double cycle = std::fmod(double(time_ps) / double(sweep_period_ps_) + sweep_phase_, 1.0);
  double triangle = cycle < 0.5 ? 4.0 * cycle - 1.0 : 3.0 - 4.0 * cycle;
  return offset_ppm_ + sweep_ppm_ * triangle;
}

// A stopped clock is asked again after 1 ns, so that a restart is taken
// within 1 ns of its time. A stop without restart, which ends the traffic of
// a long capture test before its readout, is asked every microsecond: at one
// poll a nanosecond on each side the two polls were half the time steps of
// the readout.
int ForwardedClock::stopped_poll() const {
  return restart_ps_ == UINT64_MAX ? QUIET_POLL_PS : STOPPED_POLL_PS;
}

// Half periods are whole picoseconds, so the ideal edge time is carried as a
// fraction and each call returns the rounded distance to the next edge. This
// keeps the average frequency exact at any offset.
int ForwardedClock::half_period(uint64_t time_ps) {
  if (stopped(time_ps)) {
    running_ = false;
    return 0;
  }
  if (time_ps >= restart_ps_) {
    stop_ps_ = UINT64_MAX;
    restart_ps_ = UINT64_MAX;
  }
  if (!running_) {
    running_ = true;
    edge_ps_ = double(time_ps);
  }

  double half = FORWARDED_HALF_PERIOD_PS / (1.0 + ppm(time_ps) * 1e-6);
  edge_ps_ += half;
  long long next = std::llround(edge_ps_);
  long long step = next - (long long)time_ps;
  if (step < 1) step = 1;
  return int(step);
}

}  // namespace tb
