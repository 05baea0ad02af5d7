// ============================================================================
// tb_transmit_side.sv
// Mid-bit sampler of one side's transmit lanes
// ============================================================================

module tb_transmit_side #(
  parameter int SIDE = 0
) (
  input  logic       start,
  input  logic       clock,
  input  logic [7:0] lane
);

  timeunit 1ps;
  timeprecision 1ps;

  import tb_dpi_pkg::*;

  localparam int SAMPLE_PS = 1000;
  localparam int QUIET_POLL_PS = 1000000;

  // An edge that arrives while a sample is pending would be lost, so a
  // half period shorter than SAMPLE_PS stops the run
  initial begin
    logic level;
    wait (start);
    forever begin
      // Once the test no longer samples the pins, the sampler only polls
      if (tb_transmit_sampled($time) == 0) begin
        #(QUIET_POLL_PS);
        continue;
      end
      @(clock);
      level = clock;
      #(SAMPLE_PS);
      if (clock != level)
        $error("transmit clock half period below %0d ps at %0t", SAMPLE_PS, $time);
      for (int l = 0; l < 8; l++) tb_sink_bit(SIDE, l, int'(lane[l]), $time);
    end
  end

endmodule
