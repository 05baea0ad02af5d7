// ============================================================================
// lib_input_delay.sv
// Adjustable input delay line, behavioural model
// ============================================================================

module lib_input_delay #(
  parameter int TAPS      = 128,
  parameter int TAP_DELAY = 25    // ps
) (
  input  logic data_in,
  input  logic move,
  input  logic increase,
  output logic data_out
);

  int tap;

  initial tap = 0;

  // Step on falling edge of move
  always @(negedge move) begin
    if (increase && tap < TAPS - 1) tap <= tap + 1;
    else if (!increase && tap > 0)  tap <= tap - 1;
  end

  // The delay follows the tap count, so it is not a constant
  /* verilator lint_off ZERODLY */
  always @(data_in) data_out <= #(tap * TAP_DELAY) data_in;
  /* verilator lint_on ZERODLY */

endmodule
