// ============================================================================
// lib_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module lib_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic async_reset_n,
  output logic reset_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) stage <= '0;
    else                stage <= {stage[STAGES-2:0], 1'b1};
  end

  assign reset_n = stage[STAGES-1];

endmodule
