// ============================================================================
// tb_clocks.h
// Forwarded receive clocks with offset, sweep and stops
// ============================================================================

#ifndef TB_CLOCKS_H
#define TB_CLOCKS_H

#include <cstdint>

namespace tb {

constexpr int FORWARDED_HALF_PERIOD_PS = 2000;
constexpr int REFERENCE_HALF_PERIOD_PS = 4000;
constexpr int USB_HALF_PERIOD_PS = 8333;
constexpr int UNIT_INTERVAL_PS = 2000;
constexpr uint64_t CHARACTER_PS = 10 * UNIT_INTERVAL_PS;
constexpr int STOPPED_POLL_PS = 1000;
constexpr int QUIET_POLL_PS = 1000000;

class ForwardedClock {
 public:
  void set_offset(double ppm) { offset_ppm_ = ppm; }
  void set_sweep(double amplitude_ppm, uint64_t period_ps, double phase);
  void stop(uint64_t start_ps, uint64_t restart_ps);

  int half_period(uint64_t time_ps);
  int stopped_poll() const;
  double ppm(uint64_t time_ps) const;
  bool stopped(uint64_t time_ps) const { return time_ps >= stop_ps_ && time_ps < restart_ps_; }
  bool stop_pending() const { return stop_ps_ != UINT64_MAX; }

 private:
  double offset_ppm_ = 0.0;
  double sweep_ppm_ = 0.0;
  uint64_t sweep_period_ps_ = 0;
  double sweep_phase_ = 0.0;
  uint64_t stop_ps_ = UINT64_MAX;
  uint64_t restart_ps_ = UINT64_MAX;
  bool running_ = false;
  double edge_ps_ = 0.0;
};

}  // namespace tb

#endif
