// ============================================================================
// sdram_idle.sv
// SDRAM pins held idle until the controller exists
// ============================================================================

module sdram_idle (
  // Clocks and data are taken by the controller, not by this placeholder
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clock,
  input  logic        reset_n,
  input  logic        capture_clock,
  input  logic [31:0] dq_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] a,
  output logic [3:0]  dqm,
  output logic [31:0] dq_out,
  output logic        dq_enable
);

  // Clock enable low, deselect, NOP, bus released
  assign cke       = 1'b0;
  assign cs_n      = 1'b1;
  assign ras_n     = 1'b1;
  assign cas_n     = 1'b1;
  assign we_n      = 1'b1;
  assign ba        = '0;
  assign a         = '0;
  assign dqm       = '1;
  assign dq_out    = '0;
  assign dq_enable = 1'b0;

endmodule
