// ============================================================================
// tb_sides.svh
// Receive and transmit sides, included in the module body of each testbench
// top; the transmit sides watch the pins that the top connects
// ============================================================================

  // ------------------------------------------------------------------
  // Receive sides
  // ------------------------------------------------------------------
  tb_receive_side #(.SIDE(0)) u_host_receive (
    .start (started),
    .clock (host_rx_clock),
    .lane  (host_rx_lane)
  );

  tb_receive_side #(.SIDE(1)) u_line_receive (
    .start (started),
    .clock (line_rx_clock),
    .lane  (line_rx_lane)
  );

  // ------------------------------------------------------------------
  // Transmit sides
  // ------------------------------------------------------------------
  tb_transmit_side #(.SIDE(0)) u_host_transmit (
    .start (started),
    .clock (host_tx_clock),
    .lane  (host_tx_lane)
  );

  tb_transmit_side #(.SIDE(1)) u_line_transmit (
    .start (started),
    .clock (line_tx_clock),
    .lane  (line_tx_lane)
  );
