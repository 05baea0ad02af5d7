// ============================================================================
// secded_encoder.sv
// SECDED(47,40) check bit generator
// ============================================================================

module secded_encoder (
  input  logic [39:0] data,
  output logic [46:0] code
);

  // Data bit masks of the six Hamming check bits. Data bits take the
  // positions from 3 to 46 that are not powers of two.
  function automatic logic [5:0][39:0] check_masks();
    logic [5:0][39:0] masks = '0;
    int               index = 0;
    for (int position = 3; position <= 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int bit_index = 0; bit_index < 6; bit_index++) masks[bit_index][index] = position[bit_index];
        index++;
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][39:0] CHECK_MASK = check_masks();

  logic [5:0] check;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_check
    assign check[bit_index] = ^(data & CHECK_MASK[bit_index]);
  end

  // Overall parity last, over data and check bits
  assign code = {^{data, check}, check, data};

endmodule
