// ============================================================================
// tb_capture.cc
// Capture path through the pins against the capture predictor
// ============================================================================

#include "tb_bench.h"

#include <algorithm>
#include <cstdio>
#include <memory>

#ifdef TB_CAPTURE_PLANTS
#include "verilated.h"
#endif

namespace tb {

namespace {

// ----------------------------------------------------------------------------
// Trace registers
// ----------------------------------------------------------------------------
constexpr uint32_t ADDRESS_CONTROL      = 0x0200;
constexpr uint32_t ADDRESS_MASK         = 0x0204;
constexpr uint32_t ADDRESS_COMPARE      = 0x0208;
constexpr uint32_t ADDRESS_POST         = 0x020C;
constexpr uint32_t ADDRESS_TRACE_STATUS = 0x0210;
constexpr uint32_t ADDRESS_STOP         = 0x0214;

constexpr uint32_t CONTROL_ARM     = 0x10;
constexpr uint32_t CONTROL_TRIGGER = 0x20;

// The bridge device queues four requests, so a request waits for three
// replies of 1 KB, well within the 4,000 bus cycles that it allows
constexpr uint32_t READOUT_CHUNK = 256;
constexpr uint64_t POLL_PS = 2 * US;
constexpr uint64_t POLL_LIMIT_PS = 500 * US;
constexpr uint32_t RESET_READOUT_WORDS = 6000;
constexpr uint64_t RESET_READOUT_DELAY_PS = 150 * US;

// Recorder probe bits
constexpr int PROBE_RECORDING = 1 << 0;
constexpr int PROBE_STOP      = 1 << 1;
constexpr int PROBE_TRIGGER   = 1 << 2;
constexpr int PROBE_RUNNING   = 1 << 3;
constexpr int PROBE_IN_RESET  = 1 << 5;

// Event probe bits, as the input register of the recorder holds them
constexpr int EVENT_UNDERFLOW    = 1;
constexpr int EVENT_OVERFLOW     = 2;
constexpr int EVENT_DRAIN        = 4;
constexpr int EVENT_SIDE_LOST    = 5;
constexpr int EVENT_SIDE_PRESENT = 6;
constexpr int EVENT_PORT_FIRST   = 7;
constexpr int EVENT_CODING_FIRST = 10;
constexpr int EVENT_LOCK_FIRST   = 14;
constexpr int EVENT_BANK_FIRST   = 18;

constexpr unsigned KIND_OVERRUN = 14;

uint64_t unit_bits(const uint32_t *words, unsigned position, unsigned width) {
  uint64_t value = 0;
  for (unsigned bit = 0; bit < width; ++bit)
    value |= uint64_t((words[(position + bit) / 32] >> ((position + bit) % 32)) & 1) << bit;
  return value;
}

unsigned long long wide(uint64_t value) { return (unsigned long long)value; }

// Receive event counts of a port in the order of the recorder
std::string count_name(int index) {
  int port = index / 15;
  int count = index % 15;
  static const char *const names[] = {"misaligned marker", "marker spacing", "dropped column"};
  std::string name;
  if (count < 3) name = names[count];
  else if (count < 7) name = "lane " + std::to_string(count - 3) + " coding error";
  else if (count < 11) name = "lane " + std::to_string(count - 7) + " deskew bank error";
  else name = "lane " + std::to_string(count - 11) + " elastic bank error";
  return name + " count of port " + std::to_string(port);
}

// A copy of the testbench built with TB_CAPTURE_PLANTS takes a planted
// fault of the predictor from +capture_plant
CapturePlant capture_plant() {
#ifdef TB_CAPTURE_PLANTS
  std::string match = Verilated::commandArgsPlusMatch("capture_plant=");
  if (match == "+capture_plant=overrun") return PLANT_OVERRUN_LEFT_OUT;
  if (match == "+capture_plant=bank") return PLANT_BANK_LANE;
  if (match == "+capture_plant=release") return PLANT_RELEASE_COLUMN;
  if (match == "+capture_plant=memory") return PLANT_MEMORY_WORD;
#endif
  return PLANT_NONE;
}

}  // namespace

// ----------------------------------------------------------------------------
// Probes
// ----------------------------------------------------------------------------
// The engine load of a column reaches the input register of the recorder one
// cycle later, which is the cycle whose record it becomes. A load is paired
// with the model only once its cycle has come, so that a capture that starts
// in that cycle already has its run.
void Bench::trace_tick(uint64_t time_ps, int loads, int deletions, int recorder, uint64_t events,
                       const TraceProbes &probes) {
  ++trace_cycle_;
  check_backlog(time_ps, probes.backlog);
  if (settings_.captures.empty()) return;
  uint64_t cycle = trace_cycle_;
  int port = settings_.captures.front().port;
  if ((loads >> port) & 1) dut_loads_.push_back({cycle + 1, ((deletions >> port) & 1) != 0});

  // Bank error records of this cycle, from the counts of the cycles before
  std::array<unsigned, 4> bank_lanes = bank_lanes_;
  bool in_reset = (recorder & PROBE_IN_RESET) != 0;
  for (int counted = 0; counted < 4; ++counted) {
    uint64_t counts = counted < 2 ? probes.bank_low >> (24 * counted) : probes.bank_high >> (24 * (counted - 2));
    bank_lanes_[counted] = bank_records(counted, counts & 0xFFFFFF, in_reset);
  }

  auto record = [&]() {
    bool recording = recorder & PROBE_RECORDING;
    bool running = recorder & PROBE_RUNNING;
    bool record_cycle = recording && !(recorder & PROBE_STOP);
    if (recording && (runs_.empty() || runs_.back().finished)) {
      if (runs_.size() >= settings_.captures.size()) {
        if (!capture_extra_) report_.error(CHECK_CAPTURE, 0, "the recorder started a capture that no write armed");
        capture_extra_ = true;
        return;
      }
      CaptureRun run;
      run.plan = settings_.captures[runs_.size()];
      run.arm_cycle = cycle;
      runs_.push_back(run);
    }
    if (runs_.empty() || runs_.back().finished) return;

    CaptureRun &run = runs_.back();
    uint32_t released = uint32_t(probes.released);
    if (run.released.empty() || run.released.back().second != released) run.released.push_back({cycle, released});
    if ((recorder & PROBE_TRIGGER) && record_cycle && run.trigger_cycle == UINT64_MAX) run.trigger_cycle = cycle;
    if ((recorder & PROBE_STOP) && run.stop_cycle == UINT64_MAX) run.stop_cycle = cycle;
    if (record_cycle) {
      run.last_cycle = cycle;
      auto bit = [events](int index) { return ((events >> index) & 1) != 0; };
      if (bit(EVENT_UNDERFLOW)) run.events.push_back({cycle, EFIFO_EVENT_UNDERFLOW, 0});
      if (bit(EVENT_OVERFLOW)) run.events.push_back({cycle, EFIFO_EVENT_OVERFLOW, 0});
      if (bit(EVENT_DRAIN)) run.events.push_back({cycle, EFIFO_EVENT_LOST_DRAIN, 0});
      if (bit(EVENT_SIDE_LOST)) run.events.push_back({cycle, EFIFO_EVENT_SIDE_LOST, 0});
      if (bit(EVENT_SIDE_PRESENT)) run.events.push_back({cycle, EFIFO_EVENT_SIDE_PRESENT, 0});
      for (int index = 0; index < 3; ++index)
        if (bit(EVENT_PORT_FIRST + index)) run.events.push_back({cycle, EFIFO_EVENT_MISALIGNED + index, 0});
      for (int lane = 0; lane < 4; ++lane) {
        if (bit(EVENT_CODING_FIRST + lane)) run.events.push_back({cycle, EFIFO_EVENT_CODING_ERROR, lane});
        if (bit(EVENT_LOCK_FIRST + lane)) run.events.push_back({cycle, EFIFO_EVENT_LOCK_LOST, lane});
        if ((bank_lanes[port] >> lane) & 1) run.events.push_back({cycle, EFIFO_EVENT_BANK_ERROR, lane});
      }

      // The input register is not used for bank errors, but a difference
      // is logged to tell a fault of the count model from one of the design
      unsigned register_lanes = unsigned(events >> EVENT_BANK_FIRST) & 0xFu;
      if (register_lanes != bank_lanes[port] && bank_differences_++ < 4)
        report_.info(time_ps, "cycle %llu: bank error records of lanes %X predicted from the counts, %X in the input "
                     "register of the recorder", wide(cycle), bank_lanes[port], register_lanes);
    }
    if (!running) run.finished = true;
  };
  record();
  match_columns();
}

// Each count passes two synchronizer stages, and a count ahead of its
// consumed copy gives one record per cycle, in the input register one cycle
// later. A deskew and an elastic bank count of one lane share the record of
// the lane, so the elastic count waits while the deskew count has a change.
unsigned Bench::bank_records(int port, uint64_t counts, bool in_reset) {
  BankCounts &state = bank_counts_[port];
  if (in_reset) {
    state = BankCounts{};
    return 0;
  }
  auto binary = [](unsigned gray) { return gray ^ (gray >> 1) ^ (gray >> 2); };
  std::array<bool, 8> change{};
  for (int count = 0; count < 8; ++count) change[count] = binary(state.synced[count]) != state.consumed[count];

  unsigned lanes = 0;
  for (int lane = 0; lane < 4; ++lane) {
    bool deskew = change[lane];
    bool elastic = change[4 + lane] && !deskew;
    if (deskew) state.consumed[lane] = (state.consumed[lane] + 1) & 7;
    if (elastic) state.consumed[4 + lane] = (state.consumed[4 + lane] + 1) & 7;
    if (deskew || elastic) lanes |= 1u << lane;
  }
  for (int count = 0; count < 8; ++count) {
    state.synced[count] = state.first[count];
    state.first[count] = unsigned(counts >> (3 * count)) & 7;
  }
  return lanes;
}

// A count whose backlog reaches 8 looks consumed to the recorder, so those
// steps would be lost without a record or an overrun record
void Bench::check_backlog(uint64_t time_ps, int backlog) {
  int steps = backlog & 0xFF;
  if (steps > largest_backlog_) {
    largest_backlog_ = steps;
    backlog_source_ = backlog >> 8;
    backlog_ps_ = time_ps;
  }
  if (steps < 8 || backlog_reported_ || settings_.captures.empty()) return;
  backlog_reported_ = true;
  report_.error(CHECK_CAPTURE, time_ps, "%s is %d steps behind its synchronized value, so the trace recorder "
                "loses them without a record", count_name(backlog >> 8).c_str(), steps);
}

void Bench::finish_capture(uint64_t time_ps) {
  if (largest_backlog_ == 0) report_.info(time_ps, "trace recorder: no receive event backlog");
  else
    report_.info(time_ps, "trace recorder: largest receive event backlog %d steps, %s at %s", largest_backlog_,
                 count_name(backlog_source_).c_str(), format_time(backlog_ps_).c_str());
}

// Every column of the recorded port is paired with the model's column of
// the same slot, a deleted column with the column sent in its place.
void Bench::match_columns() {
  int port = settings_.captures.front().port;
  std::array<uint64_t, 4> words{};
  int op = 0;
  while (model_->pop_column(port, words, op)) model_columns_.push_back({words, op});

  while (!dut_loads_.empty() && dut_loads_.front().first <= trace_cycle_ && !model_columns_.empty()) {
    bool deleted = model_columns_.front().second == EFIFO_OP_DELETED;
    if (deleted && model_columns_.size() < 2) break;
    std::pair<uint64_t, bool> load = dut_loads_.front();
    dut_loads_.pop_front();
    if (deleted != load.second && column_faults_++ < 4)
      report_.error(CHECK_CAPTURE, 0, "cycle %llu: the engine %s a column, the model %s", wide(load.first),
                    load.second ? "deleted" : "sent", deleted ? "deleted one" : "sent one");
    for (int count = deleted ? 2 : 1; count > 0; --count) {
      const auto &entry = model_columns_.front();
      if (!runs_.empty()) {
        CaptureRun &run = runs_.back();
        if (load.first >= run.arm_cycle && (!run.finished || load.first <= run.last_cycle))
          run.columns.push_back({load.first, entry.first, entry.second});
      }
      model_columns_.pop_front();
    }
  }
}

// The transmit reset is asserted between two edges. When it falls in the
// cycle after a decision, it clears the engine load of that decision before
// the probe sees it, while the model has already sent the column. Drop that
// column at the release, so that the pairing does not slip by one column.
// Nothing else may be left over, because neither side makes a column in
// reset.
void Bench::release_columns(uint64_t time_ps) {
  if (settings_.captures.empty()) return;
  match_columns();

  // Planted fault: one more model column than the cut decision made. Most
  // releases cut no decision, so the plant then leaves two columns.
  if (capture_plant() == PLANT_RELEASE_COLUMN) {
    if (model_columns_.empty()) model_columns_.push_back({{0, 0, 0, 0}, 0});
    model_columns_.push_back(model_columns_.back());
  }

  size_t columns = model_columns_.size();
  bool deletion = columns == 2 && model_columns_.front().second == EFIFO_OP_DELETED;
  if (!dut_loads_.empty() || (columns > 1 && !deletion))
    report_.error(CHECK_CAPTURE, time_ps, "transmit release: %zu engine loads and %zu model columns unpaired, "
                  "more than the decision that the reset cut", dut_loads_.size(), columns);
  else if (columns != 0)
    report_.info(time_ps, "transmit release: the decision before the reset made %s in the model and no engine "
                 "load, dropped", deletion ? "a deletion" : "a column");

  dut_loads_.clear();
  model_columns_.clear();
}

// ----------------------------------------------------------------------------
// Bus script
// ----------------------------------------------------------------------------
void Bench::script_capture() {
  report_.enable(CHECK_CAPTURE, settings_.captures.size());
  report_.enable(CHECK_REGISTERS, 4);
  bridge_->at(settings_.reset_ps + US, nullptr);
  write_registers(CHECK_REGISTERS);
  for (size_t index = 0; index < settings_.captures.size(); ++index) schedule_capture(index);
  bridge_->at(0, [this](uint64_t time_ps) { capture_script_end_ps_ = time_ps; });
}

void Bench::schedule_capture(size_t index) {
  const CapturePlan &plan = settings_.captures[index];
  uint32_t control = uint32_t(plan.port) | uint32_t(plan.source) << 8;
  if (plan.stall_ps) stalls_.push_back({plan.stall_from_ps, plan.stall_from_ps + plan.stall_ps});

  bridge_->at(plan.arm_ps, [this, index](uint64_t time_ps) { report_.info(time_ps, "capture %zu armed", index); });
  expect(write_request(ADDRESS_MASK, plan.mask), STATUS_DONE, -1, CHECK_REGISTERS);
  expect(write_request(ADDRESS_COMPARE, plan.compare), STATUS_DONE, -1, CHECK_REGISTERS);
  expect(write_request(ADDRESS_POST, plan.post), STATUS_DONE, -1, CHECK_REGISTERS);
  expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM), STATUS_DONE, -1, CHECK_CAPTURE);
  expect(read_request(ADDRESS_CONTROL), STATUS_DONE, control | CONTROL_ARM, CHECK_CAPTURE);
  if (plan.trigger_ps) {
    bridge_->at(plan.trigger_ps, nullptr);
    expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM | CONTROL_TRIGGER), STATUS_DONE, -1, CHECK_CAPTURE);
  }
  if (plan.stop_ps) {
    bridge_->at(plan.stop_ps, nullptr);
    expect(write_request(ADDRESS_CONTROL, control), STATUS_DONE, -1, CHECK_CAPTURE);
  }

  // Status until the capture has stopped, the stop address, then the ring
  bridge_->at(plan.read_ps, nullptr);
  poll_capture(index, std::make_shared<CaptureResult>(), plan.read_ps + POLL_LIMIT_PS);
}

