// ============================================================================
// classifier.sv
// Word class and sequence-run flag
// ============================================================================

module classifier
  import efifo_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [31:0] data,
  input  logic [3:0]  control,
  input  logic        code_error,
  input  logic        valid,
  output lane_word_t  word,
  output logic        word_valid
);

  word_class_t word_class;
  logic        eof_byte;
  logic        eof_tail;
  logic [1:0]  sequence_code;
  logic        same_sequence;
  logic        flag;
  logic        last_sequence;
  logic [1:0]  last_code;

  // --------------------------------------------------------------------------
  // Class
  // --------------------------------------------------------------------------

  // EOFa sent with D21.4 is also a VC_RDY for circuit 0xF5, and is taken as EOF
  always_comb begin
    eof_byte = data[23:16] == D21_4 || data[23:16] == D21_5;
    eof_tail = data[15:0] == 16'h7575 || data[15:0] == 16'h9595 ||
               data[15:0] == 16'hF5F5 || data[15:0] == 16'hD5D5;

    if (code_error)
      word_class = CLASS_ERROR;
    else if (control == 4'b0000)
      word_class = CLASS_DATA;
    else if (control != OS_CONTROL || data[31:24] != K28_5)
      word_class = CLASS_ERROR;
    else if (data == OS_IDLE)
      word_class = CLASS_FILL;
    else if (data == OS_MARK)
      word_class = CLASS_MARK;
    else if (data == OS_SOFI3 || data == OS_SOFN3 || data == OS_SOFI2 ||
             data == OS_SOFN2 || data == OS_SOFF)
      word_class = CLASS_SOF;
    else if (eof_byte && eof_tail)
      word_class = CLASS_EOF;
    else if (data == OS_NOS || data == OS_OLS || data == OS_LR || data == OS_LRR)
      word_class = CLASS_SEQ;
    else
      word_class = CLASS_SIGNAL;
  end

  // --------------------------------------------------------------------------
  // Flag
  // --------------------------------------------------------------------------

  // Only four words are SEQ, so a two-bit code stands for the data field
  always_comb begin
    case (data[23:0])
      OS_NOS[23:0]: sequence_code = 2'd0;
      OS_OLS[23:0]: sequence_code = 2'd1;
      OS_LR[23:0]:  sequence_code = 2'd2;
      default:      sequence_code = 2'd3;
    endcase

    same_sequence = last_sequence && last_code == sequence_code;
    flag          = (word_class == CLASS_SEQ && !same_sequence) ||
                    (word_class == CLASS_ERROR && code_error);
  end

  // MARK words are transparent to the run
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_sequence <= 1'b0;
      last_code     <= '0;
    end else if (clear) begin
      last_sequence <= 1'b0;
    end else if (valid && word_class != CLASS_MARK) begin
      last_sequence <= word_class == CLASS_SEQ;
      last_code     <= sequence_code;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word       <= '0;
      word_valid <= 1'b0;
    end else if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= valid;
      if (valid) begin
        word.flag       <= flag;
        word.word_class <= word_class;
        word.control    <= control;
        word.data       <= data;
      end
    end
  end

endmodule
