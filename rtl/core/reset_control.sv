// ============================================================================
// reset_control.sv
// Reset synchronizers of every clock domain
// ============================================================================

module reset_control (
  input  logic       reset_n,
  input  logic [3:0] domain_reset,

  input  logic [1:0] rx_pll_locked,
  input  logic [1:0] tx_pll_locked,
  input  logic [1:0] rx_gearing_ready,
  input  logic [1:0] tx_gearing_ready,
  input  logic [1:0] rx_gearing_reset,
  input  logic [1:0] tx_gearing_reset,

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
  output logic       bus_reset_n,
  output logic       bus_config_reset_n
);

  localparam int DOMAINS = 8;

  logic [DOMAINS-1:0]      domain_clock;
  logic [DOMAINS-1:0][1:0] lock_source;
  logic [DOMAINS-1:0][1:0] gearing_source;
  logic [DOMAINS-1:0]      register_source;
  logic [DOMAINS-1:0]      domain_reset_n;

  // ------------------------------------------------------------------
  // Sources
  // ------------------------------------------------------------------
  // The two domains of a crossing share their sources so that both pointers
  // clear together. The monitor's lost flag stays out of the receive
  // sources, because it starts as lost after every transmit reset and would
  // make every lane retrain.
  //
  // Only the pin asserts a domain reset at once. The PLL locks, the domain
  // reset bits and the gearing ready flags are sampled by the domain clock,
  // so a domain enters reset at one of its own edges. A reset that fell
  // between edges could clear a register inside the setup window of a
  // register that the reset keeps, such as a write count and its Gray copy,
  // and the two would take different steps.
  //
  // Domains from bit 0: receive word, receive half-rate, transmit word,
  // transmit half-rate, SDRAM
  assign domain_clock = {sdram_clock, tx_sclk, tx_word_clock, rx_sclk, rx_word_clock};

  assign lock_source = {{1'b1, tx_pll_locked[1]},
                        {3{tx_pll_locked}},
                        {2{1'b1, rx_pll_locked[1], 1'b1, rx_pll_locked[0]}}};

  // A receive side waits for its own bank, every transmit domain for both
  // transmit banks
  assign gearing_source = {2'b11,
                           {3{tx_gearing_ready}},
                           {2{1'b1, rx_gearing_ready[1], 1'b1, rx_gearing_ready[0]}}};

  assign register_source = {domain_reset[3], {3{domain_reset[2]}}, {2{domain_reset[1:0]}}};

  // A sequencer reset stops the half-rate clock of its bank at once, before
  // the half-rate domain could sample the fall of the ready flag, and the
  // gearbox would send stale words when the sequence runs the clock again.
  // The DDR cell reset of the bank, which the sequencer reset sets at once
  // with the fall of ready, therefore resets the bank's own half-rate domain
  // at once, and the sampled ready flag holds it until the start-up is done.

  // ------------------------------------------------------------------
  // Receive, transmit and SDRAM domains
  // ------------------------------------------------------------------
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    logic       device_reset_n;
    logic [1:0] lock_synced;
    logic [1:0] gearing_synced;
    logic       register_synced;
    logic       held_reset_n;
    logic       released;

    lib_reset_sync u_device (
      .clock         (domain_clock[domain]),
      .async_reset_n (reset_n),
      .reset_n       (device_reset_n)
    );

    // Each source is a flop or a PLL output of its own and gets a
    // synchronizer of its own, with no gate in front
    lib_sync #(.WIDTH(2)) u_lock_sync (
      .clock   (domain_clock[domain]),
      .reset_n (device_reset_n),
      .d       (lock_source[domain]),
      .q       (lock_synced)
    );

    lib_sync #(.WIDTH(2)) u_gearing_sync (
      .clock   (domain_clock[domain]),
      .reset_n (device_reset_n),
      .d       (gearing_source[domain]),
      .q       (gearing_synced)
    );

    lib_sync u_register_sync (
      .clock   (domain_clock[domain]),
      .reset_n (device_reset_n),
      .d       (register_source[domain]),
      .q       (register_synced)
    );

    if (domain == 2 || domain == 3) begin : g_rx_held
      logic gearing_reset_n;

      lib_reset_sync u_gearing_reset (
        .clock         (domain_clock[domain]),
        .async_reset_n (!rx_gearing_reset[domain - 2]),
        .reset_n       (gearing_reset_n)
      );

      assign held_reset_n = device_reset_n && gearing_reset_n;
    end else if (domain == 5 || domain == 6) begin : g_tx_held
      logic gearing_reset_n;

      lib_reset_sync u_gearing_reset (
        .clock         (domain_clock[domain]),
        .async_reset_n (!tx_gearing_reset[domain - 5]),
        .reset_n       (gearing_reset_n)
      );

      assign held_reset_n = device_reset_n && gearing_reset_n;
    end else begin : g_device
      assign held_reset_n = device_reset_n;
    end

    // The domain reset net is driven by a register of its own clock
    always_ff @(posedge domain_clock[domain] or negedge held_reset_n) begin
      if (!held_reset_n) released <= 1'b0;
      else               released <= &lock_synced && &gearing_synced && !register_synced;
    end

    assign domain_reset_n[domain] = released;
  end

  assign rx_word_reset_n = domain_reset_n[1:0];
  assign rx_sclk_reset_n = domain_reset_n[3:2];
  assign tx_word_reset_n = domain_reset_n[4];
  assign tx_sclk_reset_n = domain_reset_n[6:5];
  assign sdram_reset_n   = domain_reset_n[7];

  // ------------------------------------------------------------------
  // Configuration copies and bus
  // ------------------------------------------------------------------
  for (genvar side = 0; side < 2; side++) begin : g_rx
    lib_reset_sync u_config (
      .clock         (rx_word_clock[side]),
      .async_reset_n (reset_n),
      .reset_n       (rx_config_reset_n[side])
    );
  end

  lib_reset_sync u_tx_config (
    .clock         (tx_word_clock),
    .async_reset_n (reset_n),
    .reset_n       (tx_config_reset_n)
  );

  lib_reset_sync u_bus (
    .clock         (bus_clock),
    .async_reset_n (reset_n),
    .reset_n       (bus_reset_n)
  );

  lib_reset_sync u_bus_config (
    .clock         (bus_clock),
    .async_reset_n (reset_n),
    .reset_n       (bus_config_reset_n)
  );

endmodule
