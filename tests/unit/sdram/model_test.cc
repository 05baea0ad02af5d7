// ============================================================================
// model_test.cc
// Planted command faults against the SDRAM model
// ============================================================================

#include "sdram_model.h"

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace {

using sdram::Command;

constexpr uint64_t kPeriodPs = 8000;

// ------------------------------------------------------------------
// Pin driver
// ------------------------------------------------------------------
class Bench {
 public:
  explicit Bench(sdram::Timing timing = sdram::Timing()) : model("test", timing) {
    model.tick(pins, time_ps);
  }

  sdram::Drive edge() {
    time_ps += kPeriodPs;
    sdram::Drive drive = model.tick(pins, time_ps);
    pins.cs_n = false;
    pins.ras_n = pins.cas_n = pins.we_n = true;
    pins.ba = 0;
    pins.a = 0;
    return drive;
  }

  sdram::Drive command(Command command, unsigned bank = 0, unsigned address = 0) {
    static const unsigned codes[] = {7, 7, 3, 5, 4, 6, 2, 1, 0};
    unsigned code = codes[static_cast<int>(command)];
    pins.cs_n = false;
    pins.ras_n = code & 4;
    pins.cas_n = code & 2;
    pins.we_n = code & 1;
    pins.ba = bank;
    pins.a = address;
    return edge();
  }

  void idle(int clocks) {
    for (int clock = 0; clock < clocks; clock++) edge();
  }

  void idle_until(uint64_t ps) {
    while (time_ps < ps) edge();
  }

  // Power-up sequence as the controller runs it
  void power_up(int refreshes = 8) {
    pins.cke = true;
    pins.dqm = 0;
    idle_until(100'000'000 + kPeriodPs);
    command(Command::precharge, 0, 0x400);
    idle(2);
    for (int refresh = 0; refresh < refreshes; refresh++) {
      command(Command::refresh);
      idle(8);
    }
    command(Command::mode, 0, 0x033);
    idle(1);
  }

  // WRITE of eight words with the data on the pins at each beat
  void write_burst(unsigned bank, unsigned column, uint32_t first, bool driven = true) {
    for (int beat = 0; beat < 8; beat++) {
      pins.dq = first + beat;
      pins.dq_enable = driven;
      if (beat == 0) command(Command::write, bank, column);
      else edge();
    }
    pins.dq_enable = false;
  }

  sdram::Model model;
  sdram::Pins pins;
  uint64_t time_ps = 0;
};

// ------------------------------------------------------------------
// Cases
// ------------------------------------------------------------------
struct Case {
  const char *name;
  const char *rule;
  std::function<void(Bench &)> run;
  sdram::Timing timing;
};

sdram::Timing long_rc() {
  sdram::Timing timing;
  timing.t_rc = 12;
  return timing;
}

sdram::Timing short_ras_max() {
  sdram::Timing timing;
  timing.ras_max_ps = 10'000'000;
  return timing;
}

std::vector<Case> cases() {
  return {
      {"power_up_wait", "power-up",
       [](Bench &b) {
         b.pins.cke = true;
         b.idle_until(50'000'000);
         b.command(Command::precharge, 0, 0x400);
       },
       {}},
      {"power_up_order", "power-up",
       [](Bench &b) {
         b.pins.cke = true;
         b.idle_until(101'000'000);
         b.command(Command::active, 0, 5);
       },
       {}},
      {"init_refreshes", "power-up", [](Bench &b) { b.power_up(2); }, {}},
      {"mode_register", "mode register",
       [](Bench &b) {
         b.pins.cke = true;
         b.idle_until(101'000'000);
         b.command(Command::precharge, 0, 0x400);
         b.idle(2);
         for (int refresh = 0; refresh < 8; refresh++) {
           b.command(Command::refresh);
           b.idle(8);
         }
         b.command(Command::mode, 0, 0x032);
       },
       {}},
      {"tMRD", "tMRD",
       [](Bench &b) {
         b.power_up();
         b.idle(2);
         b.command(Command::mode, 0, 0x033);
         b.command(Command::active, 0, 1);
       },
       {}},
      {"tRP", "tRP",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(5);
         b.command(Command::precharge, 0);
         b.idle(1);
         b.command(Command::active, 0, 2);
       },
       {}},
      {"tRCD", "tRCD",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 1, 7);
         b.idle(1);
         b.write_burst(1, 0, 100);
       },
       {}},
      {"tRAS", "tRAS",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 2, 7);
         b.idle(3);
         b.command(Command::precharge, 2);
       },
       {}},
      {"tRC", "tRC",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 2, 7);
         b.idle(5);
         b.command(Command::precharge, 2);
         b.idle(2);
         b.command(Command::active, 2, 8);
       },
       long_rc()},
      {"tRRD", "tRRD",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 7);
         b.command(Command::active, 1, 7);
       },
       {}},
      {"tWR", "tWR",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 3, 9);
         b.idle(2);
         b.write_burst(3, 8, 200);
         b.command(Command::precharge, 3);
       },
       {}},
      {"tRFC", "tRFC",
       [](Bench &b) {
         b.power_up();
         b.command(Command::refresh);
         b.idle(4);
         b.command(Command::active, 0, 1);
       },
       {}},
      {"write_closed_row", "row state",
       [](Bench &b) {
         b.power_up();
         b.write_burst(0, 0, 1);
       },
       {}},
      {"activate_open_bank", "row state",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(8);
         b.command(Command::active, 0, 2);
       },
       {}},
      {"refresh_open_bank", "row state",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(8);
         b.command(Command::refresh);
       },
       {}},
      {"burst_interrupted", "burst",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(2);
         b.pins.dq_enable = true;
         b.command(Command::write, 0, 0);
         b.idle(3);
         b.command(Command::write, 0, 8);
       },
       {}},
      {"read_truncated", "burst",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(5);
         b.command(Command::read, 0, 0);
         b.idle(4);
         b.command(Command::precharge, 0);
       },
       {}},
      {"bus_contention", "bus contention",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(2);
         b.command(Command::read, 0, 0);
         b.idle(4);
         b.pins.dq_enable = true;
         b.idle(1);
         b.pins.dq_enable = false;
       },
       {}},
      {"write_not_driven", "write data",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(2);
         b.write_burst(0, 0, 5, false);
       },
       {}},
      {"refresh_overdue", "refresh interval",
       [](Bench &b) {
         b.power_up();
         b.idle_until(b.time_ps + 10 * 7'812'500);
       },
       {}},
      {"refresh_pulled_in", "refresh interval",
       [](Bench &b) {
         b.power_up();
         for (int refresh = 0; refresh < 10; refresh++) {
           b.command(Command::refresh);
           b.idle(8);
         }
       },
       {}},
      {"refresh_mean", "refresh interval",
       [](Bench &b) {
         b.power_up();
         for (int refresh = 0; refresh < 40; refresh++) {
           b.idle_until(b.time_ps + 7'920'000);
           b.command(Command::refresh);
         }
         b.model.finish(b.time_ps);
       },
       {}},
      {"ras_maximum", "tRAS maximum",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle_until(b.time_ps + 11'000'000);
       },
       short_ras_max()},
      {"command_cke_low", "clock enable",
       [](Bench &b) {
         b.power_up();
         b.pins.cke = false;
         b.idle(2);
         b.command(Command::active, 0, 1);
       },
       {}},
      {"auto_precharge", "command",
       [](Bench &b) {
         b.power_up();
         b.command(Command::active, 0, 1);
         b.idle(2);
         b.command(Command::read, 0, 0x400);
       },
       {}},
      {"burst_terminate", "command",
       [](Bench &b) {
         b.power_up();
         b.command(Command::burst_stop);
       },
       {}},
      {"reset_without_power_up", "power-up",
       [](Bench &b) {
         b.power_up();
         b.pins.cke = false;
         b.idle(4);
         b.pins.cke = true;
         b.idle(2);
         b.command(Command::active, 0, 1);
       },
       {}},
  };
}

