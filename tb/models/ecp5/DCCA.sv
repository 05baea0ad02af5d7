// ============================================================================
// DCCA.sv
// ECP5 primary clock enable, simulation model
// ============================================================================

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enabled;

  // Enable follows CE only while the clock is low
  always_latch begin
    if (!CLKI) enabled = CE;
  end

  assign CLKO = CLKI && enabled;

endmodule
