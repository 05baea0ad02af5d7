// ============================================================================
// tx_lane.sv
// Transmit lane: 8b/10b encode with EOF disparity rewrite
// ============================================================================

module tx_lane
  import efifo_pkg::*;
(
  input  logic       tx_clock,
  input  logic       tx_reset_n,
  // The flag bit is not sent on the line
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_word_t word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       word_load,
  input  logic       mode,
  output logic [9:0] tx_group
);

  // D21.5 is balanced and the same in both columns
  localparam logic [9:0] GROUP_D21_5 = 10'b1010101010;

  logic        idle_mode;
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

  assign idle_mode = mode != 1'b0;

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
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      held_data       <= OS_IDLE;
      held_control    <= OS_CONTROL;
      held_eof        <= 1'b0;
      position        <= 2'd3;
      start_disparity <= 1'b0;
      disparity       <= 1'b0;
      tx_group        <= GROUP_D21_5;
    end else if (idle_mode) begin
      held_data       <= OS_IDLE;
      held_control    <= OS_CONTROL;
      held_eof        <= 1'b0;
      position        <= 2'd3;
      start_disparity <= 1'b0;
      disparity       <= 1'b0;
      tx_group        <= '0;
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

endmodule