void Bench::poll_capture(size_t index, std::shared_ptr<CaptureResult> result, uint64_t deadline_ps) {
  bridge_->access(read_request(ADDRESS_TRACE_STATUS), [result](const Reply &reply) {
    result->status = reply.complete && reply.status == STATUS_DONE ? int(reply.data) : -1;
  });
  bridge_->at(0, [this, index, result, deadline_ps](uint64_t time_ps) {
    bool stopped = result->status >= 0 && (result->status & EFIFO_TRACE_STOPPED) &&
                   !(result->status & EFIFO_TRACE_RUNNING);
    bridge_->run_next([this, index, result, deadline_ps, time_ps, stopped]() {
      if (!stopped && time_ps < deadline_ps) {
        bridge_->at(time_ps + POLL_PS, nullptr);
        poll_capture(index, result, deadline_ps);
        return;
      }
      bridge_->access(read_request(ADDRESS_STOP), [result](const Reply &reply) {
        result->stop_address = reply.complete && reply.status == STATUS_DONE ? int64_t(reply.data) : -1;
      });
      bridge_->at(0, [this, index, result](uint64_t at_ps) { read_ring(index, result, at_ps); });
    });
  });
}

// The groups from address 0 to the stop address, in bulk readouts of
// READOUT_CHUNK words, then the comparison
void Bench::read_ring(size_t index, std::shared_ptr<CaptureResult> result, uint64_t time_ps) {
  if (result->status < 0 || result->stop_address < 0) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: trace status or stop address read failed", index);
    return;
  }
  report_.info(time_ps, "capture %zu: trace status %02X, stop address %lld", index, unsigned(result->status),
               (long long)result->stop_address);
  if (!(result->status & EFIFO_TRACE_STOPPED) || (result->status & EFIFO_TRACE_RUNNING)) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu has not stopped, trace status %02X", index,
                  unsigned(result->status));
    return;
  }
  uint32_t words = uint32_t(result->stop_address);
  if (result->status & EFIFO_TRACE_WRAPPED) words = std::min<uint32_t>(EFIFO_RING_WORDS, settings_.captures[index].wrapped_words);
  uint32_t start = (result->status & EFIFO_TRACE_WRAPPED)
                       ? uint32_t((int64_t(result->stop_address) + EFIFO_RING_WORDS - words) % EFIFO_RING_WORDS)
                       : 0;
  result->ring.assign(EFIFO_RING_WORDS, 0);
  result->first = start;
  result->words = words;

  // A run that reads one part of the ring through the pins takes the rest
  // from the SDRAM model's memory, so that the whole ring is still compared
  const CapturePlan &plan = settings_.captures[index];
  uint32_t parts = std::max<uint32_t>(1, plan.readout_parts);
  uint64_t groups = words / EFIFO_GROUP_WORDS;
  result->pins_from = plan.readout_part == 0 ? 0 : uint32_t(groups * plan.readout_part / parts) * EFIFO_GROUP_WORDS;
  result->pins_to =
      plan.readout_part + 1 >= parts ? words : uint32_t(groups * (plan.readout_part + 1) / parts) * EFIFO_GROUP_WORDS;
  if (parts > 1) {
    uint32_t unwritten = 0;
    for (uint32_t offset = 0; offset < words; ++offset) {
      if (offset >= result->pins_from && offset < result->pins_to) continue;
      uint32_t address = (start + offset) % EFIFO_RING_WORDS;
      if (!memory_word(address, &result->ring[address])) ++unwritten;
    }
    report_.info(time_ps, "capture %zu: part %u of %u, ring words %u to %u read through the pins, the other %u "
                 "from the SDRAM model", index, plan.readout_part + 1, parts, result->pins_from, result->pins_to - 1,
                 words - (result->pins_to - result->pins_from));
    if (unwritten)
      report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %u ring words outside the part were never written", index,
                    unwritten);
  }

  bridge_->run_next([this, index, result, start, words]() {
    // A bulk readout wraps at the end of the SDRAM, not at the end of the
    // ring (interface section 2.3), so no request may cross the ring's end
    uint32_t length = 0;
    for (uint32_t offset = result->pins_from; offset < result->pins_to; offset += length) {
      uint32_t address = (start + offset) % EFIFO_RING_WORDS;
      length = std::min({READOUT_CHUNK, result->pins_to - offset, EFIFO_RING_WORDS - address});
      Request request = bulk_request(address, length);
      bridge_->access(request, [this, result, address, length, request](const Reply &reply) {
        if (!reply.complete || reply.status != STATUS_DONE || reply.words.size() != length) {
          report_.error(CHECK_CAPTURE, reply.end_ps, "%s answered %02X with %zu words", request.label.c_str(),
                        unsigned(reply.status), reply.words.size());
          result->failed = true;
          return;
        }
        for (uint32_t word = 0; word < length; ++word)
          result->ring[(address + word) % EFIFO_RING_WORDS] = reply.words[word];
      });
    }
    bridge_->at(0, [this, index, result](uint64_t time_ps) {
      check_pins_against_memory(index, *result, time_ps);
      compare_capture(index, *result, time_ps);
      result->ring.clear();
      result->ring.shrink_to_fit();
    });
  });
}