// ------------------------------------------------------------------
// Legal traffic: write, read back, refresh, reset and power-up again
// ------------------------------------------------------------------
bool legal() {
  Bench b;
  b.power_up();
  b.command(Command::active, 1, 77);
  b.idle(2);
  b.write_burst(1, 16, 1000);
  b.idle(1);
  b.pins.dqm = 0xF;
  b.write_burst(1, 24, 2000);
  b.pins.dqm = 0;
  b.idle(8);
  std::vector<uint32_t> words;
  b.command(Command::read, 1, 16);
  for (int clock = 0; clock < 12; clock++) {
    sdram::Drive drive = b.edge();
    if (drive.enable) words.push_back(drive.value);
  }
  b.command(Command::precharge, 0, 0x400);
  b.idle(2);
  b.command(Command::refresh);
  b.idle(8);
  b.command(Command::active, 1, 77);
  b.idle(2);
  b.command(Command::read, 1, 24);
  b.idle(12);
  bool data = words.size() == 8;
  for (size_t beat = 0; beat < words.size(); beat++) data = data && words[beat] == 1000 + beat;
  b.idle(8);
  b.pins.cke = false;
  b.idle(10);
  b.pins.cke = true;
  b.idle(2);
  b.command(Command::precharge, 0, 0x400);
  b.idle(2);
  for (int refresh = 0; refresh < 8; refresh++) {
    b.command(Command::refresh);
    b.idle(8);
  }
  b.command(Command::mode, 0, 0x033);
  b.idle(1);
  b.command(Command::active, 0, 3);
  b.model.finish(b.time_ps);
  std::printf("%s\n", b.model.summary().c_str());
  if (!data) std::printf("FAIL legal: read data of the written burst differ\n");
  if (b.model.unwritten_reads() != 8) std::printf("FAIL legal: the masked burst was stored\n");
  return data && b.model.violations() == 0 && b.model.unwritten_reads() == 8;
}

// The controller refreshes every 975 clocks (7.800 us), a little faster than
// the 7.8125 us schedule, which must stay legal however long it runs
bool fast_refresh() {
  Bench b;
  b.power_up();
  for (int refresh = 0; refresh < 8000; refresh++) {
    b.idle(974);
    b.command(Command::refresh);
  }
  b.model.finish(b.time_ps);
  if (b.model.violations() != 0) std::printf("FAIL fast refresh: %s\n", b.model.messages().front().c_str());
  return b.model.violations() == 0;
}

}  // namespace

int main() {
  int missed = 0;
  for (const Case &item : cases()) {
    Bench bench(item.timing);
    item.run(bench);
    const auto &messages = bench.model.messages();
    std::string expected = std::string(": ") + item.rule + ": ";
    bool found = !messages.empty() && messages.front().find(expected) != std::string::npos;
    if (found) {
      std::printf("caught %s: %s\n", item.name, messages.front().c_str());
    } else {
      std::printf("MISSED %s: expected rule %s, got %s\n", item.name, item.rule,
                  messages.empty() ? "no violation" : messages.front().c_str());
      missed++;
    }
  }
  bool clean = legal();
  std::printf("%s legal traffic\n", clean ? "clean" : "FAIL");
  bool fast = fast_refresh();
  std::printf("%s refresh every 7.800 us for 62.4 ms\n", fast ? "clean" : "FAIL");
  clean = clean && fast;
  std::printf("%d planted faults missed\n", missed);
  if (missed == 0 && clean) std::printf("PASS\n");
  return missed == 0 && clean ? 0 : 1;
}
