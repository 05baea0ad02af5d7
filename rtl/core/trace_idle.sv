// ============================================================================
// trace_idle.sv
// Event sink until the trace unit exists
// ============================================================================

module trace_idle
  import efifo_pkg::*;
(
  // The trace unit records and counts these events
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             tx_clock,
  input  logic             tx_reset_n,
  input  logic [PORTS-1:0] deletion,
  input  logic [PORTS-1:0] insertion,
  input  logic [PORTS-1:0] underflow,
  input  logic [PORTS-1:0] overflow,
  input  logic [PORTS-1:0] aborted,
  input  logic [PORTS-1:0] lost_drain,
  input  logic [1:0]       lost,
  input  logic [PORTS-1:0] misaligned,
  input  logic [PORTS-1:0] dropped,
  input  logic [15:0]      lane_locked,
  input  logic [15:0]      code_error
  /* verilator lint_on UNUSEDSIGNAL */
);

endmodule
