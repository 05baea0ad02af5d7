// ============================================================================
// lib_clock_gate.sv
// Clock gate on a DCCA primary clock buffer
// ============================================================================

module lib_clock_gate (
  input  logic clock,
  input  logic enable,
  output logic gated_clock
);

  DCCA u_buffer (
    .CLKI (clock),
    .CE   (enable),
    .CLKO (gated_clock)
  );

endmodule
