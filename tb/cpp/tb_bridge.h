// ============================================================================
// tb_bridge.h
// Host model of the synchronous FIFO bridge device
// ============================================================================

#ifndef TB_BRIDGE_H
#define TB_BRIDGE_H

#include "tb_report.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <utility>
#include <vector>

namespace tb {

constexpr uint64_t BUS_CYCLE_PS = 2 * 8333;

// ----------------------------------------------------------------------------
// Packets and status codes
// ----------------------------------------------------------------------------
constexpr uint8_t COMMAND_WRITE = 0x57;
constexpr uint8_t COMMAND_READ  = 0x52;
constexpr uint8_t COMMAND_BULK  = 0x42;

constexpr int STATUS_DONE     = 0x00;
constexpr int STATUS_UNMAPPED = 0x01;
constexpr int STATUS_RANGE    = 0x02;
constexpr int STATUS_RESET    = 0x03;
constexpr int STATUS_RUNNING  = 0x04;

struct Request {
  std::vector<uint8_t> bytes;
  uint8_t command = 0;
  uint32_t address = 0;
  uint32_t length = 0;
  int pause_after = -1;
  int pause_cycles = 0;
  uint64_t present_ps = 0;
  std::string label;
};

Request write_request(uint32_t address, uint32_t data);
Request read_request(uint32_t address);
Request bulk_request(uint32_t start, uint32_t length);
Request stray_bytes(const std::vector<uint8_t> &bytes);

struct Reply {
  bool complete = false;
  int status = -1;
  uint32_t data = 0;
  std::vector<uint32_t> words;
  uint64_t request_start_ps = 0;
  uint64_t request_end_ps = 0;
  uint64_t status_ps = 0;
  uint64_t end_ps = 0;
  uint64_t status_cycles = 0;
  bool dropped = false;
  int first_edge = 0;
};

// ----------------------------------------------------------------------------
// Bridge device with a scripted host behind it
// ----------------------------------------------------------------------------
struct BridgeTraffic {
  double full_chance = 0.3;
  double gap_chance = 0.25;
  int window = 4;
};

class BridgeDevice {
 public:
  using Done = std::function<void(const Reply &reply)>;
  using Action = std::function<void(uint64_t time_ps)>;
  using Ready = std::function<bool(uint64_t time_ps)>;

  BridgeDevice(Report &report, uint64_t seed, const BridgeTraffic &traffic);

  // Pins sampled before a rising edge of usb_clock, drive returned for after it
  int edge(uint64_t time_ps, int strobes, int data);

  // Script, run in order
  void access(const Request &request, Done done);
  void at(uint64_t time_ps, Action action);
  void when(Ready ready, Action action);
  void shift(uint64_t from_ps, uint64_t delta_ps);
  void run_next(const std::function<void()> &script);

  // Bus domain held in reset by the shell, not through reset_n
  void hold_bus_reset(uint64_t from_ps, uint64_t to_ps);
  bool bus_reset_forced(uint64_t time_ps) const;

  bool script_done() const { return steps_.empty() && sending_.empty() && waiting_.empty(); }
  uint64_t bytes_read() const { return bytes_read_; }
  uint64_t bytes_written() const { return bytes_written_; }
  void finish(uint64_t time_ps);

 private:
  struct Step {
    bool is_access = false;
    Request request;
    Done done;
    uint64_t time_ps = 0;
    Ready ready;
    Action action;
  };

  struct Pending {
    Request request;
    Done done;
    size_t sent = 0;
    uint64_t queued_cycle = 0;
    bool late = false;
    Reply reply;
    size_t received = 0;
    uint64_t request_end_cycle = 0;
    int edges = 0;
    std::vector<uint8_t> bytes;
  };

  void check_strobes(uint64_t time_ps, int rd_n, int wr_n, int oe_n, int siwu_n, int data);
  void host_byte(uint64_t time_ps);
  void reply_byte(uint64_t time_ps, uint8_t value);
  void complete(uint64_t time_ps, bool good);
  void drop(uint64_t time_ps);
  void run_script(uint64_t time_ps);
  size_t reply_length(const Pending &pending) const;

  Report &report_;
  BridgeTraffic traffic_;
  std::mt19937_64 random_;

  std::deque<Step> steps_;
  std::deque<Pending> sending_;
  std::deque<Pending> waiting_;
  std::deque<uint8_t> queue_;

  uint64_t cycle_ = 0;
  uint64_t hold_until_ = 0;
  int rxf_n_ = 1;
  int txe_n_ = 1;
  int data_ = 0;
  int previous_oe_n_ = 1;
  int previous_siwu_n_ = 1;
  int previous_reset_n_ = 0;
  bool siwu_due_ = false;
  bool in_bus_reset_ = false;
  std::vector<std::pair<uint64_t, uint64_t>> bus_resets_;
  uint64_t siwu_due_ps_ = 0;
  uint64_t bytes_read_ = 0;
  uint64_t bytes_written_ = 0;
};

}  // namespace tb

#endif
