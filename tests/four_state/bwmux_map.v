// ============================================================================
// bwmux_map.v
// Bitwise multiplexers as one multiplexer per bit
// ============================================================================

// write_verilog has no form for $bwmux, so each bit becomes a two-way
// multiplexer, as in the yosys simulation library
(* techmap_celltype = "$bwmux" *)
module bwmux_per_bit (A, B, S, Y);
  parameter WIDTH = 1;

  input  [WIDTH-1:0] A;
  input  [WIDTH-1:0] B;
  input  [WIDTH-1:0] S;
  output [WIDTH-1:0] Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      assign Y[i] = S[i] ? B[i] : A[i];
    end
  endgenerate
endmodule
