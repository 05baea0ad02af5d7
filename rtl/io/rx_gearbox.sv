// ============================================================================
// rx_gearbox.sv
// Four-to-ten bit gearbox for the lanes of a bank
// ============================================================================

module rx_gearbox #(
  parameter int LANES = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [LANES-1:0][3:0] bits,          // bit 0 earliest
  output logic [LANES-1:0][9:0] group,         // bit 9 earliest
  output logic                  group_valid
);

  logic [3:0]                    count;        // bits held, 0 to 9
  logic [3:0]                    filled;
  logic [LANES-1:0][12:0]        held;
  logic [LANES-1:0][12:0]        shifted;

  assign filled = count + 4'd4;

  // Newest bits enter at the bottom
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign shifted[lane] = {held[lane][8:0], bits[lane][0], bits[lane][1],
                            bits[lane][2], bits[lane][3]};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count       <= '0;
      held        <= '0;
      group       <= '0;
      group_valid <= 1'b0;
    end else begin
      held        <= shifted;
      group_valid <= filled >= 4'd10;
      if (filled >= 4'd10) begin
        count <= filled - 4'd10;
        for (int lane = 0; lane < LANES; lane++) begin
          case (filled)
            4'd10:   group[lane] <= shifted[lane][9:0];
            4'd11:   group[lane] <= shifted[lane][10:1];
            4'd12:   group[lane] <= shifted[lane][11:2];
            default: group[lane] <= shifted[lane][12:3];
          endcase
        end
      end else begin
        count <= filled;
      end
    end
  end

endmodule
