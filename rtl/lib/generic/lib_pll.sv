// ============================================================================
// lib_pll.sv
// Phase-locked loop, behavioural model
// ============================================================================

module lib_pll #(
  parameter int INPUT_DIVIDER        = 1,
  parameter int FEEDBACK_DIVIDER     = 1,
  parameter int OUTPUT_DIVIDER[4]    = '{8, 0, 0, 0},
  parameter int OUTPUT_PHASE[4]      = '{0, 0, 0, 0},
  parameter int OUTPUT_FINE_PHASE[4] = '{0, 0, 0, 0}
) (
  input  logic       clock_in,
  output logic [3:0] clock_out,
  output logic       locked
);

  localparam int LOCK_CYCLES = 64;

  realtime last_edge;
  realtime input_period;
  int      stable;

  // Testbench hook, extra delay of the first edge of each output in ps
  realtime phase_trim [4] = '{0.0, 0.0, 0.0, 0.0};

  // Input period and lock, times in ps
  initial begin
    clock_out    = '0;
    locked       = 1'b0;
    last_edge    = 0;
    input_period = 0;
    stable       = 0;
    forever begin
      @(posedge clock_in);
      if (last_edge > 0) input_period = $realtime - last_edge;
      last_edge = $realtime;
      if (stable < LOCK_CYCLES) stable = stable + 1;
      else                      locked = 1'b1;
    end
  end

  // Lock drops after four missing input periods
  initial forever begin
    #1000;
    if (input_period > 0 && $realtime - last_edge > 4 * input_period) begin
      locked = 1'b0;
      stable = 0;
    end
  end

  // Outputs free-run at the last measured frequency
  /* verilator lint_off ZERODLY */
  for (genvar k = 0; k < 4; k++) begin : g_output
    if (OUTPUT_DIVIDER[k] > 0) begin : g_enabled
      initial begin
        realtime vco_period;
        wait (input_period > 0);
        vco_period = input_period * INPUT_DIVIDER
                   / (FEEDBACK_DIVIDER * OUTPUT_DIVIDER[0]);
        #(vco_period * (OUTPUT_PHASE[k] + OUTPUT_FINE_PHASE[k] / 8.0) + phase_trim[k]);
        forever begin
          vco_period = input_period * INPUT_DIVIDER
                     / (FEEDBACK_DIVIDER * OUTPUT_DIVIDER[0]);
          clock_out[k] = 1'b1;
          #(vco_period * OUTPUT_DIVIDER[k] / 2);
          clock_out[k] = 1'b0;
          #(vco_period * OUTPUT_DIVIDER[k] / 2);
        end
      end
    end
  end
  /* verilator lint_on ZERODLY */

endmodule
