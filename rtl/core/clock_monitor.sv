// ============================================================================
// clock_monitor.sv
// Lost receive clock detection, transmit word clock
// ============================================================================

module clock_monitor #(
  parameter int SIDES         = 2,
  parameter int SILENT_CYCLES = 10,
  parameter int PRESENT_CYCLES = 256
) (
  input  logic             reset_n,

  input  logic [SIDES-1:0] rx_sclk,
  input  logic [SIDES-1:0] rx_pll_locked,
  input  logic [SIDES-1:0] force_lost,
  input  logic [SIDES-1:0] gearing_ready,

  input  logic             clock,
  input  logic             clock_reset_n,
  output logic [SIDES-1:0] lost
);

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    logic                              toggle_reset_n;
    logic [2:0]                        divider;
    logic                              toggle;
    logic                              toggle_synced;
    logic                              toggle_previous;
    logic                              locked_synced;
    logic                              force_synced;
    logic                              gearing_synced;
    logic [$clog2(SILENT_CYCLES):0]    silent;
    logic [$clog2(PRESENT_CYCLES)-1:0] present;
    logic                              alive;

    // ----------------------------------------------------------------
    // Heartbeat in the receive half-rate clock
    // ----------------------------------------------------------------
    // Released by the device reset alone. The heartbeat changes every
    // 32 ns, slower than the 20 ns sample period, so no change is missed
    // by aliasing. Its last change, the three synchronizer stages, the
    // silent count and the compare register add up to at most 16 cycles.
    lib_reset_sync u_toggle_reset (
      .clock         (rx_sclk[side]),
      .async_reset_n (reset_n),
      .reset_n       (toggle_reset_n)
    );

    always_ff @(posedge rx_sclk[side] or negedge toggle_reset_n) begin
      if (!toggle_reset_n) divider <= '0;
      else                 divider <= divider + 1'b1;
    end

    assign toggle = divider[2];

    // ----------------------------------------------------------------
    // Watch in the transmit word clock
    // ----------------------------------------------------------------
    lib_sync #(.STAGES(3)) u_toggle_sync (
      .clock   (clock),
      .reset_n (clock_reset_n),
      .d       (toggle),
      .q       (toggle_synced)
    );

    lib_sync u_lock_sync (
      .clock   (clock),
      .reset_n (clock_reset_n),
      .d       (rx_pll_locked[side]),
      .q       (locked_synced)
    );

    lib_sync u_force_sync (
      .clock   (clock),
      .reset_n (clock_reset_n),
      .d       (force_lost[side]),
      .q       (force_synced)
    );

    // The start-up sequencer clears its ready flag at once on a lock loss,
    // between edges of this clock, so the flag is synchronized like the lock
    lib_sync u_gearing_sync (
      .clock   (clock),
      .reset_n (clock_reset_n),
      .d       (gearing_ready[side]),
      .q       (gearing_synced)
    );

    assign alive = silent < ($clog2(SILENT_CYCLES) + 1)'(SILENT_CYCLES);

    always_ff @(posedge clock or negedge clock_reset_n) begin
      if (!clock_reset_n) begin
        toggle_previous <= 1'b0;
        silent          <= '0;
        present         <= '0;
        lost[side]      <= 1'b1;
      end else begin
        toggle_previous <= toggle_synced;

        if (toggle_synced != toggle_previous) silent <= '0;
        else if (alive)                       silent <= silent + 1'b1;

        // A gearing restart holds the receive domain in reset before the
        // heartbeat falls silent, so the side counts as lost from its start
        if (!locked_synced || !alive || force_synced || !gearing_synced) begin
          present    <= '0;
          lost[side] <= 1'b1;
        end else if (lost[side]) begin
          present <= present + 1'b1;
          if (&present) lost[side] <= 1'b0;
        end
      end
    end
  end

endmodule
