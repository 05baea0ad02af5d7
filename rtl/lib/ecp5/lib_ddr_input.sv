// ============================================================================
// lib_ddr_input.sv
// 1:4 DDR input register on IDDRX2F
// ============================================================================

module lib_ddr_input (
  input  logic       data_in,
  input  logic       fast_clock,
  input  logic       slow_clock,
  input  logic       reset,
  output logic [3:0] data_out
);

  IDDRX2F #(
    .GSR ("DISABLED")
  ) u_ddr (
    .D       (data_in),
    .SCLK    (slow_clock),
    .ECLK    (fast_clock),
    .RST     (reset),
    .ALIGNWD (1'b0),
    .Q0      (data_out[0]),
    .Q1      (data_out[1]),
    .Q2      (data_out[2]),
    .Q3      (data_out[3])
  );

endmodule
