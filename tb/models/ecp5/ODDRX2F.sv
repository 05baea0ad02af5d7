// ============================================================================
// ODDRX2F.sv
// ECP5 4:1 DDR output register, simulation model
// ============================================================================

module ODDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] held;
  logic [3:1] sending;
  logic       second_pair;
  logic       serial;

  initial begin
    held        = '0;
    sending     = '0;
    second_pair = 1'b0;
    serial      = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) held <= '0;
    else     held <= {D3, D2, D1, D0};
  end

  // A word starts at the rising ECLK edge on which SCLK rises, D0 first
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      sending     <= '0;
      second_pair <= 1'b0;
      serial      <= 1'b0;
    end else if (ECLK && !SCLK) begin
      sending     <= held[3:1];
      second_pair <= 1'b0;
      serial      <= held[0];
    end else if (ECLK) begin
      second_pair <= 1'b1;
      serial      <= sending[2];
    end else begin
      serial      <= second_pair ? sending[3] : sending[1];
    end
  end

  assign Q = serial;

endmodule
