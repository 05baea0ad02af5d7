// ============================================================================
// tb_bench_257b.cc
// 257b ports, mode changes and the anchored schedule
// ============================================================================

#include "tb_bench.h"

#include "efifo_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

namespace {

constexpr uint64_t PORT_QUIET_PS = 2 * US;
constexpr uint64_t ANCHOR_AFTER_PS = 20 * US;
constexpr uint64_t ANCHOR_STABLE_PS = 10 * US;
constexpr uint64_t MODE_TAKEN_PS = 5 * US;
constexpr uint64_t R1_BLOCKS_NEEDED = 20;
constexpr int SCHEDULE_PRINTED = 8;
constexpr uint64_t SCHEDULE_SELF_TEST_EDGES = 100000;

// Registers of the bus scenarios
constexpr uint32_t ADDRESS_MODE_BASE = 0x0100;
constexpr uint32_t PORT_STRIDE = 0x40;

int output_port(int side, int lane) { return (side == 1 ? 0 : 2) + lane / 4; }
unsigned long long wide(uint64_t value) { return (unsigned long long)value; }

// Column 8b + w is decided at edge 2 + floor((257 b + 32 w) / 10). The
// pattern repeats every ten blocks, which are 257 edges.
bool block_decision(uint64_t edge) {
  static const std::array<bool, 257> table = [] {
    std::array<bool, 257> marks{};
    for (int block = 0; block < 10; ++block)
      for (int word = 0; word < 8; ++word) marks[(257 * block + 32 * word) / 10] = true;
    return marks;
  }();
  return edge >= 2 && table[(edge - 2) % 257];
}

bool slot_decision(int mode, uint64_t edge) { return mode ? block_decision(edge) : edge % 4 == 3; }

}  // namespace

// ----------------------------------------------------------------------------
// Set-up
// ----------------------------------------------------------------------------
void Bench::configure_257b() {
  for (int side = 0; side < 2; ++side)
    for (int lane = 0; lane < 8; ++lane) {
      int port = output_port(side, lane);
      int port_lane = lane % 4;
      block_receivers_[side][lane].connect(
          [this, port, port_lane](uint32_t group, uint64_t time_ps) {
            model_->received_group(port, port_lane, group, time_ps);
          },
          [this, port, port_lane](const LaneWord &word) { received_word(port, port_lane, word); },
          [this, port, port_lane](const BlockEvent &block) { block_event(port, port_lane, block); });
    }

  if (bound_mode(settings_) == 0) return;

  // The codec and the slot schedule of the testbench against the model's
  std::vector<std::string> faults = codec_self_test();
  for (const std::string &fault : faults) report_.error(CHECK_STIMULUS, 0, "codec self-test: %s", fault.c_str());
  for (uint64_t edge = 0; edge < SCHEDULE_SELF_TEST_EDGES; ++edge)
    if (block_decision(edge) != (efifo_257b_decision(edge) != 0)) {
      report_.error(CHECK_STIMULUS, 0, "edge %llu: block schedule %d, model schedule %d", wide(edge),
                    int(block_decision(edge)), efifo_257b_decision(edge));
      break;
    }
  report_.enable(CHECK_SCHEDULE, 1000);
  if (!settings_.mode_changes.empty()) report_.enable(CHECK_MODE_CHANGE, 2 * settings_.mode_changes.size());
  if (settings_.count_operations) report_.enable(CHECK_OPERATIONS, 4);
  if (settings_.anchored)
    report_.info(0, "anchored schedule: %zu checkpoints, each reached when every port passes traffic",
                 settings_.checkpoints.size());
}

// ----------------------------------------------------------------------------
// Transmit side of a port
// ----------------------------------------------------------------------------
bool Bench::port_quiet(int port, uint64_t time_ps) const {
  return port_restart_ps_[port] != 0 && time_ps < port_restart_ps_[port] + PORT_QUIET_PS;
}

