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
  parameter int LOCK_TIMEOUT  = 16384,   // characters
  parameter int BLOCK_WINDOW  = 32,      // valid blocks for a pass in 257b
  parameter int BLOCK_TIMEOUT = 1024,    // blocks, longest hunt or lock wait
  parameter int PROBE         = 40       // taps, half a unit interval
) (
  input  logic clock,
  input  logic reset_n,
  input  logic clear,
  input  logic mode,
  input  logic character_valid,
  input  logic comma,
  input  logic code_error,
  input  logic realigned,
  input  logic block_end,
  input  logic block_pass,
  input  logic block_fail,
  input  logic block_slipped,
  input  logic locked,
  output logic delay_step,
  output logic delay_up,
  output logic block_slip,
  output logic block_hunt,
  output logic trained
);

  localparam int TAP_BITS   = $clog2(TAPS);
  localparam int TIMER_BITS = $clog2(LOCK_TIMEOUT > COMMA_TIMEOUT ? LOCK_TIMEOUT : COMMA_TIMEOUT);

  typedef enum logic [3:0] {
    DESCEND,
    SETTLE_WAIT,
    SEARCH,
    MEASURE,
    EVALUATE,
    CENTRE,
    ACQUIRE,
    TRACK,
    HUNT,
    TRY
  } state_t;

  localparam int BLOCK_POSITIONS = 257;
  localparam int BLOCK_BITS      = $clog2(BLOCK_TIMEOUT);

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_zero;
  logic [TAP_BITS-1:0]   tap;
  logic                  tap_done;
  logic                  tap_pass;
  logic                  slip;

  logic [5:0]            steps_left;
  logic                  alignment_held;
  logic [TAP_BITS:0]     run_length;
  logic [TAP_BITS-1:0]   run_start;
  logic [TAP_BITS:0]     best_length;
  logic [TAP_BITS-1:0]   best_start;
  logic [TAP_BITS-1:0]   centre;

  // 257b block position, counted in slips modulo the block length
  logic                  position_known;
  logic                  probing;
  logic                  returning;
  logic                  neighbour;
  logic                  settled;
  logic                  moved;
  logic [8:0]            position;
  logic [8:0]            good_position;
  logic [8:0]            best_position;
  logic [8:0]            target;
  logic                  restoring;
  logic [BLOCK_BITS-1:0] blocks;
  logic                  blocks_zero;

  assign timer_zero  = timer == '0;
  assign blocks_zero = blocks == '0;

  // --------------------------------------------------------------------------
  // Tap result
  // --------------------------------------------------------------------------

  // A setting passes when its window decodes cleanly, at the alignment of a
  // comma found after the step or at the alignment held from a pass.
  //
  // In 257b a setting passes when a hunt gains block lock, or, once a block
  // position is known, when BLOCK_WINDOW blocks in a row are valid at the
  // position of the last pass or one bit after it.
  always_comb begin
    tap_done = 1'b0;
    tap_pass = 1'b0;
    if (mode) begin
      if (state == HUNT) begin
        tap_pass = locked;
        tap_done = locked || (block_end && blocks_zero);
      end
      if (state == TRY && !restoring) begin
        tap_pass = block_pass;
        tap_done = (block_pass && blocks_zero) || (block_fail && neighbour);
      end
    end else if (character_valid) begin
      if (state == SEARCH)
        tap_done = !comma && timer_zero;
      if (state == MEASURE) begin
        tap_pass = !code_error && !realigned;
        tap_done = !tap_pass || timer_zero;
      end
    end
  end

  // A new alignment after a step from a passing setting means that the step
  // crossed a bit boundary, so the run of passing settings ends there. In
  // 257b a failed block at the held position means the same.
  assign slip  = !mode && state == SETTLE_WAIT && alignment_held && character_valid && realigned;
  assign moved = mode && state == TRY && !restoring && block_fail && !neighbour;

  // --------------------------------------------------------------------------
  // Block position
  // --------------------------------------------------------------------------

  // Every slip moves the block boundary one bit later, so a held position is
  // reached again by slipping until the count matches. The neighbour is one
  // slip away.
  assign target     = state == ACQUIRE ? best_position : good_position;
  assign restoring  = mode && ((state == TRY && !neighbour) || (state == ACQUIRE && !settled)) &&
                      position != target;
  assign block_slip = restoring || moved;
  assign block_hunt = mode && (state == HUNT || (state == ACQUIRE && settled) || state == TRACK);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      position <= '0;
    else if (block_slipped)
      position <= (position == 9'(BLOCK_POSITIONS - 1)) ? '0 : position + 1'b1;
  end

  // Blocks left at a setting or before lock: passes in a row at a known
  // position, every block end in a hunt and in the wait for lock
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      blocks <= '0;
    else if (state == SETTLE_WAIT)
      blocks <= position_known ? BLOCK_BITS'(BLOCK_WINDOW - 1) : BLOCK_BITS'(BLOCK_TIMEOUT - 1);
    else if (state == CENTRE)
      blocks <= BLOCK_BITS'(BLOCK_TIMEOUT - 1);
    else if (moved)
      blocks <= BLOCK_BITS'(BLOCK_WINDOW - 1);
    else if (!blocks_zero && ((state == TRY && !restoring && block_pass) || (state == HUNT && block_end) ||
                              (state == ACQUIRE && settled && block_end)))
      blocks <= blocks - 1'b1;
  end

  // --------------------------------------------------------------------------
  // Passing window
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_length    <= '0;
      run_start     <= '0;
      best_length   <= '0;
      best_start    <= '0;
      best_position <= '0;
    end else if (clear || state == DESCEND) begin
      run_length  <= '0;
      best_length <= '0;
    end else if (slip || moved) begin
      run_length <= '0;
    end else if (tap_done && !probing) begin
      if (tap_pass) begin
        run_length <= run_length + 1'b1;
        if (run_length == '0)
          run_start <= tap;
        if (run_length >= best_length) begin
          best_length   <= run_length + 1'b1;
          best_start    <= (run_length == '0) ? tap : run_start;
          best_position <= position;
        end
      end else begin
        run_length <= '0;
      end
    end
  end

  // Runs are counted in tested settings, STRIDE taps apart
  assign centre = best_start + TAP_BITS'(((32'(best_length) - 1) * STRIDE) >> 1);

  // --------------------------------------------------------------------------
  // Timer
  // --------------------------------------------------------------------------

  // The timer is loaded from a short action code rather than inside the
  // training sequence. Every reload value is one less than a power of two, so
  // each timer bit then maps to a single LUT.
  typedef enum logic [2:0] {
    TIMER_HOLD,
    TIMER_COUNT,
    TIMER_STEP,
    TIMER_SETTLE,
    TIMER_WINDOW,
    TIMER_COMMA,
    TIMER_LOCK
  } timer_action_t;

  timer_action_t timer_action;

  always_comb begin
    timer_action = TIMER_HOLD;
    case (state)
      DESCEND: begin
        if (!timer_zero)    timer_action = TIMER_COUNT;
        else if (tap != '0) timer_action = TIMER_STEP;
        else                timer_action = TIMER_SETTLE;
      end

      SETTLE_WAIT: begin
        if (steps_left != '0) begin
          if (!timer_zero)             timer_action = TIMER_COUNT;
          else if (steps_left == 6'd1) timer_action = TIMER_SETTLE;
          else                         timer_action = TIMER_STEP;
        end else if (!returning && !mode && character_valid) begin
          if (!timer_zero)                  timer_action = TIMER_COUNT;
          else if (alignment_held && !slip) timer_action = TIMER_WINDOW;
          else                              timer_action = TIMER_COMMA;
        end
      end

      SEARCH: begin
        if (character_valid) timer_action = comma ? TIMER_WINDOW : TIMER_COUNT;
      end

      MEASURE: begin
        if (character_valid) timer_action = TIMER_COUNT;
      end

      HUNT, TRY: ;

      EVALUATE: timer_action = TIMER_STEP;

      CENTRE: begin
        if (!timer_zero)        timer_action = TIMER_COUNT;
        else if (tap != centre) timer_action = TIMER_STEP;
        else                    timer_action = TIMER_LOCK;
      end

      ACQUIRE: begin
        if (!locked && mode) begin
          if (!restoring && block_end && settled && blocks_zero) timer_action = TIMER_STEP;
        end else if (!locked && character_valid) begin
          timer_action = timer_zero ? TIMER_STEP : TIMER_COUNT;
        end
      end

      default: begin
        if (!locked) timer_action = TIMER_STEP;
      end
    endcase

    // Next setting
    if (tap_done && (probing || (mode && !tap_pass && !position_known && tap == '0) ||
                     tap < TAP_BITS'(TAPS - STRIDE)))
      timer_action = TIMER_STEP;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timer <= TIMER_BITS'(STEP_SPACING - 1);
    end else if (clear) begin
      timer <= TIMER_BITS'(STEP_SPACING - 1);
    end else begin
      case (timer_action)
        TIMER_COUNT:  timer <= timer - 1'b1;
        TIMER_STEP:   timer <= TIMER_BITS'(STEP_SPACING - 1);
        TIMER_SETTLE: timer <= TIMER_BITS'(SETTLE - 1);
        TIMER_WINDOW: timer <= TIMER_BITS'(WINDOW - 1);
        TIMER_COMMA:  timer <= TIMER_BITS'(COMMA_TIMEOUT - 1);
        TIMER_LOCK:   timer <= TIMER_BITS'(LOCK_TIMEOUT - 1);
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Training sequence
  // --------------------------------------------------------------------------

  // The delay line is first stepped down once per tap, because its setting
  // after a reset or a lost lock is not known here. The delay cell ignores
  // steps beyond its lower end.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= DESCEND;
      tap            <= TAP_BITS'(TAPS - 1);
      steps_left     <= '0;
      alignment_held <= 1'b0;
      delay_step     <= 1'b0;
      delay_up       <= 1'b0;
      position_known <= 1'b0;
      probing        <= 1'b0;
      returning      <= 1'b0;
      neighbour      <= 1'b0;
      settled        <= 1'b0;
      good_position  <= '0;
    end else if (clear) begin
      state          <= DESCEND;
      tap            <= TAP_BITS'(TAPS - 1);
      steps_left     <= '0;
      alignment_held <= 1'b0;
      delay_step     <= 1'b0;
      delay_up       <= 1'b0;
      position_known <= 1'b0;
      probing        <= 1'b0;
      returning      <= 1'b0;
      neighbour      <= 1'b0;
      settled        <= 1'b0;
    end else begin
      delay_step <= 1'b0;

      case (state)
        DESCEND: begin
          if (timer_zero && tap != '0) begin
            delay_step <= 1'b1;
            tap        <= tap - 1'b1;
          end else if (timer_zero) begin
            state          <= SETTLE_WAIT;
            alignment_held <= 1'b0;
            position_known <= 1'b0;
            delay_up       <= 1'b1;
          end
        end

        SETTLE_WAIT: begin
          if (slip)
            alignment_held <= 1'b0;

          if (steps_left != '0) begin
            if (timer_zero) begin
              delay_step <= 1'b1;
              steps_left <= steps_left - 1'b1;
            end
          end else if (returning) begin
            delay_up  <= 1'b1;
            returning <= 1'b0;
          end else if (mode) begin
            // The block in progress at the last step is not judged
            if (block_end) begin
              state     <= position_known ? TRY : HUNT;
              neighbour <= 1'b0;
            end
          end else if (character_valid && timer_zero) begin
            state <= alignment_held && !slip ? MEASURE : SEARCH;
          end
        end

        SEARCH: begin
          if (character_valid && comma)
            state <= MEASURE;
        end

        MEASURE: ;

        HUNT: ;

        TRY: begin
          if (moved) neighbour <= 1'b1;
        end

        EVALUATE: begin
          delay_up <= 1'b0;
          if (32'(best_length) * STRIDE >= MIN_EYE) begin
            state <= CENTRE;
          end else begin
            state <= DESCEND;
            tap   <= TAP_BITS'(TAPS - 1);
          end
        end

        CENTRE: begin
          if (timer_zero && tap != centre) begin
            delay_step <= 1'b1;
            tap        <= tap - 1'b1;
          end else if (timer_zero) begin
            state   <= ACQUIRE;
            settled <= 1'b0;
          end
        end

        ACQUIRE: begin
          if (locked) begin
            state <= TRACK;
          end else if (mode) begin
            // Back to the position of the chosen run, one block to settle,
            // then the block lock hunts from there
            if (!restoring && block_end) begin
              if (!settled) begin
                settled <= 1'b1;
              end else if (blocks_zero) begin
                state <= DESCEND;
                tap   <= TAP_BITS'(TAPS - 1);
              end
            end
          end else if (character_valid && timer_zero) begin
            state <= DESCEND;
            tap   <= TAP_BITS'(TAPS - 1);
          end
        end

        default: begin
          if (!locked) begin
            state <= DESCEND;
            tap   <= TAP_BITS'(TAPS - 1);
          end
        end
      endcase

      // Next setting or end of sweep
      //
      // A step inside the eye keeps the sampled bit, so a setting that follows
      // a pass is measured at the held alignment without waiting for a comma.
      // A step across a bit boundary shows up as a slip or as coding errors.
      //
      // When the hunt at tap 0 finds no block position, the lane hunts again
      // half a unit interval later, where the eye is open whenever tap 0 sat
      // in the jitter of a bit edge. That edge lies below the first setting
      // that passes after tap 0 and the next edge above the probe, so the
      // position found holds there. The probe itself counts as no setting.
      if (tap_done) begin
        alignment_held <= tap_pass;
        if (mode && tap_pass) begin
          position_known <= 1'b1;
          good_position  <= position;
        end
        if (probing) begin
          state      <= SETTLE_WAIT;
          tap        <= TAP_BITS'(STRIDE);
          steps_left <= 6'(PROBE - STRIDE);
          delay_up   <= 1'b0;
          probing    <= 1'b0;
          returning  <= 1'b1;
        end else if (mode && !tap_pass && !position_known && tap == '0) begin
          state      <= SETTLE_WAIT;
          tap        <= TAP_BITS'(PROBE);
          steps_left <= 6'(PROBE - 1);
          delay_step <= 1'b1;
          probing    <= 1'b1;
        end else if (tap >= TAP_BITS'(TAPS - STRIDE)) begin
          state <= EVALUATE;
        end else begin
          state      <= SETTLE_WAIT;
          tap        <= tap + TAP_BITS'(STRIDE);
          steps_left <= 6'(STRIDE - 1);
          delay_step <= 1'b1;
        end
      end
    end
  end

  assign trained = state == ACQUIRE || state == TRACK;

endmodule
