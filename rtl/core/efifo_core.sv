// ============================================================================
// efifo_core.sv
// Elasticity core, sixteen lanes in four ports
// ============================================================================

module efifo_core
  import efifo_pkg::*;
(
  input  logic                  reset_n,

  // Receive sides, 0 host and 1 line
  input  logic [1:0]            rx_word_clock,
  input  logic [1:0]            rx_sclk,
  input  logic [1:0]            rx_pll_locked,
  output logic [1:0]            rx_word_reset_n,
  output logic [1:0]            rx_sclk_reset_n,
  input  logic [1:0][7:0][9:0]  rx_group,
  input  logic [1:0][7:0]       rx_group_valid,
  output logic [1:0][7:0]       delay_step,
  output logic [1:0][7:0]       delay_up,

  // Transmit sides, 0 host (ports 2 and 3) and 1 line (ports 0 and 1)
  input  logic                  tx_word_clock,
  input  logic [1:0]            tx_sclk,
  input  logic [1:0]            tx_pll_locked,
  output logic                  tx_word_reset_n,
  output logic [1:0]            tx_sclk_reset_n,
  output logic [1:0][7:0][9:0]  tx_group,

  // SDRAM
  input  logic                  sdram_clock,
  input  logic                  sdram_capture_clock,
  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_a,
  output logic [3:0]            sdram_dqm,
  input  logic [31:0]           sdram_dq_in,
  output logic [31:0]           sdram_dq_out,
  output logic                  sdram_dq_enable,

  // USB FIFO bridge
  input  logic                  usb_clock,
  input  logic [7:0]            usb_data_in,
  output logic [7:0]            usb_data_out,
  output logic                  usb_data_enable,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,
  output logic                  usb_siwu_n
);

  // ------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------
  // Read by the testbench through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  logic              probe_tx_reset;
  logic [1:0]        probe_lost;
  logic [3:0]        probe_unaligned;
  logic [3:0]        probe_write;
  logic [3:0][159:0] probe_column;
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------
  // Resets and clock monitor
  // ------------------------------------------------------------------
  logic [1:0] lost;
  logic [1:0] rx_config_reset_n;
  logic       tx_config_reset_n;
  logic       sdram_reset_n;
  logic       bus_reset_n;

  reset_control u_reset_control (
    .reset_n           (reset_n),
    .rx_pll_locked     (rx_pll_locked),
    .tx_pll_locked     (tx_pll_locked),
    .rx_word_clock     (rx_word_clock),
    .rx_sclk           (rx_sclk),
    .tx_word_clock     (tx_word_clock),
    .tx_sclk           (tx_sclk),
    .sdram_clock       (sdram_clock),
    .bus_clock         (usb_clock),
    .rx_word_reset_n   (rx_word_reset_n),
    .rx_sclk_reset_n   (rx_sclk_reset_n),
    .rx_config_reset_n (rx_config_reset_n),
    .tx_word_reset_n   (tx_word_reset_n),
    .tx_sclk_reset_n   (tx_sclk_reset_n),
    .tx_config_reset_n (tx_config_reset_n),
    .sdram_reset_n     (sdram_reset_n),
    .bus_reset_n       (bus_reset_n)
  );

  clock_monitor u_clock_monitor (
    .reset_n       (reset_n),
    .rx_sclk       (rx_sclk),
    .rx_pll_locked (rx_pll_locked),
    .clock         (tx_word_clock),
    .clock_reset_n (tx_word_reset_n),
    .lost          (lost)
  );

  assign probe_tx_reset = !tx_word_reset_n;
  assign probe_lost     = lost;

  // ------------------------------------------------------------------
  // Registers and their copies
  // ------------------------------------------------------------------
  logic         bus_write;
  logic [7:0]   bus_address;
  logic [15:0]  bus_write_data;
  logic [15:0]  bus_read_data;
  logic         bus_error;

  port_config_t [PORTS-1:0] bus_config;
  port_config_t [PORTS-1:0] rx_config;
  port_config_t [PORTS-1:0] tx_config;

  register_block u_registers (
    .clock          (usb_clock),
    .reset_n        (bus_reset_n),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data),
    .bus_error      (bus_error),
    .port_config    (bus_config)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_config
    config_sync #(
      .WIDTH       ($bits(port_config_t)),
      .RESET_VALUE (PORT_CONFIG_RESET)
    ) u_rx_copy (
      .source_clock        (usb_clock),
      .source_reset_n      (bus_reset_n),
      .source_data         (bus_config[port]),
      .destination_clock   (rx_word_clock[port / 2]),
      .destination_reset_n (rx_config_reset_n[port / 2]),
      .destination_data    (rx_config[port])
    );

    config_sync #(
      .WIDTH       ($bits(port_config_t)),
      .RESET_VALUE (PORT_CONFIG_RESET)
    ) u_tx_copy (
      .source_clock        (usb_clock),
      .source_reset_n      (bus_reset_n),
      .source_data         (bus_config[port]),
      .destination_clock   (tx_word_clock),
      .destination_reset_n (tx_config_reset_n),
      .destination_data    (tx_config[port])
    );
  end

  // ------------------------------------------------------------------
  // Receive lanes
  // ------------------------------------------------------------------
  lane_word_t [PORTS-1:0][LANES-1:0] rx_word;
  logic       [PORTS-1:0][LANES-1:0] rx_word_valid;
  logic       [PORTS-1:0][LANES-1:0] rx_locked;
  logic       [PORTS-1:0][LANES-1:0] code_error;

  for (genvar lane = 0; lane < 16; lane++) begin : g_rx_lane
    localparam int PORT = lane / LANES;
    localparam int SIDE = lane / 8;
    localparam int PIN  = lane % 8;

    rx_lane u_rx_lane (
      .rx_clock       (rx_word_clock[SIDE]),
      .rx_reset_n     (rx_word_reset_n[SIDE]),
      .rx_group       (rx_group[SIDE][PIN]),
      .rx_group_valid (rx_group_valid[SIDE][PIN]),
      .mode           (rx_config[PORT].mode),
      .delay_step     (delay_step[SIDE][PIN]),
      .delay_up       (delay_up[SIDE][PIN]),
      .word           (rx_word[PORT][lane % LANES]),
      .word_valid     (rx_word_valid[PORT][lane % LANES]),
      .locked         (rx_locked[PORT][lane % LANES]),
      .code_error     (code_error[PORT][lane % LANES])
    );
  end

  // ------------------------------------------------------------------
  // Port units
  // ------------------------------------------------------------------
  lane_word_t [PORTS-1:0][LANES-1:0] tx_word;
  logic       [PORTS-1:0]            tx_word_load;
  logic       [PORTS-1:0]            deletion;
  logic       [PORTS-1:0]            insertion;
  logic       [PORTS-1:0]            underflow;
  logic       [PORTS-1:0]            overflow;
  logic       [PORTS-1:0]            aborted;
  logic       [PORTS-1:0]            lost_drain;
  logic       [PORTS-1:0]            misaligned;
  logic       [PORTS-1:0]            dropped;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    port_unit #(.PORT(port)) u_port (
      .rx_clock      (rx_word_clock[port / 2]),
      .rx_reset_n    (rx_word_reset_n[port / 2]),
      .rx_word       (rx_word[port]),
      .rx_word_valid (rx_word_valid[port]),
      .rx_locked     (rx_locked[port]),
      .rx_config     (rx_config[port]),
      .misaligned    (misaligned[port]),
      .dropped       (dropped[port]),
      .probe_write   (probe_write[port]),
      .probe_column  (probe_column[port]),
      .tx_clock      (tx_word_clock),
      .tx_reset_n    (tx_word_reset_n),
      .tx_lost       (lost[port / 2]),
      .tx_config     (tx_config[port]),
      .tx_word       (tx_word[port]),
      .tx_word_load  (tx_word_load[port]),
      .deletion      (deletion[port]),
      .insertion     (insertion[port]),
      .underflow     (underflow[port]),
      .overflow      (overflow[port]),
      .aborted       (aborted[port]),
      .lost_drain    (lost_drain[port]),
      .probe_unaligned (probe_unaligned[port])
    );
  end

  // ------------------------------------------------------------------
  // Transmit lanes
  // ------------------------------------------------------------------
  // Ports 0 and 1 leave on the line side, ports 2 and 3 on the host side.
  for (genvar lane = 0; lane < 16; lane++) begin : g_tx_lane
    localparam int PORT = lane / LANES;
    localparam int SIDE = 1 - lane / 8;
    localparam int PIN  = lane % 8;

    tx_lane u_tx_lane (
      .tx_clock   (tx_word_clock),
      .tx_reset_n (tx_word_reset_n),
      .word       (tx_word[PORT][lane % LANES]),
      .word_load  (tx_word_load[PORT]),
      .mode       (tx_config[PORT].mode),
      .tx_group   (tx_group[SIDE][PIN])
    );
  end

  // ------------------------------------------------------------------
  // Trace, SDRAM and bridge placeholders
  // ------------------------------------------------------------------
  trace_idle u_trace (
    .tx_clock    (tx_word_clock),
    .tx_reset_n  (tx_word_reset_n),
    .deletion    (deletion),
    .insertion   (insertion),
    .underflow   (underflow),
    .overflow    (overflow),
    .aborted     (aborted),
    .lost_drain  (lost_drain),
    .lost        (lost),
    .misaligned  (misaligned),
    .dropped     (dropped),
    .lane_locked (rx_locked),
    .code_error  (code_error)
  );

  sdram_idle u_sdram (
    .clock         (sdram_clock),
    .reset_n       (sdram_reset_n),
    .capture_clock (sdram_capture_clock),
    .dq_in         (sdram_dq_in),
    .cke           (sdram_cke),
    .cs_n          (sdram_cs_n),
    .ras_n         (sdram_ras_n),
    .cas_n         (sdram_cas_n),
    .we_n          (sdram_we_n),
    .ba            (sdram_ba),
    .a             (sdram_a),
    .dqm           (sdram_dqm),
    .dq_out        (sdram_dq_out),
    .dq_enable     (sdram_dq_enable)
  );

  bridge_idle u_bridge (
    .clock          (usb_clock),
    .reset_n        (bus_reset_n),
    .data_in        (usb_data_in),
    .rxf_n          (usb_rxf_n),
    .txe_n          (usb_txe_n),
    .bus_read_data  (bus_read_data),
    .bus_error      (bus_error),
    .data_out       (usb_data_out),
    .data_enable    (usb_data_enable),
    .rd_n           (usb_rd_n),
    .wr_n           (usb_wr_n),
    .oe_n           (usb_oe_n),
    .siwu_n         (usb_siwu_n),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data)
  );

endmodule