// A change of the transmit copy restarts the port alone, so its receivers,
// column pairing and stream check start again at this edge
void Bench::output_mode(int port, int mode, uint64_t time_ps) {
  output_modes_[port] = mode;
  port_restart_ps_[port] = time_ps;
  restart_receivers(port, time_ps);
  streams_[port]->transmit_reset();
  assemblers_[port].restart(time_ps);
  block_skew_[port] = BlockSkew();
  mode_change_ps_.push_back(time_ps);
  report_.info(time_ps, "port %d transmit copy of the mode reads %s", port, mode ? "257b" : "8b/10b");
}

void Bench::restart_receivers(int port, uint64_t time_ps) {
  int side = port < 2 ? 1 : 0;
  for (int lane = 0; lane < 4; ++lane) {
    int pin = (port & 1) * 4 + lane;
    if (output_modes_[port]) {
      block_receivers_[side][pin].restart(time_ps);
    } else {
      block_receivers_[side][pin].stop();
      receivers_[side][pin].restart();
    }
  }
}

// The four lanes of a port share one block schedule
void Bench::block_event(int port, int lane, const BlockEvent &block) {
  if (lane == 0 && block.r1) ++r1_output_blocks_[port];
  if (!block.valid) ++invalid_output_blocks_[port];
  if (transmit_quiet(block.start_ps) || port_quiet(port, block.start_ps)) return;
  BlockSkew &skew = block_skew_[port];
  if (skew.lanes == 0 || block.index != skew.index) {
    if (skew.lanes != 0 && skew.lanes != 4)
      report_.error(CHECK_LANE_SKEW, block.start_ps, "port %d lane %d sent block %llu while block %llu was open",
                    port, lane, wide(block.index), wide(skew.index));
    skew = BlockSkew();
    skew.index = block.index;
    skew.earliest_ps = block.start_ps;
  }
  ++skew.lanes;
  skew.earliest_ps = std::min(skew.earliest_ps, block.start_ps);
  skew.latest_ps = std::max(skew.latest_ps, block.start_ps);
  if (skew.lanes < 4) return;
  report_.evidence(CHECK_LANE_SKEW);
  if (skew.latest_ps - skew.earliest_ps > CHARACTER_PS)
    report_.error(CHECK_LANE_SKEW, block.start_ps, "port %d block %llu starts %llu ps apart on its lanes", port,
                  wide(block.index), wide(skew.latest_ps - skew.earliest_ps));
  skew.lanes = 0;
}

// Decisions of every port against the phase counter in 8b/10b and against
// the block schedule in 257b. Edge 0 follows the transmit reset, or the edge
// at which the changed transmit copy is first seen.
void Bench::check_schedule(uint64_t time_ps, int reset, int decision, int mode) {
  if (decision < 0 || mode < 0) {
    if (!probe_checked_ && report_.enabled(CHECK_SCHEDULE))
      report_.error(CHECK_SCHEDULE, time_ps, "the design has no probe_decision and probe_mode");
    probe_checked_ = true;
    return;
  }
  if (!probe_checked_ && !report_.enabled(CHECK_SCHEDULE)) report_.enable(CHECK_SCHEDULE, 100);
  probe_checked_ = true;

  for (int port = 0; port < 4; ++port) {
    SlotSchedule &schedule = schedules_[port];
    int port_mode = (mode >> port) & 1;
    bool made = (decision >> port) & 1;
    if (reset || (last_decision_modes_ >= 0 && port_mode != ((last_decision_modes_ >> port) & 1))) {
      schedule.running = false;
      continue;
    }
    if (!schedule.running) {
      schedule.running = true;
      schedule.mode = port_mode;
      schedule.edge = 0;
    }
    bool due = slot_decision(schedule.mode, schedule.edge);
    if (made) {
      ++schedule.decisions;
      report_.evidence(CHECK_SCHEDULE);
    }
    if (made != due && ++schedule.faults <= SCHEDULE_PRINTED)
      report_.error(CHECK_SCHEDULE, time_ps, "port %d %s edge %llu: decision %s, schedule %s", port,
                    schedule.mode ? "257b" : "8b/10b", wide(schedule.edge), made ? "made" : "missing",
                    due ? "due" : "not due");
    else if (made != due)
      report_.error(CHECK_SCHEDULE, time_ps, "port %d decision mismatch", port);
    ++schedule.edge;
  }
  last_decision_modes_ = mode;
}

