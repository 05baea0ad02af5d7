// ============================================================================
// tb_bridge.cc
// Host model of the synchronous FIFO bridge device
// ============================================================================

#include "tb_bridge.h"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

constexpr uint64_t REPLY_LIMIT_CYCLES = 4000;

void put32(std::vector<uint8_t> &bytes, uint32_t value) {
  for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(uint8_t(value >> shift));
}

uint32_t get32(const std::vector<uint8_t> &bytes, size_t offset) {
  uint32_t value = 0;
  for (size_t index = 0; index < 4; ++index) value = (value << 8) | bytes[offset + index];
  return value;
}

}  // namespace

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------
Request write_request(uint32_t address, uint32_t data) {
  Request request;
  request.command = COMMAND_WRITE;
  request.address = address;
  request.bytes = {COMMAND_WRITE, uint8_t(address >> 8), uint8_t(address)};
  put32(request.bytes, data);
  char text[48];
  std::snprintf(text, sizeof text, "write %04X %08X", unsigned(address), unsigned(data));
  request.label = text;
  return request;
}

Request read_request(uint32_t address) {
  Request request;
  request.command = COMMAND_READ;
  request.address = address;
  request.bytes = {COMMAND_READ, uint8_t(address >> 8), uint8_t(address)};
  char text[48];
  std::snprintf(text, sizeof text, "read %04X", unsigned(address));
  request.label = text;
  return request;
}

Request bulk_request(uint32_t start, uint32_t length) {
  Request request;
  request.command = COMMAND_BULK;
  request.address = start;
  request.length = length;
  request.bytes = {COMMAND_BULK};
  put32(request.bytes, start);
  put32(request.bytes, length);
  char text[64];
  std::snprintf(text, sizeof text, "bulk readout %u words from %u", unsigned(length), unsigned(start));
  request.label = text;
  return request;
}

Request stray_bytes(const std::vector<uint8_t> &bytes) {
  Request request;
  request.bytes = bytes;
  request.label = "bytes that start no command";
  return request;
}

// ----------------------------------------------------------------------------
// Device
// ----------------------------------------------------------------------------
BridgeDevice::BridgeDevice(Report &report, uint64_t seed, const BridgeTraffic &traffic)
    : report_(report), traffic_(traffic), random_(seed) {}

void BridgeDevice::access(const Request &request, Done done) {
  Step step;
  step.is_access = true;
  step.request = request;
  step.done = std::move(done);
  steps_.push_back(std::move(step));
}

void BridgeDevice::at(uint64_t time_ps, Action action) {
  Step step;
  step.time_ps = time_ps;
  step.action = std::move(action);
  steps_.push_back(std::move(step));
}

void BridgeDevice::when(Ready ready, Action action) {
  Step step;
  step.ready = std::move(ready);
  step.action = std::move(action);
  steps_.push_back(std::move(step));
}

void BridgeDevice::shift(uint64_t from_ps, uint64_t delta_ps) {
  for (Step &step : steps_)
    if (!step.is_access && step.time_ps >= from_ps) step.time_ps -= delta_ps;
}

// Steps added by script go ahead of every step already waiting
void BridgeDevice::run_next(const std::function<void()> &script) {
  size_t before = steps_.size();
  script();
  std::rotate(steps_.begin(), steps_.begin() + long(before), steps_.end());
}

// The shell applies the force at its poll times, which the caller picks so
// that neither end falls on an edge of usb_clock.
void BridgeDevice::hold_bus_reset(uint64_t from_ps, uint64_t to_ps) { bus_resets_.push_back({from_ps, to_ps}); }

bool BridgeDevice::bus_reset_forced(uint64_t time_ps) const {
  for (const auto &window : bus_resets_)
    if (time_ps >= window.first && time_ps < window.second) return true;
  return false;
}

