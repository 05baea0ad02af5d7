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
  logic [LANES-1:0][13:0] held;
  logic [LANES-1:0][13:0] with_group;
  logic [LANES-1:0][3:0]  bits_take;
  logic [LANES-1:0][3:0]  bits_hold;

  assign group_needed = count < 4'd4;
  assign group_take   = enable && group_needed;

  // Both candidate outputs are selected by the registered count alone, and
  // group_take picks between them last. Taking a group and selecting the bits
  // in one cone of logic missed 125 MHz in the full device.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign with_group[lane] = {held[lane][3:0], group[lane]};

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        bits_take[lane][b] = with_group[lane][4'(count[1:0]) + 4'd9 - 4'(b)];
        bits_hold[lane][b] = held[lane][count - 4'd1 - 4'(b)];
      end
    end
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
    end else if (group_take) begin
      count <= count + 4'd6;
      held  <= with_group;
      bits  <= bits_take;
    end else begin
      count <= count - 4'd4;
      bits  <= bits_hold;
    end
  end

endmodule
