// ============================================================================
// bridge_tb.sv
// Bridge, register map and counter unit testbench
// ============================================================================

`timescale 1ns/1ps

module bridge_tb;
  import efifo_pkg::*;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  logic usb_clock = 1'b0;
  logic tx_clock  = 1'b0;
  logic rx_clock  = 1'b0;
  logic sdram_clock = 1'b0;
  logic reset_n   = 1'b0;

  always #8.333 usb_clock   = !usb_clock;
  always #10.0  tx_clock    = !tx_clock;
  always #10.05 rx_clock    = !rx_clock;
  always #4.0   sdram_clock = !sdram_clock;

  logic       bus_reset_n;
  logic       tx_config_reset_n;
  logic       rx_config_reset_n;
  logic [1:0] rx_word_reset_n;
  logic [1:0] rx_sclk_reset_n;
  logic [1:0] rx_copy_reset_n;
  logic       tx_word_reset_n;
  logic [1:0] tx_sclk_reset_n;
  logic       sdram_reset_n;
  logic [3:0] domain_reset;

  reset_control u_reset_control (
    .reset_n           (reset_n),
    .domain_reset      (domain_reset),
    .rx_pll_locked     (2'b11),
    .tx_pll_locked     (2'b11),
    .rx_word_clock     ({2{rx_clock}}),
    .rx_sclk           ({2{sdram_clock}}),
    .tx_word_clock     (tx_clock),
    .tx_sclk           ({2{sdram_clock}}),
    .sdram_clock       (sdram_clock),
    .bus_clock         (usb_clock),
    .rx_word_reset_n   (rx_word_reset_n),
    .rx_sclk_reset_n   (rx_sclk_reset_n),
    .rx_config_reset_n (rx_copy_reset_n),
    .tx_word_reset_n   (tx_word_reset_n),
    .tx_sclk_reset_n   (tx_sclk_reset_n),
    .tx_config_reset_n (tx_config_reset_n),
    .sdram_reset_n     (sdram_reset_n),
    .bus_reset_n       (bus_reset_n)
  );

  assign rx_config_reset_n = rx_copy_reset_n[0];

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  tri   [7:0] usb_data;
  logic [7:0] usb_data_out;
  logic       usb_data_enable;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;
  logic [7:0] device_data;

  assign usb_data = usb_data_enable ? usb_data_out : 'z;
  assign usb_data = !usb_oe_n ? device_data : 'z;

  port_config_t [PORTS-1:0]    port_config;
  logic [1:0]                  lost          = 2'b11;
  logic [1:0]                  rx_pll_locked = 2'b00;
  logic [1:0]                  tx_pll_locked = 2'b00;
  logic [PORTS-1:0]            aligned       = '0;
  logic [PORTS-1:0][1:0]       engine_state  = '0;
  logic [3:0]                  in_reset      = 4'hF;
  logic [PORTS-1:0][LANES-1:0] lane_locked   = '0;
  logic [5:0][PORTS-1:0]       tx_event      = '0;
  logic [2:0][PORTS-1:0]       rx_event      = '0;
  logic [PORTS-1:0][LANES-1:0] code_error    = '0;

  bus_harness u_harness (
    .usb_clock       (usb_clock),
    .bus_reset_n     (bus_reset_n),
    .usb_data_in     (usb_data),
    .usb_data_out    (usb_data_out),
    .usb_data_enable (usb_data_enable),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .port_config     (port_config),
    .domain_reset    (domain_reset),
    .lost            (lost),
    .rx_pll_locked   (rx_pll_locked),
    .tx_pll_locked   (tx_pll_locked),
    .aligned         (aligned),
    .engine_state    (engine_state),
    .in_reset        (in_reset),
    .lane_locked     (lane_locked),
    .tx_clock        (tx_clock),
    .tx_reset_n      (tx_config_reset_n),
    .tx_event        (tx_event),
    .rx_clock        (rx_clock),
    .rx_reset_n      (rx_config_reset_n),
    .rx_event        (rx_event),
    .code_error      (code_error)
  );

  // Lone counter for the coincident clear
  logic [2:0]  lone_gray  = '0;
  logic        lone_clear = 1'b0;
  logic [31:0] lone_value;

  event_counter u_lone_counter (
    .clock   (usb_clock),
    .reset_n (bus_reset_n),
    .gray    (lone_gray),
    .clear   (lone_clear),
    .value   (lone_value)
  );

  // ------------------------------------------------------------------
  // Verdicts
  // ------------------------------------------------------------------
  string mutate;
  int    checks   = 0;
  int    failures = 0;

  function automatic void check(string name, bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s at %0t", name, message, $time);
    end
  endfunction

  function automatic bit mutated(string name);
    return mutate == name;
  endfunction

  // ------------------------------------------------------------------
  // Bridge device model
  // ------------------------------------------------------------------
  byte unsigned to_device[$];
  byte unsigned from_device[$];
  int           stall_percent = 30;
  int           replies_done  = 0;
  int           wake_pulses   = 0;
  logic         oe_n_previous = 1'b1;

  // Flags change after the edge, data follow the head of the queue
  always @(posedge usb_clock) begin
    if (!usb_oe_n && !usb_rd_n && !usb_rxf_n) void'(to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) begin
      from_device.push_back(usb_data);
      check("protocol", usb_data_enable, "write strobe without data driven");
    end
    if (reset_n && bus_reset_n) begin
      if (!usb_rd_n)
        check("protocol", !usb_oe_n && !oe_n_previous, "read strobe without output enable a cycle ahead");
      if (usb_data_enable)
        check("protocol", usb_oe_n && oe_n_previous, "data driven within a cycle of output enable");
      if (!usb_siwu_n) wake_pulses++;
    end
    oe_n_previous <= usb_oe_n;

    usb_rxf_n   <= !(to_device.size() > 0 && $urandom_range(99) >= stall_percent);
    usb_txe_n   <= $urandom_range(99) < stall_percent;
  end

  always_comb device_data = to_device.size() > 0 ? to_device[0] : 8'hEE;

  // ------------------------------------------------------------------
  // Host side
  // ------------------------------------------------------------------
  task automatic send(byte unsigned bytes[$]);
    foreach (bytes[i]) to_device.push_back(bytes[i]);
  endtask

  task automatic receive(int count, output byte unsigned bytes[$], input string name);
    int waited = 0;
    while (from_device.size() < count && waited < 2000) begin
      @(posedge usb_clock);
      waited++;
    end
    check(name, from_device.size() >= count, $sformatf("reply of %0d bytes not complete", count));
    bytes = {};
    repeat (count) if (from_device.size() > 0) bytes.push_back(from_device.pop_front());
    // The wake pulse follows the last byte
    repeat (4) @(posedge usb_clock);
    replies_done++;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                output byte unsigned status, input string name);
    byte unsigned reply[$];
    send('{8'h57, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
    receive(2, reply, name);
    check(name, reply.size() == 2 && reply[0] == 8'h57, "write reply does not echo W");
    status = reply.size() == 2 ? reply[1] : 8'hFF;
  endtask

  task automatic register_read(input logic [15:0] address, output byte unsigned status,
                               output logic [31:0] data, input string name);
    byte unsigned reply[$];
    send('{8'h52, address[15:8], address[7:0]});
    receive(6, reply, name);
    check(name, reply.size() == 6 && reply[0] == 8'h52, "read reply does not echo R");
    status = reply.size() == 6 ? reply[1] : 8'hFF;
    data   = reply.size() == 6 ? {reply[2], reply[3], reply[4], reply[5]} : 'x;
  endtask

  task automatic bulk(input logic [31:0] start, input logic [31:0] length,
                      output byte unsigned status, input string name);
    byte unsigned reply[$];
    send('{8'h42, start[31:24], start[23:16], start[15:8], start[7:0],
           length[31:24], length[23:16], length[15:8], length[7:0]});
    receive(2, reply, name);
    check(name, reply.size() == 2 && reply[0] == 8'h42, "bulk reply does not echo B");
    status = reply.size() == 2 ? reply[1] : 8'hFF;
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, byte unsigned expected, string name);
    byte unsigned status;
    register_write(address, data, status, name);
    check(name, status == expected,
          $sformatf("write 0x%04h = 0x%08h gave status 0x%02h, expected 0x%02h", address, data, status, expected));
  endtask

  task automatic expect_read(logic [15:0] address, byte unsigned expected_status,
                             logic [31:0] expected_data, string name);
    byte unsigned status;
    logic [31:0]  data;
    register_read(address, status, data, name);
    check(name, status == expected_status && data === expected_data,
          $sformatf("read 0x%04h gave 0x%02h 0x%08h, expected 0x%02h 0x%08h",
                    address, status, data, expected_status, expected_data));
  endtask

  // Stimulus changes 1 ns after an edge to stay clear of the sampling flops
  task automatic pulse_tx(int kind, int port, int count);
    repeat (count) begin
      @(posedge tx_clock) #1 tx_event[kind][port] = 1'b1;
      @(posedge tx_clock) #1 tx_event[kind][port] = 1'b0;
    end
  endtask

  task automatic pulse_lane(int port, int lane, int count);
    repeat (count) begin
      @(posedge rx_clock) #1 code_error[port][lane] = 1'b1;
    end
    @(posedge rx_clock) #1 code_error[port][lane] = 1'b0;
  endtask

  function automatic logic [15:0] port_address(int port, int offset);
    return 16'(16'h0100 + 16'h0040 * port + offset);
  endfunction

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    byte unsigned status;
    logic [31:0]  data;
    byte unsigned reply[$];

    if (!$value$plusargs("mutate=%s", mutate)) mutate = "";
    if (mutate != "") $display("mutation %s", mutate);
    if (mutated("siwu"))     force u_harness.u_bridge.siwu_n = 1'b1;
    if (mutated("protocol")) force u_harness.u_bridge.data_enable = 1'b1;

    repeat (5) @(posedge usb_clock);
    #1 reset_n = 1'b1;
    repeat (5) @(posedge usb_clock);

    // Identification and status
    expect_read(mutated("identification") ? 16'h0008 : 16'h0000, 8'h00, 32'h45464946, "identification");
    expect_read(16'h0004, 8'h00, 32'h00000001, "identification");
    expect_read(16'h0010, 8'h00, mutated("status") ? 32'h0F000000 : 32'h0F000003, "status");
    lost          = 2'b01;
    rx_pll_locked = 2'b11;
    tx_pll_locked = 2'b10;
    aligned       = 4'b1010;
    engine_state  = {2'd3, 2'd2, 2'd1, 2'd0};
    in_reset      = 4'b1000;
    lane_locked   = 16'hA55A;
    expect_read(16'h0010, 8'h00, 32'h08E40A2D, "status");
    expect_read(16'h0018, 8'h00, mutated("status") ? 32'h0000A55B : 32'h0000A55A, "status");

    // Reset values of every port
    if (mutated("reset_values")) expect_write(port_address(1, 8'h10), 2, 8'h00, "mutation");
    for (int port = 0; port < PORTS; port++) begin
      expect_read(port_address(port, 8'h00), 8'h00, 0,    "reset_values");
      expect_read(port_address(port, 8'h04), 8'h00, 0,    "reset_values");
      expect_read(port_address(port, 8'h08), 8'h00, 2,    "reset_values");
      expect_read(port_address(port, 8'h0C), 8'h00, 1,    "reset_values");
      expect_read(port_address(port, 8'h10), 8'h00, 3,    "reset_values");
      expect_read(port_address(port, 8'h14), 8'h00, 1000, "reset_values");
      check("reset_values", port_config[port] == PORT_CONFIG_RESET, $sformatf("port %0d configuration", port));
    end

    // Write and read back
    expect_write(port_address(2, 8'h04), mutated("write_read") ? 21 : 20, 8'h00, "write_read");
    expect_read(port_address(2, 8'h04), 8'h00, 20, "write_read");
    check("write_read", port_config[2].watermark == 5'd20, "port 2 effective watermark");
    expect_write(port_address(3, 8'h00), 1, 8'h00, "write_read");
    check("write_read", port_config[3].mode && port_config[3].watermark == 5'd16,
          "port 3 in 257b with the default watermark");
    expect_write(port_address(3, 8'h14), 40, 8'h00, "write_read");
    expect_read(port_address(3, 8'h14), 8'h00, 40, "write_read");
    expect_write(port_address(1, 8'h0C), 15, 8'h00, "write_read");
    check("write_read", port_config[1].min_gap == 4'd15, "port 1 minimum gap");

    // Range refusal, register unchanged
    expect_write(port_address(0, 8'h04), mutated("range") ? 9 : 7, 8'h02, "range");
    expect_write(port_address(0, 8'h04), 31,           8'h02, "range");
    expect_write(port_address(0, 8'h04), 32'h100000C, 8'h02, "range");
    expect_write(port_address(0, 8'h00), 2,            8'h02, "range");
    expect_write(port_address(0, 8'h08), 0,            8'h02, "range");
    expect_write(port_address(0, 8'h08), 5,            8'h02, "range");
    expect_write(port_address(0, 8'h0C), 0,            8'h02, "range");
    expect_write(port_address(0, 8'h0C), 16,           8'h02, "range");
    expect_write(port_address(0, 8'h10), 0,            8'h02, "range");
    expect_write(port_address(0, 8'h10), 4,            8'h02, "range");
    expect_write(port_address(0, 8'h14), 39,           8'h02, "range");
    expect_write(port_address(0, 8'h14), 1001,         8'h02, "range");
    expect_write(16'h0014, 32'h10, 8'h02, "range");
    expect_read(port_address(0, 8'h04), 8'h00, 0,    "range");
    expect_read(port_address(0, 8'h08), 8'h00, 2,    "range");
    expect_read(port_address(0, 8'h14), 8'h00, 1000, "range");
    check("range", port_config[0] == PORT_CONFIG_RESET, "port 0 configuration changed");

    // Watermark less hysteresis, and the 257b cap
    expect_write(port_address(0, 8'h04), 8,  8'h00, "watermark_rules");
    expect_write(port_address(0, 8'h08), 3,  8'h02, "watermark_rules");
    expect_write(port_address(0, 8'h04), 28, 8'h00, "watermark_rules");
    expect_write(port_address(0, 8'h08), 4,  8'h00, "watermark_rules");
    expect_write(port_address(0, 8'h04), mutated("watermark_rules") ? 10 : 9, 8'h02, "watermark_rules");
    expect_write(port_address(0, 8'h00), 1,  8'h02, "watermark_rules");
    expect_write(port_address(3, 8'h04), 28, 8'h02, "watermark_rules");
    expect_write(port_address(3, 8'h04), 27, 8'h00, "watermark_rules");
    expect_write(port_address(0, 8'h04), 0,  8'h00, "watermark_rules");
    expect_write(port_address(0, 8'h00), 1,  8'h00, "watermark_rules");
    check("watermark_rules", port_config[0].watermark == 5'd16 && port_config[0].hysteresis == 3'd4,
          "port 0 at the 257b default with hysteresis 4");

    // Unmapped and read-only addresses
    expect_read(mutated("unmapped") ? 16'h0004 : 16'h0008, 8'h01, 0, "unmapped");
    expect_read(16'h000C, 8'h01, 0, "unmapped");
    expect_read(16'h001C, 8'h01, 0, "unmapped");
    expect_read(16'h0102, 8'h01, 0, "unmapped");
    expect_read(16'h0218, 8'h01, 0, "unmapped");
    expect_read(16'h021C, 8'h01, 0, "unmapped");
    expect_read(16'h0300, 8'h01, 0, "unmapped");
    expect_read(16'hFFFC, 8'h01, 0, "unmapped");
    expect_write(16'h0000, 0, 8'h01, "unmapped");
    expect_write(16'h0010, 0, 8'h01, "unmapped");
    expect_write(16'h0018, 0, 8'h01, "unmapped");
    expect_write(16'h0105, 1, 8'h01, "unmapped");
    expect_write(16'h0210, 1, 8'h01, "unmapped");
    expect_write(16'h0214, 1, 8'h01, "unmapped");

    // Trace registers without a trace unit
    expect_read(16'h0200, 8'h00, 0,         "trace");
    expect_read(16'h0204, 8'h00, 0,         "trace");
    expect_read(16'h0208, 8'h00, 0,         "trace");
    expect_read(16'h020C, 8'h00, 1_800_000, "trace");
    expect_read(16'h0210, 8'h00, 0,         "trace");
    expect_read(16'h0214, 8'h00, 0,         "trace");
    expect_write(16'h0200, 32'h0000_0102, 8'h00, "trace");
    expect_write(16'h0200, 32'h0000_0300, 8'h02, "trace");
    expect_write(16'h0200, 32'h0000_0008, 8'h02, "trace");
    if (mutated("trace")) in_reset = 4'b0000;
    expect_write(16'h0200, 32'h0000_0011, 8'h03, "trace");
    expect_write(16'h0200, 32'h0000_0020, 8'h03, "trace");
    expect_read(16'h0200, 8'h00, 32'h0000_0102, "trace");
    in_reset = 4'b0000;
    expect_write(16'h0200, 32'h0000_0013, 8'h00, "trace");
    expect_read(16'h0200, 8'h00, 32'h0000_0003, "trace");
    in_reset = 4'b1000;
    expect_write(16'h0204, 32'hA5A5_0F0F, 8'h00, "trace");
    expect_read(16'h0204, 8'h00, 32'hA5A5_0F0F, "trace");
    expect_write(16'h0208, 32'h1234_5678, 8'h00, "trace");
    expect_read(16'h0208, 8'h00, 32'h1234_5678, "trace");
    expect_write(16'h020C, 3_600_001, 8'h02, "trace");
    expect_write(16'h020C, 3_600_000, 8'h00, "trace");
    expect_read(16'h020C, 8'h00, 3_600_000, "trace");

    // Bytes that start no command
    send('{8'h00, mutated("dropped_byte") ? 8'h57 : 8'h58, 8'hFF});
    expect_read(16'h0000, 8'h00, 32'h45464946, "dropped_byte");
    repeat (50) @(posedge usb_clock);
    check("dropped_byte", from_device.size() == 0 && to_device.size() == 0, "stray reply bytes");

    // Bulk readout
    bulk(0, 16, status, "bulk");
    check("bulk", status == 8'h03, $sformatf("valid readout gave 0x%02h", status));
    bulk(32'h00FFFFFF, 32'h01000000, status, "bulk");
    check("bulk", status == 8'h03, $sformatf("longest readout gave 0x%02h", status));
    bulk(32'h01000000, 1, status, "bulk");
    check("bulk", status == 8'h02, $sformatf("start above the part gave 0x%02h", status));
    bulk(0, mutated("bulk") ? 1 : 0, status, "bulk");
    check("bulk", status == 8'h02, $sformatf("zero length gave 0x%02h", status));
    bulk(0, 32'h01000001, status, "bulk");
    check("bulk", status == 8'h02, $sformatf("length above the part gave 0x%02h", status));
    repeat (50) @(posedge usb_clock);
    check("bulk", from_device.size() == 0, "words after a refused readout");

    // Counters
    pulse_tx(0, 1, mutated("counters") ? 6 : 5);
    pulse_tx(5, 2, 2);
    for (int index = 0; index < 7; index++) begin
      @(posedge rx_clock) #1 rx_event[2][3] = 1'b1;
    end
    @(posedge rx_clock) #1 rx_event[2][3] = 1'b0;
    pulse_lane(0, 2, 4);
    fork
      pulse_lane(0, 3, 9);
      pulse_lane(0, 1, 9);
    join
    repeat (10) @(posedge usb_clock);
    expect_read(port_address(1, 8'h20), 8'h00, 5,  "counters");
    expect_read(port_address(2, 8'h34), 8'h00, 2,  "counters");
    expect_read(port_address(3, 8'h38), 8'h00, 7,  "counters");
    expect_read(port_address(0, 8'h3C), 8'h00, 22, "counters");
    expect_read(port_address(0, 8'h20), 8'h00, 0,  "counters");
    expect_write(port_address(1, 8'h20), 32'hDEADBEEF, 8'h00, "counters");
    expect_read(port_address(1, 8'h20), 8'h00, 0, "counters");
    pulse_tx(0, 1, 3);
    repeat (10) @(posedge usb_clock);
    expect_read(port_address(1, 8'h20), 8'h00, 3, "counters");
    for (int offset = 8'h18; offset <= 8'h3C; offset += 4) begin
      expect_write(port_address(0, offset), 0, 8'h00, "counters");
      expect_read(port_address(0, offset), 8'h00, 0, "counters");
    end

    // Saturation
    force u_harness.u_registers.g_counter[2].g_kind[7].u_counter.value =
      mutated("saturation") ? 32'hFFFFFFF0 : 32'hFFFFFFFE;
    @(posedge usb_clock);
    release u_harness.u_registers.g_counter[2].g_kind[7].u_counter.value;
    pulse_tx(5, 2, 3);
    repeat (10) @(posedge usb_clock);
    expect_read(port_address(2, 8'h34), 8'h00, 32'hFFFFFFFF, "saturation");

    // Clear and increment in one cycle
    @(posedge usb_clock) #1 lone_gray = 3'b001;
    repeat (6) @(posedge usb_clock);
    #1 check("coincident_clear", lone_value == 1, $sformatf("lone counter %0d before the clear", lone_value));
    @(posedge usb_clock) #1 lone_gray = 3'b011;
    @(posedge usb_clock);
    if (mutated("coincident_clear")) @(posedge usb_clock);
    @(posedge usb_clock) #1 lone_clear = 1'b1;
    #2 check("coincident_clear", u_lone_counter.increment == 6'd1, "clear not in the cycle of the increment");
    @(posedge usb_clock) #1 lone_clear = 1'b0;
    repeat (4) @(posedge usb_clock);
    check("coincident_clear", lone_value == 1, $sformatf("lone counter %0d after the coincident clear", lone_value));

    // Domain reset register
    check("domain_reset", rx_word_reset_n == 2'b11 && tx_word_reset_n && sdram_reset_n,
          "a domain in reset before the register is written");
    expect_write(16'h0014, mutated("domain_reset") ? 32'h0 : 32'h1, 8'h00, "domain_reset");
    repeat (4) @(posedge usb_clock);
    check("domain_reset", rx_word_reset_n == 2'b10 && rx_sclk_reset_n == 2'b10 && tx_word_reset_n && sdram_reset_n,
          "bit 0 does not hold the host receive domains alone");
    expect_write(16'h0014, 32'hE, 8'h00, "domain_reset");
    repeat (4) @(posedge usb_clock);
    check("domain_reset", rx_word_reset_n == 2'b01 && !tx_word_reset_n && tx_sclk_reset_n == 2'b00 && !sdram_reset_n,
          "bits 3:1 do not hold the line receive, transmit and SDRAM domains");
    expect_read(16'h0014, 8'h00, 32'hE, "domain_reset");
    expect_write(16'h0014, 32'h0, 8'h00, "domain_reset");
    repeat (4) @(posedge usb_clock);
    check("domain_reset", rx_word_reset_n == 2'b11 && tx_word_reset_n && sdram_reset_n,
          "domains not released");
    expect_read(16'h0100, 8'h00, 1, "domain_reset");

    // Device reset in the middle of a request
    send('{8'h57, 8'h01, 8'h04});
    repeat (40) @(posedge usb_clock);
    #1 reset_n = mutated("reset_request");
    repeat (3) @(posedge usb_clock);
    #1 reset_n = 1'b1;
    to_device.delete();
    repeat (5) @(posedge usb_clock);
    expect_read(16'h0104, 8'h00, 0, "reset_request");
    expect_read(16'h0100, 8'h00, 0, "reset_request");

    // Back-to-back requests without stalls
    stall_percent = 0;
    for (int index = 0; index < 8; index++) begin
      expect_write(port_address(index % 4, 8'h0C), 32'(index + (mutated("back_to_back") ? 3 : 2)), 8'h00,
                   "back_to_back");
      expect_read(port_address(index % 4, 8'h0C), 8'h00, 32'(index + 2), "back_to_back");
    end

    // One wake pulse per reply
    repeat (20) @(posedge usb_clock);
    check("siwu", wake_pulses == replies_done,
          $sformatf("%0d wake pulses for %0d replies", wake_pulses, replies_done));

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) $display("PASS");
    else               $display("FAILED");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
