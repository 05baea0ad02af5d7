// ============================================================================
// tb_257b_test.cc
// Testbench 257b codec and receiver against the model
// ============================================================================

#include "efifo_model.h"
#include "tb_257b.h"
#include "tb_receiver_257b.h"

#include <cstdio>
#include <deque>

namespace {

using namespace tb;

constexpr uint64_t EDGE_PS = 20000;
constexpr int EDGES = 40000;
constexpr int RESET_EDGES = 5;
constexpr int LEADING_ZEROS = 80;
constexpr uint64_t COLUMN_PS = 64250;

// Port 0 of the model in 257b, fed with IDLE columns and a marker every 64
// columns at the 257b column rate. Its code groups go through the
// testbench receiver, which must find line block 0, cut the same groups and
// decode only valid blocks of IDLE and MARK words.
std::vector<std::string> model_loop() {
  std::vector<std::string> faults;
  auto fault = [&faults](const char *text, unsigned long long value) {
    char line[160];
    std::snprintf(line, sizeof line, text, value);
    faults.push_back(line);
  };

  efifo_model *model = efifo_model_create();
  efifo_config config{1, 0, 2, 1, 3, 1000};
  efifo_model_configure(model, 0, &config);

  std::array<BlockReceiver, 4> receivers;
  std::array<std::deque<uint32_t>, 4> groups;
  std::array<uint64_t, 4> words{};
  std::array<uint64_t, 4> matched{};
  uint64_t invalid = 0;
  uint64_t strange = 0;
  for (int lane = 0; lane < 4; ++lane) {
    receivers[lane].connect(
        [&groups, &matched, &fault, lane](uint32_t group, uint64_t) {
          if (groups[lane].empty() || groups[lane].front() != group) {
            fault("receiver group %llu differs from the model", matched[lane]);
            return;
          }
          groups[lane].pop_front();
          ++matched[lane];
        },
        [&words, &strange, lane](const LaneWord &word) {
          ++words[lane];
          if (word.word != ordered_set(OS_IDLE) && word.word != ordered_set(OS_MARK)) ++strange;
        },
        [&invalid](const BlockEvent &block) { invalid += !block.valid; });
    receivers[lane].restart(0);
  }

  uint64_t column = 0;
  uint64_t next_write_ps = 2 * 1000 * 1000;
  uint64_t line_bit = 0;
  for (int edge = 0; edge < EDGES; ++edge) {
    uint64_t time_ps = uint64_t(edge + 1) * EDGE_PS;
    while (next_write_ps < time_ps) {
      uint64_t data = (column % 64 == 0) ? OS_MARK : OS_IDLE;
      unsigned word_class = column % 64 == 0 ? 6 : 3;
      uint64_t word = data | (uint64_t(8) << 32) | (uint64_t(word_class) << 36);
      uint64_t columns[4] = {word, word, word, word};
      efifo_model_write(model, 0, next_write_ps, columns);
      ++column;
      next_write_ps += COLUMN_PS;
    }
    bool reset = edge < RESET_EDGES;
    int slots = !reset && efifo_257b_decision(uint64_t(edge - RESET_EDGES)) ? 1 : 0;
    efifo_model_tx_tick_slots(model, time_ps, reset ? 1 : 0, 0, slots);

    for (int lane = 0; lane < 4; ++lane) {
      uint32_t code = 0;
      while (efifo_model_pop_code(model, 0, lane, &code)) {
        groups[lane].push_back(code & 0x3FF);
        if (lane == 0 && line_bit == 0)
          for (int zero = 0; zero < LEADING_ZEROS; ++zero)
            for (BlockReceiver &receiver : receivers) receiver.bit(0, time_ps);
        for (int bit = 9; bit >= 0; --bit) receivers[lane].bit((code >> bit) & 1, time_ps + 1000);
        if (lane == 0) line_bit += 10;
      }
      uint64_t unused[4];
      int op = 0;
      while (efifo_model_pop_column(model, lane, unused, &op)) {
      }
    }
  }

  for (int lane = 0; lane < 4; ++lane) {
    if (receivers[lane].searching()) fault("lane %llu never found line block 0", uint64_t(lane));
    if (matched[lane] < uint64_t(EDGES / 2)) fault("only %llu groups matched", matched[lane]);
    if (words[lane] < uint64_t(EDGES / 5)) fault("only %llu words decoded", words[lane]);
  }
  if (invalid) fault("%llu invalid blocks", invalid);
  if (strange) fault("%llu words other than IDLE and MARK", strange);
  efifo_counters counters{};
  efifo_model_counters(model, 0, &counters);
  std::printf("model loop: %llu groups matched and %llu words decoded on lane 0, %llu columns sent\n",
              (unsigned long long)matched[0], (unsigned long long)words[0], (unsigned long long)counters.columns_out);
  if (counters.columns_out == 0) fault("the model sent %llu columns", counters.columns_out);
  efifo_model_destroy(model);
  return faults;
}

}  // namespace

int main() {
  std::vector<std::string> faults = tb::codec_self_test();
  for (const std::string &fault : model_loop()) faults.push_back("model loop: " + fault);
  for (const std::string &fault : faults) std::printf("ERROR %s\n", fault.c_str());
  std::printf("codec: %s\n", faults.empty() ? "pass" : "FAIL");
  return faults.empty() ? 0 : 1;
}
