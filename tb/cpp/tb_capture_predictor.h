// ============================================================================
// tb_capture_predictor.h
// Capture predictor with the capture FIFO and overrun
// ============================================================================

#ifndef TB_CAPTURE_PREDICTOR_H
#define TB_CAPTURE_PREDICTOR_H

#include "efifo_capture.h"

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

namespace tb {

// ----------------------------------------------------------------------------
// Inputs, in the transmit word cycle of the recorder's input register
// ----------------------------------------------------------------------------
struct CaptureColumn {
  uint64_t cycle;
  std::array<uint64_t, 4> words;
  int op;
};

struct CaptureEvent {
  uint64_t cycle;
  int kind;
  int lane;
};

// The FIFO release count is the packer's own view of the entries that the
// ring writer has taken, so it is an input like the records. Each pair
// gives the first cycle of a value.
struct CaptureInput {
  int port = 0;
  int source = 0;
  uint32_t mask = 0;
  uint32_t compare = 0;
  uint32_t post = 0;
  uint64_t arm_cycle = 0;
  uint64_t trigger_cycle = UINT64_MAX;
  uint64_t stop_cycle = UINT64_MAX;
  uint64_t last_cycle = 0;
  std::vector<CaptureColumn> columns;
  std::vector<CaptureEvent> events;
  std::vector<std::pair<uint64_t, uint32_t>> released;
};

// ----------------------------------------------------------------------------
// Predicted ring
// ----------------------------------------------------------------------------
struct CapturePrediction {
  bool valid = false;
  std::string error;
  unsigned status = 0;
  uint32_t stop_address = 0;
  uint64_t columns = 0;
  uint64_t groups_written = 0;
  uint64_t dropped_columns = 0;
  uint64_t dropped_events = 0;
  uint64_t overruns = 0;
  uint64_t bank_errors = 0;
  uint32_t least_free = 0;

  // Groups held in the ring, oldest first, with the address of each
  std::vector<uint32_t> words;
  std::vector<uint32_t> addresses;
};

enum CapturePlant { PLANT_NONE, PLANT_OVERRUN_LEFT_OUT, PLANT_BANK_LANE, PLANT_RELEASE_COLUMN, PLANT_MEMORY_WORD };

CapturePrediction predict_capture(const CaptureInput &input, CapturePlant plant = PLANT_NONE);

}  // namespace tb

#endif
