// ============================================================================
// checker.cpp
// Output stream checks against the source stream
// ============================================================================

#include "checker.h"

#include <cstdarg>
#include <cstdio>
#include <map>

namespace {

const size_t errors_kept = 40;

bool same_sequence(const Column &left, const Column &right) {
  return column_class(left) == EFIFO_SEQ && column_class(right) == EFIFO_SEQ &&
         EFIFO_WORD_DATA(left[0]) == EFIFO_WORD_DATA(right[0]);
}

// Gap and run positions, updated by every sent column
struct Positions {
  long gap = 0;
  long run = 0;
  Column run_column{};
  bool frame_open = false;
  bool have_last = true;
  Column last = idle_column();

  long candidate(const Column &head) const {
    unsigned kind = column_class(head);
    if (kind == EFIFO_FILL) return gap + 1;
    if (kind == EFIFO_SEQ) return (run > 0 && same_sequence(head, run_column)) ? run + 1 : 1;
    return 0;
  }

  void send(const Column &column) {
    unsigned kind = column_class(column);
    if (kind == EFIFO_FILL) {
      ++gap;
      run = 0;
    } else if (kind == EFIFO_SIGNAL) {
      run = 0;
    } else if (kind == EFIFO_SEQ) {
      gap = 0;
      if (run > 0 && same_sequence(column, run_column))
        ++run;
      else {
        run = 1;
        run_column = column;
      }
    } else if (kind != EFIFO_MARK) {
      gap = 0;
      run = 0;
    }
    if (column_has_class(column, EFIFO_SOF)) frame_open = true;
    if (column_has_class(column, EFIFO_EOF)) frame_open = false;
    last = column;
  }
};

class Checker {
public:
  Checker(const std::vector<Column> &source, const std::vector<Output> &outputs, int min_gap, int recognition)
      : source_(source), outputs_(outputs), min_gap_(min_gap), recognition_(recognition) {
    for (size_t index = 0; index < source.size(); ++index)
      if (column_has_class(source[index], EFIFO_DATA)) anchors_[source[index]] = long(index);
    result_.head.assign(outputs.size(), -1);
    result_.sent_from.assign(outputs.size(), -1);
  }

  StreamCheck run() {
    size_t slot = 0;
    size_t replayed = 0;
    while (slot < outputs_.size()) {
      size_t start = slot;
      while (start < outputs_.size() && outputs_[start].op != OP_SENT) ++start;
      replay(replayed, start);
      if (start >= outputs_.size()) break;

      size_t end = segment_end(start);
      long first = align(start, end);
      if (first < 0) {
        error("slot %zu: traffic without a frame word to align on", start);
        replay(start, end);
      } else {
        verify(start, end, first);
      }
      replayed = std::min(end, outputs_.size());
      if (end < outputs_.size()) {
        result_.segment_ends.push_back(end);
        check_end(end);
        replay(end, end + 1);
        replayed = end + 1;
      }
      slot = end + 1;
    }
    return result_;
  }

private:
  const std::vector<Column> &source_;
  const std::vector<Output> &outputs_;
  int min_gap_;
  int recognition_;
  std::map<Column, long> anchors_;
  Positions positions_;
  StreamCheck result_;

