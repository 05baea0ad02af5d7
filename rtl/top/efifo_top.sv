// ============================================================================
// efifo_top.sv
// Device top level, pins, PLLs and I/O banks
// ============================================================================

module efifo_top (
  // Host side, left edge
  input  logic        host_rx_clock,
  input  logic [7:0]  host_rx_lane,
  output logic        host_tx_clock,
  output logic [7:0]  host_tx_lane,

  // Line side, right edge
  input  logic        line_rx_clock,
  input  logic [7:0]  line_rx_lane,
  output logic        line_tx_clock,
  output logic [7:0]  line_tx_lane,

  // References
  input  logic        reference_clock_left,
  input  logic        reference_clock_right,

  // SDRAM
  output logic        sdram_clock,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm,

  // USB FIFO bridge
  input  logic        usb_clock,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  input  logic        reset_n
);

  // ------------------------------------------------------------------
  // Transmit PLLs
  // ------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] left_clocks;
  logic [3:0] right_clocks;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] tx_pll_locked;
  logic       tx_word_clock;
  logic       sdram_core_clock;

  // 125 MHz in, VCO 500 MHz: 250 and 50 MHz
  lib_pll #(
    .INPUT_DIVIDER    (1),
    .FEEDBACK_DIVIDER (2),
    .OUTPUT_DIVIDER   ('{2, 10, 0, 0}),
    .OUTPUT_PHASE     ('{0, 0, 0, 0})
  ) u_pll_ll (
    .clock_in  (reference_clock_left),
    .clock_out (left_clocks),
    .locked    (tx_pll_locked[0])
  );

  // 125 MHz in, VCO 500 MHz: 250 MHz, and 125 MHz twice for the SDRAM.
  // The sdram_clock pin runs 5.0 ns behind the controller (CPHASE 2,
  // FPHASE 4), which puts the falling-edge read capture in the middle of
  // the data window with the delay lines at their middle tap.
  lib_pll #(
    .INPUT_DIVIDER     (1),
    .FEEDBACK_DIVIDER  (2),
    .OUTPUT_DIVIDER    ('{2, 0, 4, 4}),
    .OUTPUT_PHASE      ('{0, 0, 0, 2}),
    .OUTPUT_FINE_PHASE ('{0, 0, 0, 4})
  ) u_pll_lr (
    .clock_in  (reference_clock_right),
    .clock_out (right_clocks),
    .locked    (tx_pll_locked[1])
  );

  assign tx_word_clock    = left_clocks[1];
  assign sdram_core_clock = right_clocks[2];

  // A primary clock buffer puts the pin clock on a global network like the
  // controller clock, so that both see a network delay of the same kind
  lib_clock_gate u_sdram_pin_clock (
    .clock       (right_clocks[3]),
    .enable      (1'b1),
    .gated_clock (sdram_clock)
  );

  // ------------------------------------------------------------------
  // Receive PLLs
  // ------------------------------------------------------------------
  logic [1:0] rx_word_clock;
  logic [1:0] rx_pll_locked;

  // Only the primary output of a receive PLL is enabled
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] host_word_clocks;
  logic [3:0] line_word_clocks;
  /* verilator lint_on UNUSEDSIGNAL */

  // 250 MHz forwarded clock in, VCO 600 MHz: 50 MHz word clock
  lib_pll #(
    .INPUT_DIVIDER    (5),
    .FEEDBACK_DIVIDER (1),
    .OUTPUT_DIVIDER   ('{12, 0, 0, 0}),
    .OUTPUT_PHASE     ('{5, 0, 0, 0})
  ) u_pll_ul (
    .clock_in  (host_rx_clock),
    .clock_out (host_word_clocks),
    .locked    (rx_pll_locked[0])
  );

  lib_pll #(
    .INPUT_DIVIDER    (5),
    .FEEDBACK_DIVIDER (1),
    .OUTPUT_DIVIDER   ('{12, 0, 0, 0}),
    .OUTPUT_PHASE     ('{5, 0, 0, 0})
  ) u_pll_ur (
    .clock_in  (line_rx_clock),
    .clock_out (line_word_clocks),
    .locked    (rx_pll_locked[1])
  );

  assign rx_word_clock = {line_word_clocks[0], host_word_clocks[0]};

  // ------------------------------------------------------------------
  // Receive banks
  // ------------------------------------------------------------------
  logic [1:0]           rx_sclk;
  logic [1:0]           rx_sclk_reset_n;
  logic [1:0]           rx_word_reset_n;
  logic [1:0][7:0]      delay_step;
  logic [1:0][7:0]      delay_up;
  logic [1:0][7:0][9:0] rx_group;
  logic [1:0][7:0]      rx_group_valid;
  logic [1:0]           rx_gearing_ready;
  logic [1:0]           rx_gearing_reset;

  // Every start-up sequence runs on the transmit word clock, which keeps
  // running while an edge clock is stopped or a forwarded clock is lost
  rx_bank #(
    .SYNC_LOCATION    ("X0/Y46/ECLKSYNC0_BK7"),
    .DIVIDER_LOCATION ("X0/Y46/CLKDIV0")
  ) u_host_rx (
    .clock_pin      (host_rx_clock),
    .lane_pin       (host_rx_lane),
    .sequence_clock (tx_word_clock),
    .reset_n        (reset_n),
    .locked         (rx_pll_locked[0]),
    .gearing_ready  (rx_gearing_ready[0]),
    .gearing_reset  (rx_gearing_reset[0]),
    .sclk           (rx_sclk[0]),
    .sclk_reset_n   (rx_sclk_reset_n[0]),
    .word_clock     (rx_word_clock[0]),
    .word_reset_n   (rx_word_reset_n[0]),
    .delay_step     (delay_step[0]),
    .delay_up       (delay_up[0]),
    .rx_group       (rx_group[0]),
    .rx_group_valid (rx_group_valid[0])
  );

  rx_bank #(
    .SYNC_LOCATION    ("X126/Y46/ECLKSYNC0_BK2"),
    .DIVIDER_LOCATION ("X126/Y46/CLKDIV0")
  ) u_line_rx (
    .clock_pin      (line_rx_clock),
    .lane_pin       (line_rx_lane),
    .sequence_clock (tx_word_clock),
    .reset_n        (reset_n),
    .locked         (rx_pll_locked[1]),
    .gearing_ready  (rx_gearing_ready[1]),
    .gearing_reset  (rx_gearing_reset[1]),
    .sclk           (rx_sclk[1]),
    .sclk_reset_n   (rx_sclk_reset_n[1]),
    .word_clock     (rx_word_clock[1]),
    .word_reset_n   (rx_word_reset_n[1]),
    .delay_step     (delay_step[1]),
    .delay_up       (delay_up[1]),
    .rx_group       (rx_group[1]),
    .rx_group_valid (rx_group_valid[1])
  );

  // ------------------------------------------------------------------
  // Transmit banks
  // ------------------------------------------------------------------
  logic [1:0]           tx_sclk;
  logic [1:0]           tx_sclk_reset_n;
  logic                 tx_word_reset_n;
  logic [1:0][7:0][9:0] tx_group;
  logic [1:0]           tx_gearing_ready;
  logic [1:0]           tx_gearing_reset;

  // Each bank divides its own edge clock source: the left bank on CLKDIV_L1
  // through the left edge bridge, the right bank on CLKDIV_R1 through a
  // second ECLKSYNCB on ECLK1 of bank 3.
  tx_bank #(
    .BRIDGE_LOCATION  ("X0/Y46/ECLKBRIDGECS1"),
    .SYNC_LOCATION    ("X0/Y46/BRGECLKSYNC1"),
    .DIVIDER_LOCATION ("X0/Y46/CLKDIV1")
  ) u_host_tx (
    .eclk_source    (left_clocks[0]),
    .sclk           (tx_sclk[0]),
    .sclk_reset_n   (tx_sclk_reset_n[0]),
    .sequence_clock (tx_word_clock),
    .reset_n        (reset_n),
    .locked         (tx_pll_locked[0]),
    .gearing_ready  (tx_gearing_ready[0]),
    .gearing_reset  (tx_gearing_reset[0]),
    .word_clock     (tx_word_clock),
    .word_reset_n   (tx_word_reset_n),
    .tx_group       (tx_group[0]),
    .lane_pin       (host_tx_lane),
    .clock_pin      (host_tx_clock)
  );

  tx_bank #(
    .SYNC_LOCATION         ("X126/Y47/ECLKSYNC0_BK3"),
    .DIVIDER_SYNC_LOCATION ("X126/Y47/ECLKSYNC1_BK3"),
    .DIVIDER_LOCATION      ("X126/Y46/CLKDIV1")
  ) u_line_tx (
    .eclk_source    (right_clocks[0]),
    .sclk           (tx_sclk[1]),
    .sclk_reset_n   (tx_sclk_reset_n[1]),
    .sequence_clock (tx_word_clock),
    .reset_n        (reset_n),
    .locked         (tx_pll_locked[1]),
    .gearing_ready  (tx_gearing_ready[1]),
    .gearing_reset  (tx_gearing_reset[1]),
    .word_clock     (tx_word_clock),
    .word_reset_n   (tx_word_reset_n),
    .tx_group       (tx_group[1]),
    .lane_pin       (line_tx_lane),
    .clock_pin      (line_tx_clock)
  );

  // ------------------------------------------------------------------
  // Bidirectional pins
  // ------------------------------------------------------------------
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_tristate;
  logic [31:0] sdram_dq_pad;
  logic [31:0] sdram_dq_in;
  logic        sdram_delay_load;
  logic        sdram_delay_move;
  logic        sdram_delay_increase;
  logic [7:0]  usb_data_out;
  logic        usb_data_enable;

  // The SDRAM data pads take their tristate control straight from a
  // register, so that it can sit in the I/O cell with the data registers.
  // The delay line sits in the same cell, on the input path alone.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_sdram_dq
    lib_bidir_pad u_pad (
      .data_out (sdram_dq_out[bit_index]),
      .tristate (sdram_dq_tristate[bit_index]),
      .data_in  (sdram_dq_pad[bit_index]),
      .pad      (sdram_dq[bit_index])
    );

    lib_delay_line u_delay (
      .data_in  (sdram_dq_pad[bit_index]),
      .load     (sdram_delay_load),
      .move     (sdram_delay_move),
      .increase (sdram_delay_increase),
      .data_out (sdram_dq_in[bit_index])
    );
  end

  assign usb_data = usb_data_enable ? usb_data_out : 'z;

  // ------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------
  efifo_core u_core (
    .reset_n              (reset_n),
    .rx_word_clock        (rx_word_clock),
    .rx_sclk              (rx_sclk),
    .rx_pll_locked        (rx_pll_locked),
    .rx_gearing_ready     (rx_gearing_ready),
    .rx_gearing_reset     (rx_gearing_reset),
    .rx_word_reset_n      (rx_word_reset_n),
    .rx_sclk_reset_n      (rx_sclk_reset_n),
    .rx_group             (rx_group),
    .rx_group_valid       (rx_group_valid),
    .delay_step           (delay_step),
    .delay_up             (delay_up),
    .tx_word_clock        (tx_word_clock),
    .tx_sclk              (tx_sclk),
    .tx_pll_locked        (tx_pll_locked),
    .tx_gearing_ready     (tx_gearing_ready),
    .tx_gearing_reset     (tx_gearing_reset),
    .tx_word_reset_n      (tx_word_reset_n),
    .tx_sclk_reset_n      (tx_sclk_reset_n),
    .tx_group             (tx_group),
    .sdram_clock          (sdram_core_clock),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq_in          (sdram_dq_in),
    .sdram_dq_out         (sdram_dq_out),
    .sdram_dq_tristate    (sdram_dq_tristate),
    .sdram_delay_load     (sdram_delay_load),
    .sdram_delay_move     (sdram_delay_move),
    .sdram_delay_increase (sdram_delay_increase),
    .usb_clock            (usb_clock),
    .usb_data_in          (usb_data),
    .usb_data_out         (usb_data_out),
    .usb_data_enable      (usb_data_enable),
    .usb_rxf_n            (usb_rxf_n),
    .usb_txe_n            (usb_txe_n),
    .usb_rd_n             (usb_rd_n),
    .usb_wr_n             (usb_wr_n),
    .usb_oe_n             (usb_oe_n),
    .usb_siwu_n           (usb_siwu_n)
  );

endmodule
