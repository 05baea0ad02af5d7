// ============================================================================
// ecp5_pads.v
// Declaration of the ECP5 bidirectional buffer
// ============================================================================

// synth_ecp5 maps BB onto TRELLIS_IO, but the installed declarations that
// slang reads leave it out
(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