  void error(const char *format, ...) __attribute__((format(printf, 2, 3))) {
    if (result_.errors.size() >= errors_kept) return;
    char buffer[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    result_.errors.push_back(buffer);
  }

  // Generated columns between segments
  void replay(size_t first, size_t last) {
    for (size_t slot = first; slot < last && slot < outputs_.size(); ++slot) {
      const Output &output = outputs_[slot];
      if (output.op == OP_GENERATED) {
        if (output.column != idle_column() && output.column != mark_column())
          error("slot %zu: generated column %s", slot, describe_column(output.column).c_str());
      } else if (output.op == OP_ABORT) {
        if (!columns_match(abort_column(), output.column) || !positions_.frame_open)
          error("slot %zu: abort column %s with frame %s", slot, describe_column(output.column).c_str(),
                positions_.frame_open ? "open" : "closed");
      } else if (output.op != OP_SENT) {
        error("slot %zu: op %d outside traffic", slot, output.op);
      }
      positions_.send(output.column);
    }
  }

  size_t segment_end(size_t start) {
    bool traffic = false;
    for (size_t slot = start; slot < outputs_.size(); ++slot) {
      int op = outputs_[slot].op;
      if (traffic && (op == OP_GENERATED || op == OP_ABORT)) return slot;
      if (op == OP_SENT && column_class(outputs_[slot].column) != EFIFO_MARK) traffic = true;
    }
    return outputs_.size();
  }

  long align(size_t start, size_t end) {
    long consumed = 0;
    for (size_t slot = start; slot < end; ++slot) {
      const Output &output = outputs_[slot];
      if (output.op == OP_SENT || output.op == OP_AFTER_DELETION) {
        auto found = anchors_.find(output.column);
        if (found != anchors_.end()) return found->second - (output.op == OP_AFTER_DELETION ? 1 : 0) - consumed;
      }
      consumed += output.op == OP_SENT ? 1 : output.op == OP_AFTER_DELETION ? 2 : output.op == OP_GENERATED ? 1 : 0;
    }
    return -1;
  }

  const Column *at(long index) const {
    return (index >= 0 && size_t(index) < source_.size()) ? &source_[index] : nullptr;
  }

  bool legal_start(long index, const Column *last_consumed) const {
    const Column &head = source_[index];
    unsigned kind = column_class(head);
    if (kind == EFIFO_FILL) return true;
    if (kind != EFIFO_SEQ) return false;
    if (!last_consumed || !same_sequence(head, *last_consumed)) return true;
    int same = 0;
    for (long ahead = index; ahead <= index + 4 && at(ahead); ++ahead) {
      const Column &column = source_[ahead];
      if (column_class(column) == EFIFO_MARK) continue;
      if (!same_sequence(column, head)) break;
      ++same;
    }
    return same >= recognition_;
  }

  void verify(size_t start, size_t end, long first) {
    result_.segment_starts.push_back(start);
    long pointer = first;
    const Column *last_consumed = nullptr;
    for (long back = first - 1; back >= 0 && back >= first - 4; --back)
      if (column_class(source_[back]) != EFIFO_MARK) {
        last_consumed = &source_[back];
        break;
      }

    bool traffic = false;
    for (size_t slot = start; slot < end; ++slot) {
      const Output &output = outputs_[slot];
      result_.head[slot] = pointer;
      const Column *head = at(pointer);
      if (!head) {
        error("slot %zu: source index %ld beyond the source", slot, pointer);
        return;
      }

      if (!traffic) {
        if (output.op == OP_SENT && column_class(output.column) == EFIFO_MARK) {
          if (output.column != *head) error("slot %zu: MARK sent with source %ld at the head", slot, pointer);
          result_.sent_from[slot] = pointer++;
        } else if (output.op == OP_GENERATED) {
          if (output.column != idle_column()) error("slot %zu: START sends %s", slot, describe_column(output.column).c_str());
          if (legal_start(pointer, last_consumed))
            error("slot %zu: legal start %s (source %ld) discarded", slot, describe_column(*head).c_str(), pointer);
          last_consumed = head;
          ++result_.discards;
          ++pointer;
        } else if (output.op == OP_SENT) {
          if (!legal_start(pointer, last_consumed))
            error("slot %zu: traffic starts at %s (source %ld), not a legal start", slot,
                  describe_column(*head).c_str(), pointer);
          if (!columns_match(*head, output.column))
            error("slot %zu: start sends %s, source %ld is %s", slot, describe_column(output.column).c_str(),
                  pointer, describe_column(*head).c_str());
          result_.sent_from[slot] = pointer++;
          traffic = true;
        } else {
          error("slot %zu: op %d before traffic starts", slot, output.op);
        }
        positions_.send(output.column);
        continue;
      }

      if (output.op == OP_SENT) {
        if (!columns_match(*head, output.column))
          error("slot %zu: sent %s, source %ld is %s", slot, describe_column(output.column).c_str(), pointer,
                describe_column(*head).c_str());
        result_.sent_from[slot] = pointer++;
      } else if (output.op == OP_AFTER_DELETION) {
        long candidate = positions_.candidate(*head);
        unsigned kind = column_class(*head);
        bool legal = (kind == EFIFO_FILL && candidate > min_gap_) || (kind == EFIFO_SEQ && candidate > recognition_);
        if (!legal)
          error("slot %zu: deletion of %s (source %ld) at position %ld", slot, describe_column(*head).c_str(),
                pointer, candidate);
        const Column *next = at(pointer + 1);
        if (!next || !columns_match(*next, output.column))
          error("slot %zu: sent %s after deleting source %ld", slot, describe_column(output.column).c_str(), pointer);
        ++result_.deletions;
        result_.sent_from[slot] = pointer + 1;
        pointer += 2;
      } else if (output.op == OP_INSERTED) {
        unsigned kind = column_class(positions_.last);
        bool legal = kind == EFIFO_FILL || (kind == EFIFO_SEQ && positions_.run >= recognition_);
        if (!legal)
          error("slot %zu: insertion after %s at run position %ld", slot, describe_column(positions_.last).c_str(),
                positions_.run);
        if (output.column != positions_.last)
          error("slot %zu: inserted %s is not a copy of %s", slot, describe_column(output.column).c_str(),
                describe_column(positions_.last).c_str());
        ++result_.insertions;
      } else {
        error("slot %zu: op %d in traffic", slot, output.op);
      }
      positions_.send(output.column);
    }
  }

  void check_end(size_t slot) {
    const Output &output = outputs_[slot];
    if (output.op == OP_ABORT && !positions_.frame_open)
      error("slot %zu: abort column with no open frame", slot);
    if (output.op == OP_GENERATED && positions_.frame_open)
      error("slot %zu: traffic ends with an open frame and no abort column", slot);
  }
};

}  // namespace

StreamCheck check_stream(const std::vector<Column> &source, const std::vector<Output> &outputs, int min_gap,
                         int recognition) {
  Checker checker(source, outputs, min_gap, recognition);
  return checker.run();
}

MarkerSpacing marker_spacing(const std::vector<Output> &outputs, size_t first, size_t last) {
  MarkerSpacing result;
  long previous = -1;
  for (size_t slot = first; slot < last && slot < outputs.size(); ++slot) {
    if (column_class(outputs[slot].column) != EFIFO_MARK) continue;
    ++result.markers;
    if (previous >= 0) {
      size_t spacing = slot - size_t(previous);
      if (spacing < result.shortest) {
        result.shortest = spacing;
        result.shortest_at = slot;
      }
      if (spacing > result.longest) {
        result.longest = spacing;
        result.longest_at = slot;
      }
    }
    previous = long(slot);
  }
  return result;
}

// ---------------------------------------------------------------------------
// Random legal traffic
// ---------------------------------------------------------------------------
namespace {

struct Random {
  uint64_t state;
  explicit Random(uint32_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint32_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return uint32_t(state >> 16);
  }
  int range(int low, int high) { return low + int(next() % uint32_t(high - low + 1)); }
  bool percent(int value) { return int(next() % 100) < value; }
};

}  // namespace

void random_traffic(Stream &stream, size_t columns, uint32_t seed, const TrafficShape &shape) {
  static const uint32_t sequences[] = {OS_OLS, OS_NOS, OS_LR, OS_LRR};
  static const uint32_t signals[] = {OS_R_RDY, OS_BB_SCS, OS_BB_SCR, OS_ARB_FF};
  static const uint32_t starts[] = {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2, OS_SOFF};
  static const uint32_t ends[] = {OS_EOFN, OS_EOFT, OS_EOFDT};

  Random random(seed);
  size_t last_marker = stream.size();
  for (size_t index = stream.size(); index > 0; --index)
    if (column_class(stream.columns[index - 1]) == EFIFO_MARK) {
      last_marker = index - 1;
      break;
    }
  size_t spacing = size_t(random.range(shape.shortest_marker_spacing, shape.longest_marker_spacing));

  auto marker_due = [&]() { return stream.size() - last_marker >= spacing; };
  auto place_marker = [&]() {
    stream.mark();
    last_marker = stream.size() - 1;
    spacing = size_t(random.range(shape.shortest_marker_spacing, shape.longest_marker_spacing));
  };
  auto fill = [&](int count) {
    for (int index = 0; index < count; ++index) {
      if (marker_due()) place_marker();
      stream.idle();
    }
  };

  while (stream.size() < columns) {
    int gap = random.range(shape.shortest_gap, shape.longest_gap);
    int before = random.range(1, gap - 1);
    fill(before);
    if (random.percent(shape.signal_percent)) stream.signal(signals[random.range(0, 3)]);
    if (random.percent(shape.run_percent)) {
      uint32_t kind = sequences[random.range(0, 3)];
      int length = random.range(1, shape.longest_run);
      for (int index = 0; index < length; ++index) {
        if (marker_due()) place_marker();
        stream.sequence(kind);
      }
      fill(shape.shortest_gap);
    }
    fill(gap - before);
    if (marker_due()) place_marker();
    stream.frame(random.range(shape.shortest_frame, shape.longest_frame), starts[random.range(0, 4)],
                 ends[random.range(0, 2)]);
  }
}
