// ============================================================================
// tb_bench.h
// Testbench state behind the DPI functions
// ============================================================================

#ifndef TB_BENCH_H
#define TB_BENCH_H

#include "tb_bridge.h"
#include "tb_capture_predictor.h"
#include "tb_checks.h"
#include "tb_clocks.h"
#include "tb_model_link.h"
#include "tb_receiver.h"
#include "tb_receiver_257b.h"
#include "tb_report.h"
#include "tb_stimulus.h"
#include "tb_tests.h"

#include "efifo_capture.h"
#include "sdram_model.h"

#include <array>
#include <chrono>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace tb {

// Trace unit probes beside the recorder: the capture FIFO release count, the
// uncorrectable bank error counts of ports 0 and 1 and of ports 2 and 3, and
// the largest receive event backlog with its count
struct TraceProbes {
  int released;
  uint64_t bank_low;
  uint64_t bank_high;
  int backlog;
};

struct BenchOptions {
  std::string test;
  uint64_t seed = 0;
  uint64_t duration_us = 0;
  int lane_delay_max_ps = -1;
  int jitter_ps = -1;
  int sdram_read_offset_ps = 0;
  bool sdram_training_off = false;
};

class Bench {
 public:
  explicit Bench(const BenchOptions &options);

  int reset_n(uint64_t time_ps);
  int forwarded_half_period(int side, uint64_t time_ps);
  int forwarded_poll(int side) const { return clocks_[side & 1].stopped_poll(); }
  int source_code(int side, int lane, uint64_t time_ps);
  int lane_delay(int side, int lane) const { return lane_delay_ps_[side][lane]; }
  int jitter(int side, int lane);
  int transmit_sampled(uint64_t time_ps) const;
  void sink_bit(int side, int lane, int value, uint64_t time_ps);
  void tx_tick(uint64_t time_ps, int reset, int lost, int decision, int mode);
  void insertion_tick(uint64_t time_ps, int insertions);
  void probe_write(int port, uint64_t time_ps, const std::array<uint64_t, 4> &words);
  int bridge_edge(uint64_t time_ps, int strobes, int data);
  void attach_sdram(sdram::Model *model) { sdram_ = model; }
  int core_force(uint64_t time_ps) const;
  void trace_tick(uint64_t time_ps, int loads, int deletions, int recorder, uint64_t events,
                  const TraceProbes &probes);
  int done(uint64_t time_ps);
  int exit_status();

 private:
  struct StopEvent {
    StopPlan plan;
    bool triggered = false;
    uint64_t stop_ps = 0;
    uint64_t restart_ps = 0;
    uint64_t lost_ps = 0;
    uint64_t present_ps = 0;
    std::array<bool, 2> synced{};
    std::array<bool, 2> drained{};
    std::array<DrainResult, 2> drain{};
  };

  void configure();
  void start_scenario(uint64_t time_ps);
  void arm_events(uint64_t time_ps);
  void check_stop_trigger(int side, uint64_t time_ps);
  void transmit_reset(uint64_t time_ps);
  void transmit_release(uint64_t time_ps);
  void lost_changed(int side, bool lost, uint64_t time_ps);
  void lane_event(int port, int lane, LaneEvent event, uint64_t time_ps, uint32_t code);
  void received_word(int port, int lane, const LaneWord &word);
  bool transmit_quiet(uint64_t time_ps) const;
  void finish(uint64_t time_ps);
  void trim();
  void print_bound(const char *cause, const RecoveryBound &bound);

  // Register bus scenarios
  struct BusWindow {
    uint64_t request_end_ps = 0;
    uint64_t end_ps = 0;
  };

  struct CounterSnapshot {
    std::array<std::array<uint32_t, 10>, 4> value{};
    std::array<std::array<BusWindow, 10>, 4> window{};
  };

  struct TransmitWatch {
    bool active = false;
    uint64_t from_ps = 0;
    std::array<uint64_t, 2> last_bit_ps{};
    std::array<uint64_t, 2> longest_gap_ps{};
    std::vector<std::pair<uint64_t, int>> ones;
  };

  void start_bus();
  void expect(const Request &request, int status, int64_t data, CheckId check);
  void expect_then(const Request &request, int status, int64_t data, CheckId check,
                   std::function<void(const Reply &)> then);
  void write_registers(CheckId check);
  void read_registers(int port, const PortRegisters &registers, CheckId check);
  void check_count(int port, int counter, uint32_t value, BusWindow from, BusWindow to, CheckId check);
  void later(uint64_t time_ps, std::function<void(uint64_t)> action);
  uint64_t pin_delay_ps() const;
  void script_registers();
  void script_counters();
  void script_domain_reset();
  void script_domain_bit(int bit, uint64_t set_ps);
  void script_overflow();
  void script_config_kept();
  void script_secded();
  void finish_bus(uint64_t time_ps);
  bool quiet_window(uint64_t time_ps) const;

