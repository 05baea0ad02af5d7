// ============================================================================
// four_state_tb.sv
// Four-state reset run of the elaborated device
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  localparam longint RESET_RELEASE = 64'd4_000_000;
  localparam longint CHECK_START   = RESET_RELEASE;
  localparam longint RUN_END       = RESET_RELEASE + 64'd120_000_000;
  localparam longint SAMPLE_PERIOD = 64'd500;
  localparam longint SAMPLE_OFFSET = 64'd250;

  // 8b/10b IDLE from negative running disparity, bit a first
  localparam logic [0:39] IDLE_BITS = 40'b0011111010_1010100010_1010101010_1010101010;

  // ------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------
  logic        host_rx_clock = 1'b0;
  logic [7:0]  host_rx_lane  = 8'h00;
  wire         host_tx_clock;
  wire  [7:0]  host_tx_lane;
  logic        line_rx_clock = 1'b0;
  logic [7:0]  line_rx_lane  = 8'h00;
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
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  logic        usb_clock = 1'b0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b0;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;

  logic        reset_n;

  efifo_top dut (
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

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  always #4000 reference_clock_left  = !reference_clock_left;

  initial begin
    #1500;
    forever #4000 reference_clock_right = !reference_clock_right;
  end

  always #2000 host_rx_clock = !host_rx_clock;

  initial begin
    #700;
    forever #2000 line_rx_clock = !line_rx_clock;
  end

  // 60 MHz, 16,666 ps
  always begin
    #8333 usb_clock = 1'b1;
    #8333 usb_clock = 1'b0;
  end

  // ------------------------------------------------------------------
  // Receive lanes, IDLE words edge aligned with the forwarded clock
  // ------------------------------------------------------------------
  integer host_bit = 0;
  integer line_bit = 0;

  always @(host_rx_clock) begin
    for (int lane = 0; lane < 8; lane++)
      host_rx_lane[lane] <= IDLE_BITS[(host_bit + 3 * lane) % 40];
    host_bit <= (host_bit + 1) % 40;
  end

  always @(line_rx_clock) begin
    for (int lane = 0; lane < 8; lane++)
      line_rx_lane[lane] <= IDLE_BITS[(line_bit + 7 * lane) % 40];
    line_bit <= (line_bit + 1) % 40;
  end

  // ------------------------------------------------------------------
  // Bridge device and SDRAM data
  // ------------------------------------------------------------------
  // The device has no byte for the subsystem and drives usb_data only
  // while usb_oe_n is low. Nothing drives sdram_dq but the design.
  assign usb_data = usb_oe_n === 1'b0 ? 8'h00 : 8'hzz;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------
  // +hold_reset keeps the pin low for the whole run, which the activity
  // checks below must report
  initial begin
    reset_n = 1'b0;
    #(RESET_RELEASE);
    if (!$test$plusargs("hold_reset")) reset_n = 1'b1;
  end

  // ------------------------------------------------------------------
  // Checked outputs
  // ------------------------------------------------------------------
  // Pins and output enables that must be 0 or 1, then the bidirectional
  // buses, which may also be released
  `define FOUR_STATE_DRIVEN {                                              \
    sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, \
    sdram_ba, sdram_a, sdram_dqm,                                           \
    usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,                               \
    host_tx_clock, host_tx_lane, line_tx_clock, line_tx_lane,               \
    dut.sdram_dq_tristate, dut.usb_data_enable                              \
  }

  localparam int DRIVEN  = 80;
  localparam int BUS     = 40;
  localparam int OUTPUTS = DRIVEN + BUS;

  wire [DRIVEN-1:0] driven_pins = `FOUR_STATE_DRIVEN;
  wire [BUS-1:0]    bus_pins    = {sdram_dq, usb_data};

  initial
    if ($bits(`FOUR_STATE_DRIVEN) != DRIVEN)
      $fatal(1, "four-state: %0d driven signals listed, %0d named", $bits(`FOUR_STATE_DRIVEN), DRIVEN);

  function automatic int unknown_driven(input logic [DRIVEN-1:0] value);
    unknown_driven = 0;
    for (int i = 0; i < DRIVEN; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) unknown_driven++;
  endfunction

  function automatic int unknown_bus(input logic [BUS-1:0] value);
    unknown_bus = 0;
    for (int i = 0; i < BUS; i++)
      if (value[i] === 1'bx) unknown_bus++;
  endfunction

  // Bit names in the order of driven_pins and bus_pins, from bit 0
  function automatic string driven_name(input int i);
    if (i == 0)  return "usb_data_enable";
    if (i < 33)  return $sformatf("sdram_dq_tristate[%0d]", i - 1);
    if (i < 41)  return $sformatf("line_tx_lane[%0d]", i - 33);
    if (i == 41) return "line_tx_clock";
    if (i < 50)  return $sformatf("host_tx_lane[%0d]", i - 42);
    if (i == 50) return "host_tx_clock";
    if (i == 51) return "usb_siwu_n";
    if (i == 52) return "usb_oe_n";
    if (i == 53) return "usb_wr_n";
    if (i == 54) return "usb_rd_n";
    if (i < 59)  return $sformatf("sdram_dqm[%0d]", i - 55);
    if (i < 72)  return $sformatf("sdram_a[%0d]", i - 59);
    if (i < 74)  return $sformatf("sdram_ba[%0d]", i - 72);
    if (i == 74) return "sdram_we_n";
    if (i == 75) return "sdram_cas_n";
    if (i == 76) return "sdram_ras_n";
    if (i == 77) return "sdram_cs_n";
    if (i == 78) return "sdram_cke";
    return "sdram_clock";
  endfunction

  function automatic string bus_name(input int i);
    if (i < 8) return $sformatf("usb_data[%0d]", i);
    return $sformatf("sdram_dq[%0d]", i - 8);
  endfunction

  // ------------------------------------------------------------------
  // Sampling
  // ------------------------------------------------------------------
  longint samples      = 0;
  longint unknowns     = 0;
  longint first_x_time = -1;
  logic [DRIVEN-1:0] seen_unknown_driven = '0;
  logic [BUS-1:0]    seen_unknown_bus    = '0;

  task report_unknowns;
    for (int i = 0; i < DRIVEN; i++)
      if (driven_pins[i] !== 1'b0 && driven_pins[i] !== 1'b1 && !seen_unknown_driven[i]) begin
        seen_unknown_driven[i] = 1'b1;
        $display("four-state: %0t ps %s is %b", $time, driven_name(i), driven_pins[i]);
      end
    for (int i = 0; i < BUS; i++)
      if (bus_pins[i] === 1'bx && !seen_unknown_bus[i]) begin
        seen_unknown_bus[i] = 1'b1;
        $display("four-state: %0t ps %s is x", $time, bus_name(i));
      end
  endtask

  initial begin
    int count;
    #(CHECK_START + SAMPLE_OFFSET);
    while ($time < RUN_END) begin
      count = unknown_driven(driven_pins) + unknown_bus(bus_pins);
      samples++;
      if (count != 0) begin
        unknowns += count;
        if (first_x_time < 0) first_x_time = $time;
        report_unknowns();
      end
      #(SAMPLE_PERIOD);
    end
  end

  // A value that is unknown only between two samples is caught here. The
  // time from which every output stays known is kept for the summary.
  longint glitches    = 0;
  longint known_since = -1;

  always @(driven_pins or bus_pins)
    if (unknown_driven(driven_pins) + unknown_bus(bus_pins) != 0) begin
      known_since = -1;
      if ($time >= CHECK_START) begin
        glitches++;
        if (first_x_time < 0) first_x_time = $time;
        report_unknowns();
      end
    end else if (known_since < 0) begin
      known_since = $time;
    end

  // ------------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------------
  // SDRAM commands as {cs_n, ras_n, cas_n, we_n}
  integer precharges = 0;
  integer refreshes  = 0;
  integer mode_loads = 0;
  longint cke_rise   = -1;

  always @(posedge sdram_clock) begin
    if (sdram_cke === 1'b1 && cke_rise < 0) cke_rise = $time;
    if (sdram_cke === 1'b1)
      case ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})
        4'b0010: if (sdram_a[10] === 1'b1) precharges++;
        4'b0001: refreshes++;
        4'b0000: begin
          mode_loads++;
          $display("four-state: %0t ps LOAD MODE REGISTER a=0x%03h ba=%b", $time, sdram_a, sdram_ba);
        end
        default: ;
      endcase
  end

  // Transmit pins in the order of driven_pins, bits 33 to 50
  wire [17:0] tx_pins = driven_pins[50:33];
  logic [17:0] tx_previous = '0;
  logic [17:0] tx_toggled  = '0;

  always @(tx_pins)
    if ($time >= CHECK_START) begin
      tx_toggled  = tx_toggled | (tx_pins ^ tx_previous);
      tx_previous = tx_pins;
    end else begin
      tx_previous = tx_pins;
    end

  // Progress, every 10 us of simulated time
  initial forever begin
    #(64'd10_000_000);
    $display("four-state: at %0t ps", $time);
  end

  // ------------------------------------------------------------------
  // Summary
  // ------------------------------------------------------------------
  initial begin
    integer failures;
    #(RUN_END);
    failures = 0;
    $display("four-state: SDRAM CKE high at %0t ps, %0d PRECHARGE ALL, %0d AUTO REFRESH, %0d LOAD MODE REGISTER",
             cke_rise, precharges, refreshes, mode_loads);
    $display("four-state: every output known from %0t ps", known_since);
    $display("four-state: transmit pins toggled %b (host clock, host lanes 7:0, line clock, line lanes 7:0)",
             tx_toggled);
    if (cke_rise < 0 || precharges < 1 || refreshes < 9 || mode_loads != 1) begin
      $display("four-state: FAIL the SDRAM power-up sequence was not seen on the pins");
      failures++;
    end
    if (tx_toggled !== 18'h3ffff) begin
      $display("four-state: FAIL a transmit pin never toggled after %0t ps", CHECK_START);
      failures++;
    end
    if (unknowns != 0 || glitches != 0) begin
      $display("four-state: FAIL unknown outputs, the first at %0t ps", first_x_time);
      failures++;
    end
    $display("four-state: %0d outputs checked (%0d pins, 33 tristate and output enables) from %0t ps to %0t ps, %0d samples, %0d X/Z samples, %0d X/Z changes, end reached",
             OUTPUTS, OUTPUTS - 33, CHECK_START, RUN_END, samples, unknowns, glitches);
    if (failures != 0) $fatal(1, "four-state: %0d checks failed", failures);
    $finish;
  end

endmodule
