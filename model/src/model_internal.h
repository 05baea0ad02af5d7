// ============================================================================
// model_internal.h
// Internal classes of the elasticity reference model
// ============================================================================

#ifndef EFIFO_MODEL_INTERNAL_H
#define EFIFO_MODEL_INTERNAL_H

#include "efifo_model.h"

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

namespace efifo {

// ----------------------------------------------------------------------------
// Columns
// ----------------------------------------------------------------------------
using Column = std::array<uint64_t, EFIFO_LANES>;

uint64_t make_word(uint32_t data, unsigned control);
unsigned column_class(const Column &column);
bool holds_class(const Column &column, unsigned word_class);
bool same_sequence(const Column &first, const Column &second);
bool same_column(const Column &first, const Column &second);
const Column &idle_column();
const Column &mark_column();
const Column &abort_column();

enum Op {
  OP_SENT = 0, OP_INSERTED = 1, OP_AFTER_DELETION = 2, OP_GENERATED = 3, OP_ABORT = 4, OP_DELETED = 5
};
enum Event { EVENT_NONE, EVENT_UNDERFLOW, EVENT_OVERFLOW, EVENT_LOST_DRAIN };

// ----------------------------------------------------------------------------
// Violation report shared by the ports
// ----------------------------------------------------------------------------
struct Report {
  std::string last_error;
  uint64_t misuse = 0;
  void note(int port, uint64_t time_ps, const std::string &text);
};

// ----------------------------------------------------------------------------
// Invariant checker, one per port
// ----------------------------------------------------------------------------
class Checker {
 public:
  Checker(int port, Report &report) : port_(port), report_(report) {}

  void configure(int min_gap, int recognition);
  void written(const Column &column, uint64_t time_ps);
  void flush(uint64_t time_ps);
  void lost(uint64_t time_ps);
  void sent(const Column &column, int op, Event event, uint64_t source, uint64_t time_ps);
  void fail(const std::string &text);

  uint64_t violations = 0;

 private:
  struct Input {
    Column column;
    uint64_t time_ps;
    unsigned word_class;
    int64_t frame;
    int64_t run;
  };
  struct Run {
    Column column;
    uint64_t length;
    bool complete;
  };
  struct Frame {
    uint64_t first;
    int64_t gap;
  };

  void add_input(const Column &column, uint64_t time_ps);
  void close_input_run();
  const Input *input(uint64_t index) const;
  int64_t forward(const Column &column, int op, uint64_t source);
  void report_skipped(uint64_t first, uint64_t last);
  void track_frame(const Column &column, int op, int64_t index);
  void track_run(const Column &column, int64_t index);
  void close_output_run();
  void check_run(int64_t source, uint64_t sent_length);
  void discontinuity(int op, Event event);
  void trim();

  int port_;
  Report &report_;
  int min_gap_ = 1;
  int recognition_ = 3;
  uint64_t now_ = 0;

  // input stream
  std::deque<Input> inputs_;
  uint64_t input_base_ = 0;
  std::map<int64_t, Run> runs_;
  std::map<int64_t, Frame> frames_;
  int64_t input_run_ = -1;
  int64_t input_frame_ = -1;
  int64_t next_run_id_ = 0;
  int64_t next_frame_id_ = 0;
  int64_t input_fills_ = -1;

  // output stream
  uint64_t next_ = 0;
  bool restart_ = true;
  bool restart_lost_ = false;
  Column last_{};
  bool have_last_ = false;
  bool frame_open_ = false;
  int64_t frame_ = -1;
  uint64_t frame_next_ = 0;
  int64_t last_frame_ = -1;
  int64_t output_fills_ = 0;
  bool gap_valid_ = false;
  bool run_active_ = false;
  Column run_column_{};
  uint64_t run_length_ = 0;
  int64_t run_source_ = -1;
  bool run_merged_ = false;
  int64_t closed_run_source_ = -1;
  std::vector<std::pair<int64_t, uint64_t>> pending_;
  uint64_t lost_time_ = 0;
  bool lost_pending_ = false;
  uint64_t sent_count_ = 0;
};

// ----------------------------------------------------------------------------
// Compensation engine, one per port
// ----------------------------------------------------------------------------
class Engine {
 public:
  Engine(int port, Report &report);

  void configure(const efifo_config &config);
  void write(uint64_t time_ps, const Column &column);
  void synchronize(uint64_t threshold_ps);
  void lost(uint64_t time_ps);
  void edge(uint64_t time_ps, bool reset, bool lost, int given_slot);

  efifo_counters counters{};
  Checker checker;
  std::deque<std::pair<Column, int>> columns;
  std::array<std::deque<uint32_t>, EFIFO_LANES> codes;
  bool keep_columns = true;
  bool keep_codes = true;
  bool keep_deleted = false;

 private:
  enum State { FILLGEN, SEEK, START, TRAFFIC };
  enum Request { NONE, DELETE, INSERT };
  struct Write {
    uint64_t time_ps;
    Column column;
  };

  const Column &at(uint64_t index) const { return bank_[index - base_].column; }
  uint64_t written() const { return base_ + bank_.size(); }
  void flush(uint64_t time_ps);
  void reset(uint64_t time_ps);
  void slot(uint64_t time_ps, bool lost);
  void send(const Column &column, int op, Event event = EVENT_NONE, uint64_t source = 0);
  void send_generated();
  void send_stop(Event event);
  void consume_head(bool marker);
  bool legal_start(uint64_t snapshot) const;
  bool deletable(const Column &head) const;
  bool insertable() const;
  void traffic(int64_t level, bool lost);
  void encode(const Column &column);
  void transmit_group();
  void build_block();

  int port_;
  Report &report_;
  int watermark_ = 12;
  int hysteresis_ = 2;
  int min_gap_ = 1;
  int recognition_ = 3;
  int limit_ = 1000;
  int mode_ = 0;
  int watermark_register_ = 0;
  int line_mode_ = 0;

  // slot timing since the last transmit reset
  unsigned phase_ = 0;
  uint64_t edge_ = 0;

  // elastic bank of the current flush segment
  std::deque<Write> bank_;
  uint64_t base_ = 0;
  uint64_t visible_ = 0;
  uint64_t consumed_ = 0;
  uint64_t snapshot_ = 0;

  // servo and state
  std::array<int64_t, 8> history_{};
  unsigned history_index_ = 0;
  Request request_ = NONE;
  State state_ = FILLGEN;
  bool flushing_ = false;
  bool draining_ = false;
  uint64_t time_ps_ = 0;

  // sent stream bookkeeping
  unsigned gap_ = 0;
  unsigned run_ = 0;
  unsigned slot_count_ = 0;
  bool frame_open_ = false;
  Column run_column_{};
  Column last_sent_{};
  Column last_consumed_{};
  bool have_last_consumed_ = false;
  std::array<int, EFIFO_LANES> disparity_{};

  // 257b transmit lanes, which share one block timing
  std::deque<Column> line_columns_;
  uint64_t line_base_ = 0;
  uint64_t blocks_ = 0;
  unsigned block_bit_ = EFIFO_BLOCK_BITS;
  std::array<efifo_scrambler, EFIFO_LANES> scramblers_{};
  std::array<std::array<uint8_t, EFIFO_BLOCK_BITS>, EFIFO_LANES> block_{};
};

}  // namespace efifo

#endif
