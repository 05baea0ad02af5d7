// ============================================================================
// tb_top.sv
// Top-level testbench shell around efifo_top
// ============================================================================

module tb_top;

  timeunit 1ps;
  timeprecision 1ps;

  import tb_dpi_pkg::*;

  // Bridge device, strobes as {reset_n, siwu_n, oe_n, wr_n, rd_n}
  import "DPI-C" function int tb_bridge_edge(input longint unsigned time_ps, input int strobes,
                                             input int data);

  localparam int RESET_POLL_PS    = 10_000;
  localparam int DONE_POLL_PS     = 1_000_000;
  localparam int STOP_POLL_PS     = 1_000;
  localparam int BRIDGE_OUTPUT_PS = 3_000;
  localparam int FORCE_POLL_PS    = 100_000;

  // ------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------
  logic [7:0]  host_rx_lane;
  logic        host_rx_clock;
  wire  [7:0]  host_tx_lane;
  wire         host_tx_clock;
  logic [7:0]  line_rx_lane;
  logic        line_rx_clock;
  wire  [7:0]  line_tx_lane;
  wire         line_tx_clock;
  logic        reference_clock_left;
  logic        reference_clock_right;

  wire         sdram_clock;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  tri   [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  logic        usb_clock;
  tri0  [7:0]  usb_data;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;

  logic        reset_n;

  efifo_top dut (.*);

  // ------------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------------
  logic started;

  initial begin
    started = 1'b0;
    tb_init();
    started = 1'b1;
  end

  // Every delay is guarded to be positive
  /* verilator lint_off ZERODLY */

  `include "tb/sv/tb_sources.svh"

  // ------------------------------------------------------------------
  // Bridge clock and bridge device
  // ------------------------------------------------------------------
  logic [7:0] device_data;

  // The pins are read just before the rising edge, which avoids a race with
  // the values that the DUT launches at that edge.
  initial begin
    int half;
    int drive;
    usb_clock   = 1'b0;
    device_data = 8'h00;
    usb_rxf_n   = 1'b1;
    usb_txe_n   = 1'b1;
    wait (started);
    half = tb_usb_clock_half_period_ps();
    if (half <= BRIDGE_OUTPUT_PS) $fatal(1, "bridge clock half period %0d ps", half);
    forever begin
      #(half);
      drive = tb_bridge_edge($time, int'({reset_n, usb_siwu_n, usb_oe_n, usb_wr_n, usb_rd_n}),
                             int'(usb_data));
      usb_clock = 1'b1;
      #(BRIDGE_OUTPUT_PS);
      device_data = drive[7:0];
      usb_rxf_n   = drive[8];
      usb_txe_n   = drive[9];
      #(half - BRIDGE_OUTPUT_PS);
      usb_clock = 1'b0;
    end
  end

  assign usb_data = usb_oe_n ? 8'hzz : device_data;

  /* verilator lint_on ZERODLY */

  // ------------------------------------------------------------------
  // SDRAM
  // ------------------------------------------------------------------
  logic [31:0] sdram_read;
  logic        sdram_read_enable;
  int          sdram_violations;

  sdram_model #(.NAME("sdram")) u_sdram (
    .clock           (sdram_clock),
    .cke             (sdram_cke),
    .cs_n            (sdram_cs_n),
    .ras_n           (sdram_ras_n),
    .cas_n           (sdram_cas_n),
    .we_n            (sdram_we_n),
    .ba              (sdram_ba),
    .a               (sdram_a),
    .dqm             (sdram_dqm),
    .dq_write        (sdram_dq),
    .dq_write_enable (!dut.sdram_dq_tristate[0]),
    .dq_read         (sdram_read),
    .dq_read_enable  (sdram_read_enable),
    .violations      (sdram_violations)
  );

  assign sdram_dq = sdram_read_enable ? sdram_read : 'z;

  // Controller stall, SDRAM and bus domain resets, forced by the capture tests
  initial begin
    int forced;
    wait (started);
    forever begin
      #(FORCE_POLL_PS);
      forced = tb_core_force($time);
      if (forced[0]) force dut.u_core.sdram_stall = 1'b1;
      else release dut.u_core.sdram_stall;
      if (forced[1]) force dut.u_core.sdram_reset_n = 1'b0;
      else release dut.u_core.sdram_reset_n;
      if (forced[2]) force dut.u_core.bus_reset_n = 1'b0;
      else release dut.u_core.bus_reset_n;
    end
  end

  `include "tb/sv/tb_sides.svh"

  // ------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------
  `include "tb/sv/tb_probes.svh"

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------
  initial begin
    int verdict;
    wait (started);
    tb_sdram_attach(u_sdram.handle);
    forever begin
      #(DONE_POLL_PS);
      verdict = tb_done($time);
      if (verdict == 1) $finish;
      if (verdict == 2) $fatal(1, "test failed");
      if (verdict != 0) $fatal(1, "tb_done returned %0d", verdict);
    end
  end

endmodule
