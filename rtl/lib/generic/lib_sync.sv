// ============================================================================
// lib_sync.sv
// Per-bit clock domain synchronizer
// ============================================================================

module lib_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) stage <= '0;
    else          stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
