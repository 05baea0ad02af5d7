// ============================================================================
// lib_bidir_pad.sv
// Bidirectional pad on BB
// ============================================================================

module lib_bidir_pad (
  input  logic data_out,
  input  logic tristate,
  output logic data_in,
  inout  wire  pad
);

  BB u_pad (
    .I (data_out),
    .T (tristate),
    .O (data_in),
    .B (pad)
  );

endmodule