// Word address to bank, row and column (specification section 11.1)
bool Bench::memory_word(uint32_t address, uint32_t *value) const {
  *value = 0;
  return sdram_ && sdram_->peek((address >> 9) & 3u, address >> 11, address & 511u, value);
}

// The words read through the pins against the SDRAM model's memory, and a
// digest of the whole ring in read order, which is the same in every run
// of a test whose parts read different words through the pins
void Bench::check_pins_against_memory(size_t index, const CaptureResult &result, uint64_t time_ps) {
  if (result.failed) return;
  // Planted: the first word read through the pins changed in the memory
  if (capture_plant() == PLANT_MEMORY_WORD && sdram_ && result.pins_to > result.pins_from) {
    uint32_t address = (result.first + result.pins_from) % EFIFO_RING_WORDS;
    uint32_t stored = 0;
    memory_word(address, &stored);
    sdram_->poke((address >> 9) & 3u, address >> 11, address & 511u, stored ^ 1u);
  }
  uint32_t differ = 0;
  uint32_t first_differ = 0;
  for (uint32_t offset = result.pins_from; offset < result.pins_to; ++offset) {
    uint32_t address = (result.first + offset) % EFIFO_RING_WORDS;
    uint32_t stored = 0;
    if (!memory_word(address, &stored) || stored != result.ring[address]) {
      if (differ++ == 0) first_differ = address;
    }
  }
  if (differ)
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %u words read through the pins differ from the SDRAM model's "
                  "memory, the first at address %u", index, differ, first_differ);
  uint64_t digest = 0xcbf29ce484222325ull;
  for (uint32_t offset = 0; offset < result.words; ++offset) {
    uint32_t word = result.ring[(result.first + offset) % EFIFO_RING_WORDS];
    for (int byte = 0; byte < 4; ++byte) {
      digest ^= (word >> (8 * byte)) & 0xFFu;
      digest *= 0x100000001b3ull;
    }
  }
  report_.info(time_ps, "capture %zu: %u words through the pins equal the SDRAM model's memory, ring digest "
               "%016llX over %u words from address %u", index, result.pins_to - result.pins_from - differ,
               (unsigned long long)digest, result.words, result.first);
}

