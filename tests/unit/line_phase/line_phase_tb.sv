// ============================================================================
// line_phase_tb.sv
// Transmit lanes of efifo_top against the PLL_LR CLKOS phase
// ============================================================================

module line_phase_tb;

  timeunit 1ps;
  timeprecision 1ps;

`ifdef LINE_PHASE_ECP5
  localparam string SET = "ecp5";
`else
  localparam string SET = "generic";
`endif

  localparam int  STEPS          = 32;
  localparam real STEP_PS        = 250.0;
  localparam int  REFERENCE_HALF = 4000;
  localparam int  USB_HALF       = 8333;
  localparam int  RESET_PS       = 300_000;
  localparam int  POLL_PS        = 100_000;
  localparam int  LIMIT_US       = 100;

  // ------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------
  logic        host_rx_clock         = 1'b0;
  logic [7:0]  host_rx_lane          = '0;
  wire         host_tx_clock;
  wire  [7:0]  host_tx_lane;
  logic        line_rx_clock         = 1'b0;
  logic [7:0]  line_rx_lane          = '0;
  wire         line_tx_clock;
  wire  [7:0]  line_tx_lane;
  logic        reference_clock_left  = 1'b0;
  logic        reference_clock_right = 1'b0;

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

  logic        usb_clock             = 1'b0;
  tri0  [7:0]  usb_data;
  logic        usb_rxf_n             = 1'b1;
  logic        usb_txe_n             = 1'b1;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;

  logic        reset_n               = 1'b0;

  efifo_top u_dut (.*);

  always #(REFERENCE_HALF) reference_clock_left  = !reference_clock_left;
  always #(REFERENCE_HALF) reference_clock_right = !reference_clock_right;
  always #(USB_HALF)       usb_clock             = !usb_clock;

  initial #(RESET_PS) reset_n = 1'b1;

  // ------------------------------------------------------------------
  // Phase step of PLL_LR CLKOS
  // ------------------------------------------------------------------
  // The PLL reads the trim only after it has measured its input, so a
  // write at time zero comes first.
  int  step = -1;
  real trim = 0.0;

  initial begin
    if (!$value$plusargs("phase_step=%d", step) || step < 0 || step >= STEPS)
      $fatal(1, "line-phase: +phase_step=K with K from 0 to %0d is required", STEPS - 1);
    trim = step * STEP_PS;
`ifdef LINE_PHASE_ECP5
    u_dut.u_pll_lr.u_pll.phase_trim[1] = trim;
`else
    u_dut.u_pll_lr.phase_trim[1] = trim;
`endif
  end

  // CLKOS against the right reference, for the record only
  realtime reference_rise = -1.0;
  realtime clkos_phase    = -1.0;

  always @(posedge reference_clock_right) reference_rise = $realtime;

  always @(posedge u_dut.u_pll_lr.clock_out[1])
    if (reference_rise >= 0.0) clkos_phase = $realtime - reference_rise;

  // ------------------------------------------------------------------
  // Transmit sides
  // ------------------------------------------------------------------
  line_phase_side #(.NAME("host")) u_host (.clock_pin(host_tx_clock), .lane_pin(host_tx_lane));
  line_phase_side #(.NAME("line")) u_line (.clock_pin(line_tx_clock), .lane_pin(line_tx_lane));

  // ------------------------------------------------------------------
  // End of run and verdict
  // ------------------------------------------------------------------
  int    limit_us = LIMIT_US;
  bit    pass;
  string clkos;

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));

    while (!(u_host.resolved() && u_line.resolved()) && $realtime < limit_us * 1.0e6)
      #(POLL_PS);
    u_host.close();
    u_line.close();

    for (int lane = 0; lane < 8; lane++) $display("%s", u_host.lane_line(lane));
    for (int lane = 0; lane < 8; lane++) $display("%s", u_line.lane_line(lane));

    if (clkos_phase < 0.0) clkos = "CLKOS idle";
    else clkos = $sformatf("CLKOS %0.0f ps after the reference",
                           clkos_phase >= 7999.5 ? clkos_phase - 8000.0 : clkos_phase);
    pass = u_host.passed() == 8 && u_line.passed() == 8;
    $display("line-phase %s step %0d trim %0.0f ps: %s, %s, %s, %s, ends at %0.3f us", SET, step, trim,
             pass ? "PASS" : "FAIL", u_host.summary(), u_line.summary(), clkos, $realtime / 1.0e6);
    if (!pass) $fatal(1, "line-phase: %s step %0d fails", SET, step);
    $finish;
  end

endmodule
