// ============================================================================
// delay_control.sv
// Lane delay steps to DELAYF move pulses
// ============================================================================

module delay_control (
  input  logic clock,
  input  logic reset_n,
  input  logic delay_step,
  input  logic delay_up,
  output logic move,
  output logic increase
);

  typedef enum logic [1:0] {IDLE, SETUP, PULSE} phase_t;

  phase_t phase;
  logic   waiting;
  logic   waiting_up;

  // The delay line takes the direction at the falling edge of move, so the
  // direction is set one cycle before the pulse and held until after it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase      <= IDLE;
      move       <= 1'b0;
      increase   <= 1'b0;
      waiting    <= 1'b0;
      waiting_up <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (delay_step || waiting) begin
            increase <= waiting ? waiting_up : delay_up;
            phase    <= SETUP;
          end
          if (waiting && delay_step) waiting_up <= delay_up;
          else if (waiting)          waiting    <= 1'b0;
        end
        SETUP: begin
          move  <= 1'b1;
          phase <= PULSE;
          if (delay_step) begin
            waiting    <= 1'b1;
            waiting_up <= delay_up;
          end
        end
        default: begin
          move  <= 1'b0;
          phase <= IDLE;
          if (delay_step) begin
            waiting    <= 1'b1;
            waiting_up <= delay_up;
          end
        end
      endcase
    end
  end

endmodule