// ----------------------------------------------------------------------------
// Ring walk
// ----------------------------------------------------------------------------
// The testbench's own reading of the groups, which knows the overrun record
// and the bank error kind. Column records are numbered from the arm, and an
// overrun record moves the count to the column that it names.
void Bench::walk_ring(const CaptureResult &result, CaptureWalk &walk) const {
  uint32_t groups = result.words / EFIFO_GROUP_WORDS;
  uint64_t number = 0;
  for (uint32_t group = 0; group < groups; ++group) {
    uint32_t base = (result.first + group * EFIFO_GROUP_WORDS) % EFIFO_RING_WORDS;
    uint32_t header = result.ring[base];
    for (int unit = 0; unit < EFIFO_GROUP_UNITS; ++unit) {
      uint32_t words[EFIFO_UNIT_WORDS];
      for (int word = 0; word < EFIFO_UNIT_WORDS; ++word)
        words[word] = result.ring[(base + 1 + EFIFO_UNIT_WORDS * unit + word) % EFIFO_RING_WORDS];
      int code = int(header >> (2 * unit)) & 3;
      if (code == EFIFO_UNIT_PAIR || code == EFIFO_UNIT_SINGLE) {
        for (int record = 0; record < (code == EFIFO_UNIT_PAIR ? 2 : 1); ++record) {
          WalkColumn column;
          column.number = number++;
          for (int lane = 0; lane < 4; ++lane) column.words[lane] = unit_bits(words, 144 * record + 36 * lane, 36);
          walk.columns.push_back(column);
        }
      } else if (code == EFIFO_UNIT_EVENTS) {
        walk.event_units.push_back(number);
        unsigned count = words[0] & 7u;
        if (count < 1 || count > 4 || (words[0] >> 3)) {
          walk.faults.push_back("group " + std::to_string(group) + " unit " + std::to_string(unit) +
                                " holds an event count word of " + std::to_string(words[0]));
          count = std::min(count, 4u);
        }
        for (unsigned record = 0; record < count; ++record) {
          efifo_event_record event{};
          uint32_t head = words[1 + 2 * record];
          event.kind = head >> 28;
          event.port = (head >> 26) & 3u;
          event.lane = (head >> 24) & 3u;
          event.time = head & 0xFFFFFFu;
          event.column = words[2 + 2 * record];
          if (event.kind == KIND_OVERRUN) {
            uint32_t columns = (head >> 12) & 0xFFFu;
            if (event.column < number || event.column - number != columns)
              walk.faults.push_back("overrun record names column " + std::to_string(event.column) + " and " +
                                    std::to_string(columns) + " dropped columns after column " +
                                    std::to_string(number));
            walk.dropped_columns += columns;
            walk.dropped_events += head & 0xFFFu;
            walk.overruns++;
            number = event.column;
          }
          walk.events.push_back(event);
          walk.event_positions.push_back(number);
        }
      } else {
        walk.padding++;
      }
    }
  }
}

// ----------------------------------------------------------------------------
// Comparison
// ----------------------------------------------------------------------------
bool Bench::same_records(size_t index, const CaptureWalk &read, const CaptureWalk &want, uint64_t time_ps) {
  size_t columns = std::min(read.columns.size(), want.columns.size());
  for (size_t column = 0; column < columns; ++column)
    for (int lane = 0; lane < 4; ++lane)
      if (read.columns[column].words[lane] != want.columns[column].words[lane]) {
        report_.error(CHECK_CAPTURE, time_ps, "capture %zu: column record %zu lane %d reads %09llX, predicted %09llX",
                      index, column, lane, (unsigned long long)read.columns[column].words[lane],
                      (unsigned long long)want.columns[column].words[lane]);
        return false;
      }
  size_t events = std::min(read.events.size(), want.events.size());
  for (size_t event = 0; event < events; ++event) {
    const efifo_event_record &left = read.events[event];
    const efifo_event_record &right = want.events[event];
    if (left.kind != right.kind || left.port != right.port || left.lane != right.lane || left.time != right.time ||
        left.column != right.column) {
      report_.error(CHECK_CAPTURE, time_ps, "capture %zu: event record %zu reads kind %u port %u lane %u time %u "
                    "column %u, predicted kind %u port %u lane %u time %u column %u", index, event, left.kind,
                    left.port, left.lane, left.time, left.column, right.kind, right.port, right.lane, right.time,
                    right.column);
      return false;
    }
  }
  if (read.columns.size() != want.columns.size() || read.events.size() != want.events.size()) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %zu column and %zu event records read, %zu and %zu predicted",
                  index, read.columns.size(), read.events.size(), want.columns.size(), want.events.size());
    return false;
  }
  return true;
}
// Every predicted group against the words read, so that a unit in another
// place or an overrun record with other counts is found as well
bool Bench::same_groups(size_t index, const CaptureResult &result, const CapturePrediction &prediction,
                        uint64_t time_ps) {
  size_t groups = prediction.addresses.size();
  if (result.words != groups * EFIFO_GROUP_WORDS || (groups && result.first != prediction.addresses.front())) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %u words read from address %u, %zu groups predicted from "
                  "address %u", index, result.words, result.first, groups,
                  groups ? prediction.addresses.front() : 0u);
    return false;
  }
  for (size_t group = 0; group < groups; ++group) {
    uint32_t address = prediction.addresses[group];
    const uint32_t *want = prediction.words.data() + group * EFIFO_GROUP_WORDS;
    for (uint32_t word = 0; word < EFIFO_GROUP_WORDS; ++word) {
      uint32_t read = result.ring[(address + word) % EFIFO_RING_WORDS];
      if (read == want[word]) continue;
      int unit = word == 0 ? -1 : int(word - 1) / EFIFO_UNIT_WORDS;
      report_.error(CHECK_CAPTURE, time_ps, "capture %zu: group %zu at %u, %s word %d reads %08X, predicted %08X",
                    index, group, address, unit < 0 ? "header" : ("unit " + std::to_string(unit)).c_str(),
                    unit < 0 ? 0 : int(word - 1) % EFIFO_UNIT_WORDS, unsigned(read), unsigned(want[word]));
      return false;
    }
  }
  return true;
}

