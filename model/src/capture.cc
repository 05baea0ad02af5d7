// ============================================================================
// capture.cc
// Capture predictor, ring decoder and comparer
// ============================================================================

#include "efifo_capture.h"

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <new>
#include <string>
#include <vector>

namespace {

using Record = std::array<uint64_t, EFIFO_LANES>;
using UnitWords = std::array<uint32_t, EFIFO_UNIT_WORDS>;

const uint64_t record_lane_mask = 0xFFFFFFFFFull;
const uint32_t time_mask = 0xFFFFFF;
const unsigned lane_bits = 36;
const unsigned record_bits = EFIFO_LANES * lane_bits;

// Event kind marked by each column op, -1 for none
const int op_event[EFIFO_OP_DELETED + 1] = {-1, EFIFO_EVENT_INSERTION, -1, -1, EFIFO_EVENT_ABORT,
                                            EFIFO_EVENT_DELETION};

uint32_t groups_or_default(uint32_t ring_groups) { return ring_groups ? ring_groups : EFIFO_RING_GROUPS; }

bool has_lane(unsigned kind) {
  return kind == EFIFO_EVENT_CODING_ERROR || kind == EFIFO_EVENT_LOCK_LOST || kind == EFIFO_EVENT_BANK_ERROR;
}

// ----------------------------------------------------------------------------
// Unit layout
// ----------------------------------------------------------------------------
void put_bits(UnitWords &words, unsigned position, uint64_t value, unsigned width) {
  for (unsigned bit = 0; bit < width; ++bit)
    if ((value >> bit) & 1) words[(position + bit) / 32] |= 1u << ((position + bit) % 32);
}

uint64_t get_bits(const uint32_t *words, unsigned position, unsigned width) {
  uint64_t value = 0;
  for (unsigned bit = 0; bit < width; ++bit)
    value |= uint64_t((words[(position + bit) / 32] >> ((position + bit) % 32)) & 1) << bit;
  return value;
}

UnitWords column_unit(const Record &first, const Record *second) {
  UnitWords words{};
  for (unsigned lane = 0; lane < EFIFO_LANES; ++lane) {
    put_bits(words, lane * lane_bits, first[lane] & record_lane_mask, lane_bits);
    if (second) put_bits(words, record_bits + lane * lane_bits, (*second)[lane] & record_lane_mask, lane_bits);
  }
  return words;
}

uint32_t event_word(const efifo_event_record &record) {
  return (record.kind & 0xFu) << 28 | (record.port & 3u) << 26 | (record.lane & 3u) << 24 | (record.time & time_mask);
}

UnitWords event_unit(const efifo_event_record *records, unsigned count) {
  UnitWords words{};
  words[0] = count;
  for (unsigned index = 0; index < count; ++index) {
    words[1 + 2 * index] = event_word(records[index]);
    words[2 + 2 * index] = records[index].column;
  }
  return words;
}

void parse_unit(int code, const uint32_t *words, efifo_capture_unit *unit) {
  std::memset(unit, 0, sizeof *unit);
  unit->code = code;
  switch (code) {
    case EFIFO_UNIT_PAIR:
    case EFIFO_UNIT_SINGLE:
      unit->count = code == EFIFO_UNIT_PAIR ? 2 : 1;
      for (int record = 0; record < unit->count; ++record)
        for (unsigned lane = 0; lane < EFIFO_LANES; ++lane)
          unit->columns[record][lane] = get_bits(words, record * record_bits + lane * lane_bits, lane_bits);
      break;

    case EFIFO_UNIT_EVENTS:
      unit->count = std::min<int>(words[0] & 7u, EFIFO_EVENTS_PER_UNIT);
      for (int index = 0; index < unit->count; ++index) {
        uint32_t head = words[1 + 2 * index];
        efifo_event_record &record = unit->events[index];
        record.kind = head >> 28;
        record.port = (head >> 26) & 3u;
        record.lane = (head >> 24) & 3u;
        record.time = head & time_mask;
        record.column = words[2 + 2 * index];
      }
      break;

    default:
      break;
  }
}

struct EventInput {
  unsigned kind;
  unsigned port;
  unsigned lane;
  uint64_t column;
};

}  // namespace

