// ============================================================================
// reference_8b10b.svh
// Table 8b/10b encoder and class rules for the testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Code tables, both columns written out
// ----------------------------------------------------------------------------

localparam logic [5:0] SIX_MINUS [32] = '{
  6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
  6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
  6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
  6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
};

localparam logic [5:0] SIX_PLUS [32] = '{
  6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
  6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
  6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
  6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100
};

localparam logic [3:0] FOUR_MINUS [7] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110};
localparam logic [3:0] FOUR_PLUS  [7] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110};

// Control characters in the negative column, the positive one is the inverse
localparam logic [7:0] K_VALUE [12] = '{
  8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE
};

localparam logic [9:0] K_MINUS [12] = '{
  10'b0011110100, 10'b0011111001, 10'b0011110101, 10'b0011110011,
  10'b0011110010, 10'b0011111010, 10'b0011110110, 10'b0011111000,
  10'b1110101000, 10'b1101101000, 10'b1011101000, 10'b0111101000
};

function automatic int ones(input logic [9:0] value);
  int count = 0;
  for (int n = 0; n < 10; n++) count += int'(value[n]);
  return count;
endfunction

function automatic bit reference_k_valid(input logic [7:0] value);
  for (int n = 0; n < 12; n++)
    if (K_VALUE[n] == value) return 1'b1;
  return 1'b0;
endfunction

// ----------------------------------------------------------------------------
// Encoder, disparity 1 is positive
// ----------------------------------------------------------------------------

function automatic logic [9:0] reference_encode(input logic [7:0] value, input bit control,
                                                input bit disparity, output bit disparity_out);
  logic [5:0] six;
  logic [3:0] four;
  bit         middle;
  int         x = int'(value[4:0]);
  int         y = int'(value[7:5]);

  if (control) begin
    for (int n = 0; n < 12; n++) begin
      if (K_VALUE[n] == value) begin
        logic [9:0] code = disparity ? ~K_MINUS[n] : K_MINUS[n];
        disparity_out = (ones(code) == 5) ? disparity : !disparity;
        return code;
      end
    end
    $fatal(1, "reference_encode: K %02x is not a control character", value);
  end

  six = disparity ? SIX_PLUS[x] : SIX_MINUS[x];
  if (ones({4'b0, six}) > 3 || six == 6'b000111)      middle = 1'b1;
  else if (ones({4'b0, six}) < 3 || six == 6'b111000) middle = 1'b0;
  else                                                middle = disparity;

  if (y == 7) begin
    if ((!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14)))
      four = middle ? 4'b1000 : 4'b0111;
    else
      four = middle ? 4'b0001 : 4'b1110;
  end else begin
    four = middle ? FOUR_PLUS[y] : FOUR_MINUS[y];
  end

  if (ones({6'b0, four}) > 2 || four == 4'b0011)      disparity_out = 1'b1;
  else if (ones({6'b0, four}) < 2 || four == 4'b1100) disparity_out = 1'b0;
  else                                                disparity_out = middle;
  return {six, four};
endfunction

// ----------------------------------------------------------------------------
// Word class by the ordered-set table
// ----------------------------------------------------------------------------

function automatic logic [2:0] reference_class(input logic [31:0] data, input logic [3:0] control);
  logic [7:0] b1 = data[23:16];
  logic [15:0] tail = data[15:0];
  if (control == 4'b0000) return 3'd0;
  if (control != 4'b1000 || data[31:24] != 8'hBC) return 3'd7;
  case (data)
    32'hBC95B5B5: return 3'd3;
    32'hBCF0F0F0: return 3'd6;
    32'hBCB55656, 32'hBCB53636, 32'hBCB55555, 32'hBCB53535, 32'hBCB55858: return 3'd1;
    32'hBC55BF45, 32'hBC358A55, 32'hBC49BF49, 32'hBC35BF49: return 3'd5;
    default: ;
  endcase
  if ((b1 == 8'h95 || b1 == 8'hB5) &&
      (tail == 16'h7575 || tail == 16'h9595 || tail == 16'hF5F5 || tail == 16'hD5D5))
    return 3'd2;
  return 3'd4;
endfunction
