// ============================================================================
// bridge_idle.sv
// USB FIFO bridge pins held idle, register bus quiet
// ============================================================================

module bridge_idle (
  // Clock, inputs and bus responses are taken by the bridge, not by this placeholder
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clock,
  input  logic        reset_n,
  input  logic [7:0]  data_in,
  input  logic        rxf_n,
  input  logic        txe_n,
  input  logic [15:0] bus_read_data,
  input  logic        bus_error,
  /* verilator lint_on UNUSEDSIGNAL */

  // Pins
  output logic [7:0]  data_out,
  output logic        data_enable,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n,
  output logic        siwu_n,

  // Register bus
  output logic        bus_write,
  output logic [7:0]  bus_address,
  output logic [15:0] bus_write_data
);

  // Strobes high, data released, no bus cycle
  assign rd_n        = 1'b1;
  assign wr_n        = 1'b1;
  assign oe_n        = 1'b1;
  assign siwu_n      = 1'b1;
  assign data_out    = '0;
  assign data_enable = 1'b0;

  assign bus_write      = 1'b0;
  assign bus_address    = '0;
  assign bus_write_data = '0;

endmodule