// ----------------------------------------------------------------------------
// Predictor state
// ----------------------------------------------------------------------------
struct efifo_capture {
  uint32_t ring_groups = EFIFO_RING_GROUPS;
  std::vector<uint32_t> ring;
  uint64_t groups_written = 0;
  std::array<uint32_t, EFIFO_GROUP_WORDS> open{};
  int open_units = 0;

  // arm
  bool running = false;
  bool triggered = false;
  bool stopped = false;
  uint64_t arm_cycle = 0;
  unsigned port = 0;
  int source = 0;
  uint32_t mask = 0;
  uint32_t compare = 0;
  uint32_t post_count = 0;

  // inputs of the cycle being gathered
  bool gathering = false;
  uint64_t cycle = 0;
  uint64_t floor = 0;
  std::vector<EventInput> events;
  std::vector<std::pair<Record, int>> columns;
  bool trigger_write = false;
  bool stop_write = false;

  // record stream
  uint64_t next_column = 0;
  bool have_pending = false;
  Record pending{};
  uint64_t last_column = 0;

  // packer: batch queue, serializer, unit under assembly and FIFO write port
  uint64_t packer_cycle = 0;
  uint64_t units_taken = 0;
  std::deque<std::vector<efifo_event_record>> queue;
  std::deque<efifo_event_record> serial;
  std::vector<efifo_event_record> assembly;
  bool second_held = false;
  bool event_busy = false;
  bool event_half = false;
  bool header_pending = false;

  std::string last_error;

  int refuse(const std::string &text) {
    last_error = text;
    return -1;
  }

  uint32_t time_of(uint64_t at) const { return uint32_t(at - arm_cycle) & time_mask; }

  // Units and groups
  void write_unit(int code, const UnitWords &words) {
    open[0] |= uint32_t(code) << (2 * open_units);
    std::copy(words.begin(), words.end(), open.begin() + 1 + EFIFO_UNIT_WORDS * open_units);
    if (++open_units < EFIFO_GROUP_UNITS) return;

    size_t address = size_t(groups_written % ring_groups) * EFIFO_GROUP_WORDS;
    if (ring.size() < address + EFIFO_GROUP_WORDS) ring.resize(address + EFIFO_GROUP_WORDS);
    std::copy(open.begin(), open.end(), ring.begin() + long(address));
    groups_written++;
    open.fill(0);
    open_units = 0;
  }

  // A unit that opens any group but the first makes the header of the group before it due
  bool take_unit() { return units_taken++ % EFIFO_GROUP_UNITS == 0 && units_taken > 1; }

  bool packer_idle() const {
    return queue.empty() && serial.empty() && assembly.empty() && !second_held && !event_busy && !header_pending;
  }

  void reset_packer(uint64_t at) {
    packer_cycle = at;
    units_taken = 0;
    queue.clear();
    serial.clear();
    assembly.clear();
    second_held = event_busy = event_half = header_pending = false;
  }

