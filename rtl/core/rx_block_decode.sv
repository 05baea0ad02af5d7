// ============================================================================
// rx_block_decode.sv
// 257b block descrambler and word decode
// ============================================================================

module rx_block_decode
  import efifo_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [9:0]  group,
  input  logic        group_valid,
  input  logic        slip,
  output logic [31:0] word_data,
  output logic [3:0]  word_control,
  output logic        word_error,
  output logic        word_valid,
  output logic        block_end,
  output logic        block_pass,
  output logic        block_fail
);

  localparam int SCRAMBLE_BITS = 58;
  localparam int HISTORY_BITS  = 41;
  localparam int HEADER_STEP   = 247;    // block length less one group

  typedef enum logic [1:0] {
    EVENT_MASK,
    EVENT_BYTE,
    EVENT_WORD,
    EVENT_NONE
  } event_t;

  // Header and payload
  logic [9:0]               line;
  logic                     line_valid;
  logic [8:0]               to_header;
  logic [9:0]               near_header;
  logic [9:0]               after_header;
  logic [8:0]               header_step;
  logic                     header_here;
  logic [3:0]               header_slot;
  logic                     header_bit;
  logic [9:0]               payload;
  logic [9:0]               descrambled;
  logic [SCRAMBLE_BITS-1:0] scrambled;
  logic [HISTORY_BITS-1:0]  history;

  // Stage B view of the same group
  logic                     stage_valid;
  logic                     stage_header;
  logic [3:0]               stage_slot;
  logic                     stage_header_bit;

  // Block state
  event_t                   next_event;
  logic [5:0]               to_event;
  logic [2:0]               word_index;
  logic                     data_block;
  logic [7:0]               mask;
  logic                     set_seen;
  logic                     invalid;
  logic                     checked;
  logic                     skip_next;
  logic                     fail_pending;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Slot 0 is the first bit on the line
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line       <= '0;
      line_valid <= 1'b0;
    end else if (clear) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= group_valid;
      if (group_valid)
        for (int slot = 0; slot < 10; slot++) line[slot] <= group[9 - slot];
    end
  end

  // --------------------------------------------------------------------------
  // Header position
  // --------------------------------------------------------------------------

  // A slip takes effect on the group of the same cycle, so the header of a
  // block found invalid at its last ordered set still moves in time
  always_comb begin
    for (int slot = 0; slot < 10; slot++)
      near_header[slot] = to_header[8:4] == '0 && to_header[3:0] <= 4'(slot);
    after_header[0] = line_valid && !slip && near_header[0];
    for (int slot = 1; slot < 10; slot++)
      after_header[slot] = line_valid && (slip ? near_header[slot - 1] : near_header[slot]);
    header_here = after_header[9];
    header_slot = to_header[3:0] + 4'(slip);

    header_bit = line[0] && after_header[0];
    for (int slot = 1; slot < 10; slot++)
      if (after_header[slot] && !after_header[slot - 1]) header_bit = line[slot];

    case ({line_valid, header_here})
      2'b11:   header_step = 9'(HEADER_STEP);
      2'b10:   header_step = 9'(-10);
      default: header_step = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Descrambler
  // --------------------------------------------------------------------------

  // The descrambler history holds payload bits only, newest in bit 0. The
  // descrambled bits stay in line order, with the header slot left in, because
  // no word spans a header.
  always_comb begin
    for (int slot = 0; slot < 9; slot++)
      payload[slot] = after_header[slot] ? line[slot + 1] : line[slot];
    payload[9] = line[9];

    descrambled[0] = line[0] ^ scrambled[38] ^ scrambled[57];
    for (int slot = 1; slot < 10; slot++)
      descrambled[slot] = line[slot] ^ (after_header[slot - 1] ? scrambled[39 - slot] ^ scrambled[58 - slot]
                                                                : scrambled[38 - slot] ^ scrambled[57 - slot]);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      to_header <= '0;
      scrambled <= '0;
      history   <= '0;
    end else if (clear) begin
      to_header <= '0;
    end else begin
      to_header <= to_header + 9'(slip) + header_step;
      if (line_valid) begin
        history <= {history[HISTORY_BITS-11:0], descrambled[0], descrambled[1], descrambled[2], descrambled[3],
                    descrambled[4], descrambled[5], descrambled[6], descrambled[7], descrambled[8],
                    descrambled[9]};
        if (header_here)
          scrambled <= {scrambled[SCRAMBLE_BITS-10:0], payload[0], payload[1], payload[2], payload[3],
                        payload[4], payload[5], payload[6], payload[7], payload[8]};
        else
          scrambled <= {scrambled[SCRAMBLE_BITS-11:0], payload[0], payload[1], payload[2], payload[3],
                        payload[4], payload[5], payload[6], payload[7], payload[8], payload[9]};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid      <= 1'b0;
      stage_header     <= 1'b0;
      stage_slot       <= '0;
      stage_header_bit <= 1'b0;
    end else if (clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid      <= line_valid;
      stage_header     <= header_here;
      stage_slot       <= header_slot;
      stage_header_bit <= header_bit;
    end
  end

  // --------------------------------------------------------------------------
  // Events of the group
  // --------------------------------------------------------------------------

  // An event is the last bit of the mask, of the first byte of an ordered set
  // after the first, or of a word. It sits at slot to_event of the group, so
  // its bits end at history bit 9 - to_event. The first byte is checked as
  // soon as it arrives, so an invalid block slips before its end.
  logic [3:0]  old_count;
  logic        event_now;
  logic [3:0]  offset;
  logic [31:0] window;
  logic [7:0]  window_mask;
  logic        is_set;
  logic        first_set;
  logic        seen_after;
  logic [2:0]  next_index;
  event_t      following;
  logic [5:0]  following_length;
  logic        byte_now;
  logic [7:0]  near_byte;
  logic        fail_event;

  logic [7:0]  start_mask;
  logic        start_short;
  logic        start_mask_now;

  always_comb begin
    old_count = stage_header ? stage_slot : 4'd10;
    event_now = stage_valid && next_event != EVENT_NONE && to_event < 6'(old_count);
    offset    = 4'd9 - 4'(to_event);
    window    = 32'(history >> offset);
    for (int bit_index = 0; bit_index < 8; bit_index++) window_mask[bit_index] = window[7 - bit_index];

    is_set     = !data_block && mask[word_index];
    first_set  = is_set && !set_seen;
    seen_after = set_seen || is_set;
    next_index = word_index + 3'd1;

    // Word 0 of a block with mask 0x00 is taken as the first ordered set
    following        = EVENT_WORD;
    following_length = 6'd32;
    case (next_event)
      EVENT_MASK: begin
        if (window_mask[0] || window_mask == '0) following_length = 6'd24;
      end
      EVENT_BYTE: begin
        following_length = 6'd24;
      end
      default: begin
        if (word_index == 3'd7) begin
          following = EVENT_NONE;
        end else if (!data_block && mask[next_index] && seen_after) begin
          following        = EVENT_BYTE;
          following_length = 6'd8;
        end else if (!data_block && mask[next_index]) begin
          following_length = 6'd24;
        end
      end
    endcase

    // The first byte of the next ordered set can end in the group of a word
    byte_now  = event_now && following == EVENT_BYTE && to_event < 6'd2;
    near_byte = to_event[0] ? history[7:0] : history[8:1];
    if (byte_now) begin
      following        = EVENT_WORD;
      following_length = 6'd32;
    end

    fail_event = event_now && !invalid &&
                 ((next_event == EVENT_MASK && window_mask == '0) ||
                  (next_event == EVENT_BYTE && window[7:0] != K28_5) ||
                  (byte_now && near_byte != K28_5));

    // The mask of a block can end in the group of its own header
    start_mask     = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      start_mask[bit_index] = stage_slot[0] ? history[7 - bit_index] : history[8 - bit_index];
    start_mask_now = !stage_header_bit && stage_slot <= 4'd1;
    start_short    = start_mask[0] || start_mask == '0;
  end

  // --------------------------------------------------------------------------
  // Block state
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_event   <= EVENT_NONE;
      to_event     <= '0;
      word_index   <= '0;
      data_block   <= 1'b0;
      mask         <= '0;
      set_seen     <= 1'b0;
      invalid      <= 1'b0;
      fail_pending <= 1'b0;
    end else if (clear) begin
      next_event   <= EVENT_NONE;
      fail_pending <= 1'b0;
    end else begin
      fail_pending <= 1'b0;

      if (stage_valid && stage_header) begin
        word_index <= '0;
        data_block <= stage_header_bit;
        set_seen   <= 1'b0;
        if (stage_header_bit) begin
          next_event <= EVENT_WORD;
          to_event   <= 6'(stage_slot) + 6'd22;
          invalid    <= 1'b0;
        end else if (start_mask_now) begin
          next_event   <= EVENT_WORD;
          to_event     <= 6'(stage_slot) + (start_short ? 6'd22 : 6'd30);
          mask         <= start_mask;
          invalid      <= start_mask == '0;
          fail_pending <= start_mask == '0;
        end else begin
          next_event <= EVENT_MASK;
          to_event   <= 6'(stage_slot) - 6'd2;
          invalid    <= 1'b0;
        end
      end else if (event_now) begin
        next_event <= following;
        to_event   <= to_event + following_length - 6'd10;
        if (fail_event) invalid <= 1'b1;
        if (next_event == EVENT_MASK) mask <= window_mask;
        if (next_event == EVENT_WORD) begin
          word_index <= next_index;
          set_seen   <= seen_after;
        end
      end else if (stage_valid && next_event != EVENT_NONE) begin
        to_event <= to_event - 6'd10;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block checks
  // --------------------------------------------------------------------------

  // The block during a slip and the block after it are not judged, because
  // the descrambler holds bits of the old position
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checked    <= 1'b0;
      skip_next  <= 1'b1;
      block_end  <= 1'b0;
      block_pass <= 1'b0;
      block_fail <= 1'b0;
    end else if (clear) begin
      checked    <= 1'b0;
      skip_next  <= 1'b1;
      block_end  <= 1'b0;
      block_pass <= 1'b0;
      block_fail <= 1'b0;
    end else begin
      block_end  <= stage_valid && stage_header;
      block_pass <= stage_valid && stage_header && checked && !slip && !invalid && !fail_event;
      block_fail <= checked && !slip && (fail_event || fail_pending);

      if (slip) begin
        checked   <= 1'b0;
        skip_next <= 1'b1;
      end else if (stage_valid && stage_header) begin
        checked   <= !skip_next;
        skip_next <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_data    <= '0;
      word_control <= '0;
      word_error   <= 1'b0;
      word_valid   <= 1'b0;
    end else if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= event_now && next_event == EVENT_WORD;
      if (event_now && next_event == EVENT_WORD) begin
        word_error <= invalid;
        if (invalid) begin
          word_data    <= {4{K30_7}};
          word_control <= 4'b1111;
        end else if (first_set) begin
          word_data    <= {K28_5, window[23:0]};
          word_control <= OS_CONTROL;
        end else begin
          word_data    <= window;
          word_control <= is_set ? OS_CONTROL : 4'b0000;
        end
      end
    end
  end

endmodule
