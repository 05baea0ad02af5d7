// ============================================================================
// tb_code.h
// Testbench 8b/10b encoder and decoder
// ============================================================================

#ifndef TB_CODE_H
#define TB_CODE_H

#include <cstdint>

namespace tb {

// ----------------------------------------------------------------------------
// Characters
// ----------------------------------------------------------------------------
constexpr unsigned K28_5 = 0xBC;
constexpr unsigned K30_7 = 0xFE;
constexpr unsigned D21_4 = 0x95;
constexpr unsigned D21_5 = 0xB5;

// Invalid code group used for injected errors. Its 6b block 111100 is unused
// in either disparity, and its two blocks are +2 and -2, so a decoder at
// negative disparity returns to negative whatever rule it applies after an
// error. It is placed only where that and the absence of a comma hold.
constexpr uint32_t INVALID_CODE = 0x3C4;

// ----------------------------------------------------------------------------
// Encoding and decoding
// ----------------------------------------------------------------------------
// Disparity is -1 or +1, and 0 for unknown on the decoder side.
uint32_t encode(unsigned byte, bool control, int &disparity);

struct Decoded {
  bool valid = false;
  bool disparity_error = false;
  unsigned byte = 0;
  bool control = false;
};

Decoded decode(uint32_t code, int &disparity);
bool decode_any(uint32_t code, unsigned &byte, bool &control);

bool is_comma(uint32_t code);
bool code_balanced(uint32_t code);
int ones(uint32_t value);

}  // namespace tb

#endif