  // SDRAM model and status bit 27
  void sdram_edge(uint64_t time_ps);
  int sdram_busy(uint64_t from_ps, uint64_t to_ps) const;
  void expect_status(uint32_t value, uint32_t mask, CheckId check);
  void finish_sdram(uint64_t time_ps);

  // Capture path
  struct CaptureRun {
    CapturePlan plan;
    uint64_t arm_cycle = 0;
    uint64_t last_cycle = 0;
    uint64_t trigger_cycle = UINT64_MAX;
    uint64_t stop_cycle = UINT64_MAX;
    bool finished = false;
    std::vector<CaptureColumn> columns;
    std::vector<CaptureEvent> events;
    std::vector<std::pair<uint64_t, uint32_t>> released;
  };

  // Uncorrectable bank error counts of one port as the recorder takes them:
  // two synchronizer stages and the consumed count of each of the four
  // deskew and four elastic bank counts
  struct BankCounts {
    std::array<unsigned, 8> first{};
    std::array<unsigned, 8> synced{};
    std::array<unsigned, 8> consumed{};
  };

  struct CaptureResult {
    int status = -1;
    int64_t stop_address = -1;
    bool failed = false;
    uint32_t first = 0;
    uint32_t words = 0;
    uint32_t pins_from = 0;
    uint32_t pins_to = 0;
    std::vector<uint32_t> ring;
  };

  struct WalkColumn {
    uint64_t number = 0;
    std::array<uint64_t, 4> words{};
  };

  struct CaptureWalk {
    std::vector<WalkColumn> columns;
    std::vector<efifo_event_record> events;
    std::vector<std::string> faults;
    uint64_t dropped_columns = 0;
    uint64_t dropped_events = 0;
    uint64_t overruns = 0;
    uint64_t padding = 0;
    std::vector<uint64_t> event_units;
    std::vector<uint64_t> event_positions;
  };

  void match_columns();
  void release_columns(uint64_t time_ps);
  unsigned bank_records(int port, uint64_t counts, bool in_reset);
  void check_backlog(uint64_t time_ps, int backlog);
  void finish_capture(uint64_t time_ps);
  bool same_groups(size_t index, const CaptureResult &result, const CapturePrediction &prediction, uint64_t time_ps);
  bool model_prediction_agrees(size_t index, const CaptureRun &run, const CaptureResult &result, uint64_t time_ps);
  void script_capture();
  void schedule_capture(size_t index);
  void poll_capture(size_t index, std::shared_ptr<CaptureResult> result, uint64_t deadline_ps);
  void read_ring(size_t index, std::shared_ptr<CaptureResult> result, uint64_t time_ps);
  bool memory_word(uint32_t address, uint32_t *value) const;
  void check_pins_against_memory(size_t index, const CaptureResult &result, uint64_t time_ps);
  bool same_records(size_t index, const CaptureWalk &read, const CaptureWalk &want, uint64_t time_ps);
  std::string event_kinds(const CaptureWalk &walk) const;
  void walk_ring(const CaptureResult &result, CaptureWalk &walk) const;
  void compare_capture(size_t index, CaptureResult &result, uint64_t time_ps);
  void script_capture_resets();

  // SDRAM read training
  struct TrainingWatch {
    uint32_t result = 0;
    int zero_reads = 0;
    int zero_after_load = 0;
    int errors = 0;
  };

  void script_training();
  void finish_training(uint64_t time_ps, uint32_t status, uint32_t training, uint64_t ready_ps, bool refused,
                       int first, int last);
  void watch_training(TrainingWatch &watch, CheckId check, uint32_t training, bool loaded, uint64_t time_ps);
  void close_training_watch(const TrainingWatch &watch, CheckId check, uint64_t time_ps);

  // Bus domain reset alone
  void offered(Request request, uint64_t release_ps, int edge, int status, uint32_t data, uint32_t mask,
               std::function<void(const Reply &)> then);
  void force_bus_reset(uint64_t delay_ps, std::function<void(uint64_t from_ps, uint64_t release_ps)> after);
  void script_bus_reset();
  void script_bus_reset_config();
  void script_bus_reset_transmit();
  void script_bus_reset_status();
  void script_bus_reset_training();
  void wait_sdram_ready(uint64_t deadline_ps, std::function<void(uint64_t)> done);
  void calibrate_status(uint64_t release_end_ps, uint64_t previous_ps, std::shared_ptr<uint64_t> delay_low,
                        std::shared_ptr<uint64_t> delay_high);
  void refine_status(int round, std::shared_ptr<uint64_t> delay_low, std::shared_ptr<uint64_t> delay_high);

  // 257b ports, mode changes and the anchored schedule
  struct SlotSchedule {
    bool running = false;
    int mode = 0;
    uint64_t edge = 0;
    uint64_t decisions = 0;
    uint64_t faults = 0;
  };

