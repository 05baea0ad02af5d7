// ============================================================================
// lib_bidir_pad.sv
// Bidirectional pad, behavioural model
// ============================================================================

module lib_bidir_pad (
  input  logic data_out,
  input  logic tristate,
  output logic data_in,
  inout  wire  pad
);

  assign pad     = tristate ? 1'bz : data_out;
  assign data_in = pad;

endmodule
