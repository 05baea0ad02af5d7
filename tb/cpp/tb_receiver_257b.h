// ============================================================================
// tb_receiver_257b.h
// Transmit lane receiver for 257b ports
// ============================================================================

#ifndef TB_RECEIVER_257B_H
#define TB_RECEIVER_257B_H

#include "tb_257b.h"
#include "tb_receiver.h"

#include <bitset>
#include <cstdint>
#include <functional>

namespace tb {

// r1 marks a block of review case R1: data word 0 starting with 0x01 and
// an SOF as its first ordered set, in word 3
struct BlockEvent {
  uint64_t index = 0;
  uint64_t start_ps = 0;
  bool valid = true;
  bool r1 = false;
};

// Line bit 0 of a lane is found by the content of line block 0, which the
// lane sends from the all-ones scrambler state after every restart. Code
// groups and blocks are then cut at fixed positions, so the receiver never
// hunts and any slip of the transmit lane shows as a mismatch.
class BlockReceiver {
 public:
  using GroupSink = std::function<void(uint32_t group, uint64_t time_ps)>;
  using WordSink = std::function<void(const LaneWord &word)>;
  using BlockSink = std::function<void(const BlockEvent &block)>;

  void connect(GroupSink groups, WordSink words, BlockSink blocks);
  void restart(uint64_t after_ps);
  void stop() { active_ = false; }
  void bit(int value, uint64_t time_ps);

  bool searching() const { return active_ && searching_; }
  uint64_t restart_ps() const { return restart_ps_; }
  uint64_t blocks() const { return block_index_; }

 private:
  void line_bit(int value, uint64_t time_ps);

  GroupSink group_sink_;
  WordSink word_sink_;
  BlockSink block_sink_;

  bool active_ = false;
  bool searching_ = false;
  uint64_t restart_ps_ = 0;
  std::bitset<BLOCK_BITS> window_;
  std::array<uint64_t, BLOCK_BITS> window_times_{};
  uint64_t window_count_ = 0;

  uint64_t line_bits_ = 0;
  uint32_t group_ = 0;
  uint64_t group_ps_ = 0;
  BlockBits block_{};
  std::array<uint64_t, BLOCK_BITS> block_times_{};
  uint64_t block_index_ = 0;
  Scrambler descrambler_;
};

}  // namespace tb

#endif
