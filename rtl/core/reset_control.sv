// ============================================================================
// reset_control.sv
// Reset synchronizers of every clock domain
// ============================================================================

module reset_control (
  input  logic       reset_n,
  input  logic [3:0] domain_reset,

  input  logic [1:0] rx_pll_locked,
  input  logic [1:0] tx_pll_locked,

  input  logic [1:0] rx_word_clock,
  input  logic [1:0] rx_sclk,
  input  logic       tx_word_clock,
  input  logic [1:0] tx_sclk,
  input  logic       sdram_clock,
  input  logic       bus_clock,

  output logic [1:0] rx_word_reset_n,
  output logic [1:0] rx_sclk_reset_n,
  output logic [1:0] rx_config_reset_n,
  output logic       tx_word_reset_n,
  output logic [1:0] tx_sclk_reset_n,
  output logic       tx_config_reset_n,
  output logic       sdram_reset_n,
  output logic       bus_reset_n
);

  logic [1:0] rx_source_n;
  logic       tx_source_n;

  // ------------------------------------------------------------------
  // Sources
  // ------------------------------------------------------------------
  // The two domains of a crossing share one source so that both pointers
  // clear together. Configuration copies see the device reset only. The
  // monitor's lost flag stays out of the receive sources, because it starts
  // as lost after every transmit reset and would make every lane retrain.
  // The domain reset bits come straight from bus domain flops, which are
  // glitch free, so they join the sources without a synchronizer of their own.
  assign rx_source_n = {2{reset_n}} & rx_pll_locked & ~domain_reset[1:0];
  assign tx_source_n = reset_n & &tx_pll_locked & !domain_reset[2];

  // ------------------------------------------------------------------
  // Receive domains
  // ------------------------------------------------------------------
  for (genvar side = 0; side < 2; side++) begin : g_rx
    lib_reset_sync u_word (
      .clock         (rx_word_clock[side]),
      .async_reset_n (rx_source_n[side]),
      .reset_n       (rx_word_reset_n[side])
    );

    lib_reset_sync u_sclk (
      .clock         (rx_sclk[side]),
      .async_reset_n (rx_source_n[side]),
      .reset_n       (rx_sclk_reset_n[side])
    );

    lib_reset_sync u_config (
      .clock         (rx_word_clock[side]),
      .async_reset_n (reset_n),
      .reset_n       (rx_config_reset_n[side])
    );
  end

  // ------------------------------------------------------------------
  // Transmit domains
  // ------------------------------------------------------------------
  lib_reset_sync u_tx_word (
    .clock         (tx_word_clock),
    .async_reset_n (tx_source_n),
    .reset_n       (tx_word_reset_n)
  );

  for (genvar side = 0; side < 2; side++) begin : g_tx
    lib_reset_sync u_sclk (
      .clock         (tx_sclk[side]),
      .async_reset_n (tx_source_n),
      .reset_n       (tx_sclk_reset_n[side])
    );
  end

  lib_reset_sync u_tx_config (
    .clock         (tx_word_clock),
    .async_reset_n (reset_n),
    .reset_n       (tx_config_reset_n)
  );

  // ------------------------------------------------------------------
  // SDRAM and bus
  // ------------------------------------------------------------------
  lib_reset_sync u_sdram (
    .clock         (sdram_clock),
    .async_reset_n (reset_n & tx_pll_locked[1] & !domain_reset[3]),
    .reset_n       (sdram_reset_n)
  );

  lib_reset_sync u_bus (
    .clock         (bus_clock),
    .async_reset_n (reset_n),
    .reset_n       (bus_reset_n)
  );

endmodule
