// ============================================================================
// word_lock.sv
// Word assembly and word lock on K28.5
// ============================================================================

module word_lock
  import efifo_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [7:0]  data,
  input  logic        control,
  input  logic        code_error,
  input  logic        realigned,
  input  logic        character_valid,
  output logic [31:0] word_data,
  output logic [3:0]  word_control,
  output logic        word_error,
  output logic        word_valid,
  output logic        locked
);

  logic [1:0]  position;
  logic [1:0]  index;
  logic [1:0]  set_count;
  logic [1:0]  bad_count;
  logic [23:0] assembly_data;
  logic [2:0]  assembly_control;
  logic        assembly_error;
  logic        assembly_bad;
  logic        k28_5;
  logic        bad_character;

  // While hunting, a K28.5 always starts a word
  always_comb begin
    k28_5         = control && data == K28_5 && !code_error;
    index         = (!locked && k28_5) ? 2'd0 : position;
    bad_character = code_error || (k28_5 && index != 2'd0);
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      position         <= '0;
      assembly_data    <= '0;
      assembly_control <= '0;
      assembly_error   <= 1'b0;
      assembly_bad     <= 1'b0;
      word_data        <= '0;
      word_control     <= '0;
      word_error       <= 1'b0;
      word_valid       <= 1'b0;
    end else if (clear) begin
      position   <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (character_valid) begin
        position <= index + 2'd1;

        if (index == 2'd0) begin
          assembly_error <= code_error;
          assembly_bad   <= bad_character;
        end else begin
          assembly_error <= assembly_error || code_error;
          assembly_bad   <= assembly_bad || bad_character;
        end

        case (index)
          2'd0: begin
            assembly_data[23:16] <= data;
            assembly_control[2]  <= control;
          end
          2'd1: begin
            assembly_data[15:8]  <= data;
            assembly_control[1]  <= control;
          end
          2'd2: begin
            assembly_data[7:0]   <= data;
            assembly_control[0]  <= control;
          end
          default: begin
            word_data    <= {assembly_data, data};
            word_control <= {assembly_control, control};
            word_error   <= assembly_error || code_error;
            word_valid   <= locked;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lock state
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked    <= 1'b0;
      set_count <= '0;
      bad_count <= '0;
    end else if (clear) begin
      locked    <= 1'b0;
      set_count <= '0;
      bad_count <= '0;
    end else if (character_valid) begin
      if (locked) begin
        if (index == 2'd3) begin
          if (assembly_bad || bad_character) begin
            bad_count <= bad_count + 2'd1;
            if (bad_count == 2'd3) begin
              locked    <= 1'b0;
              set_count <= '0;
            end
          end else begin
            bad_count <= '0;
          end
        end
      end else begin
        bad_count <= '0;
        if (code_error) begin
          set_count <= '0;
        end else if (k28_5) begin
          if (position == 2'd0 && !realigned && set_count != 2'd0) begin
            set_count <= set_count + 2'd1;
            if (set_count == 2'd2)
              locked <= 1'b1;
          end else begin
            set_count <= 2'd1;
          end
        end else if (realigned) begin
          set_count <= '0;
        end
      end
    end
  end

endmodule
