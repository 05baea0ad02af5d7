// ============================================================================
// sdram_model.cc
// Command checks, storage and read data
// ============================================================================

#include "sdram_model.h"

#include <cstdio>
#include <sstream>

namespace sdram {

namespace {

constexpr int kPrintedViolations = 20;
constexpr unsigned kMode = 0x033;

std::string clocks_text(uint64_t clocks) {
  return std::to_string(clocks) + (clocks == 1 ? " clock" : " clocks");
}

}  // namespace

const char *command_name(Command command) {
  switch (command) {
    case Command::inhibit: return "INHIBIT";
    case Command::nop: return "NOP";
    case Command::active: return "ACTIVE";
    case Command::read: return "READ";
    case Command::write: return "WRITE";
    case Command::burst_stop: return "BURST TERMINATE";
    case Command::precharge: return "PRECHARGE";
    case Command::refresh: return "AUTO REFRESH";
    case Command::mode: return "LOAD MODE REGISTER";
  }
  return "?";
}

Model::Model(std::string name, Timing timing) : name_(std::move(name)), timing_(timing) {}

uint32_t Model::key(unsigned bank, unsigned row, unsigned column) {
  return (bank & 3u) << 22 | (row & 0x1FFFu) << 9 | (column & 0x1FFu);
}

// Sequential bursts wrap within their aligned block of eight columns
unsigned Model::beat_column(unsigned start, int beat) {
  return (start & ~7u) | ((start + static_cast<unsigned>(beat)) & 7u);
}

// ------------------------------------------------------------------
// Reporting
// ------------------------------------------------------------------
void Model::fail(const std::string &rule, const std::string &detail) {
  violations_++;
  std::ostringstream text;
  text << "SDRAM VIOLATION " << name_ << " at " << time_ps_ / 1000.0 << " ns (clock " << clock_
       << "): " << rule << ": " << detail;
  messages_.push_back(text.str());
  if (violations_ <= kPrintedViolations) std::printf("%s\n", text.str().c_str());
  if (violations_ == kPrintedViolations + 1)
    std::printf("SDRAM VIOLATION %s: further violations are counted, not printed\n", name_.c_str());
  std::fflush(stdout);
  if (on_violation) on_violation(text.str());
}

void Model::at_least(const std::string &rule, uint64_t since, bool happened, int clocks,
                     const std::string &subject, const std::string &reference) {
  if (!happened) return;
  uint64_t distance = clock_ - since;
  if (distance < static_cast<uint64_t>(clocks))
    fail(rule, subject + " " + clocks_text(distance) + " after " + reference + ", minimum " + clocks_text(clocks));
}

std::string Model::summary() const {
  std::ostringstream text;
  text << "sdram " << name_ << ": " << clock_ << " clocks, " << count(Command::active) << " ACTIVE, "
       << count(Command::write) << " WRITE, " << count(Command::read) << " READ, "
       << count(Command::precharge) << " PRECHARGE, " << count(Command::refresh) << " AUTO REFRESH, "
       << count(Command::mode) << " LOAD MODE REGISTER, " << write_beats_ << " write beats ("
       << masked_beats_ << " masked), " << read_beats_ << " read beats";
  if (refreshes_counted_ > 1) {
    double mean_ns = (last_refresh_ps_ - first_counted_refresh_ps_) / 1000.0 / (refreshes_counted_ - 1);
    text << ", refresh mean " << mean_ns << " ns, longest " << longest_refresh_gap_ps_ / 1000.0 << " ns";
  }
  text << ", " << violations_ << " violations";
  return text.str();
}

// ------------------------------------------------------------------
// Backdoor
// ------------------------------------------------------------------
bool Model::peek(unsigned bank, unsigned row, unsigned column, uint32_t *value) const {
  auto found = memory_.find(key(bank, row, column));
  if (found == memory_.end() || found->second.bytes != 0xF) {
    *value = found == memory_.end() ? 0 : found->second.value;
    return false;
  }
  *value = found->second.value;
  return true;
}

void Model::poke(unsigned bank, unsigned row, unsigned column, uint32_t value) {
  memory_[key(bank, row, column)] = Cell{value, 0xF};
}

// ------------------------------------------------------------------
// One rising edge
// ------------------------------------------------------------------
Drive Model::tick(const Pins &pins, uint64_t time_ps) {
  // The first edge is the power-on point. The pins before it are those of
  // an unconfigured device, so it only starts the clock.
  if (!started_) {
    started_ = true;
    first_ps_ = time_ps;
    time_ps_ = time_ps;
    previous_cke_ = pins.cke;
    dqm_history_.push_back(pins.dqm);
    return Drive();
  }
  clock_++;
  time_ps_ = time_ps;

  Command command = Command::inhibit;
  if (!pins.cs_n) {
    unsigned code = (pins.ras_n ? 4u : 0u) | (pins.cas_n ? 2u : 0u) | (pins.we_n ? 1u : 0u);
    static const Command decode[8] = {Command::mode,      Command::refresh, Command::precharge,
                                      Command::active,    Command::write,   Command::read,
                                      Command::burst_stop, Command::nop};
    command = decode[code];
  }
  bool idle_command = command == Command::inhibit || command == Command::nop;

  // The part drives a READ burst from CAS latency - 1 plus the access time
  // until the edge after its last beat plus the turn-off time
  if (pins.dq_enable) {
    for (const uint64_t start : read_windows_) {
      if (start == 0) continue;
      uint64_t first = start + timing_.cas_latency;
      if (clock_ >= first && clock_ <= first + timing_.burst) {
        fail("bus contention", "data driven by the controller while the part drives the data of the READ at clock " +
                                   std::to_string(start));
        break;
      }
    }
  }

  // Beats of a write burst started at an earlier edge
  if (write_.active && previous_cke_) write_beat(pins);

  if (!previous_cke_) {
    if (!idle_command)
      fail("clock enable", std::string(command_name(command)) + " while CKE was low at the previous edge");
  } else if (!pins.cke && phase_ != Phase::power_up) {
    power_down();
  } else if (!idle_command) {
    counts_[static_cast<int>(command)]++;
    execute(command, pins);
  }

  if (refresh_counting_) check_refresh_rate();
  for (int bank = 0; bank < 4; bank++) {
    if (banks_[bank].open && time_ps - banks_[bank].activated_ps > timing_.ras_max_ps) {
      fail("tRAS maximum", "bank " + std::to_string(bank) + " open longer than " +
                               std::to_string(timing_.ras_max_ps / 1000) + " ns");
      banks_[bank].activated_ps = time_ps;
    }
  }

  dqm_history_.push_back(pins.dqm);
  if (dqm_history_.size() > 4) dqm_history_.erase(dqm_history_.begin());
  previous_cke_ = pins.cke;
  return read_output();
}

void Model::power_down() {
  // The controller holds CKE low only in its own reset, after which it runs
  // the power-up sequence again. Refresh stops, so the contents are lost.
  resets_++;
  std::printf("sdram %s at %.3f ns: CKE low, contents dropped, power-up sequence expected\n",
              name_.c_str(), time_ps_ / 1000.0);
  memory_.clear();
  for (Bank &bank : banks_) bank.open = false;
  write_.active = false;
  reads_[0].active = reads_[1].active = false;
  read_windows_[0] = read_windows_[1] = 0;
  phase_ = Phase::power_up;
  init_refreshes_ = 0;
  refresh_counting_ = false;
}

void Model::write_beat(const Pins &pins) {
  int beat = static_cast<int>(clock_ - write_.start);
  if (beat < 0 || beat >= timing_.burst) {
    write_.active = false;
    return;
  }
  unsigned column = beat_column(write_.column, beat);
  if ((pins.dqm & 0xF) == 0xF) {
    masked_beats_++;
  } else {
    if (!pins.dq_enable)
      fail("write data", "beat " + std::to_string(beat) + " of a WRITE to bank " +
                             std::to_string(write_.bank) + " unmasked but not driven");
    Cell &cell = memory_[key(write_.bank, write_.row, column)];
    for (int byte = 0; byte < 4; byte++) {
      if (pins.dqm & (1u << byte)) continue;
      uint32_t lane = 0xFFu << (8 * byte);
      cell.value = (cell.value & ~lane) | (pins.dq & lane);
      cell.bytes |= static_cast<uint8_t>(1u << byte);
    }
  }
  write_beats_++;
  if (beat == timing_.burst - 1) write_.active = false;
}

Drive Model::read_output() {
  Drive drive;
  // A READ issued a burst length after the last one follows its data
  // without a gap, so two bursts can be in flight.
  for (Burst &read : reads_) {
    if (!read.active) continue;
    int64_t beat = static_cast<int64_t>(clock_) - static_cast<int64_t>(read.start) - (timing_.cas_latency - 1);
    if (beat < 0) continue;
    if (beat >= timing_.burst) {
      read.active = false;
      continue;
    }
    read_beats_++;
    // DQM masks read data two clocks after it is sampled
    unsigned mask = dqm_history_.size() >= 2 ? dqm_history_[dqm_history_.size() - 2] : 0xF;
    if ((mask & 0xF) == 0xF) return drive;
    unsigned column = beat_column(read.column, static_cast<int>(beat));
    auto found = memory_.find(key(read.bank, read.row, column));
    uint32_t value = key(read.bank, read.row, column) ^ 0x5A5A5A5Au;
    if (found == memory_.end() || found->second.bytes != 0xF) unwritten_reads_++;
    if (found != memory_.end()) {
      for (int byte = 0; byte < 4; byte++) {
        uint32_t lane = 0xFFu << (8 * byte);
        if (found->second.bytes & (1u << byte)) value = (value & ~lane) | (found->second.value & lane);
      }
    }
    drive.enable = true;
    drive.value = value;
    return drive;
  }
  return drive;
}

// ------------------------------------------------------------------
// Commands
// ------------------------------------------------------------------
void Model::execute(Command command, const Pins &pins) {
  const std::string name = command_name(command);
  unsigned bank_index = pins.ba & 3u;
  Bank &bank = banks_[bank_index];
  const std::string bank_text = " bank " + std::to_string(bank_index);

  if (command == Command::burst_stop) {
    fail("command", "BURST TERMINATE is not used with BL8 bursts run to completion");
    return;
  }

  // Every command waits out a refresh and a mode register load
  at_least("tRFC", last_refresh_, refreshed_any_, timing_.t_rfc, name, "AUTO REFRESH");
  at_least("tMRD", last_mode_, mode_loaded_, timing_.t_mrd, name, "LOAD MODE REGISTER");

  // Power-up sequence
  if (phase_ == Phase::power_up) {
    bool all = command == Command::precharge && (pins.a & 0x400u);
    if (!all) {
      fail("power-up", name + " before the PRECHARGE ALL that opens the power-up sequence");
      return;
    }
    if (resets_ == 0 && time_ps_ - first_ps_ < timing_.power_up_ps) {
      std::ostringstream text;
      text << "PRECHARGE ALL " << (time_ps_ - first_ps_) / 1000.0 << " ns after the clock started, minimum "
           << timing_.power_up_ps / 1000.0 << " ns";
      fail("power-up", text.str());
    }
    phase_ = Phase::precharged;
  } else if (phase_ != Phase::ready) {
    bool allowed = command == Command::precharge || command == Command::refresh || command == Command::mode;
    if (!allowed) {
      fail("power-up", name + " before the mode register is loaded");
      return;
    }
  }

  switch (command) {
    case Command::active: {
      if (bank.open) {
        fail("row state", "ACTIVE to" + bank_text + ", which is open with row " + std::to_string(bank.row));
        return;
      }
      at_least("tRP", bank.precharged, bank.precharged_once, timing_.t_rp, "ACTIVE to" + bank_text, "its PRECHARGE");
      at_least("tRC", bank.activated, bank.activated_once, timing_.t_rc, "ACTIVE to" + bank_text, "its last ACTIVE");
      at_least("tRRD", last_activate_, activated_any_, timing_.t_rrd, "ACTIVE to" + bank_text, "the last ACTIVE");
      bank.open = true;
      bank.row = pins.a & 0x1FFFu;
      bank.activated = clock_;
      bank.activated_ps = time_ps_;
      bank.activated_once = true;
      bank.written = false;
      bank.read = false;
      last_activate_ = clock_;
      activated_any_ = true;
      break;
    }
    case Command::read:
    case Command::write: {
      if (!bank.open) {
        fail("row state", name + " to" + bank_text + ", which has no open row");
        return;
      }
      at_least("tRCD", bank.activated, true, timing_.t_rcd, name + " to" + bank_text, "its ACTIVE");
      at_least("burst", last_access_, accessed_any_, timing_.burst, name + " to" + bank_text, "the last READ or WRITE");
      if (pins.a & 0x400u) fail("command", name + " with auto precharge, which the controller does not use");
      Burst burst;
      burst.active = true;
      burst.write = command == Command::write;
      burst.bank = bank_index;
      burst.row = bank.row;
      burst.column = pins.a & 0x1FFu;
      burst.start = clock_;
      if (burst.write) {
        write_ = burst;
        bank.written = true;
        bank.last_write = clock_ + timing_.burst - 1;
        write_beat(pins);
      } else {
        reads_[1] = reads_[0];
        reads_[0] = burst;
        read_windows_[1] = read_windows_[0];
        read_windows_[0] = clock_;
        bank.read = true;
        bank.last_read = clock_;
      }
      last_access_ = clock_;
      accessed_any_ = true;
      break;
    }
    case Command::precharge: {
      bool all = pins.a & 0x400u;
      for (int index = 0; index < 4; index++) {
        if (!all && index != static_cast<int>(bank_index)) continue;
        Bank &target = banks_[index];
        if (!target.open) continue;
        const std::string text = " bank " + std::to_string(index);
        at_least("tRAS", target.activated, true, timing_.t_ras, "PRECHARGE of" + text, "its ACTIVE");
        if (target.written) {
          if (clock_ < target.last_write + timing_.t_wr) {
            int64_t after = static_cast<int64_t>(clock_) - static_cast<int64_t>(target.last_write);
            fail("tWR", "PRECHARGE of" + text + " " + std::to_string(after) +
                            (after == 1 ? " clock" : " clocks") + " after the last write data, minimum " +
                            clocks_text(timing_.t_wr));
          }
        }
        if (target.read)
          at_least("burst", target.last_read, true, timing_.burst, "PRECHARGE of" + text, "its READ");
        target.open = false;
        target.precharged = clock_;
        target.precharged_once = true;
      }
      break;
    }
    case Command::refresh: {
      for (int index = 0; index < 4; index++) {
        const std::string text = " bank " + std::to_string(index);
        if (banks_[index].open) fail("row state", "AUTO REFRESH with" + text + " open");
        at_least("tRP", banks_[index].precharged, banks_[index].precharged_once, timing_.t_rp, "AUTO REFRESH",
                 "the PRECHARGE of" + text);
      }
      last_refresh_ = clock_;
      refreshed_any_ = true;
      if (phase_ == Phase::precharged) {
        if (++init_refreshes_ >= timing_.init_refreshes) phase_ = Phase::refreshed;
      } else if (phase_ == Phase::ready && refresh_counting_) {
        if (refreshes_counted_ > 0 && time_ps_ - last_refresh_ps_ > longest_refresh_gap_ps_)
          longest_refresh_gap_ps_ = time_ps_ - last_refresh_ps_;
        if (refreshes_counted_ == 0) first_counted_refresh_ps_ = time_ps_;
        refreshes_counted_++;
        refresh_credit_++;
        last_refresh_ps_ = time_ps_;
        recent_refresh_ps_.push_back(time_ps_);
        while (recent_refresh_ps_.front() + timing_.refresh_interval_ps <= time_ps_) recent_refresh_ps_.pop_front();
        if (recent_refresh_ps_.size() > static_cast<size_t>(1 + timing_.refresh_pulled_in))
          fail("refresh interval", std::to_string(recent_refresh_ps_.size()) +
                                       " AUTO REFRESH commands within one refresh interval, at most " +
                                       std::to_string(timing_.refresh_pulled_in) + " may be pulled in");
      }
      break;
    }
    case Command::mode: {
      for (int index = 0; index < 4; index++) {
        const std::string text = " bank " + std::to_string(index);
        if (banks_[index].open) fail("row state", "LOAD MODE REGISTER with" + text + " open");
        at_least("tRP", banks_[index].precharged, banks_[index].precharged_once, timing_.t_rp,
                 "LOAD MODE REGISTER", "the PRECHARGE of" + text);
      }
      unsigned value = pins.a & 0x1FFFu;
      static const int lengths[8] = {1, 2, 4, 8, -1, -1, -1, 512};
      std::vector<std::string> faults;
      if ((value & 7u) != (kMode & 7u))
        faults.push_back("burst length " + std::to_string(lengths[value & 7u]) + " instead of 8");
      if (value & 8u) faults.push_back("interleaved instead of sequential bursts");
      if (((value >> 4) & 7u) != ((kMode >> 4) & 7u))
        faults.push_back("CAS latency " + std::to_string((value >> 4) & 7u) + " instead of 3");
      if ((value >> 7) & 3u) faults.push_back("reserved operating mode " + std::to_string((value >> 7) & 3u));
      if (value & 0x200u) faults.push_back("single-location instead of burst writes");
      if ((value >> 10) || (pins.ba & 3u)) faults.push_back("reserved bits set");
      bool bad = !faults.empty();
      std::ostringstream text;
      text << "value 0x" << std::hex << value << std::dec << " gives ";
      for (size_t index = 0; index < faults.size(); index++) text << (index ? ", " : "") << faults[index];
      if (bad) fail("mode register", text.str());
      if (phase_ == Phase::precharged) {
        fail("power-up", "LOAD MODE REGISTER after " + std::to_string(init_refreshes_) + " of " +
                             std::to_string(timing_.init_refreshes) + " AUTO REFRESH commands");
      }
      last_mode_ = clock_;
      mode_loaded_ = true;
      if (phase_ == Phase::refreshed || phase_ == Phase::precharged) {
        phase_ = Phase::ready;
        refresh_counting_ = true;
        refresh_start_ps_ = time_ps_;
        refreshes_counted_ = 0;
        refresh_credit_ = 0;
        recent_refresh_ps_.clear();
        overdue_reported_ = false;
      }
      break;
    }
    default:
      break;
  }
}

// ------------------------------------------------------------------
// Refresh rate
// ------------------------------------------------------------------
// The refreshes owed grow by one every 7.8125 us from the mode register
// load. The part lets at most eight be postponed or pulled in. Refreshing
// faster than the schedule is allowed, so a refresh more than eight ahead
// earns no credit against later postponement, and a burst is caught by the
// count within one interval when the command is taken.
void Model::check_refresh_rate() {
  uint64_t due = (time_ps_ - refresh_start_ps_) / timing_.refresh_interval_ps;
  int64_t owed = static_cast<int64_t>(due) - static_cast<int64_t>(refresh_credit_);
  if (owed > timing_.refresh_postponed) {
    if (!overdue_reported_)
      fail("refresh interval", std::to_string(owed) + " AUTO REFRESH commands owed, at most " +
                                   std::to_string(timing_.refresh_postponed) + " may be postponed");
    overdue_reported_ = true;
  } else {
    overdue_reported_ = false;
  }
  if (-owed > timing_.refresh_pulled_in) refresh_credit_ = due + timing_.refresh_pulled_in;
}

void Model::finish(uint64_t time_ps) {
  time_ps_ = time_ps;
  if (!refresh_counting_) return;
  uint64_t elapsed = time_ps - refresh_start_ps_;
  if (elapsed < 16 * timing_.refresh_interval_ps || refreshes_counted_ < 2) return;
  double mean = static_cast<double>(last_refresh_ps_ - first_counted_refresh_ps_) / (refreshes_counted_ - 1);
  if (mean > static_cast<double>(timing_.refresh_interval_ps)) {
    std::ostringstream text;
    text << "mean interval " << mean / 1000.0 << " ns over " << refreshes_counted_ << " AUTO REFRESH commands, at most "
         << timing_.refresh_interval_ps / 1000.0 << " ns";
    fail("refresh interval", text.str());
  }
}

}  // namespace sdram
