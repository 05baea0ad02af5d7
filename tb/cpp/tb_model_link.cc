// ============================================================================
// tb_model_link.cc
// Reference model link and code group comparison
// ============================================================================

#include "tb_model_link.h"

#include "efifo_model.h"
#include "tb_code.h"
#include "tb_words.h"

#include <cstdio>
#include <cstring>

namespace tb {

namespace {

constexpr int OUT_OF_STEP = 64;
constexpr uint64_t PRINTED_PER_LANE = 4;
constexpr size_t QUEUE_LIMIT = 200000;
constexpr size_t LEFTOVER_LIMIT = 400;

std::string describe(uint32_t code) {
  unsigned byte = 0;
  bool control = false;
  char text[32];
  if (decode_any(code, byte, control))
    std::snprintf(text, sizeof text, "%03X (%c%02X)", code, control ? 'K' : 'D', byte);
  else
    std::snprintf(text, sizeof text, "%03X (invalid)", code);
  return text;
}

}  // namespace

// The registers are written before any port aligns, so the model holds the
// test's values from the start. The mode follows the transmit copy of the
// design, which starts at the reset value 8b/10b.
ModelLink::ModelLink(Report &report, Excuse disturbed, const std::array<PortRegisters, 4> &registers)
    : report_(report), disturbed_(disturbed), registers_(registers) {
  model_ = efifo_model_create();
  for (int port = 0; port < EFIFO_PORTS; ++port) {
    efifo_config config;
    std::memset(&config, 0, sizeof config);
    config.mode = 0;
    config.watermark = registers[port].watermark;
    config.hysteresis = registers[port].hysteresis;
    config.min_gap = registers[port].minimum_gap;
    config.recognition = registers[port].recognition;
    config.limit = registers[port].limit;
    efifo_model_configure(model_, port, &config);
  }
}

// A 257b lane is compared from line bit 0, which the receiver finds after
// the restart, so it needs no marker to align on
void ModelLink::change_mode(int port, int mode, uint64_t time_ps) {
  efifo_config config;
  std::memset(&config, 0, sizeof config);
  config.mode = mode;
  config.watermark = registers_[port].watermark;
  config.hysteresis = registers_[port].hysteresis;
  config.min_gap = registers_[port].minimum_gap;
  config.recognition = registers_[port].recognition;
  config.limit = registers_[port].limit;
  efifo_model_configure(model_, port, &config);
  modes_[port] = mode;
  for (Lane &lane : lanes_[port]) {
    lane.predicted.clear();
    lane.received.clear();
    lane.aligned = mode != 0;
    lane.consecutive = 0;
    lane.groups = 0;
  }
  report_.info(time_ps, "model port %d in %s mode", port, mode ? "257b" : "8b/10b");
}

std::array<uint64_t, 6> ModelLink::counters(int port) const {
  efifo_counters counters;
  std::memset(&counters, 0, sizeof counters);
  efifo_model_counters(model_, port, &counters);
  return {counters.deletions, counters.insertions, counters.underflows,
          counters.overflows, counters.lost_drains, counters.aborts};
}

ModelLink::~ModelLink() {
  if (model_) efifo_model_destroy(model_);
}

void ModelLink::write(int port, uint64_t time_ps, const std::array<uint64_t, 4> &words) {
  uint64_t copy[EFIFO_LANES] = {words[0], words[1], words[2], words[3]};
  efifo_model_write(model_, port, time_ps, copy);
}

// Comparison restarts at the first marker after each transmit reset, because
// the transmit lanes send nothing defined while they are held in reset.
void ModelLink::tick(uint64_t time_ps, int reset, int lost, int slots, int modes) {
  if (modes < 0 && !probe_missing_) {
    probe_missing_ = true;
    for (int port = 0; port < EFIFO_PORTS; ++port)
      if (registers_[port].mode)
        report_.error(CHECK_MODEL_STATE, time_ps, "port %d is in 257b mode, and the design has no decision probe",
                      port);
  }
  for (int port = 0; port < EFIFO_PORTS; ++port) {
    int mode = modes < 0 ? registers_[port].mode : (modes >> port) & 1;
    if (mode != modes_[port]) change_mode(port, mode, time_ps);
  }
  if (slots < 0) efifo_model_tx_tick(model_, time_ps, reset, lost);
  else efifo_model_tx_tick_slots(model_, time_ps, reset, lost, slots);
  ++ticks_;
  check_violations(time_ps);

  if (reset && !in_reset_) {
    in_reset_ = true;
    accept_after_ps_ = UINT64_MAX;
    for (auto &port : lanes_)
      for (Lane &lane : port) {
        lane.predicted.clear();
        lane.received.clear();
        lane.aligned = false;
        lane.consecutive = 0;
        lane.groups = 0;
      }
  } else if (!reset && in_reset_) {
    in_reset_ = false;
    accept_after_ps_ = time_ps;
    for (int port = 0; port < EFIFO_PORTS; ++port)
      for (Lane &lane : lanes_[port]) lane.aligned = modes_[port] != 0;
  }

  for (int port = 0; port < 4; ++port)
    for (int lane = 0; lane < 4; ++lane) {
      uint32_t code = 0;
      bool added = false;
      while (efifo_model_pop_code(model_, port, lane, &code)) {
        if (in_reset_) continue;
        lanes_[port][lane].predicted.push_back({code & 0x3FF, time_ps});
        added = true;
      }
      if (added) compare(port, lane);
    }
}

// The pins go undefined in a quiet window, and a restart always follows, so
// a 257b lane stops comparing until then
void ModelLink::received_group(int port, int lane, uint32_t group, uint64_t time_ps) {
  if (in_reset_ || modes_[port] == 0) return;
  Lane &state = lanes_[port][lane];
  for (const auto &window : quiet_)
    if (time_ps >= window.first && time_ps < window.second) {
      state.aligned = false;
      state.predicted.clear();
      state.received.clear();
      return;
    }
  ++state.groups;
  state.received.push_back({group, time_ps});
  compare(port, lane);
}

void ModelLink::received(int port, int lane, uint32_t code, uint64_t time_ps) {
  if (modes_[port] != 0) return;
  if (time_ps < accept_after_ps_) return;
  for (const auto &window : quiet_)
    if (time_ps >= window.first && time_ps < window.second) return;
  lanes_[port][lane].received.push_back({code, time_ps});
  compare(port, lane);
}

bool ModelLink::seek_marker(std::deque<Code> &codes) {
  while (codes.size() >= 4) {
    unsigned byte = 0;
    bool control = false;
    bool marker = decode_any(codes[0].code, byte, control) && control && byte == K28_5;
    for (int index = 1; marker && index < 4; ++index)
      marker = decode_any(codes[index].code, byte, control) && !control && byte == 0xF0;
    if (marker) return true;
    codes.pop_front();
  }
  return false;
}

void ModelLink::compare(int port, int lane_index) {
  Lane &lane = lanes_[port][lane_index];
  if (modes_[port] && !lane.aligned) {
    lane.predicted.clear();
    lane.received.clear();
    return;
  }
  if (!lane.aligned) {
    bool predicted = seek_marker(lane.predicted);
    bool received = seek_marker(lane.received);
    if (!predicted || !received) return;
    lane.aligned = true;
    lane.consecutive = 0;
  }

  while (!lane.predicted.empty() && !lane.received.empty()) {
    Code expected = lane.predicted.front();
    Code got = lane.received.front();
    lane.predicted.pop_front();
    lane.received.pop_front();
    ++lane.index;
    report_.evidence(CHECK_MODEL_CODES);
    if (expected.code == got.code) {
      lane.consecutive = 0;
      continue;
    }

    ++lane.mismatches;
    if (lane.mismatches <= PRINTED_PER_LANE && modes_[port])
      report_.error(CHECK_MODEL_CODES, got.time_ps, "port %d lane %d tx_group %llu: model %03X, DUT %03X",
                    port, lane_index, (unsigned long long)lane.index, unsigned(expected.code), unsigned(got.code));
    else if (lane.mismatches <= PRINTED_PER_LANE)
      report_.error(CHECK_MODEL_CODES, got.time_ps, "port %d lane %d character %llu: model %s, DUT %s",
                    port, lane_index, (unsigned long long)lane.index, describe(expected.code).c_str(),
                    describe(got.code).c_str());
    else
      report_.error(CHECK_MODEL_CODES, got.time_ps, "port %d lane %d mismatch", port, lane_index);

    // A 257b lane is cut at fixed positions, so there is nothing to realign on
    if (!modes_[port] && ++lane.consecutive >= OUT_OF_STEP) {
      report_.info(got.time_ps, "port %d lane %d out of step with the model, aligning on the next marker",
                   port, lane_index);
      lane.aligned = false;
      compare(port, lane_index);
      return;
    }
  }

  if (lane.predicted.size() > QUEUE_LIMIT || lane.received.size() > QUEUE_LIMIT) {
    report_.error(CHECK_MODEL_CODES, 0, "port %d lane %d: %zu predicted and %zu received codes unpaired",
                  port, lane_index, lane.predicted.size(), lane.received.size());
    lane.predicted.clear();
    lane.received.clear();
    lane.aligned = false;
  }
}

// ----------------------------------------------------------------------------
// Final state of the model
// ----------------------------------------------------------------------------
// The model counts an underflow or overflow in traffic as a violation. One
// that falls in a disturbance window of its port is expected and only
// counted here, every other violation is reported at once.
void ModelLink::check_violations(uint64_t time_ps) {
  for (int port = 0; port < EFIFO_PORTS; ++port) {
    efifo_counters counters;
    std::memset(&counters, 0, sizeof counters);
    efifo_model_counters(model_, port, &counters);
    if (counters.violations == violations_[port]) continue;

    uint64_t added = counters.violations - violations_[port];
    violations_[port] = counters.violations;
    std::string text = efifo_model_last_error(model_);
    bool flow = text.find("(e) underflow") != std::string::npos ||
                text.find("(e) overflow") != std::string::npos;
    if (added == 1 && flow && disturbed_(port, time_ps)) {
      ++excused_[port];
      flow_times_[port].push_back(time_ps);
      continue;
    }
    report_.error(CHECK_MODEL_STATE, time_ps, "model port %d counted %llu violations, last: %s", port,
                  (unsigned long long)added, text.c_str());
  }
}

// Ports in quiet_ports must not have underflowed or overflowed so far
void ModelLink::check_flow(uint64_t time_ps, unsigned quiet_ports) {
  for (int port = 0; port < EFIFO_PORTS; ++port) {
    efifo_counters counters;
    std::memset(&counters, 0, sizeof counters);
    efifo_model_counters(model_, port, &counters);
    if (((quiet_ports >> port) & 1) && (counters.underflows != 0 || counters.overflows != 0))
      report_.error(CHECK_MODEL_STATE, time_ps, "model port %d counted %llu underflows and %llu overflows",
                    port, (unsigned long long)counters.underflows, (unsigned long long)counters.overflows);
  }
}

void ModelLink::finish(uint64_t time_ps, unsigned quiet_ports) {
  check_violations(time_ps);
  check_flow(time_ps, quiet_ports);
  report_.evidence(CHECK_MODEL_STATE, ticks_ > 0 ? 1 : 0);
  if (efifo_model_misuse(model_) != 0)
    report_.error(CHECK_MODEL_STATE, time_ps, "model refused %llu calls",
                  (unsigned long long)efifo_model_misuse(model_));
  for (int port = 0; port < EFIFO_PORTS; ++port) {
    efifo_counters counters;
    std::memset(&counters, 0, sizeof counters);
    efifo_model_counters(model_, port, &counters);
    report_.info(time_ps,
                 "model port %d: in %llu out %llu deleted %llu inserted %llu underflow %llu "
                 "overflow %llu drains %llu aborts %llu flushes %llu violations %llu",
                 port, (unsigned long long)counters.columns_in, (unsigned long long)counters.columns_out,
                 (unsigned long long)counters.deletions, (unsigned long long)counters.insertions,
                 (unsigned long long)counters.underflows, (unsigned long long)counters.overflows,
                 (unsigned long long)counters.lost_drains, (unsigned long long)counters.aborts,
                 (unsigned long long)counters.flushes, (unsigned long long)counters.violations);
    if (excused_[port] != 0)
      report_.info(time_ps, "model port %d: %llu underflow or overflow violations inside disturbance windows",
                   port, (unsigned long long)excused_[port]);
    if (counters.columns_out == 0)
      report_.error(CHECK_MODEL_STATE, time_ps, "model port %d sent no column", port);

    for (int lane = 0; lane < 4; ++lane) {
      Lane &state = lanes_[port][lane];
      if (modes_[port] && state.groups == 0) {
        report_.error(CHECK_MODEL_CODES, time_ps, "port %d lane %d sent no line block 0 since its last restart",
                      port, lane);
      } else if (!modes_[port] && !state.aligned) {
        bool predicted = seek_marker(state.predicted);
        bool received = seek_marker(state.received);
        report_.error(CHECK_MODEL_CODES, time_ps, "port %d lane %d never aligned, marker %s from the model, %s from the DUT",
                      port, lane, predicted ? "predicted" : "missing", received ? "received" : "missing");
      }
      else if (state.received.size() > LEFTOVER_LIMIT)
        report_.error(CHECK_MODEL_CODES, time_ps, "port %d lane %d received %zu codes the model did not predict",
                      port, lane, state.received.size());
    }
  }
}

// ----------------------------------------------------------------------------
// Columns sent, for the capture predictor
// ----------------------------------------------------------------------------
void ModelLink::keep_deleted() { efifo_model_keep_deleted(model_, 1); }

bool ModelLink::pop_column(int port, std::array<uint64_t, 4> &words, int &op) {
  uint64_t values[EFIFO_LANES];
  if (!efifo_model_pop_column(model_, port, values, &op)) return false;
  for (int lane = 0; lane < 4; ++lane) words[lane] = values[lane];
  return true;
}

}  // namespace tb
