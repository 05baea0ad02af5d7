// ============================================================================
// lib_ddr_input.sv
// 1:4 DDR input register, behavioural model
// ============================================================================

module lib_ddr_input (
  input  logic       data_in,
  input  logic       fast_clock,
  input  logic       slow_clock,
  input  logic       reset,
  output logic [3:0] data_out
);

  logic       rise_bit;
  logic       fall_bit;
  logic [3:0] history;

  always_ff @(negedge fast_clock) fall_bit <= data_in;

  // Pairs in arrival order
  always_ff @(posedge fast_clock or posedge reset) begin
    if (reset) begin
      rise_bit <= 1'b0;
      history  <= '0;
    end else begin
      rise_bit <= data_in;
      history  <= {fall_bit, rise_bit, history[3:2]};
    end
  end

  // Earliest bit in data_out[0]
  always_ff @(posedge slow_clock or posedge reset) begin
    if (reset) data_out <= '0;
    else       data_out <= history;
  end

endmodule
