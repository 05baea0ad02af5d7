// ============================================================================
// tx_bank.sv
// Transmit bank, eight lanes and a forwarded clock
// ============================================================================

module tx_bank #(
  parameter int    LANES                 = 8,
  parameter int    DEPTH                 = 16,
  parameter int    PRIME                 = 5,
  parameter string BRIDGE_LOCATION       = "",
  parameter string SYNC_LOCATION         = "",
  parameter string DIVIDER_SYNC_LOCATION = "",
  parameter string DIVIDER_LOCATION      = ""
) (
  input  logic                  eclk_source,
  output logic                  sclk,
  input  logic                  sclk_reset_n,

  input  logic                  sequence_clock,
  input  logic                  reset_n,
  input  logic                  locked,
  output logic                  gearing_ready,
  output logic                  gearing_reset,

  input  logic                  word_clock,
  input  logic                  word_reset_n,
  input  logic [LANES-1:0][9:0] tx_group,

  output logic [LANES-1:0]      lane_pin,
  output logic                  clock_pin
);

  logic                  eclk;
  logic                  eclk_stop;
  logic                  divider_reset;
  logic                  ddr_reset;
  logic [LANES-1:0][9:0] fifo_group;
  logic [$clog2(DEPTH):0] fifo_level;
  logic                  fifo_ready;
  logic                  running;
  logic                  group_needed;
  logic                  group_take;
  logic                  starving;
  logic                  stocked;
  logic [LANES-1:0][3:0] bits;

  // ------------------------------------------------------------------
  // Edge clock, half-rate clock and start-up
  // ------------------------------------------------------------------
  lib_edge_clock #(
    .LOCATION        (SYNC_LOCATION),
    .BRIDGE_LOCATION (BRIDGE_LOCATION)
  ) u_edge_clock (
    .clock_in  (eclk_source),
    .stop      (eclk_stop),
    .clock_out (eclk)
  );

  // nextpnr puts both banks of the right edge on ECLK0, whose divider the
  // receive bank takes. A second ECLKSYNCB on ECLK1 of the same bank takes
  // the same source and the same stop and feeds the divider of ECLK1, so the
  // half-rate clock still follows the edge clock of the DDR cells.
  if (DIVIDER_SYNC_LOCATION != "") begin : g_divider_sync
    logic divider_eclk;

    lib_edge_clock #(.LOCATION(DIVIDER_SYNC_LOCATION)) u_edge_clock (
      .clock_in  (eclk_source),
      .stop      (eclk_stop),
      .clock_out (divider_eclk)
    );

    lib_clock_divider #(.LOCATION(DIVIDER_LOCATION)) u_divider (
      .clock_in  (divider_eclk),
      .reset     (divider_reset),
      .clock_out (sclk)
    );
  end else begin : g_divider_direct
    lib_clock_divider #(.LOCATION(DIVIDER_LOCATION)) u_divider (
      .clock_in  (eclk),
      .reset     (divider_reset),
      .clock_out (sclk)
    );
  end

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
  // Crossing from the word clock
  // ------------------------------------------------------------------
  bank_fifo #(.WIDTH(LANES * 10), .DEPTH(DEPTH)) u_crossing (
    .write_clock   (word_clock),
    .write_reset_n (word_reset_n),
    .write_enable  (1'b1),
    .write_data    (tx_group),
    .read_clock    (sclk),
    .read_reset_n  (sclk_reset_n),
    .read_enable   (group_take),
    .read_data     (fifo_group),
    .read_level    (fifo_level),
    .read_ready    (fifo_ready)
  );

  // Sending starts at the prime level. Running dry stops the lanes and
  // primes again rather than repeat a group. The level is registered to keep
  // the pointer arithmetic out of the gearbox path, so a level of two stands
  // for one, because the gearbox never takes in two cycles running.
  assign starving = group_needed && !stocked;

  always_ff @(posedge sclk or negedge sclk_reset_n) begin
    if (!sclk_reset_n) begin
      running <= 1'b0;
      stocked <= 1'b0;
    end else begin
      stocked <= fifo_level >= ($clog2(DEPTH) + 1)'(2);
      if (!fifo_ready || starving)                        running <= 1'b0;
      else if (fifo_level >= ($clog2(DEPTH) + 1)'(PRIME)) running <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Gearbox and output registers
  // ------------------------------------------------------------------
  // All lanes share one gearbox, so the lanes of a port leave together.
  tx_gearbox #(.LANES(LANES)) u_gearbox (
    .clock        (sclk),
    .reset_n      (sclk_reset_n),
    .enable       (running && !starving),
    .group        (fifo_group),
    .group_needed (group_needed),
    .group_take   (group_take),
    .bits         (bits)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lib_ddr_output u_output (
      .data_in    (bits[lane]),
      .fast_clock (eclk),
      .slow_clock (sclk),
      .reset      (ddr_reset),
      .data_out   (lane_pin[lane])
    );
  end

  // Forwarded clock, edges on bit boundaries. It stays out of the DDR cell
  // reset, because an asynchronous reset would cut a high phase short on
  // the pin, and its constant words are never unknown.
  lib_ddr_output u_clock_output (
    .data_in    (4'b0101),
    .fast_clock (eclk),
    .slow_clock (sclk),
    .reset      (1'b0),
    .data_out   (clock_pin)
  );

endmodule
