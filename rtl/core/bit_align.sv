// ============================================================================
// bit_align.sv
// Input delay training to the centre of the eye
// ============================================================================

module bit_align #(
  parameter int TAPS          = 128,
  parameter int STRIDE        = 4,       // taps between tested settings
  parameter int WINDOW        = 64,      // characters without error for a pass
  parameter int SETTLE        = 16,      // characters ignored after a step
  parameter int COMMA_TIMEOUT = 4096,    // characters, longer than a frame
  parameter int STEP_SPACING  = 4,       // cycles between steps
  parameter int MIN_EYE       = 8,       // taps
  parameter int LOCK_TIMEOUT  = 16384    // characters
) (
  input  logic clock,
  input  logic reset_n,
  input  logic clear,
  input  logic character_valid,
  input  logic comma,
  input  logic code_error,
  input  logic realigned,
  input  logic locked,
  output logic delay_step,
  output logic delay_up,
  output logic trained
);

  localparam int TAP_BITS   = $clog2(TAPS);
  localparam int TIMER_BITS = $clog2(LOCK_TIMEOUT > COMMA_TIMEOUT ? LOCK_TIMEOUT : COMMA_TIMEOUT);

  typedef enum logic [2:0] {
    DESCEND,
    SETTLE_WAIT,
    SEARCH,
    MEASURE,
    EVALUATE,
    CENTRE,
    ACQUIRE,
    TRACK
  } state_t;

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_zero;
  logic [TAP_BITS-1:0]   tap;
  logic                  tap_done;
  logic                  tap_pass;
  logic                  slip;

  logic [2:0]            steps_left;
  logic                  alignment_held;
  logic [TAP_BITS:0]     run_length;
  logic [TAP_BITS-1:0]   run_start;
  logic [TAP_BITS:0]     best_length;
  logic [TAP_BITS-1:0]   best_start;
  logic [TAP_BITS-1:0]   centre;

  assign timer_zero = timer == '0;

  // --------------------------------------------------------------------------
  // Tap result
  // --------------------------------------------------------------------------

  // A setting passes when its window decodes cleanly, at the alignment of a
  // comma found after the step or at the alignment held from a pass.
  always_comb begin
    tap_done = 1'b0;
    tap_pass = 1'b0;
    if (character_valid) begin
      if (state == SEARCH)
        tap_done = !comma && timer_zero;
      if (state == MEASURE) begin
        tap_pass = !code_error && !realigned;
        tap_done = !tap_pass || timer_zero;
      end
    end
  end

  // A new alignment after a step from a passing setting means that the step
  // crossed a bit boundary, so the run of passing settings ends there
  assign slip = state == SETTLE_WAIT && alignment_held && character_valid && realigned;

  // --------------------------------------------------------------------------
  // Passing window
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_length  <= '0;
      run_start   <= '0;
      best_length <= '0;
      best_start  <= '0;
    end else if (clear || state == DESCEND) begin
      run_length  <= '0;
      best_length <= '0;
    end else if (slip) begin
      run_length <= '0;
    end else if (tap_done) begin
      if (tap_pass) begin
        run_length <= run_length + 1'b1;
        if (run_length == '0)
          run_start <= tap;
        if (run_length >= best_length) begin
          best_length <= run_length + 1'b1;
          best_start  <= (run_length == '0) ? tap : run_start;
        end
      end else begin
        run_length <= '0;
      end
    end
  end

  // Runs are counted in tested settings, STRIDE taps apart
  assign centre = best_start + TAP_BITS'(((32'(best_length) - 1) * STRIDE) >> 1);

  // --------------------------------------------------------------------------
  // Training sequence
  // --------------------------------------------------------------------------

  // The delay line is first stepped down once per tap, because its setting
  // after a reset or a lost lock is not known here. The delay cell ignores
  // steps beyond its lower end.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= DESCEND;
      timer          <= TIMER_BITS'(STEP_SPACING - 1);
      tap            <= TAP_BITS'(TAPS - 1);
      steps_left     <= '0;
      alignment_held <= 1'b0;
      delay_step     <= 1'b0;
      delay_up       <= 1'b0;
    end else if (clear) begin
      state          <= DESCEND;
      timer          <= TIMER_BITS'(STEP_SPACING - 1);
      tap            <= TAP_BITS'(TAPS - 1);
      steps_left     <= '0;
      alignment_held <= 1'b0;
      delay_step     <= 1'b0;
      delay_up       <= 1'b0;
    end else begin
      delay_step <= 1'b0;

      case (state)
        DESCEND: begin
          if (!timer_zero) begin
            timer <= timer - 1'b1;
          end else if (tap != '0) begin
            delay_step <= 1'b1;
            tap        <= tap - 1'b1;
            timer      <= TIMER_BITS'(STEP_SPACING - 1);
          end else begin
            state          <= SETTLE_WAIT;
            timer          <= TIMER_BITS'(SETTLE - 1);
            alignment_held <= 1'b0;
            delay_up       <= 1'b1;
          end
        end

        SETTLE_WAIT: begin
          if (slip)
            alignment_held <= 1'b0;

          if (steps_left != '0) begin
            if (!timer_zero) begin
              timer <= timer - 1'b1;
            end else begin
              delay_step <= 1'b1;
              steps_left <= steps_left - 1'b1;
              timer      <= steps_left == 3'd1 ? TIMER_BITS'(SETTLE - 1)
                                               : TIMER_BITS'(STEP_SPACING - 1);
            end
          end else if (character_valid) begin
            if (timer_zero && alignment_held && !slip) begin
              state <= MEASURE;
              timer <= TIMER_BITS'(WINDOW - 1);
            end else if (timer_zero) begin
              state <= SEARCH;
              timer <= TIMER_BITS'(COMMA_TIMEOUT - 1);
            end else begin
              timer <= timer - 1'b1;
            end
          end
        end

        SEARCH: begin
          if (character_valid) begin
            if (comma) begin
              state <= MEASURE;
              timer <= TIMER_BITS'(WINDOW - 1);
            end else begin
              timer <= timer - 1'b1;
            end
          end
        end

        MEASURE: begin
          if (character_valid)
            timer <= timer - 1'b1;
        end

        EVALUATE: begin
          timer    <= TIMER_BITS'(STEP_SPACING - 1);
          delay_up <= 1'b0;
          if (32'(best_length) * STRIDE >= MIN_EYE) begin
            state <= CENTRE;
          end else begin
            state <= DESCEND;
            tap   <= TAP_BITS'(TAPS - 1);
          end
        end

        CENTRE: begin
          if (!timer_zero) begin
            timer <= timer - 1'b1;
          end else if (tap != centre) begin
            delay_step <= 1'b1;
            tap        <= tap - 1'b1;
            timer      <= TIMER_BITS'(STEP_SPACING - 1);
          end else begin
            state <= ACQUIRE;
            timer <= TIMER_BITS'(LOCK_TIMEOUT - 1);
          end
        end

        ACQUIRE: begin
          if (locked) begin
            state <= TRACK;
          end else if (character_valid) begin
            if (timer_zero) begin
              state <= DESCEND;
              timer <= TIMER_BITS'(STEP_SPACING - 1);
              tap   <= TAP_BITS'(TAPS - 1);
            end else begin
              timer <= timer - 1'b1;
            end
          end
        end

        default: begin
          if (!locked) begin
            state <= DESCEND;
            timer <= TIMER_BITS'(STEP_SPACING - 1);
            tap   <= TAP_BITS'(TAPS - 1);
          end
        end
      endcase

      // Next setting or end of sweep
      //
      // A step inside the eye keeps the sampled bit, so a setting that follows
      // a pass is measured at the held alignment without waiting for a comma.
      // A step across a bit boundary shows up as a slip or as coding errors.
      if (tap_done) begin
        alignment_held <= tap_pass;
        if (tap >= TAP_BITS'(TAPS - STRIDE)) begin
          state <= EVALUATE;
        end else begin
          state      <= SETTLE_WAIT;
          timer      <= TIMER_BITS'(STEP_SPACING - 1);
          tap        <= tap + TAP_BITS'(STRIDE);
          steps_left <= 3'(STRIDE - 1);
          delay_step <= 1'b1;
        end
      end
    end
  end

  assign trained = state == ACQUIRE || state == TRACK;

endmodule
