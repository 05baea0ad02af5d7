// ============================================================================
// lib_ddr_output.sv
// 4:1 DDR output register, behavioural model
// ============================================================================

module lib_ddr_output (
  input  logic [3:0] data_in,
  input  logic       fast_clock,
  input  logic       slow_clock,
  input  logic       reset,
  output logic       data_out
);

  logic [3:0] held;
  logic       second_pair;

  always_ff @(posedge slow_clock or posedge reset) begin
    if (reset) held <= '0;
    else       held <= data_in;
  end

  // The slow clock is high during the first fast cycle of its period
  always_ff @(posedge fast_clock or posedge reset) begin
    if (reset) second_pair <= 1'b0;
    else       second_pair <= slow_clock;
  end

  assign data_out = second_pair ? (fast_clock ? held[2] : held[3])
                                : (fast_clock ? held[0] : held[1]);

endmodule