  // One packer cycle
  void step(uint64_t at, const std::vector<Record> &records, std::vector<efifo_event_record> &entry) {
    size_t count = records.size();
    bool starts_unit = (count == 1 && !have_pending) || count == 2;
    bool pending_after = starts_unit ? (count == 1 || have_pending) : (have_pending && count == 0);
    bool boundary = !starts_unit && !pending_after && !event_busy && !header_pending;
    bool waiting = !serial.empty() || !queue.empty();
    bool ready = assembly.size() == EFIFO_EVENTS_PER_UNIT || (!assembly.empty() && !waiting);
    bool take = boundary && ready;
    bool append = !serial.empty() && assembly.size() != EFIFO_EVENTS_PER_UNIT && !take;
    bool pop = !queue.empty() && (serial.empty() || (append && serial.size() == 1));

    // FIFO write port: first column record, held second record, event unit halves, header
    bool second_write = second_held && count == 0;
    bool event_write = event_busy && count == 0 && !second_write;
    bool header_write = header_pending && count == 0 && !second_held && !event_busy;
    bool header_due = false;

    for (const Record &record : records) {
      if (have_pending) {
        write_unit(EFIFO_UNIT_PAIR, column_unit(pending, &record));
        have_pending = false;
      } else {
        header_due = take_unit();
        pending = record;
        have_pending = true;
      }
    }
    if (take) {
      header_due = take_unit();
      write_unit(EFIFO_UNIT_EVENTS, event_unit(assembly.data(), unsigned(assembly.size())));
      assembly.clear();
    }

    if (append) {
      assembly.push_back(serial.front());
      serial.pop_front();
    }
    if (pop) {
      serial.assign(queue.front().begin(), queue.front().end());
      queue.pop_front();
    }
    if (!entry.empty()) queue.push_back(std::move(entry));

    if (take) {
      event_busy = true;
      event_half = false;
    } else if (event_write) {
      if (event_half) event_busy = false;
      event_half = true;
    }
    second_held = count == 2 || (second_held && !second_write);
    if (header_write) header_pending = false;
    if (header_due) header_pending = true;
    packer_cycle = at + 1;
  }

  // Cycles without records up to the one before at
  void advance(uint64_t at) {
    std::vector<efifo_event_record> none;
    while (packer_cycle < at && !packer_idle()) step(packer_cycle, {}, none);
    packer_cycle = std::max(packer_cycle, at);
  }

  // Everything still waiting follows the last column unit, four records to a unit
  void finish() {
    if (have_pending) write_unit(EFIFO_UNIT_SINGLE, column_unit(pending, nullptr));
    have_pending = false;
    std::vector<efifo_event_record> rest(assembly.begin(), assembly.end());
    rest.insert(rest.end(), serial.begin(), serial.end());
    for (const auto &entry : queue) rest.insert(rest.end(), entry.begin(), entry.end());
    for (size_t first = 0; first < rest.size(); first += EFIFO_EVENTS_PER_UNIT) {
      unsigned count = unsigned(std::min<size_t>(EFIFO_EVENTS_PER_UNIT, rest.size() - first));
      write_unit(EFIFO_UNIT_EVENTS, event_unit(&rest[first], count));
    }
    reset_packer(packer_cycle);
    while (open_units != 0) write_unit(EFIFO_UNIT_PADDING, UnitWords{});
    running = false;
    stopped = true;
  }

  void fire(std::vector<efifo_event_record> &entry, uint64_t column, uint64_t at) {
    triggered = true;
    last_column = column + post_count;
    entry.push_back({EFIFO_EVENT_TRIGGER, port, 0, time_of(at), uint32_t(column)});
  }

  // One cycle: its events and trigger make one queue entry, numbered from
  // the first column of the cycle, and its column records follow
  void process_cycle() {
    gathering = false;
    floor = cycle + 1;
    if (running) advance(cycle);
    if (running && stop_write) finish();

    if (running) {
      for (size_t index = 0; index < columns.size(); ++index) {
        int kind = op_event[columns[index].second];
        if (kind >= 0) events.push_back({unsigned(kind), port, 0, next_column + index});
      }
      std::stable_sort(events.begin(), events.end(), [](const EventInput &left, const EventInput &right) {
        if (left.kind != right.kind) return left.kind < right.kind;
        if (left.port != right.port) return left.port < right.port;
        return left.lane < right.lane;
      });

      std::vector<efifo_event_record> entry;
      bool fires = trigger_write && !triggered;
      for (const EventInput &event : events) {
        entry.push_back({event.kind, event.port, event.lane, time_of(cycle), uint32_t(event.column)});
        if (source == EFIFO_TRIGGER_EVENT && !triggered && event.port == port && ((mask >> event.kind) & 1))
          fires = true;
      }
      if (fires) fire(entry, next_column, cycle);

      std::vector<Record> recorded;
      bool last = false;
      for (const auto &column : columns) {
        uint64_t number = next_column++;
        const Record &record = column.first;
        if (source == EFIFO_TRIGGER_COLUMN && !triggered && ((record[0] ^ compare) & mask & 0xFFFFFFFFu) == 0)
          fire(entry, number, cycle);
        recorded.push_back(record);
        if (triggered && number == last_column) {
          last = true;
          break;
        }
      }
      step(cycle, recorded, entry);
      if (last) finish();
    }

    events.clear();
    columns.clear();
    trigger_write = stop_write = false;
  }