  struct BlockSkew {
    uint64_t index = 0;
    int lanes = 0;
    uint64_t earliest_ps = 0;
    uint64_t latest_ps = 0;
  };

  void configure_257b();
  void block_event(int port, int lane, const BlockEvent &block);
  void output_mode(int port, int mode, uint64_t time_ps);
  void restart_receivers(int port, uint64_t time_ps);
  void check_schedule(uint64_t time_ps, int reset, int decision, int mode);
  bool port_quiet(int port, uint64_t time_ps) const;
  void check_checkpoints(uint64_t time_ps);
  void shift_schedule(uint64_t from_ps, uint64_t delta_ps);
  void script_configure();
  void script_mode_changes();
  void script_config_kept_257b();
  void finish_257b(uint64_t time_ps);
  void finish_config_kept_257b(uint64_t time_ps);
  void finish_operations(uint64_t time_ps);

  BenchOptions options_;
  TestSettings settings_;
  bool valid_ = false;
  Report report_;
  std::array<std::array<std::mt19937_64, 8>, 2> lane_random_;
  std::array<std::array<std::mt19937_64, 8>, 2> jitter_random_;

  uint64_t startup_ps_ = 0;
  uint64_t stop_recovery_ps_ = 0;
  uint64_t reset_recovery_ps_ = 0;
  uint64_t burst_recovery_ps_ = 0;
  bool plan_changed_ = false;
  bool quiet_checked_ = false;

  std::array<ForwardedClock, 2> clocks_;
  std::array<std::array<int, 8>, 2> lane_delay_ps_{};
  std::array<std::unique_ptr<PortSource>, 4> sources_;
  std::array<std::array<LaneReceiver, 8>, 2> receivers_;
  std::array<ColumnAssembler, 4> assemblers_;
  std::unique_ptr<ModelLink> model_;
  Disturbances windows_;
  std::array<std::unique_ptr<ProbeChecker>, 4> probes_;
  std::array<std::unique_ptr<StreamChecker>, 4> streams_;

  std::vector<StopEvent> stops_;
  std::vector<bool> bursts_armed_;
  bool transmit_in_reset_ = true;
  uint64_t transmit_reset_ps_ = 0;
  uint64_t transmit_release_ps_ = UINT64_MAX;
  std::vector<std::pair<uint64_t, uint64_t>> transmit_resets_;
  int lost_ = 0;
  uint64_t last_trim_ps_ = 0;

  std::unique_ptr<BridgeDevice> bridge_;
  std::vector<std::pair<uint64_t, std::function<void(uint64_t)>>> deferred_;
  std::vector<std::pair<uint64_t, uint64_t>> quiet_;
  std::array<std::deque<uint64_t>, 4> write_times_;
  TransmitWatch watch_;
  uint64_t tx_reset_tick_ps_ = 0;
  uint64_t tx_release_tick_ps_ = 0;
  std::array<int, 2> counted_{};

  std::array<std::array<BlockReceiver, 8>, 2> block_receivers_;
  std::array<int, 4> output_modes_{};
  std::array<uint64_t, 4> port_restart_ps_{};
  std::array<SlotSchedule, 4> schedules_;
  std::array<BlockSkew, 4> block_skew_;
  std::array<uint64_t, 4> r1_output_blocks_{};
  std::array<uint64_t, 4> invalid_output_blocks_{};
  int last_decision_modes_ = -1;
  bool probe_checked_ = false;
  size_t next_checkpoint_ = 0;
  std::vector<std::pair<uint64_t, uint64_t>> anchors_;
  std::vector<uint64_t> mode_change_ps_;

  sdram::Model *sdram_ = nullptr;
  bool sdram_ready_ = false;
  std::vector<std::pair<uint64_t, bool>> sdram_changes_;
  std::vector<std::pair<uint64_t, uint64_t>> stalls_;
  std::vector<std::pair<uint64_t, uint64_t>> sdram_resets_;
  uint64_t trace_cycle_ = 0;
  std::deque<std::pair<uint64_t, bool>> dut_loads_;
  std::deque<std::pair<std::array<uint64_t, 4>, int>> model_columns_;
  std::vector<CaptureRun> runs_;
  std::array<BankCounts, 4> bank_counts_{};
  std::array<unsigned, 4> bank_lanes_{};
  uint64_t bank_differences_ = 0;
  int largest_backlog_ = 0;
  int backlog_source_ = 0;
  uint64_t backlog_ps_ = 0;
  bool backlog_reported_ = false;
  bool capture_extra_ = false;
  uint64_t capture_script_end_ps_ = 0;
  uint64_t column_faults_ = 0;

  bool finished_ = false;
  bool failed_ = false;
  uint64_t last_poll_ps_ = 0;
  std::chrono::steady_clock::time_point wall_start_;
};

}  // namespace tb

#endif
