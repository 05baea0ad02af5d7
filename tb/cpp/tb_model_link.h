// ============================================================================
// tb_model_link.h
// Reference model link and code group comparison
// ============================================================================

#ifndef TB_MODEL_LINK_H
#define TB_MODEL_LINK_H

#include "tb_report.h"
#include "tb_tests.h"

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <utility>
#include <vector>

struct efifo_model;

namespace tb {

class ModelLink {
 public:
  using Excuse = std::function<bool(int port, uint64_t time_ps)>;

  ModelLink(Report &report, Excuse disturbed, const std::array<PortRegisters, 4> &registers);
  ~ModelLink();
  ModelLink(const ModelLink &) = delete;
  ModelLink &operator=(const ModelLink &) = delete;

  // slots and modes hold bit p for port p, or -1 when the design has no
  // decision probe
  void write(int port, uint64_t time_ps, const std::array<uint64_t, 4> &words);
  void tick(uint64_t time_ps, int reset, int lost, int slots, int modes);
  void received(int port, int lane, uint32_t code, uint64_t time_ps);
  void received_group(int port, int lane, uint32_t group, uint64_t time_ps);
  int mode(int port) const { return modes_[port]; }
  void check_flow(uint64_t time_ps, unsigned quiet_ports);
  void finish(uint64_t time_ps, unsigned quiet_ports);
  void quiet(uint64_t start_ps, uint64_t end_ps) { quiet_.push_back({start_ps, end_ps}); }
  void shift_quiet(uint64_t from_ps, uint64_t delta_ps) {
    for (auto &window : quiet_)
      if (window.first >= from_ps) {
        window.first -= delta_ps;
        window.second -= delta_ps;
      }
  }

  // Model counters as deletions, insertions, underflows, overflows, drains, aborts
  std::array<uint64_t, 6> counters(int port) const;
  bool pop_column(int port, std::array<uint64_t, 4> &words, int &op);
  void keep_deleted();
  const std::vector<uint64_t> &flow_times(int port) const { return flow_times_[port]; }


 private:
  struct Code {
    uint32_t code;
    uint64_t time_ps;
  };

  struct Lane {
    std::deque<Code> predicted;
    std::deque<Code> received;
    bool aligned = false;
    uint64_t groups = 0;
    uint64_t index = 0;
    uint64_t mismatches = 0;
    int consecutive = 0;
  };

  void compare(int port, int lane);
  void check_violations(uint64_t time_ps);
  void change_mode(int port, int mode, uint64_t time_ps);
  static bool seek_marker(std::deque<Code> &codes);

  Report &report_;
  Excuse disturbed_;
  std::array<PortRegisters, 4> registers_;
  std::array<int, 4> modes_{};
  bool probe_missing_ = false;
  efifo_model *model_ = nullptr;
  std::array<uint64_t, 4> violations_{};
  std::array<uint64_t, 4> excused_{};
  std::array<std::vector<uint64_t>, 4> flow_times_;
  std::array<std::array<Lane, 4>, 4> lanes_{};
  bool in_reset_ = true;
  uint64_t accept_after_ps_ = UINT64_MAX;
  uint64_t ticks_ = 0;
  std::vector<std::pair<uint64_t, uint64_t>> quiet_;
};

}  // namespace tb

#endif
