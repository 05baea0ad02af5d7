// ============================================================================
// sdram_model.h
// Checking SDR SDRAM model, 16M x 32
// ============================================================================

#ifndef SDRAM_MODEL_H
#define SDRAM_MODEL_H

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <unordered_map>
#include <vector>

namespace sdram {

// Clocks at 125 MHz unless given in picoseconds
struct Timing {
  int burst = 8;
  int cas_latency = 3;
  int t_rp = 3;
  int t_rcd = 3;
  int t_rfc = 9;
  int t_wr = 2;
  int t_ras = 6;
  int t_rc = 8;
  int t_rrd = 2;
  int t_mrd = 2;
  int init_refreshes = 8;
  int refresh_postponed = 8;
  int refresh_pulled_in = 8;
  uint64_t power_up_ps = 100'000'000;
  uint64_t refresh_interval_ps = 7'812'500;
  uint64_t ras_max_ps = 120'000'000;
};

// Pins sampled at a rising edge of the SDRAM clock
struct Pins {
  bool cke = false;
  bool cs_n = true;
  bool ras_n = true;
  bool cas_n = true;
  bool we_n = true;
  unsigned ba = 0;
  unsigned a = 0;
  unsigned dqm = 0xF;
  bool dq_enable = false;
  uint32_t dq = 0;
};

// What the part drives after the edge, valid one access time later
struct Drive {
  bool enable = false;
  uint32_t value = 0;
};

enum class Command { inhibit, nop, active, read, write, burst_stop, precharge, refresh, mode };

const char *command_name(Command command);

class Model {
 public:
  explicit Model(std::string name, Timing timing = Timing());

  Drive tick(const Pins &pins, uint64_t time_ps);
  void finish(uint64_t time_ps);

  // Backdoor by bank, row and column
  bool peek(unsigned bank, unsigned row, unsigned column, uint32_t *value) const;
  void poke(unsigned bank, unsigned row, unsigned column, uint32_t value);

  int violations() const { return violations_; }
  const std::vector<std::string> &messages() const { return messages_; }
  bool ready() const { return phase_ == Phase::ready; }
  uint64_t clocks() const { return clock_; }
  uint64_t count(Command command) const { return counts_[static_cast<int>(command)]; }
  uint64_t write_beats() const { return write_beats_; }
  uint64_t masked_beats() const { return masked_beats_; }
  uint64_t read_beats() const { return read_beats_; }
  uint64_t unwritten_reads() const { return unwritten_reads_; }
  uint64_t longest_refresh_gap_ps() const { return longest_refresh_gap_ps_; }
  uint64_t resets() const { return resets_; }
  std::string summary() const;

  // Called with every violation after it is counted, for a testbench that
  // stops at once
  std::function<void(const std::string &)> on_violation;

 private:
  enum class Phase { power_up, precharged, refreshed, ready };

  struct Bank {
    bool open = false;
    unsigned row = 0;
    uint64_t activated = 0;
    uint64_t activated_ps = 0;
    uint64_t precharged = 0;
    uint64_t last_write = 0;
    uint64_t last_read = 0;
    bool written = false;
    bool read = false;
    bool activated_once = false;
    bool precharged_once = false;
  };

  struct Burst {
    bool active = false;
    bool write = false;
    unsigned bank = 0;
    unsigned row = 0;
    unsigned column = 0;
    uint64_t start = 0;
  };

  struct Cell {
    uint32_t value = 0;
    uint8_t bytes = 0;
  };

  void fail(const std::string &rule, const std::string &detail);
  void at_least(const std::string &rule, uint64_t since, bool happened, int clocks,
                const std::string &subject, const std::string &reference);
  void execute(Command command, const Pins &pins);
  void power_down();
  void write_beat(const Pins &pins);
  Drive read_output();
  void check_refresh_rate();
  static uint32_t key(unsigned bank, unsigned row, unsigned column);
  static unsigned beat_column(unsigned start, int beat);

  std::string name_;
  Timing timing_;
  Phase phase_ = Phase::power_up;
  bool started_ = false;
  bool previous_cke_ = false;
  uint64_t clock_ = 0;
  uint64_t time_ps_ = 0;
  uint64_t first_ps_ = 0;
  int init_refreshes_ = 0;

  Bank banks_[4];
  uint64_t last_activate_ = 0;
  bool activated_any_ = false;
  uint64_t last_refresh_ = 0;
  bool refreshed_any_ = false;
  uint64_t last_mode_ = 0;
  bool mode_loaded_ = false;
  uint64_t last_access_ = 0;
  bool accessed_any_ = false;

  Burst write_;
  Burst reads_[2];
  uint64_t read_windows_[2] = {};
  std::vector<unsigned> dqm_history_;

  bool refresh_counting_ = false;
  uint64_t refresh_start_ps_ = 0;
  uint64_t refreshes_counted_ = 0;
  uint64_t refresh_credit_ = 0;
  std::deque<uint64_t> recent_refresh_ps_;
  uint64_t last_refresh_ps_ = 0;
  uint64_t first_counted_refresh_ps_ = 0;
  uint64_t longest_refresh_gap_ps_ = 0;
  bool overdue_reported_ = false;

  uint64_t counts_[9] = {};
  uint64_t write_beats_ = 0;
  uint64_t masked_beats_ = 0;
  uint64_t read_beats_ = 0;
  uint64_t unwritten_reads_ = 0;
  uint64_t resets_ = 0;

  int violations_ = 0;
  std::vector<std::string> messages_;
  std::unordered_map<uint32_t, Cell> memory_;
};

}  // namespace sdram

#endif
