// ============================================================================
// lib_edge_clock.sv
// Edge clock buffer with stop, behavioural model
// ============================================================================

module lib_edge_clock (
  input  logic clock_in,
  input  logic stop,
  output logic clock_out
);

  assign clock_out = clock_in & !stop;

endmodule
