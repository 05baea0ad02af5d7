// ============================================================================
// rx_lane.sv
// Receive lane: alignment, decode, word lock, classifier
// ============================================================================

module rx_lane
  import efifo_pkg::*;
#(
  parameter int TAPS          = 128,
  parameter int WINDOW        = 64,
  parameter int COMMA_TIMEOUT = 4096,
  parameter int LOCK_TIMEOUT  = 16384,
  parameter int BLOCK_WINDOW  = 32,
  parameter int BLOCK_TIMEOUT = 1024
) (
  input  logic       rx_clock,
  input  logic       rx_reset_n,
  input  logic [9:0] rx_group,
  input  logic       rx_group_valid,
  input  logic       mode,
  output logic       delay_step,
  output logic       delay_up,
  output lane_word_t word,
  output logic       word_valid,
  output logic       locked,
  output logic       code_error
);

  logic        block_mode;
  logic        mode_last;
  logic        mode_change;
  logic        trained;

  logic [9:0]  character;
  logic        character_valid;
  logic        comma;
  logic        realigned;

  logic [7:0]  decode_data;
  logic        decode_control;
  logic        decode_error;
  logic        decode_disparity;
  logic        disparity;

  logic [7:0]  decoded_data;
  logic        decoded_control;
  logic        decoded_error;
  logic        decoded_comma;
  logic        decoded_realigned;
  logic        decoded_valid;

  logic [31:0] lock_data;
  logic [3:0]  lock_control;
  logic        lock_error;
  logic        lock_valid;
  logic        word_locked;

  logic [31:0] block_data;
  logic [3:0]  block_control;
  logic        block_error;
  logic        block_word_valid;
  logic        block_end;
  logic        block_pass;
  logic        block_fail;
  logic        block_locked;
  logic        block_locked_late;
  logic        lane_locked;
  logic        align_locked;
  logic        block_hunt;
  logic        align_slip;
  logic        lock_slip;
  logic        slip;

  logic [31:0] class_data;
  logic [3:0]  class_control;
  logic        class_error;
  logic        class_valid;

  // --------------------------------------------------------------------------
  // Mode
  // --------------------------------------------------------------------------

  // The path of the other mode is held cleared. A change of mode also starts
  // bit alignment again.
  assign block_mode  = mode != 1'b0;
  assign mode_change = mode != mode_last;

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n)
      mode_last <= 1'b0;
    else
      mode_last <= mode;
  end

  // --------------------------------------------------------------------------
  // Character alignment
  // --------------------------------------------------------------------------

  rx_comma_align u_align (
    .clock           (rx_clock),
    .reset_n         (rx_reset_n),
    .clear           (block_mode),
    .group           (rx_group),
    .group_valid     (rx_group_valid),
    .realign_enable  (!lane_locked),
    .character       (character),
    .character_valid (character_valid),
    .comma           (comma),
    .realigned       (realigned)
  );

  // --------------------------------------------------------------------------
  // 8b/10b decode
  // --------------------------------------------------------------------------

  decoder_8b10b u_decoder (
    .code          (character),
    .disparity_in  (disparity),
    .data          (decode_data),
    .control       (decode_control),
    .code_error    (decode_error),
    .disparity_out (decode_disparity)
  );

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      disparity         <= 1'b0;
      decoded_data      <= '0;
      decoded_control   <= 1'b0;
      decoded_error     <= 1'b0;
      decoded_comma     <= 1'b0;
      decoded_realigned <= 1'b0;
      decoded_valid     <= 1'b0;
    end else if (block_mode) begin
      disparity     <= 1'b0;
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= character_valid;
      if (character_valid) begin
        disparity         <= decode_disparity;
        decoded_data      <= decode_data;
        decoded_control   <= decode_control;
        decoded_error     <= decode_error;
        decoded_comma     <= comma;
        decoded_realigned <= realigned;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bit alignment
  // --------------------------------------------------------------------------

  bit_align #(
    .TAPS          (TAPS),
    .WINDOW        (WINDOW),
    .COMMA_TIMEOUT (COMMA_TIMEOUT),
    .LOCK_TIMEOUT  (LOCK_TIMEOUT),
    .BLOCK_WINDOW  (BLOCK_WINDOW),
    .BLOCK_TIMEOUT (BLOCK_TIMEOUT)
  ) u_bit_align (
    .clock           (rx_clock),
    .reset_n         (rx_reset_n),
    .clear           (mode_change),
    .mode            (mode),
    .character_valid (decoded_valid),
    .comma           (decoded_comma),
    .code_error      (decoded_error),
    .realigned       (decoded_realigned),
    .block_end       (block_end),
    .block_pass      (block_pass),
    .block_fail      (block_fail),
    .block_slipped   (slip),
    .locked          (align_locked),
    .delay_step      (delay_step),
    .delay_up        (delay_up),
    .block_slip      (align_slip),
    .block_hunt      (block_hunt),
    .trained         (trained)
  );

  // --------------------------------------------------------------------------
  // Word lock
  // --------------------------------------------------------------------------

  word_lock u_word_lock (
    .clock           (rx_clock),
    .reset_n         (rx_reset_n),
    .clear           (block_mode || !trained),
    .data            (decoded_data),
    .control         (decoded_control),
    .code_error      (decoded_error),
    .realigned       (decoded_realigned),
    .character_valid (decoded_valid),
    .word_data       (lock_data),
    .word_control    (lock_control),
    .word_error      (lock_error),
    .word_valid      (lock_valid),
    .locked          (word_locked)
  );

  // --------------------------------------------------------------------------
  // 257b blocks
  // --------------------------------------------------------------------------

  assign slip = align_slip || lock_slip;

  rx_block_decode u_block_decode (
    .clock        (rx_clock),
    .reset_n      (rx_reset_n),
    .clear        (!block_mode),
    .group        (rx_group),
    .group_valid  (rx_group_valid),
    .slip         (slip),
    .word_data    (block_data),
    .word_control (block_control),
    .word_error   (block_error),
    .word_valid   (block_word_valid),
    .block_end    (block_end),
    .block_pass   (block_pass),
    .block_fail   (block_fail)
  );

  rx_block_lock u_block_lock (
    .clock      (rx_clock),
    .reset_n    (rx_reset_n),
    .enable     (block_hunt),
    .block_end  (block_end),
    .block_pass (block_pass),
    .block_fail (block_fail),
    .slip       (lock_slip),
    .locked     (block_locked)
  );

  // Block lock also judges the settings during training, when the lane
  // does not yet count as locked. The lane output follows one cycle late, in
  // step with the classifier, so the last word of a block that loses lock is
  // still delivered.
  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n)
      block_locked_late <= 1'b0;
    else
      block_locked_late <= block_locked && block_mode;
  end

  assign align_locked = block_mode ? block_locked : word_locked;
  assign lane_locked  = block_mode ? block_locked_late && trained : word_locked;

  // The lock output leaves a flip-flop, because the trace unit synchronizes
  // it into the transmit word clock. It lags the lock that clears the
  // classifier by one cycle, in step with the classifier output.
  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      locked     <= 1'b0;
      code_error <= 1'b0;
    end else begin
      locked <= lane_locked;
      if (block_mode)
        code_error <= block_fail && block_locked;
      else
        code_error <= decoded_valid && decoded_error && lane_locked;
    end
  end

  // --------------------------------------------------------------------------
  // Classifier
  // --------------------------------------------------------------------------

  always_comb begin
    if (block_mode) begin
      class_data    = block_data;
      class_control = block_control;
      class_error   = block_error;
      class_valid   = block_word_valid && block_locked;
    end else begin
      class_data    = lock_data;
      class_control = lock_control;
      class_error   = lock_error;
      class_valid   = lock_valid;
    end
  end

  classifier u_classifier (
    .clock      (rx_clock),
    .reset_n    (rx_reset_n),
    .clear      (!lane_locked),
    .data       (class_data),
    .control    (class_control),
    .code_error (class_error),
    .valid      (class_valid),
    .word       (word),
    .word_valid (word_valid)
  );

endmodule