int BridgeDevice::edge(uint64_t time_ps, int strobes, int data) {
  ++cycle_;
  int rd_n = strobes & 1;
  int wr_n = (strobes >> 1) & 1;
  int oe_n = (strobes >> 2) & 1;
  int siwu_n = (strobes >> 3) & 1;
  int reset_n = (strobes >> 4) & 1;

  // The strobe flops hold their simulation start value until the first edge
  // applies the bus reset, so that edge is not checked. A reset_n edge can
  // fall in the time step of the sample, so the pin must be low at two edges.
  bool reset = !reset_n && !previous_reset_n_;
  previous_reset_n_ = reset_n;
  if (cycle_ > 1) {
    if (reset && (strobes & 0xF) != 0xF)
      report_.error(CHECK_BRIDGE, time_ps, "bridge strobes %X are not idle while reset_n is low", unsigned(strobes & 0xF));
    check_strobes(time_ps, rd_n, wr_n, oe_n, siwu_n, data & 0xFF);
  }

  // Forced bus domain reset
  bool held = bus_reset_forced(time_ps);
  if (held && (strobes & 0xF) != 0xF)
    report_.error(CHECK_BRIDGE, time_ps, "bridge strobes %X are not idle while the bus domain is held in reset",
                  unsigned(strobes & 0xF));
  if (held && !in_bus_reset_) drop(time_ps);
  in_bus_reset_ = held;

  // Edges counted from the time at which a request is offered
  if (!sending_.empty()) {
    Pending &front = sending_.front();
    if (front.request.present_ps && front.sent == 0 && time_ps > front.request.present_ps) ++front.edges;
  }

  // Transfers at this edge, with the flags driven since the last one
  if (!waiting_.empty() && waiting_.front().received < 2 && !txe_n_) ++waiting_.front().reply.status_cycles;
  if (!rxf_n_ && !oe_n && !rd_n) host_byte(time_ps);
  if (!txe_n_ && !wr_n) reply_byte(time_ps, uint8_t(data));
  previous_oe_n_ = oe_n;
  previous_siwu_n_ = siwu_n;

  if (!waiting_.empty() && cycle_ > waiting_.front().request_end_cycle + REPLY_LIMIT_CYCLES +
                                         8 * uint64_t(reply_length(waiting_.front()))) {
    report_.error(CHECK_BRIDGE, time_ps, "no complete reply to %s after %llu bus cycles, %zu bytes received",
                  waiting_.front().request.label.c_str(),
                  (unsigned long long)(cycle_ - waiting_.front().request_end_cycle), waiting_.front().received);
    complete(time_ps, false);
  }

  if (!sending_.empty() && !sending_.front().late &&
      cycle_ > sending_.front().queued_cycle + REPLY_LIMIT_CYCLES) {
    sending_.front().late = true;
    report_.error(CHECK_BRIDGE, time_ps, "%s not read within %llu bus cycles, %zu of %zu bytes taken",
                  sending_.front().request.label.c_str(), (unsigned long long)REPLY_LIMIT_CYCLES,
                  sending_.front().sent, sending_.front().request.bytes.size());
  }

  run_script(time_ps);

  // Flags and data for the next cycle. A request with a present time is
  // offered from the last edge before that time on, with no gaps.
  bool gap = std::bernoulli_distribution(traffic_.gap_chance)(random_);
  if (!sending_.empty() && sending_.front().request.present_ps)
    gap = time_ps + BUS_CYCLE_PS <= sending_.front().request.present_ps;
  rxf_n_ = (queue_.empty() || gap || cycle_ < hold_until_) ? 1 : 0;
  data_ = rxf_n_ ? 0 : queue_.front();
  txe_n_ = std::bernoulli_distribution(traffic_.full_chance)(random_) ? 1 : 0;
  return (txe_n_ << 9) | (rxf_n_ << 8) | data_;
}

