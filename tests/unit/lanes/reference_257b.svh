// ============================================================================
// reference_257b.svh
// Reference 256b/257b transcoder, scrambler and block decoder
// ============================================================================

// Written from the Elasticity Subsystem Specification, sections 5.1 to 5.3,
// for the lane testbench. It shares no code with the RTL.

typedef struct {
  logic [31:0] data;
  logic [3:0]  control;
  bit          error;
  int          last_bit;     // block bit that completes the word, 0 is the header
} block_word_t;

typedef struct {
  block_word_t words [8];
  bit          valid;
  int          fault_bit;    // block bit at which the block became invalid
} decoded_block_t;

// Payload of a block before scrambling, header in bit 0. A word that cannot
// be carried turns the block into an error block.
function automatic bit reference_block(input logic [31:0] data [8], input logic [3:0] control [8],
                                       output bit line [257]);
  bit carried = 1;
  bit any_set = 0;
  bit first   = 1;
  int position;
  for (int n = 0; n < 257; n++) line[n] = 0;
  for (int w = 0; w < 8; w++) begin
    if (control[w] == 4'b1000 && data[w][31:24] == 8'hBC) any_set = 1;
    else if (control[w] != 4'b0000) carried = 0;
  end
  if (!carried) return 0;

  if (!any_set) begin
    line[0] = 1;
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 32; b++) line[1 + 32 * w + b] = data[w][31 - b];
    return 1;
  end

  for (int w = 0; w < 8; w++) line[1 + w] = control[w] == 4'b1000;
  position = 9;
  for (int w = 0; w < 8; w++) begin
    if (control[w] == 4'b1000 && first) begin
      for (int b = 0; b < 24; b++) line[position + b] = data[w][23 - b];
      position += 24;
      first = 0;
    end else begin
      for (int b = 0; b < 32; b++) line[position + b] = data[w][31 - b];
      position += 32;
    end
  end
  return 1;
endfunction

// Scrambler and descrambler x^58 + x^39 + 1, state bit 0 the latest line bit
function automatic bit reference_scramble(inout logic [57:0] state, input bit value);
  bit sent = value ^ state[38] ^ state[57];
  state = {state[56:0], sent};
  return sent;
endfunction

function automatic bit reference_descramble(inout logic [57:0] state, input bit received);
  bit value = received ^ state[38] ^ state[57];
  state = {state[56:0], received};
  return value;
endfunction

// One received block at its true boundary. A block is invalid at its mask
// when the header is 0 and the mask 0x00, and at the first byte of an ordered
// set after the first that is not 0xBC. That word and the rest of the block
// are ERROR words. With mask 0x00 word 0 is taken as 24 bits long.
function automatic decoded_block_t reference_decode(input bit line [257], inout logic [57:0] state);
  decoded_block_t block;
  bit   payload [256];
  bit   [7:0] mask;
  int   first;
  int   position;
  int   length;
  logic [31:0] value;

  for (int n = 0; n < 256; n++) payload[n] = reference_descramble(state, line[1 + n]);
  block.valid     = 1;
  block.fault_bit = -1;

  if (line[0]) begin
    for (int w = 0; w < 8; w++) begin
      value = '0;
      for (int b = 0; b < 32; b++) value[31 - b] = payload[32 * w + b];
      block.words[w] = '{data: value, control: 4'b0000, error: 0, last_bit: 32 * w + 32};
    end
    return block;
  end

  for (int w = 0; w < 8; w++) mask[w] = payload[w];
  first = 0;
  while (first < 8 && !mask[first]) first++;
  if (mask == 0) begin
    first           = 0;
    block.valid     = 0;
    block.fault_bit = 8;
  end

  position = 8;
  for (int w = 0; w < 8; w++) begin
    length = (w == first) ? 24 : 32;
    value  = '0;
    for (int b = 0; b < length; b++) value[length - 1 - b] = payload[position + b];
    if (mask[w] && w != first && block.valid && value[31:24] != 8'hBC) begin
      block.valid     = 0;
      block.fault_bit = position + 8;
    end
    if (!block.valid)
      block.words[w] = '{data: 32'hFEFEFEFE, control: 4'b1111, error: 1, last_bit: position + length};
    else if (w == first)
      block.words[w] = '{data: {8'hBC, value[23:0]}, control: 4'b1000, error: 0, last_bit: position + length};
    else
      block.words[w] = '{data: value, control: mask[w] ? 4'b1000 : 4'b0000, error: 0,
                         last_bit: position + length};
    position += length;
  end
  return block;
endfunction
