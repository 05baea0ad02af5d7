// ============================================================================
// secded_decoder.sv
// SECDED(47,40) single-bit correction, double-bit detection
// ============================================================================

module secded_decoder (
  input  logic [46:0] code,
  output logic [39:0] data,
  output logic        corrected,
  output logic        double_error
);

  // Hamming position of every data bit
  function automatic logic [39:0][5:0] data_positions();
    logic [39:0][5:0] positions = '0;
    int               index = 0;
    for (int position = 3; position <= 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 6'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [39:0][5:0] POSITION = data_positions();

  logic [5:0] syndrome;
  logic       parity;

  // Syndrome
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_syndrome
    logic [39:0] mask;
    for (genvar index = 0; index < 40; index++) begin : g_mask
      assign mask[index] = POSITION[index][bit_index];
    end
    assign syndrome[bit_index] = code[40 + bit_index] ^ ^(code[39:0] & mask);
  end

  assign parity = ^code;

  // Correction
  for (genvar index = 0; index < 40; index++) begin : g_correct
    assign data[index] = code[index] ^ (parity && syndrome == POSITION[index]);
  end

  // An odd error count with a syndrome past position 46 cannot be a single error
  assign corrected    = parity && syndrome <= 6'd46;
  assign double_error = (!parity && syndrome != 6'd0) || (parity && syndrome > 6'd46);

endmodule
