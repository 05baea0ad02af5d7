// ============================================================================
// ECLKSYNCB.sv
// ECP5 edge clock synchronizer with stop, simulation model
// ============================================================================

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped;

  initial stopped = 1'b1;

  // STOP is taken on the falling edge so that no high pulse is cut short
  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