// ----------------------------------------------------------------------------
// Anchored schedule
// ----------------------------------------------------------------------------
void Bench::check_checkpoints(uint64_t time_ps) {
  while (next_checkpoint_ < settings_.checkpoints.size()) {
    const Checkpoint &point = settings_.checkpoints[next_checkpoint_];
    if (time_ps >= point.due_ps) {
      report_.info(time_ps, "checkpoint %zu reached only at its bound", next_checkpoint_);
      ++next_checkpoint_;
      continue;
    }

    // Every earlier event has happened and every port runs again
    uint64_t latest = *std::max_element(point.from_ps.begin(), point.from_ps.end());
    if (time_ps < latest + ANCHOR_AFTER_PS) return;
    for (const StopEvent &event : stops_)
      if (event.plan.armed_ps < point.due_ps && (!event.triggered || time_ps < event.restart_ps)) return;
    for (const ResetPulse &pulse : settings_.resets)
      if (pulse.start_ps < point.due_ps && time_ps < pulse.start_ps + pulse.width_ps) return;
    for (int port = 0; port < 4; ++port) {
      const StreamChecker &stream = *streams_[port];
      uint64_t sync = stream.last_sync_ps();
      if (!stream.synced() || sync == 0 || time_ps < sync + ANCHOR_STABLE_PS) return;
      if (point.from_ps[port] && stream.sync_after(point.from_ps[port]) == UINT64_MAX) return;
    }

    uint64_t delta = point.due_ps - time_ps;
    windows_.close(time_ps);
    shift_schedule(point.due_ps, delta);
    anchors_.push_back({time_ps, delta});
    report_.info(time_ps, "checkpoint %zu reached, the rest of the test moves %s earlier", next_checkpoint_,
                 format_time(delta).c_str());
    ++next_checkpoint_;
  }
}

void Bench::shift_schedule(uint64_t from_ps, uint64_t delta_ps) {
  auto move = [from_ps, delta_ps](uint64_t &time_ps) {
    if (time_ps != UINT64_MAX && time_ps >= from_ps) time_ps -= delta_ps;
  };
  for (StopEvent &event : stops_)
    if (!event.triggered) move(event.plan.armed_ps);
  for (StopPlan &stop : settings_.stops) move(stop.armed_ps);
  for (ResetPulse &pulse : settings_.resets) move(pulse.start_ps);
  for (BurstPlan &burst : settings_.bursts) move(burst.armed_ps);
  for (ModeChange &change : settings_.mode_changes) move(change.time_ps);
  for (auto &bit : settings_.domain_bits) move(bit.second);
  for (Checkpoint &point : settings_.checkpoints) {
    move(point.due_ps);
    for (uint64_t &from : point.from_ps)
      if (from) move(from);
  }
  move(settings_.later_ps);
  move(settings_.duration_ps);
  move(settings_.overflow_from_ps);
  move(settings_.overflow_due_ps);
  move(settings_.quiet_from_ps);
  if (settings_.quiet_from_ps != UINT64_MAX)
    for (ForwardedClock &clock : clocks_) clock.stop(settings_.quiet_from_ps, UINT64_MAX);
  for (auto &entry : deferred_) move(entry.first);
  bridge_->shift(from_ps, delta_ps);
  windows_.shift(from_ps, delta_ps);
  model_->shift_quiet(from_ps, delta_ps);
}

