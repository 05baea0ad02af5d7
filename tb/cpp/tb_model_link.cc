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
// test's values from the start.
ModelLink::ModelLink(Report &report, Excuse disturbed, const std::array<PortRegisters, 4> &registers)
    : report_(report), disturbed_(disturbed) {
  model_ = efifo_model_create();
  for (int port = 0; port < EFIFO_PORTS; ++port) {
    efifo_config config;
    std::memset(&config, 0, sizeof config);
    config.mode = registers[port].mode;
    config.watermark = registers[port].watermark;
    config.hysteresis = registers[port].hysteresis;
    config.min_gap = registers[port].minimum_gap;
    config.recognition = registers[port].recognition;
    config.limit = registers[port].limit;
    efifo_model_configure(model_, port, &config);
  }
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
void ModelLink::tick(uint64_t time_ps, int reset, int lost) {
  efifo_model_tx_tick(model_, time_ps, reset, lost);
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
      }
  } else if (!reset && in_reset_) {
    in_reset_ = false;
    accept_after_ps_ = time_ps;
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

void ModelLink::received(int port, int lane, uint32_t code, uint64_t time_ps) {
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
    if (lane.mismatches <= PRINTED_PER_LANE)
      report_.error(CHECK_MODEL_CODES, got.time_ps, "port %d lane %d character %llu: model %s, DUT %s",
                    port, lane_index, (unsigned long long)lane.index, describe(expected.code).c_str(),
                    describe(got.code).c_str());
    else
      report_.error(CHECK_MODEL_CODES, got.time_ps, "port %d lane %d mismatch", port, lane_index);

    if (++lane.consecutive >= OUT_OF_STEP) {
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

void ModelLink::finish(uint64_t time_ps, unsigned quiet_ports) {
  check_violations(time_ps);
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
    if (((quiet_ports >> port) & 1) && (counters.underflows != 0 || counters.overflows != 0))
      report_.error(CHECK_MODEL_STATE, time_ps, "model port %d counted %llu underflows and %llu overflows",
                    port, (unsigned long long)counters.underflows, (unsigned long long)counters.overflows);
    if (counters.columns_out == 0)
      report_.error(CHECK_MODEL_STATE, time_ps, "model port %d sent no column", port);

    for (int lane = 0; lane < 4; ++lane) {
      Lane &state = lanes_[port][lane];
      if (!state.aligned) {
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

}  // namespace tb
