// ============================================================================
// dpi.cc
// DPI entry points on one global model
// ============================================================================

#include "efifo_model.h"

#include <climits>

namespace {

efifo_model *global_model = nullptr;

efifo_model *model() {
  if (!global_model) global_model = efifo_model_create();
  return global_model;
}

}  // namespace

extern "C" {

void efifo_dpi_create(void) {
  if (global_model) efifo_model_destroy(global_model);
  global_model = efifo_model_create();
}

void efifo_dpi_configure(int port, int mode, int watermark, int hysteresis, int min_gap,
                         int recognition, int limit) {
  efifo_config config = {mode, watermark, hysteresis, min_gap, recognition, limit};
  efifo_model_configure(model(), port, &config);
}

void efifo_dpi_keep_output(int columns, int codes) {
  efifo_model_keep_output(model(), columns, codes);
}

void efifo_dpi_write(int port, uint64_t time_ps, uint64_t word0, uint64_t word1, uint64_t word2,
                     uint64_t word3) {
  const uint64_t words[EFIFO_LANES] = {word0, word1, word2, word3};
  efifo_model_write(model(), port, time_ps, words);
}

void efifo_dpi_tx_tick(uint64_t time_ps, int reset, int lost) {
  efifo_model_tx_tick(model(), time_ps, reset, lost);
}

void efifo_dpi_tx_tick_slots(uint64_t time_ps, int reset, int lost, int slots) {
  efifo_model_tx_tick_slots(model(), time_ps, reset, lost, slots);
}

void efifo_dpi_keep_deleted(int keep) { efifo_model_keep_deleted(model(), keep); }

int efifo_dpi_pop_code(int port, int lane, int *code) {
  uint32_t value = 0;
  int found = efifo_model_pop_code(model(), port, lane, &value);
  *code = static_cast<int>(value);
  return found;
}

int efifo_dpi_pop_column(int port, uint64_t *word0, uint64_t *word1, uint64_t *word2,
                         uint64_t *word3, int *op) {
  uint64_t words[EFIFO_LANES] = {};
  int found = efifo_model_pop_column(model(), port, words, op);
  *word0 = words[0];
  *word1 = words[1];
  *word2 = words[2];
  *word3 = words[3];
  return found;
}

// An index outside the counter set reads as all ones, never as a clean zero
uint64_t efifo_dpi_counter(int port, int index) {
  efifo_counters counters;
  efifo_model_counters(model(), port, &counters);
  const uint64_t values[] = {counters.columns_in, counters.columns_out, counters.deletions,
                             counters.insertions, counters.underflows,  counters.overflows,
                             counters.lost_drains, counters.aborts,     counters.flushes,
                             counters.violations};
  if (port < 0 || port >= EFIFO_PORTS || index < 0 ||
      index >= static_cast<int>(sizeof values / sizeof values[0]))
    return ~0ull;
  return values[index];
}

int efifo_dpi_violations(void) {
  uint64_t total = efifo_model_misuse(model());
  for (int port = 0; port < EFIFO_PORTS; port++) {
    efifo_counters counters;
    efifo_model_counters(model(), port, &counters);
    total += counters.violations;
  }
  return total > INT_MAX ? INT_MAX : static_cast<int>(total);
}

const char *efifo_dpi_last_error(void) { return efifo_model_last_error(model()); }

}  // extern "C"