// ----------------------------------------------------------------------------
// Bus scenarios
// ----------------------------------------------------------------------------
void Bench::script_configure() {
  int accesses = 0;
  static const PortRegisters defaults;
  for (const PortRegisters &registers : settings_.registers) {
    accesses += 6;
    accesses += registers.mode != defaults.mode;
    accesses += registers.watermark != defaults.watermark;
    accesses += registers.hysteresis != defaults.hysteresis;
    accesses += registers.minimum_gap != defaults.minimum_gap;
    accesses += registers.recognition != defaults.recognition;
    accesses += registers.limit != defaults.limit;
  }
  uint64_t writes = 1 + settings_.resets.size();
  report_.enable(CHECK_REGISTERS, writes * uint64_t(accesses) + 2 * settings_.mode_changes.size());
  bridge_->at(settings_.reset_ps + US, nullptr);
  write_registers(CHECK_REGISTERS);
  script_mode_changes();

  // A reset_n pulse also resets the registers, so they are written again
  for (const ResetPulse &pulse : settings_.resets) {
    bridge_->at(pulse.start_ps + pulse.width_ps + US, nullptr);
    write_registers(CHECK_REGISTERS);
  }
}

// One write of the mode register each. The source changes its line code
// when the write is answered, as the partner of a real link would.
void Bench::script_mode_changes() {
  for (size_t index = 0; index < settings_.mode_changes.size(); ++index) {
    bridge_->at(settings_.mode_changes[index].time_ps, [this, index](uint64_t time_ps) {
      const ModeChange &change = settings_.mode_changes[index];
      report_.info(time_ps, "port %d mode register written to %s", change.port, change.mode ? "257b" : "8b/10b");
      windows_.open(1u << change.port, time_ps, time_ps + burst_recovery_ps_);
    });
    const ModeChange &change = settings_.mode_changes[index];
    uint32_t address = ADDRESS_MODE_BASE + PORT_STRIDE * uint32_t(change.port);
    expect_then(write_request(address, uint32_t(change.mode)), STATUS_DONE, -1, CHECK_REGISTERS,
                [this, index](const Reply &) {
                  const ModeChange &written = settings_.mode_changes[index];
                  sources_[written.port]->change_mode(written.mode);
                });
    expect(read_request(address), STATUS_DONE, change.mode, CHECK_REGISTERS);
  }
}

// The registers of ports 0 and 1 are read after the lost clock, and the
// receive domain reset of side 0 runs with the checks of domain_reset
void Bench::script_config_kept_257b() {
  report_.enable(CHECK_REGISTERS, 24);
  report_.enable(CHECK_CONFIG_KEPT, 3 + 12 + 12);
  report_.enable(CHECK_DOMAIN_RESET, 10);
  report_.enable(CHECK_LOST_CLOCK, 2);
  bridge_->at(settings_.reset_ps + US, nullptr);
  write_registers(CHECK_REGISTERS);

  const StopPlan &stop = settings_.stops.front();
  bridge_->at(stop.armed_ps + STOP_SEARCH_PS + stop.duration_ps + stop_recovery_ps_, nullptr);
  for (int port = 0; port < 2; ++port) read_registers(port, settings_.registers[port], CHECK_CONFIG_KEPT);

  for (const auto &bit : settings_.domain_bits) {
    script_domain_bit(bit.first, bit.second);
    for (int port = 0; port < 2; ++port) read_registers(port, settings_.registers[port], CHECK_CONFIG_KEPT);
  }
}

