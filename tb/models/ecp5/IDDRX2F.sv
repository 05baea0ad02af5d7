// ============================================================================
// IDDRX2F.sv
// ECP5 1:4 DDR input register, simulation model
// ============================================================================

module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ALIGNWD,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic [3:0] shift;
  logic [3:0] word;
  logic [3:0] parallel;

  initial begin
    shift    = '0;
    word     = '0;
    parallel = '0;
  end

  // Both ECLK edges, newest bit in shift[3]. The word closes at the rising
  // ECLK edge on which SCLK rises, so SCLK is still low when it is sampled.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      shift <= '0;
      word  <= '0;
    end else begin
      if (ECLK && !SCLK) word <= shift;
      shift <= {D, shift[3:1]};
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) parallel <= '0;
    else     parallel <= word;
  end

  // Q0 is the earliest bit
  assign {Q3, Q2, Q1, Q0} = parallel;

endmodule
