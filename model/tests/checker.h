// ============================================================================
// checker.h
// Output stream checks against the source stream
// ============================================================================

#ifndef MODEL_TESTS_CHECKER_H
#define MODEL_TESTS_CHECKER_H

#include <cstdint>
#include <string>
#include <vector>

#include "bench.h"
#include "line_code.h"

struct StreamCheck {
  std::vector<std::string> errors;
  std::vector<long> head;       // source index at the head before each slot, -1 outside traffic
  std::vector<long> sent_from;  // source index of the column sent in each slot, -1 if none
  std::vector<size_t> segment_starts;
  std::vector<size_t> segment_ends;  // slot of the underflow, overflow or drain column
  uint64_t deletions = 0;
  uint64_t insertions = 0;
  uint64_t discards = 0;
};

// Every stretch of forwarded traffic is aligned with the source on its frame
// words, and each deletion, insertion and start is then checked against the
// gap and run positions.
StreamCheck check_stream(const std::vector<Column> &source, const std::vector<Output> &outputs, int min_gap,
                         int recognition);

struct MarkerSpacing {
  size_t markers = 0;
  size_t shortest = SIZE_MAX;
  size_t longest = 0;
  size_t shortest_at = 0;
  size_t longest_at = 0;
};

MarkerSpacing marker_spacing(const std::vector<Output> &outputs, size_t first, size_t last);

// ---------------------------------------------------------------------------
// Random legal traffic
// ---------------------------------------------------------------------------
struct TrafficShape {
  int shortest_gap = 2;
  int longest_gap = 10;
  int shortest_frame = 9;
  int longest_frame = 537;
  int run_percent = 12;
  int longest_run = 40;
  int signal_percent = 25;
  int shortest_marker_spacing = 64;
  int longest_marker_spacing = 3800;
};

void random_traffic(Stream &stream, size_t columns, uint32_t seed, const TrafficShape &shape = TrafficShape());

#endif
