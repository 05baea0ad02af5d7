// ============================================================================
// rx_bank.sv
// Receive bank, eight lanes on one forwarded clock
// ============================================================================

module rx_bank #(
  parameter int    LANES            = 8,
  parameter int    DEPTH            = 16,
  parameter int    PRIME            = 5,
  parameter string SYNC_LOCATION    = "",
  parameter string DIVIDER_LOCATION = ""
) (
  input  logic                  clock_pin,
  input  logic [LANES-1:0]      lane_pin,

  input  logic                  sequence_clock,
  input  logic                  reset_n,
  input  logic                  locked,
  output logic                  gearing_ready,
  output logic                  gearing_reset,

  output logic                  sclk,
  input  logic                  sclk_reset_n,

  input  logic                  word_clock,
  input  logic                  word_reset_n,
  input  logic [LANES-1:0]      delay_step,
  input  logic [LANES-1:0]      delay_up,
  output logic [LANES-1:0][9:0] rx_group,
  output logic [LANES-1:0]      rx_group_valid
);

  logic                  eclk;
  logic                  eclk_stop;
  logic                  divider_reset;
  logic                  ddr_reset;
  logic [LANES-1:0][3:0] captured;
  logic [LANES-1:0][3:0] captured_q;
  logic [LANES-1:0][9:0] gear_group;
  logic                  gear_valid;
  logic [LANES-1:0][9:0] fifo_group;
  logic [$clog2(DEPTH):0] fifo_level;
  logic                  fifo_ready;
  logic                  reading;
  logic                  running;

  // ------------------------------------------------------------------
  // Edge clock, divider and start-up
  // ------------------------------------------------------------------
  lib_edge_clock #(.LOCATION(SYNC_LOCATION)) u_edge_clock (
    .clock_in  (clock_pin),
    .stop      (eclk_stop),
    .clock_out (eclk)
  );

  lib_clock_divider #(.LOCATION(DIVIDER_LOCATION)) u_divider (
    .clock_in  (eclk),
    .reset     (divider_reset),
    .clock_out (sclk)
  );

  lib_gearing_sync u_gearing (
    .clock         (sequence_clock),
    .reset_n       (reset_n),
    .locked        (locked),
    .divided_clock (sclk),
    .stop          (eclk_stop),
    .divider_reset (divider_reset),
    .ddr_reset     (ddr_reset),
    .ready         (gearing_ready)
  );

  assign gearing_reset = ddr_reset;

  // ------------------------------------------------------------------
  // Per-lane delay and capture
  // ------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic move;
    logic increase;
    logic delayed;

    delay_control u_delay_control (
      .clock      (word_clock),
      .reset_n    (word_reset_n),
      .delay_step (delay_step[lane]),
      .delay_up   (delay_up[lane]),
      .move       (move),
      .increase   (increase)
    );

    lib_input_delay u_delay (
      .data_in  (lane_pin[lane]),
      .move     (move),
      .increase (increase),
      .data_out (delayed)
    );

    lib_ddr_input u_capture (
      .data_in    (delayed),
      .fast_clock (eclk),
      .slow_clock (sclk),
      .reset      (ddr_reset),
      .data_out   (captured[lane])
    );
  end

  always_ff @(posedge sclk or negedge sclk_reset_n) begin
    if (!sclk_reset_n) captured_q <= '0;
    else               captured_q <= captured;
  end

  rx_gearbox #(.LANES(LANES)) u_gearbox (
    .clock       (sclk),
    .reset_n     (sclk_reset_n),
    .bits        (captured_q),
    .group       (gear_group),
    .group_valid (gear_valid)
  );

  // ------------------------------------------------------------------
  // Crossing into the word clock
  // ------------------------------------------------------------------
  bank_fifo #(.WIDTH(LANES * 10), .DEPTH(DEPTH)) u_crossing (
    .write_clock   (sclk),
    .write_reset_n (sclk_reset_n),
    .write_enable  (gear_valid),
    .write_data    (gear_group),
    .read_clock    (word_clock),
    .read_reset_n  (word_reset_n),
    .read_enable   (reading),
    .read_data     (fifo_group),
    .read_level    (fifo_level),
    .read_ready    (fifo_ready)
  );

  // Reading starts at the prime level and stops at empty, so a stopped
  // forwarded clock never lets a stale entry through.
  assign reading = running && fifo_level != '0;

  always_ff @(posedge word_clock or negedge word_reset_n) begin
    if (!word_reset_n) begin
      running        <= 1'b0;
      rx_group       <= '0;
      rx_group_valid <= '0;
    end else begin
      if (!fifo_ready || fifo_level == '0) running <= 1'b0;
      else if (fifo_level >= ($clog2(DEPTH) + 1)'(PRIME)) running <= 1'b1;
      rx_group       <= fifo_group;
      rx_group_valid <= {LANES{reading}};
    end
  end

endmodule
