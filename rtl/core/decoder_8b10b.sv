// ============================================================================
// decoder_8b10b.sv
// 8b/10b character decoder with error detection
// ============================================================================

module decoder_8b10b (
  input  logic [9:0] code,            // bit 9 is received first
  input  logic       disparity_in,    // 1 when positive
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_out
);

  logic [5:0] six;
  logic [3:0] four;

  logic [4:0] low;
  logic       six_valid;
  logic       k28;
  logic       k_x7_plus;
  logic       k_x7_minus;
  logic       alternate_plus;
  logic       alternate_minus;

  logic [3:0] four_lookup;
  logic [2:0] high;
  logic       four_valid;

  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       disparity_six;
  logic       six_error;
  logic       four_error;
  logic       k_code;
  logic       invalid;

  assign six  = code[9:4];
  assign four = code[3:0];

  // --------------------------------------------------------------------------
  // 5b/6b
  // --------------------------------------------------------------------------

  always_comb begin
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110, 6'b001111,
      6'b110000:            low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      default: begin
        low       = 5'd0;
        six_valid = 1'b0;
      end
    endcase

    k28 = six == 6'b001111 || six == 6'b110000;

    // Sub-blocks that may carry K.x.7, by the disparity they leave behind
    k_x7_plus  = six == 6'b111010 || six == 6'b110110 || six == 6'b101110 || six == 6'b011110;
    k_x7_minus = six == 6'b000101 || six == 6'b001001 || six == 6'b010001 || six == 6'b100001;

    // Sub-blocks that take the alternate x.7
    alternate_minus = six == 6'b100011 || six == 6'b010011 || six == 6'b001011;
    alternate_plus  = six == 6'b110100 || six == 6'b101100 || six == 6'b011100;
  end

  // --------------------------------------------------------------------------
  // 3b/4b
  // --------------------------------------------------------------------------

  // K28.y in positive disparity is the inverse of its negative form
  always_comb begin
    four_lookup = (six == 6'b110000) ? ~four : four;
    four_valid  = 1'b1;
    case (four_lookup)
      4'b1011, 4'b0100: high = 3'd0;
      4'b1001:          high = 3'd1;
      4'b0101:          high = 3'd2;
      4'b1100, 4'b0011: high = 3'd3;
      4'b1101, 4'b0010: high = 3'd4;
      4'b1010:          high = 3'd5;
      4'b0110:          high = 3'd6;
      4'b1110, 4'b0001,
      4'b0111, 4'b1000: high = 3'd7;
      default: begin
        high       = 3'd0;
        four_valid = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Code group validity
  // --------------------------------------------------------------------------

  always_comb begin
    k_code  = 1'b0;
    invalid = !six_valid || !four_valid;

    if (k28) begin
      k_code = 1'b1;
      if (four == 4'b1110 || four == 4'b0001)
        invalid = 1'b1;
    end else if (four == 4'b0111) begin
      if (k_x7_minus)
        k_code = 1'b1;
      else if (!alternate_minus)
        invalid = 1'b1;
    end else if (four == 4'b1000) begin
      if (k_x7_plus)
        k_code = 1'b1;
      else if (!alternate_plus)
        invalid = 1'b1;
    end else if ((four == 4'b1110 && alternate_minus) ||
                 (four == 4'b0001 && alternate_plus)) begin
      invalid = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Running disparity
  // --------------------------------------------------------------------------

  // 000111 and 0011 belong to the positive column and 111000 and 1100 to the
  // negative one, although all four are balanced.
  always_comb begin
    six_ones  = 3'($countones(six));
    four_ones = 3'($countones(four));

    six_error = (six_ones > 3'd3 && disparity_in) || (six_ones < 3'd3 && !disparity_in) ||
                (six == 6'b000111 && !disparity_in) || (six == 6'b111000 && disparity_in);

    if (six_ones > 3'd3 || six == 6'b000111)
      disparity_six = 1'b1;
    else if (six_ones < 3'd3 || six == 6'b111000)
      disparity_six = 1'b0;
    else
      disparity_six = disparity_in;

    four_error = (four_ones > 3'd2 && disparity_six) || (four_ones < 3'd2 && !disparity_six) ||
                 (four == 4'b0011 && !disparity_six) || (four == 4'b1100 && disparity_six);

    if (four_ones > 3'd2 || four == 4'b0011)
      disparity_out = 1'b1;
    else if (four_ones < 3'd2 || four == 4'b1100)
      disparity_out = 1'b0;
    else
      disparity_out = disparity_six;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_comb begin
    code_error = invalid || six_error || four_error;
    if (code_error) begin
      data    = 8'hFE;
      control = 1'b1;
    end else begin
      data    = {high, low};
      control = k_code;
    end
  end

endmodule
