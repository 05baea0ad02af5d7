// ============================================================================
// tb_sdram.cc
// SDRAM model checks and the forced core signals
// ============================================================================

#include "tb_bench.h"

#include <cstdio>

namespace tb {

// Bit 0 stalls the controller, bit 1 holds the SDRAM domain in reset and
// bit 2 the bus domain
int Bench::core_force(uint64_t time_ps) const {
  int forced = 0;
  for (const auto &stall : stalls_)
    if (time_ps >= stall.first && time_ps < stall.second) forced |= 1;
  for (const auto &reset : sdram_resets_)
    if (time_ps >= reset.first && time_ps < reset.second) forced |= 2;
  if (bridge_ && bridge_->bus_reset_forced(time_ps)) forced |= 4;
  return forced;
}

// Every test ends with the model's own end-of-run checks. A run that never
// finished the power-up sequence has not exercised the controller.
void Bench::finish_sdram(uint64_t time_ps) {
  report_.enable(CHECK_SDRAM, 1);
  if (!sdram_) {
    report_.error(CHECK_SDRAM, time_ps, "the SDRAM model is not attached to the shell");
    return;
  }
  sdram_->finish(time_ps);
  std::printf("INFO  %s\n", sdram_->summary().c_str());
  const std::vector<std::string> &messages = sdram_->messages();
  for (size_t index = 0; index < messages.size() && index < 12; ++index)
    report_.error(CHECK_SDRAM, time_ps, "%s", messages[index].c_str());
  if (sdram_->violations() && messages.empty())
    report_.error(CHECK_SDRAM, time_ps, "%d model violations", sdram_->violations());
  if (sdram_->count(sdram::Command::mode) == 0)
    report_.error(CHECK_SDRAM, time_ps, "the controller never loaded the mode register");
  else if (sdram_->count(sdram::Command::refresh) > 8)
    report_.evidence(CHECK_SDRAM);
}

}  // namespace tb
