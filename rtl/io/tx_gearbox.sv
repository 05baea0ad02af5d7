// ============================================================================
// tx_gearbox.sv
// Ten-to-four bit gearbox for the lanes of a bank
// ============================================================================

module tx_gearbox #(
  parameter int LANES = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  enable,
  input  logic [LANES-1:0][9:0] group,         // bit 9 sent first
  output logic                  group_needed,
  output logic                  group_take,
  output logic [LANES-1:0][3:0] bits           // bit 0 sent first
);

  logic [3:0]             count;               // bits held, 0 to 13
  logic [3:0]             loaded;
  logic [LANES-1:0][13:0] held;
  logic [LANES-1:0][13:0] merged;

  assign group_needed = count < 4'd4;
  assign group_take   = enable && group_needed;
  assign loaded     = group_take ? count + 4'd10 : count;

  // Oldest bit sits at position loaded - 1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign merged[lane] = group_take ? {held[lane][3:0], group[lane]} : held[lane];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      held  <= '0;
      bits  <= '0;
    end else if (!enable) begin
      count <= '0;
      held  <= '0;
      bits  <= '0;
    end else begin
      count <= loaded - 4'd4;
      held  <= merged;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int b = 0; b < 4; b++) begin
          bits[lane][b] <= merged[lane][loaded - 4'd1 - 4'(b)];
        end
      end
    end
  end

endmodule
