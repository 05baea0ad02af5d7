// ============================================================================
// deskew.cc
// Port deskew on lane alignment markers
// ============================================================================

#include "model_internal.h"

#include <algorithm>

struct efifo_deskew {
  struct Word {
    uint64_t cycle;
    uint64_t word;
  };
  struct Lane {
    std::deque<Word> words;
    bool marker = false;
    uint64_t marker_cycle = 0;
  };

  uint64_t window = 116;
  std::array<Lane, EFIFO_LANES> lanes;
  bool aligned = false;
  uint64_t misaligned = 0;
  std::deque<std::pair<efifo::Column, uint64_t>> columns;

  void align();
  void read();
  void record(int lane);
};

namespace {

bool is_mark(uint64_t word) { return EFIFO_WORD_CLASS(word) == EFIFO_MARK; }

}  // namespace

// Keep the latest marker still ahead of the read point of a lane
void efifo_deskew::record(int lane) {
  Lane &state = lanes[lane];
  size_t offset = state.words.size();
  while (offset > 0 && !is_mark(state.words[offset - 1].word)) offset--;

  size_t drop = offset > 0 ? offset - 1 : state.words.size();
  state.words.erase(state.words.begin(), state.words.begin() + drop);
  state.marker = offset > 0;
  if (state.marker) state.marker_cycle = state.words.front().cycle;
}

void efifo_deskew::align() {
  uint64_t first = UINT64_MAX, last = 0;
  for (const Lane &lane : lanes) {
    if (!lane.marker) return;
    first = std::min(first, lane.marker_cycle);
    last = std::max(last, lane.marker_cycle);
  }
  if (last - first > window) return;

  // Every lane holds its marker at the front of its bank
  for (Lane &lane : lanes) lane.marker = false;
  aligned = true;
}

void efifo_deskew::read() {
  while (aligned) {
    uint64_t cycle = 0;
    for (const Lane &lane : lanes) {
      if (lane.words.empty()) return;
      cycle = std::max(cycle, lane.words.front().cycle);
    }

    efifo::Column column;
    int marks = 0;
    for (int lane = 0; lane < EFIFO_LANES; lane++) {
      column[lane] = lanes[lane].words.front().word;
      marks += is_mark(column[lane]);
      lanes[lane].words.pop_front();
    }

    if (marks == 0 || marks == EFIFO_LANES) {
      columns.emplace_back(column, cycle);
      continue;
    }

    misaligned++;
    aligned = false;
    for (int lane = 0; lane < EFIFO_LANES; lane++) record(lane);
    align();
  }
}

extern "C" {

efifo_deskew *efifo_deskew_create(unsigned window_cycles) {
  efifo_deskew *deskew = new efifo_deskew;
  if (window_cycles) deskew->window = window_cycles;
  return deskew;
}

void efifo_deskew_destroy(efifo_deskew *deskew) { delete deskew; }

void efifo_deskew_write(efifo_deskew *deskew, int lane, uint64_t cycle, uint64_t word) {
  if (lane < 0 || lane >= EFIFO_LANES) return;
  efifo_deskew::Lane &state = deskew->lanes[lane];
  state.words.push_back({cycle, word});

  // Words older than the latest marker are never read while unaligned
  if (!deskew->aligned) {
    if (is_mark(word)) {
      state.words.erase(state.words.begin(), state.words.end() - 1);
      state.marker = true;
      state.marker_cycle = cycle;
      deskew->align();
    } else if (!state.marker) {
      state.words.pop_front();
    }
  }
  deskew->read();
}

int efifo_deskew_pop_column(efifo_deskew *deskew, uint64_t words[EFIFO_LANES], uint64_t *cycle) {
  if (deskew->columns.empty()) return 0;
  const auto &entry = deskew->columns.front();
  for (int lane = 0; lane < EFIFO_LANES; lane++) words[lane] = entry.first[lane];
  *cycle = entry.second;
  deskew->columns.pop_front();
  return 1;
}

uint64_t efifo_deskew_misaligned(const efifo_deskew *deskew) { return deskew->misaligned; }

int efifo_deskew_aligned(const efifo_deskew *deskew) { return deskew->aligned; }

}  // extern "C"
