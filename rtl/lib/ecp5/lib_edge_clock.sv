// ============================================================================
// lib_edge_clock.sv
// Edge clock buffer on ECLKSYNCB
// ============================================================================

module lib_edge_clock (
  input  logic clock_in,
  input  logic stop,
  output logic clock_out
);

  ECLKSYNCB u_sync (
    .ECLKI (clock_in),
    .STOP  (stop),
    .ECLKO (clock_out)
  );

endmodule