void Bench::compare_capture(size_t index, CaptureResult &result, uint64_t time_ps) {
  if (result.failed) return;
  if (index >= runs_.size()) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu was never seen recording at the probe", index);
    return;
  }
  CaptureRun &run = runs_[index];
  const CapturePlan &plan = run.plan;
  report_.info(time_ps, "capture %zu: armed at cycle %llu, %zu columns and %zu events at the probes, %u words read",
               index, wide(run.arm_cycle), run.columns.size(), run.events.size(), result.words);

  CaptureWalk walk;
  walk_ring(result, walk);
  report_.info(time_ps, "capture %zu: %zu column records and %zu event records read, events:%s", index,
               walk.columns.size(), walk.events.size(), event_kinds(walk).c_str());
  for (size_t fault = 0; fault < walk.faults.size() && fault < 4; ++fault)
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %s", index, walk.faults[fault].c_str());

  // Prediction with the capture FIFO, which drops units and writes
  // overrun records as the design must
  CaptureInput input;
  input.port = plan.port;
  input.source = plan.source;
  input.mask = plan.mask;
  input.compare = plan.compare;
  input.post = plan.post;
  input.arm_cycle = run.arm_cycle;
  input.trigger_cycle = run.trigger_cycle;
  input.stop_cycle = run.stop_cycle;
  input.last_cycle = run.last_cycle;
  input.columns = run.columns;
  input.events = run.events;
  input.released = run.released;
  CapturePrediction prediction = predict_capture(input, capture_plant());
  if (!prediction.valid) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: no prediction, %s", index, prediction.error.c_str());
    return;
  }
  report_.info(time_ps, "capture %zu: predicted status %02X, stop address %u, %llu column records, %llu columns and "
               "%llu events dropped in %llu overrun records, %llu bank errors, at least %u FIFO entries free", index,
               prediction.status, prediction.stop_address, wide(prediction.columns), wide(prediction.dropped_columns),
               wide(prediction.dropped_events), wide(prediction.overruns), wide(prediction.bank_errors),
               prediction.least_free);

  bool overrun = (prediction.status & EFIFO_TRACE_OVERRUN) != 0;
  if (overrun != plan.expect_overrun) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %s predicted, %s planned", index,
                  overrun ? "an overrun" : "no overrun", plan.expect_overrun ? "an overrun" : "none");
    return;
  }
  if (plan.bank_errors >= 0 && prediction.bank_errors != uint64_t(plan.bank_errors)) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %llu bank errors predicted from the counts, %d planned",
                  index, wide(prediction.bank_errors), plan.bank_errors);
    return;
  }
  if (unsigned(result.status) != prediction.status || int64_t(prediction.stop_address) != result.stop_address) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: trace status %02X and stop address %lld, predicted %02X and %u",
                  index, unsigned(result.status), (long long)result.stop_address, prediction.status,
                  prediction.stop_address);
    return;
  }

  // Records in stream order, wherever their units lie
  CaptureResult expected;
  expected.ring.assign(EFIFO_RING_WORDS, 0);
  for (size_t group = 0; group < prediction.addresses.size(); ++group)
    std::copy(prediction.words.begin() + long(group * EFIFO_GROUP_WORDS),
              prediction.words.begin() + long((group + 1) * EFIFO_GROUP_WORDS),
              expected.ring.begin() + prediction.addresses[group]);
  expected.first = prediction.addresses.empty() ? 0 : prediction.addresses.front();
  expected.words = uint32_t(prediction.addresses.size() * EFIFO_GROUP_WORDS);
  CaptureWalk want;
  walk_ring(expected, want);
  expected.ring.clear();
  expected.ring.shrink_to_fit();
  if (!same_records(index, walk, want, time_ps)) return;

  // The walk numbers its column records from the oldest one read, and an
  // overrun record moves the count on to the column that it names. A
  // wrapped ring has lost the oldest records, so its first one is that many
  // columns after the arm; a ring that did not wrap must account for every
  // column.
  uint64_t recorded = prediction.columns;
  uint64_t accounted = walk.columns.size() + walk.dropped_columns;
  bool wrapped = (result.status & EFIFO_TRACE_WRAPPED) != 0;
  if (accounted > recorded || (!wrapped && accounted != recorded)) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: %zu column records read and %llu announced as dropped, of "
                  "%llu recorded, wrapped bit %d", index, walk.columns.size(), wide(walk.dropped_columns),
                  wide(recorded), int(wrapped));
    return;
  }
  uint64_t first_column = wrapped ? recorded - accounted : 0;

  // Every column before the one that an event names lies in an earlier unit
  for (size_t event = 0; event < walk.events.size(); ++event)
    if (walk.events[event].kind != KIND_OVERRUN &&
        first_column + walk.event_positions[event] < walk.events[event].column) {
      report_.error(CHECK_CAPTURE, time_ps, "capture %zu: event record %zu of kind %u names column %u, but its "
                    "unit follows column record %llu", index, event, walk.events[event].kind,
                    walk.events[event].column, wide(first_column + walk.event_positions[event]));
      return;
    }

  if (!same_groups(index, result, prediction, time_ps)) return;

  // Without an overrun the predictor of the reference model must agree too
  if (!overrun && !model_prediction_agrees(index, run, result, time_ps)) return;
  report_.info(time_ps, "capture %zu: %zu groups, %llu column records, %zu event records and %llu overrun records "
               "equal the prediction", index, prediction.addresses.size(), wide(prediction.columns),
               walk.events.size(), wide(walk.overruns));
  report_.evidence(CHECK_CAPTURE);
}