// ----------------------------------------------------------------------------
// End of test
// ----------------------------------------------------------------------------
void Bench::finish_257b(uint64_t time_ps) {
  // Codecs and injected errors of the 257b sources
  for (int port = 0; port < 4; ++port) {
    const PortSource &source = *sources_[port];
    const BlockStatistics &blocks = source.blocks();
    if (blocks.blocks == 0) continue;
    report_.info(time_ps,
                 "port %d source: %llu lane blocks, %llu header errors, %llu payload errors, %llu error blocks, "
                 "%llu invalid, %llu R1 blocks in lane 0, %llu words compared with the model decoder",
                 port, wide(blocks.blocks), wide(blocks.header_flips), wide(blocks.payload_flips),
                 wide(blocks.error_blocks), wide(blocks.invalid_blocks), wide(blocks.r1_blocks),
                 wide(blocks.decoder_words));
    if (blocks.encoder_mismatches || blocks.decoder_mismatches)
      report_.error(CHECK_STIMULUS, time_ps, "port %d: %llu blocks differ from the model encoder, %llu words from the model decoder, first %s",
                    port, wide(blocks.encoder_mismatches), wide(blocks.decoder_mismatches),
                    blocks.first_mismatch.c_str());
    if (blocks.decoder_words == 0)
      report_.error(CHECK_STIMULUS, time_ps, "port %d: the model decoder never locked on the source", port);
    if (settings_.traffic.error_rate > 0.0 && (blocks.header_flips == 0 || blocks.payload_flips == 0))
      report_.error(CHECK_STIMULUS, time_ps, "port %d: no header error or no payload error injected", port);
    if (settings_.traffic.r1_pairs && blocks.r1_blocks < R1_BLOCKS_NEEDED)
      report_.error(CHECK_STIMULUS, time_ps, "port %d sent %llu blocks of case R1, %llu needed", port,
                    wide(blocks.r1_blocks), wide(R1_BLOCKS_NEEDED));
    if (settings_.traffic.r1_pairs)
      report_.info(time_ps, "port %d: %llu blocks of case R1 at the transmit pins", port, wide(r1_output_blocks_[port]));
  }
  for (const BurstPlan &burst : settings_.bursts)
    if (settings_.registers[burst.port].mode && sources_[burst.port]->blocks().error_blocks == 0)
      report_.error(CHECK_STIMULUS, time_ps, "port %d lane %d sent no error block", burst.port, burst.lane);

  // Review case R7 needs insertions to have been tried
  if (settings_.traffic.r7_pattern)
    for (int port = 0; port < 4; ++port)
      if (streams_[port]->statistics().insertions == 0)
        report_.error(CHECK_SEQUENCES, time_ps, "port %d inserted no column, so case R7 saw no pressure", port);

  // Decisions per port
  for (int port = 0; port < 4; ++port)
    if (schedules_[port].decisions)
      report_.info(time_ps, "port %d: %llu slot decisions, %llu off the schedule, %llu invalid blocks sent", port,
                   wide(schedules_[port].decisions), wide(schedules_[port].faults),
                   wide(invalid_output_blocks_[port]));

  // Each mode change is taken by the transmit copy and the port runs again
  for (const ModeChange &change : settings_.mode_changes) {
    bool taken = false;
    for (uint64_t when : mode_change_ps_)
      if (when >= change.time_ps && when <= change.time_ps + MODE_TAKEN_PS) taken = true;
    if (!taken)
      report_.error(CHECK_MODE_CHANGE, change.time_ps, "port %d transmit copy did not change within %s",
                    change.port, format_time(MODE_TAKEN_PS).c_str());
    else
      report_.evidence(CHECK_MODE_CHANGE);
    uint64_t resumed = streams_[change.port]->sync_after(change.time_ps);
    if (resumed == UINT64_MAX || resumed > change.time_ps + burst_recovery_ps_) {
      report_.error(CHECK_MODE_CHANGE, change.time_ps, "port %d did not pass traffic within %s of the change",
                    change.port, format_time(burst_recovery_ps_).c_str());
    } else {
      report_.evidence(CHECK_MODE_CHANGE);
      report_.info(resumed, "port %d passed traffic %s after its mode change, bound %s", change.port,
                   format_time(resumed - change.time_ps).c_str(), format_time(burst_recovery_ps_).c_str());
    }
    if (model_->mode(change.port) != settings_.mode_changes.back().mode && &change == &settings_.mode_changes.back())
      report_.error(CHECK_MODE_CHANGE, time_ps, "model port %d ended in the wrong mode", change.port);
  }

  if (settings_.bus == BUS_CONFIG_KEPT_257B) finish_config_kept_257b(time_ps);
  if (settings_.count_operations) finish_operations(time_ps);
}

