// ============================================================================
// reset_cases.sv
// Reset-domain cases for the reset domain self-test
// ============================================================================

module reset_cases_sync (
  input  logic clock,
  input  logic async_reset_n,
  output logic reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) stage <= '0;
    else                stage <= {stage[0], 1'b1};
  end

  assign reset_n = stage[1];

endmodule

module reset_cases #(
  parameter int FAULT = 0
) (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic        reset_n,
  input  logic        lock,
  input  logic        other_reset_n,
  input  logic        soft_reset,
  input  logic        clear,
  input  logic [3:0]  data,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [8:0]  read_address,
  output logic [10:0] sinks,
  output logic [15:0] memory_data
);

  // ------------------------------------------------------------------
  // Resets of clock_a
  // ------------------------------------------------------------------
  logic lock_reset_n;
  logic other_domain_reset_n;
  logic soft_reset_b;
  logic soft_domain_reset_n;
  logic clear_sync;

  // Stands for a domain reset held until a PLL locks
  reset_cases_sync u_lock_sync (
    .clock         (clock_a),
    .async_reset_n (reset_n && lock),
    .reset_n       (lock_reset_n)
  );

  reset_cases_sync u_other_sync (
    .clock         (clock_a),
    .async_reset_n (other_reset_n),
    .reset_n       (other_domain_reset_n)
  );

  // A register of clock_b asserts this reset through a synchronizer
  always_ff @(posedge clock_b) soft_reset_b <= soft_reset;

  reset_cases_sync u_soft_sync (
    .clock         (clock_a),
    .async_reset_n (!soft_reset_b),
    .reset_n       (soft_domain_reset_n)
  );

  always_ff @(posedge clock_a) clear_sync <= clear;

  // A flag of clock_b that is set once and never cleared
  logic kill_b;

  always_ff @(posedge clock_b or negedge reset_n) begin
    if (!reset_n)  kill_b <= 1'b0;
    else if (clear) kill_b <= 1'b1;
  end

  // ------------------------------------------------------------------
  // Sources of clock_a
  // ------------------------------------------------------------------
  logic lock_source;
  logic exempt_source;
  logic clear_source;
  logic soft_source;

  always_ff @(posedge clock_a or negedge lock_reset_n) begin
    if (!lock_reset_n) lock_source <= 1'b0;
    else               lock_source <= data[0];
  end

  always_ff @(posedge clock_a or negedge reset_n) begin
    if (!reset_n) exempt_source <= 1'b0;
    else          exempt_source <= data[1];
  end

  always_ff @(posedge clock_a or posedge clear_sync) begin
    if (clear_sync) clear_source <= 1'b0;
    else            clear_source <= data[2];
  end

  always_ff @(posedge clock_a or negedge soft_domain_reset_n) begin
    if (!soft_domain_reset_n) soft_source <= 1'b0;
    else                      soft_source <= data[3];
  end

  logic kill_source;

  always_ff @(posedge clock_a or posedge kill_b) begin
    if (kill_b) kill_source <= 1'b0;
    else        kill_source <= data[2];
  end

  // ------------------------------------------------------------------
  // Source of clock_b
  // ------------------------------------------------------------------
  logic       remote_source;
  logic [1:0] remote_sync;

  always_ff @(posedge clock_b or negedge other_reset_n) begin
    if (!other_reset_n) remote_source <= 1'b0;
    else                remote_source <= data[0] ^ data[3];
  end

  always_ff @(posedge clock_a) remote_sync <= {remote_sync[0], remote_source};

  // ------------------------------------------------------------------
  // Sinks of clock_a
  // ------------------------------------------------------------------
  logic same_sink;
  logic plain_sink;
  logic other_sink;
  logic exempt_sink;
  logic clear_sink;

  always_ff @(posedge clock_a or negedge lock_reset_n) begin
    if (!lock_reset_n) same_sink <= 1'b0;
    else               same_sink <= lock_source ^ data[3];
  end

  always_ff @(posedge clock_a) begin
    exempt_sink <= exempt_source ^ data[2];
    clear_sink  <= clear_source ^ data[1];
    case (FAULT)
      1:       plain_sink <= lock_source ^ data[0];
      2:       plain_sink <= soft_source ^ data[0];
      6:       plain_sink <= kill_source ^ data[0];
      default: plain_sink <= data[0] ^ data[1];
    endcase
  end

  always_ff @(posedge clock_a or negedge other_domain_reset_n) begin
    if (!other_domain_reset_n) other_sink <= 1'b0;
    else                       other_sink <= (FAULT == 4 ? lock_source : data[2]) ^ data[0];
  end

  // A synchronizer of the same clock takes the source as a crossing, but a
  // first stage that also drives logic is an ordinary register
  logic [1:0] flag_sync;
  logic       flag_sink;

  always_ff @(posedge clock_a) begin
    flag_sync <= {flag_sync[0], lock_source};
    flag_sink <= FAULT == 5 ? flag_sync[0] ^ data[1] : data[1];
  end

  assign sinks = {kill_source, flag_sink, flag_sync[1], remote_sync[1], soft_source, same_sink, plain_sink, other_sink,
                  exempt_sink, clear_sink, lock_source};

  // ------------------------------------------------------------------
  // Block RAM written on clock_a
  // ------------------------------------------------------------------
  logic [15:0] memory [512];
  logic        memory_write;

  assign memory_write = FAULT == 3 ? write && lock_source : write;

  // Read on clock_b, so no write-through bypass is placed on the enable
  always_ff @(posedge clock_a) begin
    if (memory_write) memory[write_address] <= {4{data}};
  end

  always_ff @(posedge clock_b) memory_data <= memory[read_address];

endmodule