void BridgeDevice::check_strobes(uint64_t time_ps, int rd_n, int wr_n, int oe_n, int siwu_n, int data) {
  if (!rd_n && (oe_n || previous_oe_n_))
    report_.error(CHECK_BRIDGE, time_ps, "usb_rd_n low without usb_oe_n low at this and the previous edge");
  if (!wr_n && (!oe_n || !previous_oe_n_))
    report_.error(CHECK_BRIDGE, time_ps, "usb_wr_n low with usb_oe_n low at this or the previous edge");
  if (!oe_n && data != data_)
    report_.error(CHECK_BRIDGE, time_ps, "usb_data reads %02X while the device drives %02X, so the bridge drives it with usb_oe_n low",
                  unsigned(data), unsigned(data_));

  if (!siwu_n && !previous_siwu_n_) {
    report_.error(CHECK_BRIDGE, time_ps, "usb_siwu_n low for more than one cycle");
  } else if (!siwu_n) {
    if (!siwu_due_) report_.error(CHECK_BRIDGE, time_ps, "usb_siwu_n pulse without a finished reply");
    else report_.evidence(CHECK_BRIDGE);
    siwu_due_ = false;
  }
}

// ----------------------------------------------------------------------------
// Bytes to the subsystem
// ----------------------------------------------------------------------------
void BridgeDevice::host_byte(uint64_t time_ps) {
  uint8_t value = queue_.front();
  queue_.pop_front();
  ++bytes_read_;
  if (!waiting_.empty())
    report_.error(CHECK_BRIDGE, time_ps, "read byte %02X while the reply to %s is incomplete", unsigned(value),
                  waiting_.front().request.label.c_str());
  if (sending_.empty()) {
    report_.error(CHECK_BRIDGE, time_ps, "read byte %02X that the host never sent", unsigned(value));
    return;
  }

  Pending &pending = sending_.front();
  if (pending.sent == 0) {
    pending.reply.request_start_ps = time_ps;
    pending.reply.first_edge = pending.edges;
  }
  if (int(pending.sent) == pending.request.pause_after) hold_until_ = cycle_ + uint64_t(pending.request.pause_cycles);
  if (++pending.sent < pending.request.bytes.size()) return;

  pending.reply.request_end_ps = time_ps;
  pending.request_end_cycle = cycle_;
  if (pending.request.command != 0) waiting_.push_back(std::move(pending));
  sending_.pop_front();
}

// ----------------------------------------------------------------------------
// Bytes from the subsystem
// ----------------------------------------------------------------------------
size_t BridgeDevice::reply_length(const Pending &pending) const {
  switch (pending.request.command) {
    case COMMAND_WRITE: return 2;
    case COMMAND_READ: return 6;
    default: break;
  }
  if (pending.received < 2 || pending.reply.status != STATUS_DONE) return 2;
  return 2 + 4 * size_t(pending.request.length);
}

void BridgeDevice::reply_byte(uint64_t time_ps, uint8_t value) {
  ++bytes_written_;
  report_.evidence(CHECK_BRIDGE);
  if (waiting_.empty()) {
    report_.error(CHECK_BRIDGE, time_ps, "wrote byte %02X with no request waiting for a reply", unsigned(value));
    return;
  }

  Pending &pending = waiting_.front();
  if (pending.received == 0) {
    if (siwu_due_) report_.error(CHECK_BRIDGE, siwu_due_ps_, "reply ended without a usb_siwu_n pulse");
    siwu_due_ = false;
    if (value != pending.request.command) {
      report_.error(CHECK_BRIDGE, time_ps, "reply to %s starts with %02X", pending.request.label.c_str(),
                    unsigned(value));
      complete(time_ps, false);
      return;
    }
  }
  if (pending.received == 1) {
    pending.reply.status = value;
    pending.reply.status_ps = time_ps;
  }
  pending.bytes.push_back(value);
  ++pending.received;
  if (pending.received >= reply_length(pending)) complete(time_ps, true);
}

