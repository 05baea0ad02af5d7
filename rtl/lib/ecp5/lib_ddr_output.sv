// ============================================================================
// lib_ddr_output.sv
// 4:1 DDR output register on ODDRX2F
// ============================================================================

module lib_ddr_output (
  input  logic [3:0] data_in,
  input  logic       fast_clock,
  input  logic       slow_clock,
  input  logic       reset,
  output logic       data_out
);

  ODDRX2F #(
    .GSR ("DISABLED")
  ) u_ddr (
    .D0   (data_in[0]),
    .D1   (data_in[1]),
    .D2   (data_in[2]),
    .D3   (data_in[3]),
    .SCLK (slow_clock),
    .ECLK (fast_clock),
    .RST  (reset),
    .Q    (data_out)
  );

endmodule
