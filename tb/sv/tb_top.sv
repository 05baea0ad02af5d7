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

  // ------------------------------------------------------------------
  // Reset pin
  // ------------------------------------------------------------------
  initial begin
    reset_n = 1'b0;
    wait (started);
    forever begin
      reset_n = tb_reset_n($time) != 0;
      #(RESET_POLL_PS);
    end
  end

  // ------------------------------------------------------------------
  // Reference oscillator, fanned out to both reference pins
  // ------------------------------------------------------------------
  logic reference_clock;

  initial begin
    int half;
    reference_clock = 1'b0;
    wait (started);
    forever begin
      half = tb_reference_half_period_ps($time);
      if (half < 0) $fatal(1, "negative reference half period %0d ps", half);
      if (half == 0) begin
        #(STOP_POLL_PS);
      end else begin
        #(half);
        reference_clock = !reference_clock;
      end
    end
  end

  assign reference_clock_left  = reference_clock;
  assign reference_clock_right = reference_clock;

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
    .dq_write_enable (dut.sdram_dq_enable),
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

  // ------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------
  // A design without the decision probe gives -1, which fails every test
  // with a 257b port
`ifdef TB_DECISION_PROBE
  wire [31:0] probe_decision = 32'(dut.u_core.probe_decision);
  wire [31:0] probe_mode     = 32'(dut.u_core.probe_mode);
`else
  wire [31:0] probe_decision = '1;
  wire [31:0] probe_mode     = '1;
`endif

  always @(posedge dut.u_core.tx_word_clock) begin
    if (started)
      tb_tx_tick($time, int'(dut.u_core.probe_tx_reset),
                 int'({dut.u_core.probe_unaligned, 2'b00, dut.u_core.probe_lost}),
                 int'(probe_decision), int'(probe_mode));
  end

  // Trace recorder of the recorded port, with the engine loads of every
  // port a cycle ahead of its input register
  always @(posedge dut.u_core.tx_word_clock) begin
    if (started)
      tb_trace_tick($time, int'(dut.u_core.tx_word_load), int'(dut.u_core.deletion),
                    int'({dut.u_core.u_trace.u_recorder.fire,
                         dut.u_core.u_trace.u_recorder.running,
                         dut.u_core.u_trace.u_recorder.trigger_request,
                         dut.u_core.u_trace.u_recorder.stop_request,
                         dut.u_core.u_trace.u_recorder.recording}),
                    64'({dut.u_core.u_trace.u_recorder.input_bank_errors,
                         dut.u_core.u_trace.u_recorder.input_lock_lost,
                         dut.u_core.u_trace.u_recorder.input_code_errors,
                         dut.u_core.u_trace.u_recorder.input_port_events,
                         dut.u_core.u_trace.u_recorder.input_side_present,
                         dut.u_core.u_trace.u_recorder.input_side_lost,
                         dut.u_core.u_trace.u_recorder.input_tx_events}));
  end

  for (genvar port = 0; port < 4; port++) begin : g_probe
    always @(posedge dut.u_core.rx_word_clock[port / 2]) begin
      if (started && dut.u_core.probe_write[port])
        tb_probe_write(port, $time,
                       64'(dut.u_core.probe_column[port][39:0]),
                       64'(dut.u_core.probe_column[port][79:40]),
                       64'(dut.u_core.probe_column[port][119:80]),
                       64'(dut.u_core.probe_column[port][159:120]));
    end
  end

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