  void settle() {
    if (gathering) process_cycle();
  }

  // 1 when the input is to be taken, 0 when no capture runs, -1 out of order
  int admit(uint64_t at, const char *call) {
    if (gathering && at > cycle) process_cycle();
    if (!running) return 0;
    if (at < floor || (gathering && at < cycle)) {
      char text[120];
      snprintf(text, sizeof text, "%s at cycle %" PRIu64 " is out of cycle order", call, at);
      return refuse(text);
    }
    gathering = true;
    cycle = at;
    return 1;
  }

  uint32_t physical(uint32_t group) const {
    uint32_t oldest = groups_written >= ring_groups ? uint32_t(groups_written % ring_groups) : 0;
    return uint32_t((uint64_t(oldest) + group) % ring_groups);
  }
};

// ----------------------------------------------------------------------------
// Decoded ring
// ----------------------------------------------------------------------------
struct efifo_ring {
  uint32_t ring_groups = EFIFO_RING_GROUPS;
  uint32_t stop_address = 0;
  bool wrapped = false;
  std::vector<uint32_t> words;
  std::vector<uint32_t> addresses;
  bool error = false;
  uint32_t error_address = 0;
  uint32_t error_group = 0;
  int error_unit = -1;
  std::string error_text;
};

namespace {

bool fail_at(efifo_ring *ring, uint32_t group, int unit, uint32_t address, const char *format, ...)
    __attribute__((format(printf, 5, 6)));

bool fail_at(efifo_ring *ring, uint32_t group, int unit, uint32_t address, const char *format, ...) {
  char text[200];
  va_list arguments;
  va_start(arguments, format);
  vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  ring->error = true;
  ring->error_group = group;
  ring->error_unit = unit;
  ring->error_address = address;
  ring->error_text = text;
  return false;
}

// Header first, so that the error reported is the one at the lowest address
bool check_group(efifo_ring *ring, uint32_t index, const uint32_t *group, uint32_t address, bool newest) {
  uint32_t header = group[0];
  bool padding = false;
  for (int unit = 0; unit < EFIFO_GROUP_UNITS; ++unit) {
    int code = int(header >> (2 * unit)) & 3;
    if (code == EFIFO_UNIT_PADDING) {
      if (unit == 0) return fail_at(ring, index, -1, address, "header 0x%08x starts with padding", header);
      if (!newest)
        return fail_at(ring, index, -1, address, "header 0x%08x holds padding in unit %d of a group other than the newest",
                       header, unit);
      padding = true;
    } else if (padding) {
      return fail_at(ring, index, -1, address, "header 0x%08x gives code %d to unit %d after padding", header, code,
                     unit);
    }
  }

  for (int unit = 0; unit < EFIFO_GROUP_UNITS; ++unit) {
    int code = int(header >> (2 * unit)) & 3;
    const uint32_t *words = group + 1 + EFIFO_UNIT_WORDS * unit;
    uint32_t base = address + 1 + EFIFO_UNIT_WORDS * unit;
    switch (code) {
      case EFIFO_UNIT_SINGLE:
        if (words[4] >> 16)
          return fail_at(ring, index, unit, base + 4, "single column unit holds 0x%08x in the word of the second record",
                         words[4]);
        for (int word = 5; word < EFIFO_UNIT_WORDS; ++word)
          if (words[word])
            return fail_at(ring, index, unit, base + word, "single column unit holds 0x%08x in its second record",
                           words[word]);
        break;

      case EFIFO_UNIT_EVENTS: {
        unsigned count = words[0] & 7u;
        if (words[0] >> 3)
          return fail_at(ring, index, unit, base, "event unit count word 0x%08x has bits above 2:0", words[0]);
        if (count < 1 || count > EFIFO_EVENTS_PER_UNIT)
          return fail_at(ring, index, unit, base, "event unit count %u", count);
        for (unsigned record = 0; record < EFIFO_EVENTS_PER_UNIT; ++record) {
          uint32_t head = words[1 + 2 * record];
          uint32_t at = base + 1 + 2 * record;
          if (record >= count) {
            if (head) return fail_at(ring, index, unit, at, "unused event word holds 0x%08x", head);
            if (words[2 + 2 * record])
              return fail_at(ring, index, unit, at + 1, "unused event word holds 0x%08x", words[2 + 2 * record]);
            continue;
          }
          unsigned kind = head >> 28;
          unsigned lane = (head >> 24) & 3u;
          if (kind > EFIFO_EVENT_TRIGGER && kind != EFIFO_EVENT_BANK_ERROR)
            return fail_at(ring, index, unit, at, "event record %u of reserved kind %u", record, kind);
          if (lane && !has_lane(kind))
            return fail_at(ring, index, unit, at, "event record %u of kind %u gives lane %u", record, kind, lane);
        }
        break;
      }

      case EFIFO_UNIT_PADDING:
        for (int word = 0; word < EFIFO_UNIT_WORDS; ++word)
          if (words[word])
            return fail_at(ring, index, unit, base + word, "padding unit holds 0x%08x", words[word]);
        break;

      default:
        break;
    }
  }
  return true;
}

}  // namespace

