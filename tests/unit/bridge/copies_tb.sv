// ============================================================================
// copies_tb.sv
// Domain copies and counters through a bus reset alone
// ============================================================================

`timescale 1ns/1ps

module copies_tb;
  import efifo_pkg::*;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  localparam real BUS_PERIOD = 16.666;

  logic usb_clock   = 1'b0;
  logic tx_clock    = 1'b0;
  logic sdram_clock = 1'b0;
  logic [1:0] rx_clock = '0;

  always #8.333 usb_clock   = !usb_clock;
  always #10.0  tx_clock    = !tx_clock;
  always #4.0   sdram_clock = !sdram_clock;
  always #10.05 rx_clock[0] = !rx_clock[0];
  initial begin
    #3.1;
    forever #9.95 rx_clock[1] = !rx_clock[1];
  end

  logic       reset_n  = 1'b0;
  logic       bus_hold = 1'b0;
  logic       bus_reset_n;
  logic       bus_config_reset_n;
  logic       copy_reset_n;
  logic [1:0] rx_word_reset_n;
  logic [1:0] rx_sclk_reset_n;
  logic [1:0] rx_config_reset_n;
  logic       tx_word_reset_n;
  logic [1:0] tx_sclk_reset_n;
  logic       tx_config_reset_n;
  logic       sdram_reset_n;
  logic       unused_bus_reset_n;
  logic [3:0] domain_reset;

  reset_control u_reset_control (
    .reset_n            (reset_n),
    .domain_reset       (domain_reset),
    .rx_pll_locked      (2'b11),
    .tx_pll_locked      (2'b11),
    .rx_gearing_ready   (2'b11),
    .tx_gearing_ready   (2'b11),
    .rx_gearing_reset   (2'b00),
    .tx_gearing_reset   (2'b00),
    .rx_word_clock      (rx_clock),
    .rx_sclk            ({2{sdram_clock}}),
    .tx_word_clock      (tx_clock),
    .tx_sclk            ({2{sdram_clock}}),
    .sdram_clock        (sdram_clock),
    .bus_clock          (usb_clock),
    .rx_word_reset_n    (rx_word_reset_n),
    .rx_sclk_reset_n    (rx_sclk_reset_n),
    .rx_config_reset_n  (rx_config_reset_n),
    .tx_word_reset_n    (tx_word_reset_n),
    .tx_sclk_reset_n    (tx_sclk_reset_n),
    .tx_config_reset_n  (tx_config_reset_n),
    .sdram_reset_n      (sdram_reset_n),
    .bus_reset_n        (unused_bus_reset_n),
    .bus_config_reset_n (bus_config_reset_n)
  );

  // The bus domain is reset alone here, as the top-level testbench does by
  // forcing bus_reset_n of efifo_core.
  lib_reset_sync u_bus_reset (
    .clock         (usb_clock),
    .async_reset_n (reset_n && !bus_hold),
    .reset_n       (bus_reset_n)
  );

  assign copy_reset_n = bus_config_reset_n;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic        bus_request    = 1'b0;
  logic        bus_write      = 1'b0;
  logic [15:0] bus_address    = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic [31:0] bus_read_data;
  logic [1:0]  bus_status;

  port_config_t [PORTS-1:0] bus_config;
  port_config_t [PORTS-1:0] rx_config;
  port_config_t [PORTS-1:0] tx_config;

  logic [PORTS-1:0][1:0]       engine_state  = '0;
  logic [PORTS-1:0]            unaligned     = '1;
  logic [1:0]                  lost          = 2'b11;
  logic [PORTS-1:0][LANES-1:0] rx_locked     = '0;
  logic [1:0]                  rx_pll_locked = 2'b11;
  logic [1:0]                  tx_pll_locked = 2'b11;

  logic [PORTS-1:0][1:0]       status_engine_state;
  logic [PORTS-1:0]            status_aligned;
  logic [1:0]                  status_lost;
  logic [PORTS-1:0][LANES-1:0] status_lane_locked;
  logic [1:0]                  status_rx_pll_locked;
  logic [1:0]                  status_tx_pll_locked;
  logic [1:0]                  bus_side_ready;
  logic                        bus_tx_ready;
  logic                        bus_sdram_ready;
  logic [3:0]                  status_in_reset;

  logic [5:0][PORTS-1:0]                   tx_event   = '0;
  logic [PORTS-1:0][LANES-1:0]             code_error = '0;
  logic [5:0][PORTS-1:0][2:0]              tx_gray;
  logic [PORTS-1:0][8:0][2:0]              event_gray;
  logic [PORTS-1:0][LANES-1:0][2:0]        code_error_gray;
  logic [PORTS-1:0][1:0][2*LANES-1:0][2:0] bank_error_gray;

  bus_copies u_copies (
    .bus_clock          (usb_clock),
    .bus_config_reset_n (copy_reset_n),
    .rx_word_clock      (rx_clock),
    .rx_config_reset_n  (rx_config_reset_n),
    .tx_word_clock      (tx_clock),
    .tx_config_reset_n  (tx_config_reset_n),
    .bus_config         (bus_config),
    .rx_config          (rx_config),
    .tx_config          (tx_config),
    .engine_state       (engine_state),
    .unaligned          (unaligned),
    .lost               (lost),
    .rx_locked          (rx_locked),
    .rx_pll_locked      (rx_pll_locked),
    .tx_pll_locked      (tx_pll_locked),
    .rx_word_reset_n    (rx_word_reset_n),
    .tx_word_reset_n    (tx_word_reset_n),
    .sdram_reset_n      (sdram_reset_n),
    .bus_engine_state   (status_engine_state),
    .bus_aligned        (status_aligned),
    .bus_lost           (status_lost),
    .bus_lane_locked    (status_lane_locked),
    .bus_rx_pll_locked  (status_rx_pll_locked),
    .bus_tx_pll_locked  (status_tx_pll_locked),
    .bus_side_ready     (bus_side_ready),
    .bus_tx_ready       (bus_tx_ready),
    .bus_sdram_ready    (bus_sdram_ready)
  );

  assign status_in_reset = {!bus_sdram_ready, !bus_tx_ready, ~bus_side_ready | status_lost};

  register_block u_registers (
    .clock              (usb_clock),
    .reset_n            (bus_reset_n),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (bus_done),
    .bus_read_data      (bus_read_data),
    .bus_status         (bus_status),
    .port_config        (bus_config),
    .domain_reset       (domain_reset),
    .trace_request      (),
    .trace_command      (),
    .trace_port         (),
    .trace_source       (),
    .trace_mask         (),
    .trace_compare      (),
    .trace_post         (),
    .trace_done         (1'b0),
    .trace_refused      (1'b0),
    .trace_status       (5'd0),
    .trace_stop_address (24'd0),
    .lost               (status_lost),
    .rx_pll_locked      (status_rx_pll_locked),
    .tx_pll_locked      (status_tx_pll_locked),
    .aligned            (status_aligned),
    .engine_state       (status_engine_state),
    .in_reset           (status_in_reset),
    .lane_locked        (status_lane_locked),
    .event_gray         (event_gray),
    .code_error_gray    (code_error_gray),
    .bank_error_gray    (bank_error_gray)
  );

  // Transmit events and coding errors; the other counts stand still
  event_counter_source #(.SOURCES(6 * PORTS)) u_tx_events (
    .clock   (tx_clock),
    .reset_n (tx_config_reset_n),
    .pulse   (tx_event),
    .gray    (tx_gray)
  );

  event_counter_source #(.SOURCES(PORTS * LANES)) u_lane_events (
    .clock   (rx_clock[0]),
    .reset_n (rx_config_reset_n[0]),
    .pulse   (code_error),
    .gray    (code_error_gray)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign event_gray[port] = {3'd0, tx_gray[5][port], tx_gray[4][port], tx_gray[3][port],
                               tx_gray[2][port], tx_gray[1][port], tx_gray[0][port], 3'd0, 3'd0};
  end

  assign bank_error_gray = '0;

  // ------------------------------------------------------------------
  // Verdicts
  // ------------------------------------------------------------------
  int checks   = 0;
  int failures = 0;

  function automatic void check(string name, bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s at %0t", name, message, $time);
    end
  endfunction

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data, input string name);
    int waited;
    @(posedge usb_clock);
    #1;
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    @(posedge usb_clock);
    #1;
    bus_request = 1'b0;
    waited      = 0;
    while (!bus_done && waited < 100) begin
      @(posedge usb_clock);
      #1;
      waited++;
    end
    check(name, bus_done, $sformatf("no answer to the access of 0x%04h", address));
    status    = bus_status;
    read_data = bus_read_data;
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, string name);
    logic [1:0]  status;
    logic [31:0] read_data;
    access(1'b1, address, data, status, read_data, name);
    check(name, status == 2'd0, $sformatf("write of %0d to 0x%04h answered %0d", data, address, status));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string name);
    logic [1:0]  status;
    logic [31:0] read_data;
    access(1'b0, address, 0, status, read_data, name);
    check(name, status == 2'd0 && read_data == expected,
          $sformatf("read of 0x%04h gave %0d with status %0d, expected %0d", address, read_data, status, expected));
  endtask

  task automatic wait_bus(int cycles);
    repeat (cycles) @(posedge usb_clock);
    #1;
  endtask

  function automatic logic [15:0] port_address(int port, logic [7:0] offset);
    return 16'h0100 + 16'(port * 'h40) + 16'(offset);
  endfunction

  // ------------------------------------------------------------------
  // Configuration copies
  // ------------------------------------------------------------------
  // From the assertion of a bus reset on, every copy must hold the
  // register reset values after the tenth edge of its clock. The index of
  // the last edge that left a copy differing is kept for each clock.
  localparam int COPY_BOUND = 10;

  bit expect_reset = 0;
  int rx_edges [2];
  int rx_last  [2];
  int tx_edges = 0;
  int tx_last  = 0;
  int worst_copy = 0;

  for (genvar side = 0; side < 2; side++) begin : g_rx_watch
    always @(posedge rx_clock[side]) begin
      if (expect_reset) begin
        if (rx_config[2 * side] != PORT_CONFIG_RESET || rx_config[2 * side + 1] != PORT_CONFIG_RESET)
          rx_last[side] = rx_edges[side];
        rx_edges[side]++;
      end
    end
  end

  always @(posedge tx_clock) begin
    if (expect_reset) begin
      for (int port = 0; port < PORTS; port++)
        if (tx_config[port] != PORT_CONFIG_RESET) tx_last = tx_edges;
      tx_edges++;
    end
  end

  function automatic port_config_t random_config();
    port_config_t value;
    value.mode        = 1'($urandom_range(1));
    value.watermark   = 5'($urandom_range(value.mode ? 27 : 30, 10));
    value.hysteresis  = 3'($urandom_range(4, 1));
    value.min_gap     = 4'($urandom_range(15, 1));
    value.recognition = 2'($urandom_range(3, 1));
    value.limit       = 10'($urandom_range(1000, 40));
    return value;
  endfunction

  task automatic write_config(int port, port_config_t value, string name);
    expect_write(port_address(port, 8'h00), 32'(value.mode), name);
    expect_write(port_address(port, 8'h04), 32'(value.watermark), name);
    expect_write(port_address(port, 8'h08), 32'(value.hysteresis), name);
    expect_write(port_address(port, 8'h0C), 32'(value.min_gap), name);
    expect_write(port_address(port, 8'h10), 32'(value.recognition), name);
    expect_write(port_address(port, 8'h14), 32'(value.limit), name);
  endtask

  task automatic check_copies(port_config_t expected [PORTS], string name, string message);
    for (int port = 0; port < PORTS; port++) begin
      check(name, rx_config[port] == expected[port], $sformatf("port %0d receive copy %0s", port, message));
      check(name, tx_config[port] == expected[port], $sformatf("port %0d transmit copy %0s", port, message));
    end
  endtask

  // Each round writes new values, then resets the bus from 0 to 12 bus
  // cycles after the last write, so that some resets meet a transfer in
  // flight. Every copy must follow the write, then the reset.
  task automatic scenario_config(int rounds);
    port_config_t written [PORTS];
    port_config_t reset   [PORTS];
    port_config_t value;
    string        name;
    name = "config_copies";
    foreach (reset[port]) reset[port] = PORT_CONFIG_RESET;
    for (int round = 0; round < rounds; round++) begin
      foreach (written[port]) written[port] = PORT_CONFIG_RESET;
      for (int port = 0; port < PORTS; port++) begin
        written[port] = random_config();
        write_config(port, written[port], name);
      end
      wait_bus(20);
      check_copies(written, name, "differs from the written value");

      value = written[round % PORTS];
      value.limit = value.limit == 10'd40 ? 10'd41 : value.limit - 10'd1;
      expect_write(port_address(round % PORTS, 8'h14), 32'(value.limit), name);
      repeat ($urandom_range(12)) @(posedge usb_clock);
      #($urandom_range(16000) / 1000.0);

      rx_edges     = '{0, 0};
      rx_last      = '{0, 0};
      tx_edges     = 0;
      tx_last      = 0;
      expect_reset = 1;
      bus_hold     = 1'b1;
      wait_bus(1 + $urandom_range(15));
      bus_hold = 1'b0;
      @(posedge bus_reset_n);
      wait_bus(20);
      check_copies(reset, name, "differs from the register reset values after the bus reset");
      for (int side = 0; side < 2; side++) begin
        check(name, rx_last[side] < COPY_BOUND,
              $sformatf("receive copy of side %0d differs after edge %0d of the bus reset", side, rx_last[side]));
        if (rx_last[side] + 1 > worst_copy) worst_copy = rx_last[side] + 1;
      end
      check(name, tx_last < COPY_BOUND, $sformatf("transmit copy differs after edge %0d of the bus reset", tx_last));
      if (tx_last + 1 > worst_copy) worst_copy = tx_last + 1;
      expect_reset = 0;

      expect_read(port_address(round % PORTS, 8'h04), 0, name);
      expect_read(port_address(round % PORTS, 8'h14), LIMIT_RESET, name);
    end
    $display("%s: %0d rounds, copies at the reset values from word clock edge %0d after the assertion at the latest",
             name, rounds, worst_copy);
  endtask

  // ------------------------------------------------------------------
  // Status copies
  // ------------------------------------------------------------------
  // The sources change in their own clocks, and a bus reset begins from
  // eight bus cycles before to eight after the change. At every bus edge
  // each copy holds the value before or after the change, and from 10 bus
  // cycles after the change (2 for the PLL locks) the value after it.
  localparam int STATUS_BOUND = 10;
  localparam int PLL_BOUND    = 2;

  typedef struct packed {
    logic [PORTS-1:0][1:0]       engine_state;
    logic [PORTS-1:0]            unaligned;
    logic [1:0]                  lost;
    logic [PORTS-1:0][LANES-1:0] rx_locked;
    logic [1:0]                  rx_pll_locked;
    logic [1:0]                  tx_pll_locked;
  } status_t;

  function automatic status_t seen_status();
    return '{engine_state: status_engine_state, unaligned: ~status_aligned, lost: status_lost,
             rx_locked: status_lane_locked, rx_pll_locked: status_rx_pll_locked,
             tx_pll_locked: status_tx_pll_locked};
  endfunction


  function automatic bit one_of(logic [15:0] seen, logic [15:0] first, logic [15:0] second);
    return seen == first || seen == second;
  endfunction

  function automatic bit fields_from(status_t seen, status_t old_value, status_t new_value);
    bit good;
    good = one_of(16'(seen.engine_state), 16'(old_value.engine_state), 16'(new_value.engine_state))
        && one_of(16'(seen.unaligned), 16'(old_value.unaligned), 16'(new_value.unaligned))
        && one_of(16'(seen.lost), 16'(old_value.lost), 16'(new_value.lost))
        && one_of(16'(seen.rx_pll_locked), 16'(old_value.rx_pll_locked), 16'(new_value.rx_pll_locked))
        && one_of(16'(seen.tx_pll_locked), 16'(old_value.tx_pll_locked), 16'(new_value.tx_pll_locked));
    for (int port = 0; port < PORTS; port++)
      good &= one_of(16'(seen.rx_locked[port]), 16'(old_value.rx_locked[port]), 16'(new_value.rx_locked[port]));
    return good;
  endfunction

  realtime changed [3];

  task automatic change_sources(status_t value);
    fork
      begin
        @(posedge tx_clock);
        #1;
        engine_state  = value.engine_state;
        unaligned     = value.unaligned;
        lost          = value.lost;
        tx_pll_locked = value.tx_pll_locked;
        changed[0]    = $realtime;
      end
      begin
        @(posedge rx_clock[0]);
        #1;
        rx_locked[1:0] = value.rx_locked[1:0];
        rx_pll_locked  = value.rx_pll_locked;
        changed[1]     = $realtime;
      end
      begin
        @(posedge rx_clock[1]);
        #1;
        rx_locked[3:2] = value.rx_locked[3:2];
        changed[2]     = $realtime;
      end
    join
  endtask

  function automatic bit after_bound(int index, int cycles);
    return $realtime >= changed[index] + cycles * BUS_PERIOD;
  endfunction

  task automatic scenario_status(int rounds);
    status_t     old_value;
    status_t     new_value;
    status_t     seen;
    logic [63:0] random_bits;
    int          offset;
    string       name;
    name = "status_copies";
    for (int round = 0; round < rounds; round++) begin
      old_value = '{engine_state: engine_state, unaligned: unaligned, lost: lost, rx_locked: rx_locked,
                 rx_pll_locked: rx_pll_locked, tx_pll_locked: tx_pll_locked};
      random_bits = {$urandom(), $urandom()};
      new_value       = random_bits[$bits(status_t)-1:0];
      changed     = '{1.0e12, 1.0e12, 1.0e12};
      offset      = $urandom_range(16);
      fork
        begin
          wait_bus(8);
          change_sources(new_value);
        end
        begin
          repeat (offset) @(posedge usb_clock);
          #($urandom_range(16000) / 1000.0);
          bus_hold = 1'b1;
          wait_bus(1 + $urandom_range(10));
          bus_hold = 1'b0;
        end
        for (int edge_index = 0; edge_index < 60; edge_index++) begin
          wait_bus(1);
          seen = seen_status();
          check(name, fields_from(seen, old_value, new_value),
                $sformatf("a copy holds neither the value before nor after the change, round %0d", round));
          if (after_bound(0, STATUS_BOUND))
            check(name, seen.engine_state == new_value.engine_state && seen.unaligned == new_value.unaligned
                     && seen.lost == new_value.lost,
                  $sformatf("the transmit status copy still differs %0.1f ns after the change, round %0d",
                            $realtime - changed[0], round));
          for (int side = 0; side < 2; side++)
            if (after_bound(1 + side, STATUS_BOUND))
              check(name, seen.rx_locked[2 * side +: 2] == new_value.rx_locked[2 * side +: 2],
                    $sformatf("the lane lock copy of side %0d still differs %0.1f ns after the change, round %0d",
                              side, $realtime - changed[1 + side], round));
          if (after_bound(0, PLL_BOUND))
            check(name, seen.tx_pll_locked == new_value.tx_pll_locked,
                  $sformatf("the transmit PLL lock copy still differs, round %0d", round));
          if (after_bound(1, PLL_BOUND))
            check(name, seen.rx_pll_locked == new_value.rx_pll_locked,
                  $sformatf("the receive PLL lock copy still differs, round %0d", round));
        end
      join
      wait (bus_reset_n);
      expect_read(16'h0018, 32'(new_value.rx_locked), name);
    end
  endtask

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------
  // Events before the bus reset are not counted after it, and events after
  // it are counted in full.
  task automatic pulse_events(int count);
    repeat (count) begin
      @(posedge tx_clock);
      #1 tx_event[0][1] = 1'b1;
      @(posedge tx_clock);
      #1 tx_event[0][1] = 1'b0;
      @(posedge rx_clock[0]);
      #1 code_error[2][3] = 1'b1;
      @(posedge rx_clock[0]);
      #1 code_error[2][3] = 1'b0;
    end
  endtask

  task automatic scenario_counters(int rounds);
    int    earlier;
    int    later;
    string name;
    name = "counter_reset";
    for (int round = 0; round < rounds; round++) begin
      earlier = 1 + $urandom_range(6);
      later   = $urandom_range(5);
      pulse_events(earlier);
      wait_bus($urandom_range(6));
      bus_hold = 1'b1;
      wait_bus(1 + $urandom_range(10));
      bus_hold = 1'b0;
      @(posedge bus_reset_n);
      wait_bus(10);
      expect_read(port_address(1, 8'h20), 0, name);
      expect_read(port_address(2, 8'h3C), 0, name);
      pulse_events(later);
      wait_bus(10);
      expect_read(port_address(1, 8'h20), later, name);
      expect_read(port_address(2, 8'h3C), later, name);
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);

    repeat (4) @(posedge usb_clock);
    #1 reset_n = 1'b1;
    @(posedge bus_reset_n);
    wait_bus(10);
    expect_read(16'h0010, 32'h0300_003F, "start");

    scenario_config(40);
    scenario_status(40);
    scenario_counters(12);

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) $display("PASS");
    $finish;
  end

  // Whole-run limit, so a hang is a failure
  initial begin
    #20ms;
    $display("FAIL timeout: run limit reached");
    $display("%0d checks, %0d failures", checks, failures + 1);
    $finish;
  end

endmodule
