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
  parameter int LOCK_TIMEOUT  = 16384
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

  logic        idle_mode;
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

  // 257b mode is not built, so the lane stays cleared and never locks
  assign idle_mode = mode != 1'b0;

  // --------------------------------------------------------------------------
  // Character alignment
  // --------------------------------------------------------------------------

  rx_comma_align u_align (
    .clock           (rx_clock),
    .reset_n         (rx_reset_n),
    .clear           (idle_mode),
    .group           (rx_group),
    .group_valid     (rx_group_valid),
    .realign_enable  (!locked),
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
    end else if (idle_mode) begin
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
    .LOCK_TIMEOUT  (LOCK_TIMEOUT)
  ) u_bit_align (
    .clock           (rx_clock),
    .reset_n         (rx_reset_n),
    .clear           (idle_mode),
    .character_valid (decoded_valid),
    .comma           (decoded_comma),
    .code_error      (decoded_error),
    .realigned       (decoded_realigned),
    .locked          (locked),
    .delay_step      (delay_step),
    .delay_up        (delay_up),
    .trained         (trained)
  );

  // --------------------------------------------------------------------------
  // Word lock
  // --------------------------------------------------------------------------

  word_lock u_word_lock (
    .clock           (rx_clock),
    .reset_n         (rx_reset_n),
    .clear           (idle_mode || !trained),
    .data            (decoded_data),
    .control         (decoded_control),
    .code_error      (decoded_error),
    .realigned       (decoded_realigned),
    .character_valid (decoded_valid),
    .word_data       (lock_data),
    .word_control    (lock_control),
    .word_error      (lock_error),
    .word_valid      (lock_valid),
    .locked          (locked)
  );

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n)
      code_error <= 1'b0;
    else
      code_error <= decoded_valid && decoded_error && locked;
  end

  // --------------------------------------------------------------------------
  // Classifier
  // --------------------------------------------------------------------------

  classifier u_classifier (
    .clock      (rx_clock),
    .reset_n    (rx_reset_n),
    .clear      (idle_mode || !locked),
    .data       (lock_data),
    .control    (lock_control),
    .code_error (lock_error),
    .valid      (lock_valid),
    .word       (word),
    .word_valid (word_valid)
  );

endmodule
