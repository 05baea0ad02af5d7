// ============================================================================
// model.cc
// Model life cycle, transmit clock and predictions
// ============================================================================

#include "model_internal.h"

#include <memory>

struct efifo_model {
  efifo::Report report;
  std::vector<std::unique_ptr<efifo::Engine>> ports;
  uint64_t last_edge_ps = 0;
  uint64_t edge_before_ps = 0;
  uint64_t edges = 0;
  int lost = 0;
};

namespace {

efifo::Engine *engine(efifo_model *model, int port, const char *call) {
  if (port >= 0 && port < EFIFO_PORTS) return model->ports[port].get();
  model->report.misuse++;
  model->report.note(port, model->last_edge_ps, std::string(call) + " on a port that does not exist");
  return nullptr;
}

}  // namespace

extern "C" {

// ----------------------------------------------------------------------------
// Life cycle
// ----------------------------------------------------------------------------
efifo_model *efifo_model_create(void) {
  efifo_model *model = new efifo_model;
  for (int port = 0; port < EFIFO_PORTS; port++)
    model->ports.push_back(std::make_unique<efifo::Engine>(port, model->report));
  return model;
}

void efifo_model_destroy(efifo_model *model) { delete model; }

void efifo_model_configure(efifo_model *model, int port, const efifo_config *config) {
  efifo::Engine *target = engine(model, port, "configure");
  if (target && config) target->configure(*config);
}

void efifo_model_keep_deleted(efifo_model *model, int keep) {
  for (auto &port : model->ports) port->keep_deleted = keep != 0;
}

void efifo_model_keep_output(efifo_model *model, int columns, int codes) {
  for (auto &port : model->ports) {
    port->keep_columns = columns != 0;
    port->keep_codes = codes != 0;
    if (!columns) port->columns.clear();
    if (!codes)
      for (auto &lane : port->codes) lane.clear();
  }
}

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
void efifo_model_write(efifo_model *model, int port, uint64_t time_ps,
                       const uint64_t words[EFIFO_LANES]) {
  efifo::Engine *target = engine(model, port, "write");
  if (!target) return;
  if (model->edges && time_ps < model->last_edge_ps) {
    model->report.misuse++;
    model->report.note(port, time_ps, "write older than the last transmit edge");
  }

  efifo::Column column;
  for (int lane = 0; lane < EFIFO_LANES; lane++) column[lane] = words[lane] & 0xFFFFFFFFFFull;
  target->write(time_ps, column);
}

}  // extern "C"

// A write is seen at the third edge strictly after it, that is when it is
// older than the edge two before the current one.
static void tick(efifo_model *model, uint64_t time_ps, int reset, int lost, bool given, int slots) {
  if (model->edges && time_ps <= model->last_edge_ps) {
    model->report.misuse++;
    model->report.note(-1, time_ps, "transmit edge out of time order");
  }

  if (model->edges >= 2)
    for (auto &port : model->ports) port->synchronize(model->edge_before_ps);

  // A port is lost with its side, or while it has no alignment
  auto port_lost = [](int flags, int port) {
    return ((flags >> EFIFO_SIDE_OF_PORT(port)) | (flags >> (4 + port))) & 1;
  };
  uint64_t raised_ps = model->edges ? model->last_edge_ps : time_ps;
  for (int port = 0; port < EFIFO_PORTS; port++)
    if (port_lost(lost, port) && !port_lost(model->lost, port)) model->ports[port]->lost(raised_ps);
  model->lost = lost;

  for (int port = 0; port < EFIFO_PORTS; port++) {
    int slot = given ? (slots >> port) & 1 : -1;
    model->ports[port]->edge(time_ps, reset != 0, port_lost(lost, port), slot);
  }

  model->edge_before_ps = model->last_edge_ps;
  model->last_edge_ps = time_ps;
  model->edges++;
}

extern "C" {

void efifo_model_tx_tick(efifo_model *model, uint64_t time_ps, int reset, int lost) {
  tick(model, time_ps, reset, lost, false, 0);
}

void efifo_model_tx_tick_slots(efifo_model *model, uint64_t time_ps, int reset, int lost, int slots) {
  tick(model, time_ps, reset, lost, true, slots);
}

// ----------------------------------------------------------------------------
// Predictions
// ----------------------------------------------------------------------------
int efifo_model_pop_column(efifo_model *model, int port, uint64_t words[EFIFO_LANES], int *op) {
  efifo::Engine *target = engine(model, port, "pop_column");
  if (!target || target->columns.empty()) return 0;
  const auto &entry = target->columns.front();
  for (int lane = 0; lane < EFIFO_LANES; lane++) words[lane] = entry.first[lane];
  *op = entry.second;
  target->columns.pop_front();
  return 1;
}

int efifo_model_pop_code(efifo_model *model, int port, int lane, uint32_t *code) {
  efifo::Engine *target = engine(model, port, "pop_code");
  if (!target || lane < 0 || lane >= EFIFO_LANES || target->codes[lane].empty()) return 0;
  *code = target->codes[lane].front();
  target->codes[lane].pop_front();
  return 1;
}

// ----------------------------------------------------------------------------
// Results
// ----------------------------------------------------------------------------
void efifo_model_counters(const efifo_model *model, int port, efifo_counters *counters) {
  *counters = efifo_counters{};
  if (port < 0 || port >= EFIFO_PORTS) return;
  const efifo::Engine &target = *model->ports[port];
  *counters = target.counters;
  counters->violations = target.checker.violations;
}

uint64_t efifo_model_misuse(const efifo_model *model) { return model->report.misuse; }

const char *efifo_model_last_error(const efifo_model *model) {
  return model->report.last_error.c_str();
}

}  // extern "C"