extern "C" {

// ----------------------------------------------------------------------------
// Predictor inputs
// ----------------------------------------------------------------------------
efifo_capture *efifo_capture_create(uint32_t ring_groups) {
  efifo_capture *capture = new efifo_capture;
  capture->ring_groups = groups_or_default(ring_groups);
  return capture;
}

void efifo_capture_destroy(efifo_capture *capture) { delete capture; }

int efifo_capture_arm(efifo_capture *capture, uint64_t cycle, int port, int source, uint32_t mask, uint32_t compare,
                      uint32_t post_count) {
  if (capture->gathering && cycle < capture->cycle) return capture->refuse("arm out of cycle order");
  capture->settle();
  if (capture->running) return 0;
  if (port < 0 || port >= EFIFO_PORTS) return capture->refuse("arm of port " + std::to_string(port));
  if (source < EFIFO_TRIGGER_BIT || source > EFIFO_TRIGGER_COLUMN)
    return capture->refuse("arm with reserved trigger source " + std::to_string(source));
  if (post_count > EFIFO_POST_MAXIMUM)
    return capture->refuse("post-trigger count " + std::to_string(post_count) + " above 3,600,000");

  efifo_capture &state = *capture;
  state.ring.clear();
  state.groups_written = 0;
  state.open.fill(0);
  state.open_units = 0;
  state.running = true;
  state.triggered = state.stopped = false;
  state.arm_cycle = cycle;
  state.port = unsigned(port);
  state.source = source;
  state.mask = mask;
  state.compare = compare;
  state.post_count = post_count;
  state.floor = cycle;
  state.next_column = 0;
  state.have_pending = false;
  state.reset_packer(cycle);
  return 0;
}

int efifo_capture_column(efifo_capture *capture, uint64_t cycle, const uint64_t words[EFIFO_LANES], int op) {
  if (op < 0 || op > EFIFO_OP_DELETED) return capture->refuse("column op " + std::to_string(op));
  int admitted = capture->admit(cycle, "column");
  if (admitted <= 0) return admitted;

  Record record;
  for (int lane = 0; lane < EFIFO_LANES; ++lane) record[lane] = words[lane] & record_lane_mask;
  capture->columns.emplace_back(record, op);
  return 0;
}

int efifo_capture_event(efifo_capture *capture, uint64_t cycle, int kind, int port, int lane) {
  bool timed = kind == EFIFO_EVENT_UNDERFLOW || kind == EFIFO_EVENT_OVERFLOW ||
               (kind >= EFIFO_EVENT_LOST_DRAIN && kind <= EFIFO_EVENT_LOCK_LOST) ||
               kind == EFIFO_EVENT_BANK_ERROR;
  if (!timed) return capture->refuse("event of kind " + std::to_string(kind) + " is not given by a call");
  if (port < 0 || port >= EFIFO_PORTS) return capture->refuse("event of port " + std::to_string(port));
  if (lane < 0 || lane >= EFIFO_LANES) return capture->refuse("event of lane " + std::to_string(lane));
  int admitted = capture->admit(cycle, "event");
  if (admitted <= 0) return admitted;

  bool side = kind == EFIFO_EVENT_SIDE_LOST || kind == EFIFO_EVENT_SIDE_PRESENT;
  bool with_lane = has_lane(unsigned(kind));
  capture->events.push_back({unsigned(kind), side ? capture->port : unsigned(port), with_lane ? unsigned(lane) : 0u,
                             capture->next_column});
  return 0;
}

int efifo_capture_trigger(efifo_capture *capture, uint64_t cycle) {
  int admitted = capture->admit(cycle, "trigger");
  if (admitted <= 0) return admitted;
  capture->trigger_write = true;
  return 0;
}

int efifo_capture_stop(efifo_capture *capture, uint64_t cycle) {
  int admitted = capture->admit(cycle, "stop");
  if (admitted <= 0) return admitted;
  capture->stop_write = true;
  return 0;
}

// ----------------------------------------------------------------------------
// Predicted ring
// ----------------------------------------------------------------------------
unsigned efifo_capture_status(efifo_capture *capture) {
  capture->settle();
  unsigned status = 0;
  if (capture->running) status |= EFIFO_TRACE_RUNNING;
  if (capture->triggered) status |= EFIFO_TRACE_TRIGGERED;
  if (capture->stopped) status |= EFIFO_TRACE_STOPPED;
  if (capture->groups_written >= capture->ring_groups) status |= EFIFO_TRACE_WRAPPED;
  return status;
}

uint32_t efifo_capture_stop_address(efifo_capture *capture) {
  capture->settle();
  if (!capture->stopped) return 0;
  return uint32_t(capture->groups_written % capture->ring_groups) * EFIFO_GROUP_WORDS;
}

uint64_t efifo_capture_columns(efifo_capture *capture) {
  capture->settle();
  return capture->next_column;
}

uint32_t efifo_capture_groups(efifo_capture *capture) {
  capture->settle();
  return uint32_t(std::min<uint64_t>(capture->groups_written, capture->ring_groups));
}

int efifo_capture_group(efifo_capture *capture, uint32_t group, uint32_t *address, uint32_t words[EFIFO_GROUP_WORDS]) {
  if (group >= efifo_capture_groups(capture)) return 0;
  uint32_t start = capture->physical(group) * EFIFO_GROUP_WORDS;
  if (address) *address = start;
  if (words) std::copy(capture->ring.begin() + start, capture->ring.begin() + start + EFIFO_GROUP_WORDS, words);
  return 1;
}

int efifo_capture_unit_at(efifo_capture *capture, uint32_t group, int unit, efifo_capture_unit *result) {
  uint32_t words[EFIFO_GROUP_WORDS];
  if (unit < 0 || unit >= EFIFO_GROUP_UNITS || !efifo_capture_group(capture, group, nullptr, words)) return 0;
  parse_unit(int(words[0] >> (2 * unit)) & 3, words + 1 + EFIFO_UNIT_WORDS * unit, result);
  return 1;
}

void efifo_capture_image(efifo_capture *capture, uint32_t *ring) {
  uint32_t held = efifo_capture_groups(capture);
  for (uint32_t group = 0; group < held; ++group) {
    uint32_t address = 0;
    efifo_capture_group(capture, group, &address, nullptr);
    efifo_capture_group(capture, group, nullptr, ring + address);
  }
}

uint32_t efifo_capture_ring_groups(const efifo_capture *capture) { return capture->ring_groups; }

const char *efifo_capture_last_error(const efifo_capture *capture) { return capture->last_error.c_str(); }

// ----------------------------------------------------------------------------
// Ring decoder
// ----------------------------------------------------------------------------
efifo_ring *efifo_ring_decode(const uint32_t *words, uint32_t ring_groups, uint32_t stop_address, int wrapped) {
  efifo_ring *ring = new (std::nothrow) efifo_ring;
  if (!ring) return nullptr;
  ring->ring_groups = groups_or_default(ring_groups);
  ring->stop_address = stop_address;
  ring->wrapped = wrapped != 0;

  uint64_t ring_words = uint64_t(ring->ring_groups) * EFIFO_GROUP_WORDS;
  if (stop_address % EFIFO_GROUP_WORDS || stop_address >= ring_words) {
    fail_at(ring, 0, -1, stop_address, "stop address %u is not the start of a group in a ring of %" PRIu64 " words",
            stop_address, ring_words);
    return ring;
  }

  uint32_t stop_group = stop_address / EFIFO_GROUP_WORDS;
  uint32_t count = ring->wrapped ? ring->ring_groups : stop_group;
  uint32_t first = ring->wrapped ? stop_group : 0;
  for (uint32_t index = 0; index < count; ++index) {
    uint32_t address = (first + index) % ring->ring_groups * EFIFO_GROUP_WORDS;
    if (!check_group(ring, index, words + address, address, index + 1 == count)) break;
    ring->addresses.push_back(address);
    ring->words.insert(ring->words.end(), words + address, words + address + EFIFO_GROUP_WORDS);
  }
  return ring;
}

void efifo_ring_destroy(efifo_ring *ring) { delete ring; }

int efifo_ring_error(const efifo_ring *ring, uint32_t *address) {
  if (address) *address = ring->error_address;
  return ring->error ? 1 : 0;
}

const char *efifo_ring_error_text(const efifo_ring *ring) { return ring->error_text.c_str(); }

uint32_t efifo_ring_groups(const efifo_ring *ring) { return uint32_t(ring->addresses.size()); }

uint32_t efifo_ring_group_address(const efifo_ring *ring, uint32_t group) {
  return group < ring->addresses.size() ? ring->addresses[group] : 0;
}

int efifo_ring_unit(const efifo_ring *ring, uint32_t group, int unit, efifo_capture_unit *result) {
  if (group >= ring->addresses.size() || unit < 0 || unit >= EFIFO_GROUP_UNITS) return 0;
  const uint32_t *words = ring->words.data() + size_t(group) * EFIFO_GROUP_WORDS;
  parse_unit(int(words[0] >> (2 * unit)) & 3, words + 1 + EFIFO_UNIT_WORDS * unit, result);
  return 1;
}

// ----------------------------------------------------------------------------
// Comparer
// ----------------------------------------------------------------------------
int efifo_capture_compare(efifo_capture *expected, const efifo_ring *decoded, efifo_capture_mismatch *mismatch) {
  efifo_capture_mismatch local;
  efifo_capture_mismatch &out = mismatch ? *mismatch : local;
  std::memset(&out, 0, sizeof out);
  out.unit = -1;

  auto report = [&](uint32_t group, uint32_t address, int unit, const std::string &field, uint64_t read,
                    uint64_t want) {
    out.group = group;
    out.address = address;
    out.unit = unit;
    out.read = read;
    out.expected = want;
    snprintf(out.field, sizeof out.field, "%s", field.c_str());
    if (unit >= 0)
      snprintf(out.text, sizeof out.text, "group %u at %u, unit %d, %s: read 0x%" PRIx64 ", expected 0x%" PRIx64,
               group, address, unit, field.c_str(), read, want);
    else
      snprintf(out.text, sizeof out.text, "%s: read 0x%" PRIx64 ", expected 0x%" PRIx64, field.c_str(), read, want);
    return 1;
  };

  if (decoded->error) {
    report(decoded->error_group, decoded->error_address, decoded->error_unit, "format", 0, 0);
    snprintf(out.text, sizeof out.text, "format error at address %u: %s", decoded->error_address,
             decoded->error_text.c_str());
    return 1;
  }

  unsigned status = efifo_capture_status(expected);
  if (!(status & EFIFO_TRACE_STOPPED)) {
    report(0, 0, -1, "prediction stopped", 0, 1);
    snprintf(out.text, sizeof out.text, "the predicted capture has not stopped");
    return 1;
  }
  if (decoded->ring_groups != expected->ring_groups)
    return report(0, 0, -1, "ring groups", decoded->ring_groups, expected->ring_groups);
  if (decoded->stop_address != efifo_capture_stop_address(expected))
    return report(0, 0, -1, "stop address", decoded->stop_address, efifo_capture_stop_address(expected));
  if (decoded->wrapped != ((status & EFIFO_TRACE_WRAPPED) != 0))
    return report(0, 0, -1, "wrapped", decoded->wrapped, (status & EFIFO_TRACE_WRAPPED) != 0);
  uint32_t groups = efifo_capture_groups(expected);
  if (efifo_ring_groups(decoded) != groups) return report(0, 0, -1, "groups", efifo_ring_groups(decoded), groups);

  for (uint32_t group = 0; group < groups; ++group) {
    uint32_t address = efifo_ring_group_address(decoded, group);
    for (int index = 0; index < EFIFO_GROUP_UNITS; ++index) {
      efifo_capture_unit read;
      efifo_capture_unit want;
      efifo_ring_unit(decoded, group, index, &read);
      efifo_capture_unit_at(expected, group, index, &want);
      auto differ = [&](const std::string &field, uint64_t left, uint64_t right) {
        return left != right && report(group, address, index, field, left, right);
      };

      if (differ("unit code", read.code, want.code)) return 1;
      if (differ("record count", read.count, want.count)) return 1;
      if (read.code == EFIFO_UNIT_PAIR || read.code == EFIFO_UNIT_SINGLE) {
        for (int record = 0; record < read.count; ++record)
          for (int lane = 0; lane < EFIFO_LANES; ++lane) {
            std::string name = "column " + std::to_string(record) + " lane " + std::to_string(lane);
            uint64_t left = read.columns[record][lane];
            uint64_t right = want.columns[record][lane];
            if (differ(name + " data", left & 0xFFFFFFFFu, right & 0xFFFFFFFFu)) return 1;
            if (differ(name + " control", left >> 32, right >> 32)) return 1;
          }
      } else if (read.code == EFIFO_UNIT_EVENTS) {
        for (int record = 0; record < read.count; ++record) {
          std::string name = "event " + std::to_string(record);
          const efifo_event_record &left = read.events[record];
          const efifo_event_record &right = want.events[record];
          if (differ(name + " kind", left.kind, right.kind)) return 1;
          if (differ(name + " port", left.port, right.port)) return 1;
          if (differ(name + " lane", left.lane, right.lane)) return 1;
          if (differ(name + " time", left.time, right.time)) return 1;
          if (differ(name + " column", left.column, right.column)) return 1;
        }
      }
    }
  }
  return 0;
}

}  // extern "C"
