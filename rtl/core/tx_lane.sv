// ============================================================================
// tx_lane.sv
// Transmit lane: 8b/10b encode, 257b transcode and gearbox
// ============================================================================

module tx_lane
  import efifo_pkg::*;
(
  input  logic       tx_clock,
  input  logic       tx_reset_n,
  // The flag bit is not sent on the line, the class is used for EOF only
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_word_t word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       word_load,
  input  logic       mode,
  output logic [9:0] tx_group
);

  // D21.5 is balanced and the same in both columns
  localparam logic [9:0] GROUP_D21_5 = 10'b1010101010;
  localparam int         LINE_BITS   = 82;

  logic        block_mode;
  logic        mode_held;
  logic        restart;
  logic [9:0]  line_group;
  logic        line_enable;

  logic [31:0] held_data;
  logic [3:0]  held_control;
  logic        held_eof;
  logic [1:0]  position;
  logic        start_disparity;
  logic        disparity;

  logic [7:0]  byte_data;
  logic        byte_control;
  logic [9:0]  code;
  logic        code_disparity;

  assign block_mode = mode != 1'b0;

  // --------------------------------------------------------------------------
  // Mode change
  // --------------------------------------------------------------------------

  // A new mode restarts the lane at the first edge that holds it, like a
  // transmit reset, in step with the engine of the port. The held copy has
  // no reset so that a reset release never reads as a change.
  always_ff @(posedge tx_clock) mode_held <= mode;

  assign restart = mode != mode_held;

  // --------------------------------------------------------------------------
  // Character select
  // --------------------------------------------------------------------------

  // The second byte of an EOF follows the disparity at the start of the word,
  // which is the disparity before the K28.5 just sent.
  always_comb begin
    case (position)
      2'd0:    byte_data = held_data[31:24];
      2'd1:    byte_data = held_data[23:16];
      2'd2:    byte_data = held_data[15:8];
      default: byte_data = held_data[7:0];
    endcase
    byte_control = held_control[3 - position];

    if (position == 2'd1 && held_eof)
      byte_data = start_disparity ? D21_5 : D21_4;
  end

  encoder_8b10b u_encoder (
    .data          (byte_data),
    .control       (byte_control),
    .disparity_in  (disparity),
    .code          (code),
    .disparity_out (code_disparity)
  );

  // --------------------------------------------------------------------------
  // Word sequencing
  // --------------------------------------------------------------------------

  // Position starts at 3 so that IDLE words fall on the slot phase of the
  // engine, whose first load is sampled at the fifth edge after reset. A load
  // always restarts a word, so the latency from load to character is fixed.
  // In 257b the encoder is held as after a reset and tx_group carries the
  // line register from edge 8. At the edge of a restart tx_group is 0, as
  // on the pins during a transmit reset.
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      held_data       <= OS_IDLE;
      held_control    <= OS_CONTROL;
      held_eof        <= 1'b0;
      position        <= 2'd3;
      start_disparity <= 1'b0;
      disparity       <= 1'b0;
      tx_group        <= GROUP_D21_5;
    end else if (block_mode || restart) begin
      held_data       <= OS_IDLE;
      held_control    <= OS_CONTROL;
      held_eof        <= 1'b0;
      position        <= 2'd3;
      start_disparity <= 1'b0;
      disparity       <= 1'b0;
      tx_group        <= block_mode && line_enable && !restart ? line_group : '0;
    end else begin
      tx_group  <= code;
      disparity <= code_disparity;
      if (position == 2'd0)
        start_disparity <= disparity;

      if (word_load) begin
        held_data    <= word.data;
        held_control <= word.control;
        held_eof     <= word.word_class == CLASS_EOF;
        position     <= 2'd0;
      end else begin
        position <= position + 2'd1;
        if (position == 2'd3) begin
          held_data    <= OS_IDLE;
          held_control <= OS_CONTROL;
          held_eof     <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // 257b transcoder
  // ==========================================================================

  // The engine loads column k = 8 b + w of a 257b port one edge after its
  // decision at edge 2 + floor((257 b + 32 w) / 10). Each load pushes the
  // word into an eight-word register and takes out the word loaded eight
  // loads before, which becomes payload slot w of line block b + 1: payload
  // bits 32 w to 32 w + 31, with the header in front of slot 0. The slot is
  // scrambled and placed into the line register, whose first bit goes out
  // next. Line block 0 is the lane's own IDLE block.

  typedef struct packed {
    logic        ordered;
    logic        invalid;
    logic [31:0] data;
  } held_word_t;

  logic             handoff;
  held_word_t       incoming;
  held_word_t [7:0] words;
  logic [3:0]       line_count;
  logic             history_fill;
  logic [2:0]       slot;
  logic [3:0]       slot_phase;
  logic [3:0]       phase_step;
  logic             block_zero;

  assign handoff      = word_load && block_mode && !restart;
  assign line_enable  = line_count[3];
  assign history_fill = block_mode && line_count < 4'd2;
  assign phase_step   = slot_phase + (slot == 3'd7 ? 4'd3 : 4'd2);

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  assign incoming.ordered = word.control == OS_CONTROL && word.data[31:24] == K28_5;
  assign incoming.invalid = !incoming.ordered && word.control != 4'b0000;
  assign incoming.data    = word.data;

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n)  words <= '0;
    else if (handoff) words <= {words[6:0], incoming};
  end

  // --------------------------------------------------------------------------
  // Next block
  // --------------------------------------------------------------------------

  // The handoff of slot 7 is the load of the last word of the next block, so
  // that block is the seven newest entries and the incoming word. Word w of
  // it lands in entry 7 - w, which is bit 7 - w of the mask byte.
  held_word_t [7:0] next_words;
  logic [7:0]       next_mask;
  logic [2:0]       next_first;
  logic             next_ordered;
  logic             next_invalid;

  assign next_words = {words[6:0], incoming};

  always_comb begin
    next_first   = '0;
    next_ordered = 1'b0;
    next_invalid = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      next_mask[entry] = next_words[entry].ordered;
      if (next_words[entry].ordered) next_first = 3'(7 - entry);
      next_ordered = next_ordered || next_words[entry].ordered;
      next_invalid = next_invalid || next_words[entry].invalid;
    end
  end

  // --------------------------------------------------------------------------
  // Slot controls, registered ahead of the handoff
  // --------------------------------------------------------------------------

  // Loads are at least three cycles apart and the inputs change only at a
  // load, so the controls of the next slot settle in time. Each part of the
  // slot picks its source with a take and a zero bit. With the zero bit set,
  // take gives the IDLE word and no take gives 0, which builds the IDLE block
  // and the error block without a path from the word register.
  logic [2:0] block_first;
  logic       block_ordered;
  logic       block_invalid;
  logic [7:0] lead_byte;
  logic       take_lead;
  logic       zero_top;
  logic       shift_low;
  logic       zero_low;
  logic       header;

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      take_lead <= 1'b0;
      zero_top  <= 1'b0;
      shift_low <= 1'b0;
      zero_low  <= 1'b0;
      header    <= 1'b0;
    end else begin
      header <= 1'b0;
      if (block_zero) begin
        take_lead <= 1'b1;
        zero_top  <= slot != 3'd0;
        shift_low <= 1'b1;
        zero_low  <= 1'b1;
      end else if (block_invalid) begin
        take_lead <= 1'b0;
        zero_top  <= 1'b1;
        shift_low <= 1'b0;
        zero_low  <= 1'b1;
      end else if (!block_ordered) begin
        take_lead <= 1'b0;
        zero_top  <= 1'b0;
        shift_low <= 1'b0;
        zero_low  <= 1'b0;
        header    <= slot == 3'd0;
      end else begin
        // Up to the first ordered set the bytes run one behind the mask, and
        // its K28.5 is left out
        take_lead <= slot <= block_first;
        zero_top  <= 1'b0;
        shift_low <= slot < block_first;
        zero_low  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot and scrambler
  // --------------------------------------------------------------------------

  // scrambler holds the last 58 payload bits sent, the latest in bit 0, and
  // bit p of a slot goes out 31 - p bits after its first bit. Two fills of
  // ones at edges 0 and 1 give the all-ones starting state before the first
  // handoff at edge 3.
  logic [31:0] source;
  logic [31:0] payload;
  logic [31:0] scrambled;
  logic [57:0] scrambler;
  logic [32:0] chunk;

  assign source = words[7].data;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (zero_low)       payload[bit_index] = shift_low && OS_IDLE[bit_index];
      else if (shift_low) payload[bit_index] = source[bit_index + 8];
      else                payload[bit_index] = source[bit_index];
    end
    for (int bit_index = 24; bit_index < 32; bit_index++) begin
      if (zero_top)       payload[bit_index] = take_lead && OS_IDLE[bit_index];
      else if (take_lead) payload[bit_index] = lead_byte[bit_index - 24];
      else                payload[bit_index] = source[bit_index];
    end
  end

  assign scrambled = (payload ^ scrambler[38:7] ^ scrambler[57:26]) | {32{history_fill}};
  assign chunk     = {header, scrambled};

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n)                  scrambler <= '1;
    else if (handoff || history_fill) scrambler <= {scrambler[25:0], scrambled};
  end

  // --------------------------------------------------------------------------
  // Line register
  // --------------------------------------------------------------------------

  // Bit LINE_BITS - 1 - i holds the line bit that leaves i bits from now. A
  // slot handed off at the load of column 8 b + w, whose line bits start at
  // 257 b + 32 w + 1, sits 41 + slot_phase bits ahead after that edge, where
  // slot_phase = (257 b + 32 w) mod 10. The chunk starts one bit earlier,
  // with the header for slot 0 and a 0 that falls on sent data otherwise.
  // Bits left from before a restart have all moved out of the way by the
  // first handoff at edge 3 and leave while tx_group is still held at 0.
  logic [LINE_BITS-1:0] line;
  logic [41:0]          shift_one;
  logic [41:0]          shift_two;
  logic [41:0]          shift_four;
  logic [41:0]          placed;

  assign shift_one  = handoff ? (slot_phase[0] ? {1'b0, chunk, 8'b0} : {chunk, 9'b0}) : '0;
  assign shift_two  = slot_phase[1] ? shift_one >> 2 : shift_one;
  assign shift_four = slot_phase[2] ? shift_two >> 4 : shift_two;
  assign placed     = slot_phase[3] ? shift_four >> 8 : shift_four;
  assign line_group = line[LINE_BITS-1 -: 10];

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) line <= '0;
    else             line <= {line[LINE_BITS-11:0], 10'b0} | LINE_BITS'(placed);
  end

  // --------------------------------------------------------------------------
  // Block schedule
  // --------------------------------------------------------------------------

  // A restart leaves the word register and the line register alone, because
  // line block 0 is built from constants and the first real word is handed
  // off only after eight loads.
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      line_count    <= '0;
      slot          <= '0;
      slot_phase    <= '0;
      block_zero    <= 1'b1;
      block_first   <= '0;
      block_ordered <= 1'b1;
      block_invalid <= 1'b0;
      lead_byte     <= 8'hFF;
    end else if (restart) begin
      line_count    <= '0;
      slot          <= '0;
      slot_phase    <= '0;
      block_zero    <= 1'b1;
      block_first   <= '0;
      block_ordered <= 1'b1;
      block_invalid <= 1'b0;
      lead_byte     <= 8'hFF;
    end else begin
      if (!line_enable) line_count <= line_count + 1'b1;

      if (handoff) begin
        slot       <= slot + 1'b1;
        slot_phase <= phase_step >= 4'd10 ? phase_step - 4'd10 : phase_step;
        if (slot == 3'd7) begin
          block_zero    <= 1'b0;
          block_first   <= next_first;
          block_ordered <= next_ordered;
          block_invalid <= next_invalid;
          lead_byte     <= next_mask;
        end else begin
          lead_byte <= source[7:0];
        end
      end
    end
  end

endmodule