void BridgeDevice::complete(uint64_t time_ps, bool good) {
  Pending pending = std::move(waiting_.front());
  waiting_.pop_front();
  pending.reply.complete = good;
  pending.reply.end_ps = time_ps;
  if (good) {
    siwu_due_ = true;
    siwu_due_ps_ = time_ps;
    if (pending.request.command == COMMAND_READ) pending.reply.data = get32(pending.bytes, 2);
    for (size_t offset = 2; pending.request.command == COMMAND_BULK && offset + 4 <= pending.bytes.size();
         offset += 4)
      pending.reply.words.push_back(get32(pending.bytes, offset));
  }
  if (pending.done) pending.done(pending.reply);
}

// A bus domain reset drops the reply in progress, and the host purges every
// request that it has not queued for after the release.
void BridgeDevice::drop(uint64_t time_ps) {
  uint64_t release_ps = 0;
  for (const auto &window : bus_resets_)
    if (time_ps > window.first && time_ps < window.second) release_ps = window.second;

  std::vector<Pending> dropped;
  for (Pending &pending : waiting_) dropped.push_back(std::move(pending));
  waiting_.clear();
  std::deque<Pending> kept;
  for (Pending &pending : sending_) {
    if (pending.sent == 0 && pending.request.present_ps >= release_ps) kept.push_back(std::move(pending));
    else dropped.push_back(std::move(pending));
  }
  sending_ = std::move(kept);
  queue_.clear();
  for (const Pending &pending : sending_)
    queue_.insert(queue_.end(), pending.request.bytes.begin(), pending.request.bytes.end());
  hold_until_ = 0;
  siwu_due_ = false;

  for (Pending &pending : dropped) {
    pending.reply.dropped = true;
    pending.reply.end_ps = time_ps;
    for (size_t offset = 2; pending.request.command == COMMAND_BULK && offset + 4 <= pending.bytes.size();
         offset += 4)
      pending.reply.words.push_back(get32(pending.bytes, offset));
    report_.info(time_ps, "bus domain reset drops %s with %zu of %zu request bytes sent and %zu reply bytes "
                 "received", pending.request.label.c_str(), pending.sent, pending.request.bytes.size(),
                 pending.received);
    if (pending.done) pending.done(pending.reply);
  }
}

// ----------------------------------------------------------------------------
// Script
// ----------------------------------------------------------------------------
// Accesses in a row are queued up to the window, so the device offers the
// next request while a reply is still coming. Any other step waits until
// every reply is in.
void BridgeDevice::run_script(uint64_t time_ps) {
  while (!steps_.empty()) {
    Step &step = steps_.front();
    if (step.is_access) {
      if (int(sending_.size() + waiting_.size()) >= traffic_.window) return;
      Pending pending;
      pending.request = step.request;
      pending.done = std::move(step.done);
      pending.queued_cycle = cycle_;
      queue_.insert(queue_.end(), pending.request.bytes.begin(), pending.request.bytes.end());
      sending_.push_back(std::move(pending));
      steps_.pop_front();
      continue;
    }
    if (!sending_.empty() || !waiting_.empty()) return;
    if (time_ps < step.time_ps) return;
    if (step.ready && !step.ready(time_ps)) return;
    Action action = std::move(step.action);
    steps_.pop_front();
    if (action) action(time_ps);
  }
}

void BridgeDevice::finish(uint64_t time_ps) {
  if (!steps_.empty() || !sending_.empty() || !waiting_.empty())
    report_.error(CHECK_BRIDGE, time_ps, "bus script unfinished, %zu steps, %zu requests unsent, %zu replies missing",
                  steps_.size(), sending_.size(), waiting_.size());
  if (siwu_due_ && time_ps > siwu_due_ps_ + 100 * BUS_CYCLE_PS)
    report_.error(CHECK_BRIDGE, siwu_due_ps_, "reply ended without a usb_siwu_n pulse");
  report_.info(time_ps, "bridge: %llu bytes read by the subsystem, %llu written, %llu bus cycles",
               (unsigned long long)bytes_read_, (unsigned long long)bytes_written_, (unsigned long long)cycle_);
}

}  // namespace tb