// Port 0 holds (27 - 3) - (16 + 2) = 6 columns more than port 1, before the
// stop, after its recovery and after the receive domain reset
void Bench::finish_config_kept_257b(uint64_t time_ps) {
  const PortRegisters &high = settings_.registers[0];
  const PortRegisters &low = settings_.registers[1];
  int columns = (high.nominal() - high.hysteresis) - (low.nominal() + low.hysteresis);
  double margin = double(columns) * double(COLUMN_257B_PS);
  if (stops_.empty() || !stops_.front().triggered || anchors_.size() < 3) {
    report_.error(CHECK_CONFIG_KEPT, time_ps, "the stop or a recovery of r8_config_kept_257b did not happen");
    return;
  }
  std::vector<std::pair<uint64_t, uint64_t>> spans = {
      {anchors_[0].first, stops_.front().stop_ps},
      {anchors_[1].first, settings_.domain_bits.front().second},
      {anchors_[2].first, time_ps},
  };
  for (const auto &span : spans) {
    std::array<double, 2> mean{};
    for (int port = 0; port < 2; ++port) {
      double sum = 0.0;
      size_t count = 0;
      for (const auto &sample : streams_[port]->latencies())
        if (sample.first >= span.first && sample.first < span.second) {
          sum += double(sample.second);
          ++count;
        }
      mean[port] = count ? sum / double(count) : 0.0;
      if (count < 4)
        report_.error(CHECK_CONFIG_KEPT, span.first, "port %d has %zu latency samples from %s to %s", port, count,
                      format_time(span.first).c_str(), format_time(span.second).c_str());
    }
    char text[160];
    std::snprintf(text, sizeof text, "from %s: port 0 latency %.3f us, port 1 %.3f us, at least %.3f us apart",
                  format_time(span.first).c_str(), mean[0] * 1e-6, mean[1] * 1e-6, margin * 1e-6);
    report_.note(CHECK_CONFIG_KEPT, text);
    if (mean[0] < mean[1] + margin)
      report_.error(CHECK_CONFIG_KEPT, span.first, "port 0 latency %.3f us is not %.3f us above port 1 at %.3f us",
                    mean[0] * 1e-6, margin * 1e-6, mean[1] * 1e-6);
    else
      report_.evidence(CHECK_CONFIG_KEPT);
  }
}

// At a steady offset the level ends within the hysteresis band and one
// block of its start, so the operations of a port may differ from the
// columns that the offset makes by 2 H + 10. A port of the faster side must
// never insert and one of the slower side never delete.
void Bench::finish_operations(uint64_t time_ps) {
  for (int port = 0; port < 4; ++port) {
    const StreamStatistics &statistics = streams_[port]->statistics();
    double ppm = settings_.ppm[port >> 1];
    double needed = double(probes_[port]->written_total()) * std::abs(ppm) * 1e-6;
    uint64_t made = ppm > 0 ? statistics.deletions : statistics.insertions;
    uint64_t wrong = ppm > 0 ? statistics.insertions : statistics.deletions;
    double tolerance = 2.0 * settings_.registers[port].hysteresis + 10.0;
    char text[200];
    std::snprintf(text, sizeof text, "port %d: %llu written, %.1f operations needed at %+.0f ppm, %llu %s, %llu %s",
                  port, wide(probes_[port]->written_total()), needed, ppm, wide(made), ppm > 0 ? "deletions" : "insertions",
                  wide(wrong), ppm > 0 ? "insertions" : "deletions");
    report_.note(CHECK_OPERATIONS, text);
    if (wrong != 0 || std::abs(double(made) - needed) > tolerance)
      report_.error(CHECK_OPERATIONS, time_ps, "port %d made %llu operations and %llu of the other kind, %.1f +/- %.0f needed",
                    port, wide(made), wide(wrong), needed, tolerance);
    else
      report_.evidence(CHECK_OPERATIONS);
  }
}

}  // namespace tb
