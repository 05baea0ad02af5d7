// ============================================================================
// sdram_dpi.cc
// DPI entry points of the SDRAM model
// ============================================================================

#include "sdram_model.h"

#include <cstdio>

namespace {

sdram::Model *model_of(void *handle) { return static_cast<sdram::Model *>(handle); }

// Word address of the controller: column 8:0, bank 10:9, row 23:11
void split(int address, unsigned *bank, unsigned *row, unsigned *column) {
  unsigned word = static_cast<unsigned>(address) & 0xFFFFFFu;
  *column = word & 0x1FFu;
  *bank = (word >> 9) & 3u;
  *row = word >> 11;
}

}  // namespace

extern "C" {

void *sdram_model_open(const char *name) { return new sdram::Model(name ? name : "sdram"); }

int sdram_model_tick(void *handle, uint64_t time_ps, int cke, int cs_n, int ras_n, int cas_n, int we_n,
                     int ba, int a, int dqm, int dq_enable, int dq, int *drive, int *value) {
  sdram::Pins pins;
  pins.cke = cke != 0;
  pins.cs_n = cs_n != 0;
  pins.ras_n = ras_n != 0;
  pins.cas_n = cas_n != 0;
  pins.we_n = we_n != 0;
  pins.ba = static_cast<unsigned>(ba);
  pins.a = static_cast<unsigned>(a);
  pins.dqm = static_cast<unsigned>(dqm);
  pins.dq_enable = dq_enable != 0;
  pins.dq = static_cast<uint32_t>(dq);
  sdram::Drive out = model_of(handle)->tick(pins, time_ps);
  *drive = out.enable ? 1 : 0;
  *value = static_cast<int>(out.value);
  return model_of(handle)->violations();
}

int sdram_model_finish(void *handle, uint64_t time_ps) {
  sdram::Model *model = model_of(handle);
  model->finish(time_ps);
  std::printf("%s\n", model->summary().c_str());
  std::fflush(stdout);
  return model->violations();
}

int sdram_model_violations(void *handle) { return model_of(handle)->violations(); }

int sdram_model_ready(void *handle) { return model_of(handle)->ready() ? 1 : 0; }

int sdram_model_peek(void *handle, int address, int *value) {
  unsigned bank, row, column;
  split(address, &bank, &row, &column);
  uint32_t word = 0;
  int written = model_of(handle)->peek(bank, row, column, &word) ? 1 : 0;
  *value = static_cast<int>(word);
  return written;
}

void sdram_model_poke(void *handle, int address, int value) {
  unsigned bank, row, column;
  split(address, &bank, &row, &column);
  model_of(handle)->poke(bank, row, column, static_cast<uint32_t>(value));
}

int64_t sdram_model_count(void *handle, int command) {
  return static_cast<int64_t>(model_of(handle)->count(static_cast<sdram::Command>(command)));
}

int64_t sdram_model_longest_refresh_gap_ps(void *handle) {
  return static_cast<int64_t>(model_of(handle)->longest_refresh_gap_ps());
}

int64_t sdram_model_resets(void *handle) { return static_cast<int64_t>(model_of(handle)->resets()); }

}