// The reference model's predictor is fed in cycle order, events before the
// columns of their cycle and a register trigger or stop with them
bool Bench::model_prediction_agrees(size_t index, const CaptureRun &run, const CaptureResult &result,
                                    uint64_t time_ps) {
  const CapturePlan &plan = run.plan;
  std::unique_ptr<efifo_capture, void (*)(efifo_capture *)> prediction(efifo_capture_create(0),
                                                                       efifo_capture_destroy);
  auto refused = [&](int value, const char *call) {
    if (value >= 0) return false;
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: the model's predictor refused %s: %s", index, call,
                  efifo_capture_last_error(prediction.get()));
    return true;
  };
  if (refused(efifo_capture_arm(prediction.get(), run.arm_cycle, plan.port, plan.source, plan.mask, plan.compare,
                                plan.post),
              "the arm"))
    return false;
  size_t next_event = 0;
  size_t next_column = 0;
  uint64_t cycle = run.arm_cycle;
  uint64_t end = run.last_cycle + 1;
  while (cycle <= end) {
    for (; next_event < run.events.size() && run.events[next_event].cycle == cycle; ++next_event) {
      const CaptureEvent &event = run.events[next_event];
      if (refused(efifo_capture_event(prediction.get(), cycle, event.kind, plan.port, event.lane), "an event"))
        return false;
    }
    if (cycle == run.trigger_cycle && refused(efifo_capture_trigger(prediction.get(), cycle), "the trigger"))
      return false;
    if (cycle == run.stop_cycle && refused(efifo_capture_stop(prediction.get(), cycle), "the stop")) return false;
    for (; next_column < run.columns.size() && run.columns[next_column].cycle == cycle; ++next_column) {
      const CaptureColumn &column = run.columns[next_column];
      if (refused(efifo_capture_column(prediction.get(), cycle, column.words.data(), column.op), "a column"))
        return false;
    }
    uint64_t following = end + 1;
    if (next_event < run.events.size()) following = std::min(following, run.events[next_event].cycle);
    if (next_column < run.columns.size()) following = std::min(following, run.columns[next_column].cycle);
    if (run.trigger_cycle > cycle) following = std::min(following, run.trigger_cycle);
    if (run.stop_cycle > cycle) following = std::min(following, run.stop_cycle);
    cycle = std::max(cycle + 1, following);
  }

  std::unique_ptr<efifo_ring, void (*)(efifo_ring *)> decoded(
      efifo_ring_decode(result.ring.data(), 0, uint32_t(result.stop_address),
                        (result.status & EFIFO_TRACE_WRAPPED) != 0),
      efifo_ring_destroy);
  efifo_capture_mismatch mismatch;
  if (efifo_capture_compare(prediction.get(), decoded.get(), &mismatch)) {
    report_.error(CHECK_CAPTURE, time_ps, "capture %zu: the ring differs from the model's prediction: %s", index,
                  mismatch.text);
    return false;
  }
  return true;
}

// Event records of each kind, for the log
std::string Bench::event_kinds(const CaptureWalk &walk) const {
  std::array<int, 16> kinds{};
  for (const efifo_event_record &event : walk.events) kinds[event.kind & 15]++;
  std::string text;
  for (int kind = 0; kind < 16; ++kind)
    if (kinds[kind]) text += " " + std::to_string(kinds[kind]) + " of kind " + std::to_string(kind) + ",";
  if (text.empty()) return " none";
  text.pop_back();
  return text;
}



}  // namespace tb

namespace tb {

namespace {

constexpr uint32_t ADDRESS_STATUS     = 0x0010;
constexpr uint32_t STATUS_SDRAM_RESET = 0x08000000;
constexpr uint32_t POST_RESET_VALUE   = 1800000;
constexpr uint32_t MASK_MARK          = 0x00A5A500;

// The shell polls tb_core_force every 100 ns from time 0, and usb_clock has
// an edge at every multiple of its half period. A forced reset therefore
// starts and ends on a poll that is not an edge, so that the first edge
// after the release is well defined.
constexpr uint64_t FORCE_POLL_PS = 100 * NS;
constexpr uint64_t FORCE_HELD_PS = 1 * US;

// Rising edge after the release at which the first request byte is taken.
// The bridge leaves a bus domain reset with usb_oe_n high and raises its
// first read strobe for the third edge, while a bridge that was not reset
// is listening already.
constexpr int FIRST_EDGE_BUS   = 3;
constexpr int FIRST_EDGE_SDRAM = 1;

constexpr uint32_t BUS_READOUT_WORDS  = 1000;
constexpr uint64_t BUS_READOUT_CUT_PS = 20 * US;
constexpr uint64_t BUS_EVIDENCE       = 32;

uint64_t force_time(uint64_t time_ps) {
  uint64_t poll = (time_ps / FORCE_POLL_PS + 1) * FORCE_POLL_PS;
  while (poll % USB_HALF_PERIOD_PS == 0 || (poll + FORCE_HELD_PS) % USB_HALF_PERIOD_PS == 0) poll += FORCE_POLL_PS;
  return poll;
}

}  // namespace

// ----------------------------------------------------------------------------
// capture_resets and capture_bus_reset
// ----------------------------------------------------------------------------
// capture_resets: the SDRAM domain reset bit ends the first capture, a
// register access and a readout request follow its release, and a second
// capture armed during the power-up sequence is read back and compared. A
// forced SDRAM reset then cuts a readout, which must keep its length and
// end in zeros. Two more forced SDRAM resets are each followed by requests
// offered from the first bus cycle after the release.
//
// capture_bus_reset: the bus domain alone is forced into reset twice in a
// capture, twice in a readout and twice with the bus idle, each release
// followed by requests offered from its first bus cycle.
void Bench::script_capture_resets() {
  const CapturePlan &first = settings_.captures[0];
  uint32_t control = uint32_t(first.port);

  // Status, read data under a mask and, for the first request offered from
  // a release, the edge that took its first byte. Every request after a
  // bus domain reset is offered from the release, because the host purges
  // whatever else it holds.
  auto checked = [this](Request request, uint64_t release_ps, int edge, int status, uint32_t data, uint32_t mask,
                        std::function<void(const Reply &)> then) {
    request.present_ps = release_ps;
    bridge_->access(request, [this, request, edge, status, data, mask, then](const Reply &reply) {
      if (edge)
        report_.info(reply.request_start_ps, "%s offered from the release, first byte taken at edge %d, status %02X",
                     request.label.c_str(), reply.first_edge, unsigned(reply.status));
      if (!reply.complete)
        report_.error(CHECK_CAPTURE, reply.end_ps, "%s got no complete reply", request.label.c_str());
      else if (edge && reply.first_edge != edge)
        report_.error(CHECK_CAPTURE, reply.request_start_ps, "%s offered from the release: first byte taken at "
                      "rising edge %d after it, expected %d", request.label.c_str(), reply.first_edge, edge);
      else if (reply.status != status)
        report_.error(CHECK_CAPTURE, reply.end_ps, "%s answered status %02X, expected %02X", request.label.c_str(),
                      unsigned(reply.status), unsigned(status));
      else if (request.command == COMMAND_READ && (reply.data & mask) != data)
        report_.error(CHECK_CAPTURE, reply.end_ps, "%s returned %08X, expected %08X under mask %08X",
                      request.label.c_str(), unsigned(reply.data), unsigned(data), unsigned(mask));
      else if (!then)
        report_.evidence(CHECK_CAPTURE);
      if (then && reply.complete) then(reply);
    });
  };

  // Reset windows, with the steps that follow added once the release time
  // is known
  auto forced_reset = [this](bool bus, uint64_t delay_ps, std::function<void(uint64_t)> after) {
    bridge_->at(0, [this, bus, delay_ps, after](uint64_t time_ps) {
      uint64_t from = force_time(time_ps + delay_ps);
      uint64_t to = from + FORCE_HELD_PS;
      if (bus) bridge_->hold_bus_reset(from, to);
      else sdram_resets_.push_back({from, to});
      report_.info(time_ps, "%s domain forced into reset from %s to %s", bus ? "bus" : "SDRAM",
                   format_time(from).c_str(), format_time(to).c_str());
      bridge_->run_next([after, to]() { after(to); });
    });
  };

  // ------------------------------------------------------------------
  // Bus domain alone
  // ------------------------------------------------------------------
  if (settings_.bus_domain_reset) {
    report_.enable(CHECK_CAPTURE, BUS_EVIDENCE);

    bridge_->at(first.arm_ps, nullptr);
    expect(write_request(ADDRESS_POST, first.post), STATUS_DONE, -1, CHECK_CAPTURE);
    expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM), STATUS_DONE, -1, CHECK_CAPTURE);
    expect(write_request(ADDRESS_MASK, MASK_MARK), STATUS_DONE, -1, CHECK_CAPTURE);
    expect(read_request(ADDRESS_TRACE_STATUS), STATUS_DONE, EFIFO_TRACE_RUNNING, CHECK_CAPTURE);

