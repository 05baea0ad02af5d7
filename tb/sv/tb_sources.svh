// ============================================================================
// tb_sources.svh
// Reset pin and reference oscillator, included in the module body of each
// testbench top
// ============================================================================

  // ------------------------------------------------------------------
  // Reset pin
  // ------------------------------------------------------------------
  initial begin
    reset_n = 1'b0;
    wait (started);
    forever begin
      reset_n = tb_reset_n($time) != 0;
      #(RESET_POLL_PS);
    end
  end

  // ------------------------------------------------------------------
  // Reference oscillator, fanned out to both reference pins
  // ------------------------------------------------------------------
  logic reference_clock;

  initial begin
    int half;
    reference_clock = 1'b0;
    wait (started);
    forever begin
      half = tb_reference_half_period_ps($time);
      if (half < 0) $fatal(1, "negative reference half period %0d ps", half);
      if (half == 0) begin
        #(STOP_POLL_PS);
      end else begin
        #(half);
        reference_clock = !reference_clock;
      end
    end
  end

  assign reference_clock_left  = reference_clock;
  assign reference_clock_right = reference_clock;
