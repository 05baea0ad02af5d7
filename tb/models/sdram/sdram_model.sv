// ============================================================================
// sdram_model.sv
// Pin shell of the checking SDRAM model
// ============================================================================

module sdram_model #(
  parameter string NAME      = "sdram",
  parameter int    ACCESS_PS = 6000
) (
  input  logic        clock,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_write,
  input  logic        dq_write_enable,
  output logic [31:0] dq_read,
  output logic        dq_read_enable,
  output int          violations
);

  timeunit 1ps;
  timeprecision 1ps;

  import sdram_model_pkg::*;

  chandle handle = sdram_model_open(NAME);

  initial begin
    dq_read        = '0;
    dq_read_enable = 1'b0;
    violations     = 0;
  end

  // The pins hold the values launched at the previous edge, which the part
  // samples here. Read data appear one access time after the edge.
  always @(posedge clock) begin
    int drive;
    int value;
    violations <= sdram_model_tick(handle, $time, int'(cke), int'(cs_n), int'(ras_n), int'(cas_n),
                                   int'(we_n), int'(ba), int'(a), int'(dqm), int'(dq_write_enable),
                                   int'(dq_write), drive, value);
    dq_read        <= #(ACCESS_PS) value;
    dq_read_enable <= #(ACCESS_PS) drive != 0;
  end

endmodule
