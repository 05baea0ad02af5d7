// ============================================================================
// DELAYF.sv
// ECP5 adjustable input delay, simulation model
// ============================================================================

module DELAYF #(
  parameter        DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS    = 128;
  localparam int TAP_PS  = 25;

  // Supported configuration
  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF: DEL_MODE \"%s\" is not modelled, only \"USER_DEFINED\"", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE >= TAPS)
      $fatal(1, "DELAYF: DEL_VALUE %0d is outside 0 to %0d", DEL_VALUE, TAPS - 1);
  end

  // ------------------------------------------------------------------
  // Tap counter, DIRECTION 1 decreases
  // ------------------------------------------------------------------
  int tap;

  initial tap = DEL_VALUE;

  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN)                            tap <= DEL_VALUE;
    else if (!DIRECTION && tap < TAPS - 1) tap <= tap + 1;
    else if (DIRECTION && tap > 0)         tap <= tap - 1;
  end

  assign CFLAG = (!DIRECTION && tap == TAPS - 1) || (DIRECTION && tap == 0);

  // ------------------------------------------------------------------
  // Transport delay
  // ------------------------------------------------------------------
  initial Z = 1'b0;

  // A transition keeps the delay of the tap at its arrival, so several can
  // be in flight when the delay exceeds a bit time

  // Icarus cannot declare automatic variables in a fork, so each transition
  // is handed to an automatic task with its value and delay
  /* verilator lint_off ZERODLY */
  task automatic deliver(input logic value, input longint delay);
    #(delay);
    Z = value;
  endtask
  /* verilator lint_on ZERODLY */

  always @(A) begin
    if (tap == 0) Z = A;
    else fork
      deliver(A, longint'(tap * TAP_PS));
    join_none
  end

endmodule
