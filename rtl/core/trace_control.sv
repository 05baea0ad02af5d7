// ============================================================================
// trace_control.sv
// Trace commands and status, bus domain
// ============================================================================

module trace_control (
  input  logic        clock,
  input  logic        reset_n,

  // Register block
  input  logic        trace_request,
  input  logic [1:0]  trace_command,
  input  logic [1:0]  trace_port,
  input  logic [1:0]  trace_source,
  input  logic [31:0] trace_mask,
  input  logic [31:0] trace_compare,
  input  logic [21:0] trace_post,
  output logic        trace_done,
  output logic        trace_refused,
  output logic [4:0]  trace_status,
  output logic [23:0] trace_stop_address,

  // Domain resets, not synchronized
  input  logic        tx_reset_n,
  input  logic        sdram_reset_n,

  // Command to the transmit word clock
  output logic [1:0]  command_sequence,
  output logic [1:0]  command,
  output logic [1:0]  command_port,
  output logic [1:0]  command_source,
  output logic [31:0] command_mask,
  output logic [31:0] command_compare,
  output logic [21:0] command_post,

  // Status copies
  input  logic [1:0]  tx_echo,
  input  logic [1:0]  tx_capture_id,
  input  logic        tx_running,
  input  logic        tx_triggered,
  input  logic        tx_overrun,
  input  logic [1:0]  sdram_capture_id,
  input  logic        sdram_active,
  input  logic        sdram_stopped,
  input  logic        sdram_wrapped,
  input  logic [23:0] sdram_stop_address
);

  localparam logic [1:0] COMMAND_ARM     = 2'd0;
  localparam logic [1:0] COMMAND_STOP    = 2'd1;
  localparam logic [1:0] COMMAND_TRIGGER = 2'd2;

  // An answer takes about 20 cycles and at most about 40 after a domain
  // reset, so the limit keeps trace_done within 64 cycles of the request.
  localparam int WAIT_LIMIT   = 48;
  localparam int SETTLE_LIMIT = 15;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_WAIT
  } state_t;

  state_t     state;
  logic       tx_ready;
  logic       sdram_ready;
  logic       ready;
  logic [1:0] sequence_count;
  logic [5:0] wait_count;
  logic [3:0] settle_count;
  logic       settled;

  lib_sync #(.WIDTH(2)) u_ready_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       ({tx_reset_n, sdram_reset_n}),
    .q       ({tx_ready, sdram_ready})
  );

  assign ready = tx_ready && sdram_ready;

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------
  // The copies of a domain just out of reset may still carry values from
  // before it, so the status reads 0 until they have been refreshed. A
  // capture whose arm the SDRAM side has not yet taken counts as running.
  logic same_capture;
  logic running;
  logic stopped;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)      settle_count <= '0;
    else if (!ready)   settle_count <= '0;
    else if (!settled) settle_count <= settle_count + 1'b1;
  end

  assign settled      = settle_count == 4'(SETTLE_LIMIT);
  assign same_capture = tx_capture_id == sdram_capture_id;
  assign running      = settled && (tx_running || !same_capture || sdram_active);
  assign stopped      = settled && !running && sdram_stopped;

  assign trace_status       = {settled && tx_overrun, settled && same_capture && sdram_wrapped,
                               stopped, settled && tx_triggered, running};
  assign trace_stop_address = stopped ? sdram_stop_address : '0;

  // ------------------------------------------------------------------
  // Command handshake
  // ------------------------------------------------------------------
  // The fields are held one cycle before the sequence steps, and they stay
  // until the answer. A withdrawn command steps the sequence back, which
  // the transmit side takes as nothing to do. The Gray code is a register
  // of its own, because it crosses to the transmit word clock.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) command_sequence <= '0;
    else          command_sequence <= sequence_count ^ (sequence_count >> 1);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state           <= STATE_IDLE;
      sequence_count  <= '0;
      wait_count      <= '0;
      command         <= '0;
      command_port    <= '0;
      command_source  <= '0;
      command_mask    <= '0;
      command_compare <= '0;
      command_post    <= '0;
      trace_done      <= 1'b0;
      trace_refused   <= 1'b0;
    end else begin
      trace_done    <= 1'b0;
      trace_refused <= 1'b0;

      case (state)
        STATE_IDLE:
          if (trace_request) begin
            command         <= trace_command;
            command_port    <= trace_port;
            command_source  <= trace_source;
            command_mask    <= trace_mask;
            command_compare <= trace_compare;
            command_post    <= trace_post;
            state           <= STATE_DECIDE;
          end

        STATE_DECIDE: begin
          wait_count <= '0;
          state      <= STATE_IDLE;
          case (command)
            COMMAND_ARM, COMMAND_TRIGGER:
              if (!ready) begin
                trace_done    <= 1'b1;
                trace_refused <= 1'b1;
              end else if (command == COMMAND_ARM && running) begin
                trace_done <= 1'b1;
              end else begin
                sequence_count <= sequence_count + 1'b1;
                state          <= STATE_WAIT;
              end
            // A stop has nothing to do while a domain is in reset, because
            // the reset has ended the capture.
            COMMAND_STOP:
              if (!ready) begin
                trace_done <= 1'b1;
              end else begin
                sequence_count <= sequence_count + 1'b1;
                state          <= STATE_WAIT;
              end
            default: trace_done <= 1'b1;
          endcase
        end

        default: begin
          wait_count <= wait_count + 1'b1;
          if (tx_echo == sequence_count) begin
            trace_done <= 1'b1;
            state      <= STATE_IDLE;
          end else if (!ready || wait_count == 6'(WAIT_LIMIT)) begin
            sequence_count <= sequence_count - 1'b1;
            trace_done     <= 1'b1;
            trace_refused  <= command != COMMAND_STOP;
            state          <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
