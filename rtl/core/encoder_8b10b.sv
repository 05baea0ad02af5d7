// ============================================================================
// encoder_8b10b.sv
// 8b/10b character encoder with running disparity
// ============================================================================

module encoder_8b10b (
  input  logic [7:0] data,
  input  logic       control,
  input  logic       disparity_in,    // 1 when positive
  output logic [9:0] code,            // bit 9 is sent first
  output logic       disparity_out
);

  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic       k_x7;
  logic       k_valid;

  logic [5:0] six_minus;
  logic       six_unbalanced;
  logic [5:0] six;
  logic       disparity_six;

  logic [3:0] four_minus;
  logic       four_unbalanced;
  logic       alternate;
  logic [3:0] four;

  // --------------------------------------------------------------------------
  // Control character mapping
  // --------------------------------------------------------------------------

  // A K character that 8b/10b cannot send goes out as K30.7 so that the far
  // end still sees an invalid word.
  always_comb begin
    k28     = control && data[4:0] == 5'd28;
    k_x7    = control && data[7:5] == 3'd7 &&
              (data[4:0] == 5'd23 || data[4:0] == 5'd27 ||
               data[4:0] == 5'd29 || data[4:0] == 5'd30);
    k_valid = k28 || k_x7;

    if (control && !k_valid) begin
      low  = 5'd30;
      high = 3'd7;
      k_x7 = 1'b1;
    end else begin
      low  = data[4:0];
      high = data[7:5];
    end
  end

  // --------------------------------------------------------------------------
  // 5b/6b
  // --------------------------------------------------------------------------

  // Negative disparity column
  always_comb begin
    case (low)
      5'd0:    six_minus = 6'b100111;
      5'd1:    six_minus = 6'b011101;
      5'd2:    six_minus = 6'b101101;
      5'd3:    six_minus = 6'b110001;
      5'd4:    six_minus = 6'b110101;
      5'd5:    six_minus = 6'b101001;
      5'd6:    six_minus = 6'b011001;
      5'd7:    six_minus = 6'b111000;
      5'd8:    six_minus = 6'b111001;
      5'd9:    six_minus = 6'b100101;
      5'd10:   six_minus = 6'b010101;
      5'd11:   six_minus = 6'b110100;
      5'd12:   six_minus = 6'b001101;
      5'd13:   six_minus = 6'b101100;
      5'd14:   six_minus = 6'b011100;
      5'd15:   six_minus = 6'b010111;
      5'd16:   six_minus = 6'b011011;
      5'd17:   six_minus = 6'b100011;
      5'd18:   six_minus = 6'b010011;
      5'd19:   six_minus = 6'b110010;
      5'd20:   six_minus = 6'b001011;
      5'd21:   six_minus = 6'b101010;
      5'd22:   six_minus = 6'b011010;
      5'd23:   six_minus = 6'b111010;
      5'd24:   six_minus = 6'b110011;
      5'd25:   six_minus = 6'b100110;
      5'd26:   six_minus = 6'b010110;
      5'd27:   six_minus = 6'b110110;
      5'd28:   six_minus = k28 ? 6'b001111 : 6'b001110;
      5'd29:   six_minus = 6'b101110;
      5'd30:   six_minus = 6'b011110;
      default: six_minus = 6'b101011;
    endcase
  end

  // D.7 is balanced but still takes the complement for positive disparity
  always_comb begin
    six_unbalanced = $countones(six_minus) != 3;
    six            = (disparity_in && (six_unbalanced || low == 5'd7)) ? ~six_minus : six_minus;
    disparity_six  = six_unbalanced ? !disparity_in : disparity_in;
  end

  // --------------------------------------------------------------------------
  // 3b/4b
  // --------------------------------------------------------------------------

  // Alternate x.7 avoids a run of five across the sub-block boundary
  always_comb begin
    alternate = (!disparity_six && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                ( disparity_six && (low == 5'd11 || low == 5'd13 || low == 5'd14));

    case (high)
      3'd0:    four_minus = 4'b1011;
      3'd1:    four_minus = 4'b1001;
      3'd2:    four_minus = 4'b0101;
      3'd3:    four_minus = 4'b1100;
      3'd4:    four_minus = 4'b1101;
      3'd5:    four_minus = 4'b1010;
      3'd6:    four_minus = 4'b0110;
      default: four_minus = (alternate || k_x7 || k28) ? 4'b0111 : 4'b1110;
    endcase

    four_unbalanced = $countones(four_minus) != 2;
  end

  // Balanced K28.y sub-blocks are complemented for positive disparity as well,
  // so that every K code in that column is the inverse of its negative form.
  always_comb begin
    if (k28 && (four_unbalanced || high == 3'd3))
      four = disparity_six ? ~four_minus : four_minus;
    else if (k28)
      four = disparity_in ? ~four_minus : four_minus;
    else if (disparity_six && (four_unbalanced || high == 3'd3))
      four = ~four_minus;
    else
      four = four_minus;

    code          = {six, four};
    disparity_out = four_unbalanced ? !disparity_six : disparity_six;
  end

endmodule
