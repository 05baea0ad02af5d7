// ============================================================================
// lib_clock_gate.sv
// Latch-based clock gate
// ============================================================================

module lib_clock_gate (
  input  logic clock,
  input  logic enable,
  output logic gated_clock
);

  logic enable_latch;

  always_latch begin
    if (!clock) enable_latch = enable;
  end

  assign gated_clock = clock & enable_latch;

endmodule
