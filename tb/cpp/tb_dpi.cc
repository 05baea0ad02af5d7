// ============================================================================
// tb_dpi.cc
// DPI-C entry points called by the shell
// ============================================================================

#include "tb_bench.h"

#include "verilated.h"

#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <unistd.h>

namespace {

std::unique_ptr<tb::Bench> bench;

std::string plusarg(const char *name) {
  std::string prefix = std::string("+") + name + "=";
  std::string match = Verilated::commandArgsPlusMatch((std::string(name) + "=").c_str());
  if (match.compare(0, prefix.size(), prefix) != 0) return "";
  return match.substr(prefix.size());
}

// The shell ends the run with $finish, which exits with status 0, so a failed
// verdict is turned into a non-zero exit status after the model has finished.
void exit_handler() {
  if (!bench) return;
  int status = bench->exit_status();
  std::fflush(stdout);
  if (status != 0) _exit(status);
}

// A run stopped by a signal says so in its log, then dies of the same signal
// so that its exit status and core file stay as they were. Only write() is
// safe here, and the log lines are flushed one by one anyway.
void signal_handler(int number) {
  char text[96];
  int length = std::snprintf(text, sizeof text, "ERROR simulation stopped by signal %d before the test finished\n",
                             number);
  if (length > 0 && write(STDOUT_FILENO, text, size_t(length)) < 0) length = 0;
  std::signal(number, SIG_DFL);
  std::raise(number);
}

}  // namespace

extern "C" {

void tb_init() {
  if (bench) return;
  tb::BenchOptions options;
  options.test = plusarg("test");
  if (options.test.empty()) options.test = "smoke";
  std::string seed = plusarg("seed");
  if (!seed.empty()) options.seed = std::strtoull(seed.c_str(), nullptr, 0);
  std::string duration = plusarg("duration_us");
  if (!duration.empty()) options.duration_us = std::strtoull(duration.c_str(), nullptr, 0);
  std::string delay = plusarg("lane_delay_max_ps");
  if (!delay.empty()) options.lane_delay_max_ps = std::atoi(delay.c_str());
  std::string jitter = plusarg("jitter_ps");
  if (!jitter.empty()) options.jitter_ps = std::atoi(jitter.c_str());
  std::string offset = plusarg("sdram_read_offset_ps");
  if (!offset.empty()) options.sdram_read_offset_ps = std::atoi(offset.c_str());
  options.sdram_training_off = plusarg("sdram_training_off") == "1";
  bench.reset(new tb::Bench(options));
  std::atexit(exit_handler);
  for (int number : {SIGSEGV, SIGBUS, SIGFPE, SIGILL, SIGABRT, SIGTERM, SIGINT, SIGHUP, SIGXCPU})
    std::signal(number, signal_handler);
}

int tb_reset_n(unsigned long long time_ps) { return bench ? bench->reset_n(time_ps) : 0; }

int tb_forwarded_half_period_ps(int side, unsigned long long time_ps) {
  return bench ? bench->forwarded_half_period(side, time_ps) : tb::FORWARDED_HALF_PERIOD_PS;
}

int tb_forwarded_poll_ps(int side) {
  return bench ? bench->forwarded_poll(side) : tb::STOPPED_POLL_PS;
}

int tb_reference_half_period_ps(unsigned long long) {
  return tb::REFERENCE_HALF_PERIOD_PS;
}

int tb_source_code(int side, int lane, unsigned long long time_ps) {
  return bench ? bench->source_code(side, lane, time_ps) : 0x0FA;
}

int tb_lane_delay_ps(int side, int lane) { return bench ? bench->lane_delay(side & 1, lane & 7) : 0; }

int tb_jitter_ps(int side, int lane) { return bench ? bench->jitter(side & 1, lane & 7) : 0; }

int tb_transmit_sampled(unsigned long long time_ps) { return bench ? bench->transmit_sampled(time_ps) : 1; }

void tb_sink_bit(int side, int lane, int value, unsigned long long time_ps) {
  if (bench) bench->sink_bit(side, lane, value, time_ps);
}

void tb_tx_tick(unsigned long long time_ps, int reset, int lost, int decision, int mode) {
  if (bench) bench->tx_tick(time_ps, reset, lost, decision, mode);
}

void tb_insertion_tick(unsigned long long time_ps, int insertions) {
  if (bench) bench->insertion_tick(time_ps, insertions);
}

void tb_ram_flip_read(const char *path, int write, int row) {
  tb::bank_flips().read(path, (unsigned long)write, row, Verilated::threadContextp()->time());
}

void tb_probe_write(int port, unsigned long long time_ps, unsigned long long word0,
                    unsigned long long word1, unsigned long long word2, unsigned long long word3) {
  if (bench) bench->probe_write(port & 3, time_ps, {word0, word1, word2, word3});
}

int tb_bridge_edge(unsigned long long time_ps, int strobes, int data) {
  return bench ? bench->bridge_edge(time_ps, strobes, data) : 0x3FF;
}

int tb_done(unsigned long long time_ps) { return bench ? bench->done(time_ps) : 2; }

int tb_usb_clock_half_period_ps() { return tb::USB_HALF_PERIOD_PS; }

void tb_sdram_attach(void *model) {
  if (bench) bench->attach_sdram(static_cast<sdram::Model *>(model));
}

int tb_core_force(unsigned long long time_ps) { return bench ? bench->core_force(time_ps) : 0; }

void tb_trace_tick(unsigned long long time_ps, int loads, int deletions, int recorder, unsigned long long events,
                   int released, unsigned long long bank_low, unsigned long long bank_high, int backlog) {
  if (bench) bench->trace_tick(time_ps, loads, deletions, recorder, events, {released, bank_low, bank_high, backlog});
}

}  // extern "C"
