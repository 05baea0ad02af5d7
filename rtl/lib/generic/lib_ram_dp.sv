// ============================================================================
// lib_ram_dp.sv
// Pseudo dual-port RAM, behavioural model
// ============================================================================

module lib_ram_dp #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 47
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clock,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clock) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    if (read_enable) read_data <= memory[read_address];
  end

endmodule
