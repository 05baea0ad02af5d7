// ============================================================================
// tb_gate_top.sv
// Testbench shell with the RTL and the netlist side by side
// ============================================================================

module tb_gate_top;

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

  // Transmit and SDRAM pins only change on whole nanoseconds, so they are
  // compared half way between. +gate_grid_offset_ps moves the samples and
  // +gate_compare_from_ps starts the comparison before the reset release.
  localparam longint GRID_PERIOD_PS = 1_000;
  localparam longint REPORT_LIMIT   = 20;

  // ------------------------------------------------------------------
  // Input pins, shared by both copies
  // ------------------------------------------------------------------
  logic [7:0]  host_rx_lane;
  logic        host_rx_clock;
  logic [7:0]  line_rx_lane;
  logic        line_rx_clock;
  logic        reference_clock_left;
  logic        reference_clock_right;
  logic        usb_clock;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        reset_n;

  // ------------------------------------------------------------------
  // RTL copy, which feeds the probes
  // ------------------------------------------------------------------
  wire  [7:0]  rtl_host_tx_lane;
  wire         rtl_host_tx_clock;
  wire  [7:0]  rtl_line_tx_lane;
  wire         rtl_line_tx_clock;
  wire         rtl_sdram_clock;
  wire         rtl_sdram_cke;
  wire         rtl_sdram_cs_n;
  wire         rtl_sdram_ras_n;
  wire         rtl_sdram_cas_n;
  wire         rtl_sdram_we_n;
  wire  [1:0]  rtl_sdram_ba;
  wire  [12:0] rtl_sdram_a;
  tri   [31:0] rtl_sdram_dq;
  wire  [3:0]  rtl_sdram_dqm;
  tri0  [7:0]  rtl_usb_data;
  wire         rtl_usb_rd_n;
  wire         rtl_usb_wr_n;
  wire         rtl_usb_oe_n;
  wire         rtl_usb_siwu_n;

  efifo_top dut (
    .host_rx_clock         (host_rx_clock),
    .host_rx_lane          (host_rx_lane),
    .host_tx_clock         (rtl_host_tx_clock),
    .host_tx_lane          (rtl_host_tx_lane),
    .line_rx_clock         (line_rx_clock),
    .line_rx_lane          (line_rx_lane),
    .line_tx_clock         (rtl_line_tx_clock),
    .line_tx_lane          (rtl_line_tx_lane),
    .reference_clock_left  (reference_clock_left),
    .reference_clock_right (reference_clock_right),
    .sdram_clock           (rtl_sdram_clock),
    .sdram_cke             (rtl_sdram_cke),
    .sdram_cs_n            (rtl_sdram_cs_n),
    .sdram_ras_n           (rtl_sdram_ras_n),
    .sdram_cas_n           (rtl_sdram_cas_n),
    .sdram_we_n            (rtl_sdram_we_n),
    .sdram_ba              (rtl_sdram_ba),
    .sdram_a               (rtl_sdram_a),
    .sdram_dq              (rtl_sdram_dq),
    .sdram_dqm             (rtl_sdram_dqm),
    .usb_clock             (usb_clock),
    .usb_data              (rtl_usb_data),
    .usb_rxf_n             (usb_rxf_n),
    .usb_txe_n             (usb_txe_n),
    .usb_rd_n              (rtl_usb_rd_n),
    .usb_wr_n              (rtl_usb_wr_n),
    .usb_oe_n              (rtl_usb_oe_n),
    .usb_siwu_n            (rtl_usb_siwu_n),
    .reset_n               (reset_n)
  );

  // ------------------------------------------------------------------
  // Netlist copy, which drives the checkers
  // ------------------------------------------------------------------
  wire  [7:0]  host_tx_lane;
  wire         host_tx_clock;
  wire  [7:0]  line_tx_lane;
  wire         line_tx_clock;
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
  tri0  [7:0]  usb_data;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;

  efifo_top_gate gate (
    .host_rx_clock         (host_rx_clock),
    .host_rx_lane          (host_rx_lane),
    .host_tx_clock         (host_tx_clock),
    .host_tx_lane          (host_tx_lane),
    .line_rx_clock         (line_rx_clock),
    .line_rx_lane          (line_rx_lane),
    .line_tx_clock         (line_tx_clock),
    .line_tx_lane          (line_tx_lane),
    .reference_clock_left  (reference_clock_left),
    .reference_clock_right (reference_clock_right),
    .sdram_clock           (sdram_clock),
    .sdram_cke             (sdram_cke),
    .sdram_cs_n            (sdram_cs_n),
    .sdram_ras_n           (sdram_ras_n),
    .sdram_cas_n           (sdram_cas_n),
    .sdram_we_n            (sdram_we_n),
    .sdram_ba              (sdram_ba),
    .sdram_a               (sdram_a),
    .sdram_dq              (sdram_dq),
    .sdram_dqm             (sdram_dqm),
    .usb_clock             (usb_clock),
    .usb_data              (usb_data),
    .usb_rxf_n             (usb_rxf_n),
    .usb_txe_n             (usb_txe_n),
    .usb_rd_n              (usb_rd_n),
    .usb_wr_n              (usb_wr_n),
    .usb_oe_n              (usb_oe_n),
    .usb_siwu_n            (usb_siwu_n),
    .reset_n               (reset_n)
  );

  // The netlist keeps the top-level control nets of its tristate buffers
  wire [31:0] gate_sdram_dq_tristate = gate.sdram_dq_tristate;
  wire        gate_usb_data_enable   = gate.usb_data_enable;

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
  // Bridge clock and bridge device, on the netlist's pins
  // ------------------------------------------------------------------
  logic [7:0] device_data;
  int         usb_half;

  initial begin
    int drive;
    usb_clock   = 1'b0;
    usb_half    = 0;
    device_data = 8'h00;
    usb_rxf_n   = 1'b1;
    usb_txe_n   = 1'b1;
    wait (started);
    usb_half = tb_usb_clock_half_period_ps();
    if (usb_half <= BRIDGE_OUTPUT_PS) $fatal(1, "bridge clock half period %0d ps", usb_half);
    forever begin
      #(usb_half);
      drive = tb_bridge_edge($time, int'({reset_n, usb_siwu_n, usb_oe_n, usb_wr_n, usb_rd_n}),
                             int'(usb_data));
      usb_clock = 1'b1;
      #(BRIDGE_OUTPUT_PS);
      device_data = drive[7:0];
      usb_rxf_n   = drive[8];
      usb_txe_n   = drive[9];
      #(usb_half - BRIDGE_OUTPUT_PS);
      usb_clock = 1'b0;
    end
  end

  // Each copy sees the device's data while its own usb_oe_n is low
  assign usb_data     = usb_oe_n ? 8'hzz : device_data;
  assign rtl_usb_data = rtl_usb_oe_n ? 8'hzz : device_data;

  /* verilator lint_on ZERODLY */

  // ------------------------------------------------------------------
  // SDRAM, on the netlist's pins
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
    .dq_write_enable (!gate_sdram_dq_tristate[0]),
    .dq_read         (sdram_read),
    .dq_read_enable  (sdram_read_enable),
    .violations      (sdram_violations)
  );

  assign sdram_dq     = sdram_read_enable ? sdram_read : 'z;
  assign rtl_sdram_dq = sdram_read_enable ? sdram_read : 'z;

  // The netlist has no internal net left to force, so a test that forces
  // one is refused rather than run on diverging copies
  initial begin
    int forced;
    wait (started);
    forever begin
      #(FORCE_POLL_PS);
      forced = tb_core_force($time);
      if (forced != 0) $fatal(1, "test forces core signals %0d, which the netlist cannot follow",
                              forced);
    end
  end

  `include "tb/sv/tb_sides.svh"

  // ------------------------------------------------------------------
  // Probes, from the RTL copy
  // ------------------------------------------------------------------
  `include "tb/sv/tb_probes.svh"

  // ------------------------------------------------------------------
  // Pin comparison
  // ------------------------------------------------------------------
  // Transmit and SDRAM pins, 107 bits
  wire [106:0] rtl_grid = {rtl_host_tx_lane, rtl_host_tx_clock, rtl_line_tx_lane,
                           rtl_line_tx_clock, rtl_sdram_clock, rtl_sdram_cke, rtl_sdram_cs_n,
                           rtl_sdram_ras_n, rtl_sdram_cas_n, rtl_sdram_we_n, rtl_sdram_ba,
                           rtl_sdram_a, rtl_sdram_dqm, rtl_sdram_dq, dut.sdram_dq_tristate};
  wire [106:0] gate_grid = {host_tx_lane, host_tx_clock, line_tx_lane, line_tx_clock,
                            sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                            sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq,
                            gate_sdram_dq_tristate};

  // Bridge pins, 13 bits
  wire [12:0] rtl_bridge = {rtl_usb_rd_n, rtl_usb_wr_n, rtl_usb_oe_n, rtl_usb_siwu_n,
                            rtl_usb_data, dut.usb_data_enable};
  wire [12:0] gate_bridge = {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_data,
                             gate_usb_data_enable};

  logic    comparing         = 1'b0;
  longint  grid_offset_ps    = 500;
  longint  compare_from_ps   = -1;
  longint  grid_samples      = 0;
  longint  bridge_samples    = 0;
  longint  grid_mismatches   = 0;
  longint  bridge_mismatches = 0;
  longint  sample_races      = 0;
  longint  lane_toggles      = 0;
  longint  first_mismatch_ps = -1;

  function automatic void mismatch(string group, logic [106:0] rtl, logic [106:0] netlist);
    if (first_mismatch_ps < 0) first_mismatch_ps = longint'($time);
    if (grid_mismatches + bridge_mismatches <= REPORT_LIMIT)
      $display("GATE  %0t ps %s pins differ: rtl %h netlist %h, bits %h", $time, group, rtl,
               netlist, rtl ^ netlist);
  endfunction

  // Comparison starts at the first release of reset_n
  /* verilator lint_off ZERODLY */
  initial begin
    if ($value$plusargs("gate_grid_offset_ps=%d", grid_offset_ps))
      $display("GATE  transmit/SDRAM samples at %0d ps after each whole nanosecond",
               grid_offset_ps);
    if ($value$plusargs("gate_compare_from_ps=%d", compare_from_ps))
      $display("GATE  comparison from %0d ps", compare_from_ps);
    wait (started);
    if (compare_from_ps < 0) begin
      wait (reset_n);
    end else if (compare_from_ps > 0) begin
      #(compare_from_ps);
    end
    comparing = 1'b1;
  end

  initial begin
    longint phase;
    wait (comparing);
    phase = longint'($time) % GRID_PERIOD_PS;
    if ((grid_offset_ps - phase + GRID_PERIOD_PS) % GRID_PERIOD_PS != 0)
      #((grid_offset_ps - phase + GRID_PERIOD_PS) % GRID_PERIOD_PS);
    forever begin
      grid_samples++;
      if (rtl_grid != gate_grid) begin
        grid_mismatches++;
        mismatch("transmit/SDRAM", rtl_grid, gate_grid);
      end
      #(GRID_PERIOD_PS);
    end
  end
  /* verilator lint_on ZERODLY */

  always @(negedge usb_clock) begin
    if (comparing) begin
      bridge_samples++;
      if (rtl_bridge != gate_bridge) begin
        bridge_mismatches++;
        mismatch("bridge", 107'(rtl_bridge), 107'(gate_bridge));
      end
    end
  end

  // A pin that changes at a sampling instant would make the comparison
  // depend on the order of evaluation, so it is counted as a failure
  always @(rtl_grid or gate_grid) begin
    if (comparing && longint'($time) % GRID_PERIOD_PS == grid_offset_ps) sample_races++;
  end

  always @(rtl_bridge or gate_bridge) begin
    if (comparing && usb_half > 0 && longint'($time) % (2 * usb_half) == 0) sample_races++;
  end

  always @(host_tx_lane or line_tx_lane) begin
    if (comparing) lane_toggles++;
  end

  function automatic int compare_verdict();
    $display("GATE  compared %0d transmit/SDRAM samples and %0d bridge samples, %0d lane changes, %0d mismatches (%0d transmit/SDRAM, %0d bridge), %0d sampling races",
             grid_samples, bridge_samples, lane_toggles, grid_mismatches + bridge_mismatches,
             grid_mismatches, bridge_mismatches, sample_races);
    if (first_mismatch_ps >= 0) $display("GATE  first mismatch at %0d ps", first_mismatch_ps);
    if (grid_mismatches + bridge_mismatches != 0 || sample_races != 0) return 0;
    if (grid_samples == 0 || bridge_samples == 0 || lane_toggles == 0) begin
      $display("GATE  comparison not exercised");
      return 0;
    end
    return 1;
  endfunction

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
      if (verdict != 0) begin
        if (compare_verdict() == 0) $fatal(1, "netlist pins differ from the RTL");
        if (verdict == 1) $finish;
        if (verdict == 2) $fatal(1, "test failed");
        $fatal(1, "tb_done returned %0d", verdict);
      end
    end
  end

endmodule