    // Mid-capture, a register read first. The capture runs on, so the
    // readout is refused, and the written registers are back at reset.
    bridge_->at(first.arm_ps + 10 * US, nullptr);
    forced_reset(true, 2 * US, [this, checked](uint64_t release_ps) {
      checked(read_request(ADDRESS_POST), release_ps, FIRST_EDGE_BUS, STATUS_DONE, POST_RESET_VALUE, ~0u, nullptr);
      checked(bulk_request(0, 8), release_ps, 0, STATUS_RUNNING, 0, 0, nullptr);
      checked(read_request(ADDRESS_MASK), release_ps, 0, STATUS_DONE, 0, ~0u, nullptr);
    });
    bridge_->at(first.arm_ps + 20 * US, nullptr);
    expect(read_request(ADDRESS_TRACE_STATUS), STATUS_DONE, EFIFO_TRACE_RUNNING, CHECK_CAPTURE);
    expect(read_request(ADDRESS_CONTROL), STATUS_DONE, control | CONTROL_ARM, CHECK_CAPTURE);

    // Three triggers, of which the last two are ignored, leave the command
    // sequence one step short of its reset value
    bridge_->at(first.trigger_ps, nullptr);
    for (int count = 0; count < 3; ++count)
      expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM | CONTROL_TRIGGER), STATUS_DONE, -1,
             CHECK_CAPTURE);
    expect(write_request(ADDRESS_MASK, MASK_MARK), STATUS_DONE, -1, CHECK_CAPTURE);

    // Mid-capture after the trigger, a readout request first
    bridge_->at(first.trigger_ps + 10 * US, nullptr);
    forced_reset(true, 2 * US, [this, checked](uint64_t release_ps) {
      checked(bulk_request(0, 8), release_ps, FIRST_EDGE_BUS, STATUS_RUNNING, 0, 0, nullptr);
      checked(read_request(ADDRESS_POST), release_ps, 0, STATUS_DONE, POST_RESET_VALUE, ~0u, nullptr);
      checked(read_request(ADDRESS_MASK), release_ps, 0, STATUS_DONE, 0, ~0u, nullptr);
    });
    bridge_->at(first.trigger_ps + 20 * US, nullptr);
    expect(read_request(ADDRESS_TRACE_STATUS), STATUS_DONE, EFIFO_TRACE_RUNNING | EFIFO_TRACE_TRIGGERED,
           CHECK_CAPTURE);
    expect(read_request(ADDRESS_CONTROL), STATUS_DONE, control | CONTROL_ARM, CHECK_CAPTURE);

    bridge_->at(first.read_ps, nullptr);
    poll_capture(0, std::make_shared<CaptureResult>(), first.read_ps + POLL_LIMIT_PS);

    // Reference readout
    bridge_->at(0, nullptr);
    auto reference = std::make_shared<std::vector<uint32_t>>();
    Request readout = bulk_request(0, BUS_READOUT_WORDS);
    checked(readout, 0, 0, STATUS_DONE, 0, 0, [this, reference](const Reply &reply) {
      if (reply.words.size() != BUS_READOUT_WORDS) {
        report_.error(CHECK_CAPTURE, reply.end_ps, "reference readout of %u words gave %zu", BUS_READOUT_WORDS,
                      reply.words.size());
        return;
      }
      *reference = reply.words;
      report_.evidence(CHECK_CAPTURE);
    });

    // A readout cut by the reset must have sent the reference words up to
    // the cut, and the next one all of them
    auto cut = [this, reference](const Reply &reply) {
      size_t same = 0;
      while (same < reply.words.size() && same < reference->size() && reply.words[same] == (*reference)[same]) ++same;
      if (!reply.dropped)
        report_.error(CHECK_CAPTURE, reply.end_ps, "readout of %u words ended before the bus domain reset, so the "
                      "reset cut nothing", BUS_READOUT_WORDS);
      else if (reply.words.empty() || same != reply.words.size())
        report_.error(CHECK_CAPTURE, reply.end_ps, "readout cut by the bus domain reset: %zu words received, the "
                      "first %zu as the reference", reply.words.size(), same);
      else {
        report_.info(reply.end_ps, "readout cut by the bus domain reset after %zu words, all as the reference",
                     reply.words.size());
        report_.evidence(CHECK_CAPTURE);
      }
    };
    auto whole = [this, reference](const Reply &reply) {
      if (reply.words != *reference)
        report_.error(CHECK_CAPTURE, reply.end_ps, "readout of %u words after the bus domain reset gave %zu words "
                      "that differ from the reference", BUS_READOUT_WORDS, reply.words.size());
      else
        report_.evidence(CHECK_CAPTURE);
    };

    // In a readout, a register read first
    forced_reset(true, BUS_READOUT_CUT_PS, [this, checked, readout, cut, whole](uint64_t release_ps) {
      bridge_->access(readout, cut);
      checked(read_request(ADDRESS_POST), release_ps, FIRST_EDGE_BUS, STATUS_DONE, POST_RESET_VALUE, ~0u, nullptr);
      checked(readout, release_ps, 0, STATUS_DONE, 0, 0, whole);
    });

    // In a readout, a readout request first
    forced_reset(true, BUS_READOUT_CUT_PS, [this, checked, readout, cut, whole](uint64_t release_ps) {
      bridge_->access(readout, cut);
      checked(readout, release_ps, FIRST_EDGE_BUS, STATUS_DONE, 0, 0, whole);
    });

    // Idle, once to end whatever a readout left behind and once after three
    // writes of arm 0, which again leave the command sequence one step
    // short of its reset value. No capture may start.
    forced_reset(true, 2 * US, [this, checked, control](uint64_t release_ps) {
      checked(read_request(ADDRESS_POST), release_ps, FIRST_EDGE_BUS, STATUS_DONE, POST_RESET_VALUE, ~0u, nullptr);
      for (int count = 0; count < 3; ++count)
        checked(write_request(ADDRESS_CONTROL, control), release_ps, 0, STATUS_DONE, 0, 0, nullptr);
    });
    forced_reset(true, 2 * US, [this, checked, control](uint64_t release_ps) {
      checked(read_request(ADDRESS_POST), release_ps, FIRST_EDGE_BUS, STATUS_DONE, POST_RESET_VALUE, ~0u, nullptr);
      checked(read_request(ADDRESS_CONTROL), release_ps, 0, STATUS_DONE, control, ~0u, nullptr);
      bridge_->at(release_ps + 10 * US, nullptr);
      expect(read_request(ADDRESS_TRACE_STATUS), STATUS_DONE, EFIFO_TRACE_TRIGGERED | EFIFO_TRACE_STOPPED,
             CHECK_CAPTURE);
    });

    bridge_->at(0, [this](uint64_t time_ps) { capture_script_end_ps_ = time_ps; });
    return;
  }

  // ------------------------------------------------------------------
  // SDRAM domain
  // ------------------------------------------------------------------
  report_.enable(CHECK_CAPTURE, 18);
  bridge_->at(first.arm_ps, nullptr);
  expect(write_request(ADDRESS_POST, first.post), STATUS_DONE, -1, CHECK_CAPTURE);
  expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM), STATUS_DONE, -1, CHECK_CAPTURE);
  expect(read_request(ADDRESS_TRACE_STATUS), STATUS_DONE, EFIFO_TRACE_RUNNING, CHECK_CAPTURE);

  // Mid-capture: the capture ends and every command that needs the domain
  // is refused
  bridge_->at(first.stop_ps, nullptr);
  expect(write_request(0x0014, 0x8), STATUS_DONE, -1, CHECK_CAPTURE);
  expect(read_request(ADDRESS_TRACE_STATUS), STATUS_DONE, 0, CHECK_CAPTURE);
  expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM), STATUS_RESET, -1, CHECK_CAPTURE);
  expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM | CONTROL_TRIGGER), STATUS_RESET, -1, CHECK_CAPTURE);
  expect(bulk_request(0, 8), STATUS_RESET, -1, CHECK_CAPTURE);
  expect(read_request(ADDRESS_CONTROL), STATUS_DONE, control, CHECK_CAPTURE);

  // Release with a register access and a readout right behind it
  bridge_->at(first.read_ps, nullptr);
  expect(write_request(0x0014, 0), STATUS_DONE, -1, CHECK_CAPTURE);
  expect(read_request(ADDRESS_TRACE_STATUS), STATUS_DONE, 0, CHECK_CAPTURE);
  expect(bulk_request(0, 8), STATUS_RESET, -1, CHECK_CAPTURE);
  expect(read_request(ADDRESS_STOP), STATUS_DONE, 0, CHECK_CAPTURE);

  // A capture armed during the power-up sequence
  const CapturePlan &second = settings_.captures[1];
  bridge_->at(second.arm_ps, nullptr);
  expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM), STATUS_DONE, -1, CHECK_CAPTURE);
  bridge_->at(second.trigger_ps, nullptr);
  expect(write_request(ADDRESS_CONTROL, control | CONTROL_ARM | CONTROL_TRIGGER), STATUS_DONE, -1, CHECK_CAPTURE);
  bridge_->at(second.read_ps, nullptr);
  poll_capture(1, std::make_shared<CaptureResult>(), second.read_ps + POLL_LIMIT_PS);

  // The same readout twice, the second cut by a forced SDRAM reset
  auto reference = std::make_shared<std::vector<uint32_t>>();
  Request long_read = bulk_request(0, RESET_READOUT_WORDS);
  bridge_->access(long_read, [reference](const Reply &reply) {
    if (reply.complete && reply.status == STATUS_DONE) *reference = reply.words;
  });
  bridge_->at(0, [this](uint64_t time_ps) {
    stalls_.clear();
    sdram_resets_.push_back({time_ps + RESET_READOUT_DELAY_PS, time_ps + RESET_READOUT_DELAY_PS + US});
  });
  bridge_->access(long_read, [this, reference](const Reply &reply) {
    if (!reply.complete || reply.status != STATUS_DONE || reply.words.size() != RESET_READOUT_WORDS ||
        reference->size() != RESET_READOUT_WORDS) {
      report_.error(CHECK_CAPTURE, reply.end_ps, "readouts of %u words answered %02X with %zu words, and %zu words",
                    RESET_READOUT_WORDS, unsigned(reply.status), reply.words.size(), reference->size());
      return;
    }
    size_t same = 0;
    while (same < reply.words.size() && reply.words[same] == (*reference)[same]) ++same;
    size_t zero = same;
    while (zero < reply.words.size() && reply.words[zero] == 0) ++zero;
    report_.info(reply.end_ps, "readout cut by the SDRAM reset: %zu words as before, then %zu zero words of %u",
                 same, zero - same, RESET_READOUT_WORDS);
    if (same == reply.words.size())
      report_.error(CHECK_CAPTURE, reply.end_ps, "readout of %u words with a forced SDRAM reset equals the one "
                    "before, so the reset cut nothing", RESET_READOUT_WORDS);
    else if (same == 0 || zero != reply.words.size())
      report_.error(CHECK_CAPTURE, reply.end_ps, "readout cut by the SDRAM reset: word %zu of %u is %08X, "
                    "neither the word read before nor zero", zero, RESET_READOUT_WORDS, unsigned(reply.words[zero]));
    else
      report_.evidence(CHECK_CAPTURE);
  });

  // First cycle after a release: a register read first, then a readout
  // request first. The power-up sequence and the read training that follow
  // a release last about 123 us, in which status bit 27 reads 1 and a
  // readout answers 0x03, so each reset waits for the sequence before it to
  // end.
  bridge_->at(0, nullptr);
  checked(read_request(ADDRESS_STATUS), 0, 0, STATUS_DONE, 0, STATUS_SDRAM_RESET, nullptr);
  forced_reset(false, 2 * US, [checked](uint64_t release_ps) {
    checked(read_request(ADDRESS_STATUS), release_ps, FIRST_EDGE_SDRAM, STATUS_DONE, STATUS_SDRAM_RESET,
            STATUS_SDRAM_RESET, nullptr);
    checked(bulk_request(0, 8), 0, 0, STATUS_RESET, 0, 0, nullptr);
  });
  bridge_->at(0, [this](uint64_t time_ps) {
    bridge_->run_next([this, time_ps]() { bridge_->at(time_ps + 135 * US, nullptr); });
  });
  checked(read_request(ADDRESS_STATUS), 0, 0, STATUS_DONE, 0, STATUS_SDRAM_RESET, nullptr);
  forced_reset(false, 2 * US, [checked](uint64_t release_ps) {
    checked(bulk_request(0, 8), release_ps, FIRST_EDGE_SDRAM, STATUS_RESET, 0, 0, nullptr);
    checked(read_request(ADDRESS_STATUS), 0, 0, STATUS_DONE, STATUS_SDRAM_RESET, STATUS_SDRAM_RESET, nullptr);
  });
  bridge_->at(0, [this](uint64_t time_ps) { capture_script_end_ps_ = time_ps; });
}

}  // namespace tb
