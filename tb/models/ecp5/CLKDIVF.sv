// ============================================================================
// CLKDIVF.sv
// ECP5 edge clock divider, simulation model
// ============================================================================

module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic divided;
  logic slip_armed;

  initial begin
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF: DIV \"%s\" is not modelled, only \"2.0\"", DIV);
    divided    = 1'b0;
    slip_armed = 1'b1;
  end

  // A rising ALIGNWD holds the output for one extra CLKI cycle, which moves
  // the word boundary of IDDRX2F and ODDRX2F by two bits
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided    <= 1'b0;
      slip_armed <= 1'b1;
    end else if (ALIGNWD && slip_armed) begin
      slip_armed <= 1'b0;
    end else begin
      divided    <= !divided;
      slip_armed <= slip_armed || !ALIGNWD;
    end
  end

  assign CDIVX = divided;

endmodule
