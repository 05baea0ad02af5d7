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
  logic usb_clock   = 1'b0;
  logic tx_clock    = 1'b0;
  logic rx_clock    = 1'b0;
  logic sdram_clock = 1'b0;
  logic reset_n     = 1'b0;

  localparam real BUS_PERIOD = 16.666;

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
    .rx_gearing_ready  (2'b11),
    .tx_gearing_ready  (2'b11),
    .rx_gearing_reset  (2'b00),
    .tx_gearing_reset  (2'b00),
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
  logic [7:0] device_data = 8'hEE;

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
  logic [1:0][PORTS-1:0][LANES-1:0] deskew_error  = '0;
  logic [1:0][PORTS-1:0][LANES-1:0] elastic_error = '0;

  logic        trace_request;
  logic [1:0]  trace_command;
  logic [1:0]  trace_port;
  logic [1:0]  trace_source;
  logic [31:0] trace_mask;
  logic [31:0] trace_compare;
  logic [21:0] trace_post;
  logic        trace_done         = 1'b0;
  logic        trace_refused      = 1'b0;
  logic [4:0]  trace_status       = '0;
  logic [23:0] trace_stop_address = '0;
  logic [7:0]  read_delay;
  logic [18:0] read_training      = 19'h5_3F3D;

  logic        readout_request;
  logic [23:0] readout_address;
  logic [24:0] readout_length;
  logic [31:0] readout_word  = '0;
  logic        readout_valid = 1'b0;
  logic        readout_ready;

  bus_harness u_harness (
    .usb_clock          (usb_clock),
    .bus_reset_n        (bus_reset_n),
    .usb_data_in        (usb_data),
    .usb_data_out       (usb_data_out),
    .usb_data_enable    (usb_data_enable),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .usb_siwu_n         (usb_siwu_n),
    .port_config        (port_config),
    .domain_reset       (domain_reset),
    .trace_request      (trace_request),
    .trace_command      (trace_command),
    .trace_port         (trace_port),
    .trace_source       (trace_source),
    .trace_mask         (trace_mask),
    .trace_compare      (trace_compare),
    .trace_post         (trace_post),
    .trace_done         (trace_done),
    .trace_refused      (trace_refused),
    .trace_status       (trace_status),
    .trace_stop_address (trace_stop_address),
    .read_delay         (read_delay),
    .read_training      (read_training),
    .readout_request    (readout_request),
    .readout_address    (readout_address),
    .readout_length     (readout_length),
    .readout_word       (readout_word),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready),
    .lost               (lost),
    .rx_pll_locked      (rx_pll_locked),
    .tx_pll_locked      (tx_pll_locked),
    .aligned            (aligned),
    .engine_state       (engine_state),
    .in_reset           (in_reset),
    .lane_locked        (lane_locked),
    .tx_clock           (tx_clock),
    .tx_reset_n         (tx_config_reset_n),
    .tx_event           (tx_event),
    .rx_clock           (rx_clock),
    .rx_reset_n         (rx_config_reset_n),
    .rx_event           (rx_event),
    .code_error         (code_error),
    .deskew_error       (deskew_error),
    .elastic_error      (elastic_error)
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
      if (failures < 200) $display("FAIL %s: %s at %0t", name, message, $time);
      if (name == mutate) begin
        $display("%0d checks, %0d failed", checks, failures);
        $finish;
      end
    end
  endfunction

  function automatic bit mutated(string name);
    return mutate == name;
  endfunction

  // ------------------------------------------------------------------
  // Bridge device model
  // ------------------------------------------------------------------
  // A transfer happens at an edge where the strobes and the flag are low.
  // Flags and data change 1 ns after the edge. While usb_rxf_n is high the
  // device drives noise, so a byte taken then is wrong.
  byte unsigned to_device[$];
  byte unsigned from_device[$];
  longint       accepted_cycle[$];
  longint       handed_cycle[$];
  longint       cycle          = 0;
  int           rxf_percent    = 30;
  int           txe_percent    = 30;
  int           longest_run    = 1;
  int           rxf_run        = 0;
  int           txe_run        = 0;
  int           replies_done   = 0;
  int           wake_pulses    = 0;
  logic         oe_n_previous  = 1'b1;
  logic         rd_n_previous  = 1'b1;
  logic         wr_n_previous  = 1'b1;
  logic         rxf_n_previous = 1'b1;
  logic         txe_n_previous = 1'b1;
  logic         refused_valid  = 1'b0;
  logic [7:0]   refused_byte;
  int           rx_edges[8];
  int           tx_edges[8];
  longint       released       = 0;
  longint       first_strobe   = 0;

  // Request and reply lengths the host expects, to find a byte read ahead
  int           request_sizes[$];
  int           reply_sizes[$];
  int           request_taken  = 0;
  int           reply_due      = 0;

  // Bytes the bridge took or offered, seen inside the bridge
  byte unsigned handed[$];
  byte unsigned pushed[$];

  function automatic logic flag_high(int percent, ref int run);
    if (run > 0) begin
      run--;
      return 1'b1;
    end
    if ($urandom_range(99) < percent) begin
      run = $urandom_range(longest_run - 1);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic clear_device();
    to_device.delete();
    from_device.delete();
    handed.delete();
    pushed.delete();
    request_sizes.delete();
    reply_sizes.delete();
    request_taken = 0;
    reply_due     = 0;
    refused_valid = 1'b0;
    accepted_cycle.delete();
    handed_cycle.delete();
  endtask

  always @(posedge usb_clock) begin
    cycle++;
    if (!bus_reset_n) begin
      released     = 0;
      first_strobe = 0;
    end
    if (reset_n && bus_reset_n) begin
      if (released == 0) released = cycle;
      if (!usb_rd_n && first_strobe == 0) first_strobe = cycle;

      // Reading
      if (!usb_oe_n && !usb_rd_n) begin
        rx_edges[{!rd_n_previous, rxf_n_previous, usb_rxf_n}]++;
        check("protocol", !oe_n_previous, "read strobe without output enable a cycle ahead");
      end
      if (!usb_oe_n && !usb_rd_n && !usb_rxf_n) begin
        handed.push_back(to_device[0]);
        handed_cycle.push_back(cycle);
        void'(to_device.pop_front());
        check("read_ahead", reply_due == 0, "byte read before the reply to the last request was written");
        request_taken++;
        if (request_sizes.size() > 0 && request_taken == request_sizes[0]) begin
          void'(request_sizes.pop_front());
          reply_due    += reply_sizes.pop_front();
          request_taken = 0;
        end
      end

      // Writing
      if (!usb_wr_n) begin
        tx_edges[{!wr_n_previous, txe_n_previous, usb_txe_n}]++;
        check("protocol", usb_data_enable && usb_oe_n && oe_n_previous,
              "write strobe without data driven or with output enable low");
        if (refused_valid)
          check("tx_flags", usb_data === refused_byte,
                $sformatf("refused byte %02h offered as %02h", refused_byte, usb_data));
        refused_valid = usb_txe_n;
        refused_byte  = usb_data;
      end
      if (!usb_wr_n && !usb_txe_n) begin
        from_device.push_back(usb_data);
        accepted_cycle.push_back(cycle);
        check("tx_sequence", pushed.size() > 0 && usb_data === pushed[0],
              pushed.size() > 0 ? $sformatf("device took %02h, the bridge queued %02h", usb_data, pushed[0])
                                : $sformatf("device took %02h, the bridge queued nothing", usb_data));
        if (pushed.size() > 0) void'(pushed.pop_front());
        reply_due--;
      end

      if (usb_data_enable)
        check("protocol", usb_oe_n && oe_n_previous, "data driven within a cycle of output enable");
      if (!usb_rd_n || !usb_oe_n)
        check("protocol", !usb_data_enable, "data driven while reading");
      if (!usb_siwu_n) begin
        wake_pulses++;
        check("siwu", usb_wr_n && wr_n_previous, "wake pulse next to a write strobe");
      end
    end
    oe_n_previous  <= usb_oe_n;
    rd_n_previous  <= usb_rd_n;
    wr_n_previous  <= usb_wr_n;
    rxf_n_previous <= usb_rxf_n;
    txe_n_previous <= usb_txe_n;

    #1;
    usb_rxf_n   = to_device.size() == 0 || flag_high(rxf_percent, rxf_run);
    usb_txe_n   = flag_high(txe_percent, txe_run);
    device_data = usb_rxf_n ? 8'($urandom) : to_device[0];
  end

  // Every byte handed over must be the next byte the bridge takes, in the
  // cycle after the edge, and every byte the device takes must be the next
  // byte the bridge queued.
  always @(negedge usb_clock) begin
    if (!bus_reset_n) begin
      handed.delete();
      pushed.delete();
    end else begin
      if (u_harness.u_bridge.byte_valid) begin
        check("rx_flags", handed.size() > 0 && handed[0] == u_harness.u_bridge.data_sample,
              $sformatf("bridge took %02h, the device handed over %02h", u_harness.u_bridge.data_sample,
                        handed.size() > 0 ? handed[0] : 8'hXX));
        if (handed.size() > 0) void'(handed.pop_front());
      end
      check("rx_flags", handed.size() == 0, "byte handed over and not taken");
      handed.delete();
      if (u_harness.u_bridge.push) pushed.push_back(u_harness.u_bridge.push_byte);
      if (u_harness.u_bridge.state == 0 && pushed.size() != 0) begin
        check("tx_sequence", 1'b0, $sformatf("%0d queued bytes never taken", pushed.size()));
        pushed.delete();
      end
    end
  end

  // ------------------------------------------------------------------
  // Readout stub
  // ------------------------------------------------------------------
  // Delivers the words of the ring from the start address, wrapping at
  // 2^24, and zeros once the SDRAM domain has entered reset.
  int          readout_stall   = 0;
  int          readout_left    = 0;
  int          readout_count   = 0;
  int          readout_zero_at = -1;
  int          readout_requests = 0;
  logic [23:0] readout_next;
  logic [24:0] requested_length;
  logic [23:0] requested_address;

  function automatic logic [31:0] ring_word(logic [23:0] address);
    return {~address[7:0] ^ address[23:16], address};
  endfunction

  always @(posedge usb_clock) begin
    if (!bus_reset_n) begin
      readout_left = 0;
    end else begin
      if (readout_valid && readout_ready) begin
        readout_left--;
        readout_count++;
        readout_next++;
      end
      if (readout_request) begin
        check("bulk", readout_left == 0, "readout request before the last one was delivered");
        readout_requests++;
        readout_left      = int'(readout_length);
        requested_length  = readout_length;
        requested_address = readout_address;
        readout_next  = readout_address;
        readout_count = 0;
      end
    end
    #1;
    readout_valid = readout_left > 0 && $urandom_range(99) >= readout_stall;
    readout_word  = readout_zero_at >= 0 && readout_count >= readout_zero_at ? '0 : ring_word(readout_next);
  end

  // ------------------------------------------------------------------
  // Trace unit stub
  // ------------------------------------------------------------------
  // A command completes 1 to 60 cycles after its request. It is refused
  // while trace_in_reset is set, or once trace_reset_after commands have
  // been taken.
  bit          trace_in_reset     = 1'b1;
  int          trace_reset_after  = -1;
  int          trace_commands     = 0;
  int          trace_latency      = 60;
  logic [1:0]  armed_port;
  logic [1:0]  armed_source;
  logic [1:0]  command_log[$];
  bit          refused_log[$];
  bit          trace_pending      = 1'b0;
  logic [1:0]  pending_command;
  logic [89:0] pending_fields;

  always @(posedge usb_clock) begin
    if (!bus_reset_n) begin
      trace_pending = 1'b0;
    end else if (trace_pending) begin
      check("trace", {trace_port, trace_source, trace_mask, trace_compare, trace_post} == pending_fields,
            "trace fields changed before trace_done");
      check("trace", !trace_request, "trace request before the last one was done");
    end else if (trace_request) begin
      trace_pending   = 1'b1;
      pending_command = trace_command;
      pending_fields  = {trace_port, trace_source, trace_mask, trace_compare, trace_post};
      fork
        trace_answer();
      join_none
    end
  end

  task automatic trace_answer();
    bit refuse;
    repeat ($urandom_range(trace_latency - 1, 0)) @(posedge usb_clock);
    refuse = trace_in_reset || (trace_reset_after >= 0 && trace_commands >= trace_reset_after);
    trace_commands++;
    command_log.push_back(pending_command);
    refused_log.push_back(refuse);
    #1;
    trace_done    = 1'b1;
    trace_refused = refuse;
    if (!refuse) begin
      case (pending_command)
        2'd0: if (!trace_status[0]) begin
          trace_status = 5'b00001;
          armed_port   = pending_fields[89:88];
          armed_source = pending_fields[87:86];
        end
        2'd1: if (trace_status[0]) begin
          trace_status[0]    = 1'b0;
          trace_status[2]    = 1'b1;
          trace_stop_address = 24'(145 * $urandom_range(115_703, 1));
        end
        default: if (trace_status[0]) trace_status[1] = 1'b1;
      endcase
    end
    @(posedge usb_clock) #1;
    trace_done    = 1'b0;
    trace_refused = 1'b0;
    trace_pending = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Host side
  // ------------------------------------------------------------------
  task automatic send(byte unsigned bytes[$], int reply_length);
    foreach (bytes[i]) to_device.push_back(bytes[i]);
    request_sizes.push_back(bytes.size());
    reply_sizes.push_back(reply_length);
  endtask

  task automatic receive(int count, output byte unsigned bytes[$], input string name);
    int waited = 0;
    while (from_device.size() < count && waited < 20000 + 8 * count) begin
      @(posedge usb_clock);
      waited++;
    end
    check(name, from_device.size() >= count, $sformatf("reply of %0d bytes not complete", count));
    bytes = {};
    repeat (count) if (from_device.size() > 0) begin
      bytes.push_back(from_device.pop_front());
      void'(accepted_cycle.pop_front());
    end
    // The wake pulse follows the last byte
    repeat (4) @(posedge usb_clock);
    replies_done++;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                output byte unsigned status, input string name);
    byte unsigned reply[$];
    send('{8'h57, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]}, 2);
    receive(2, reply, name);
    check(name, reply.size() == 2 && reply[0] == 8'h57, "write reply does not echo W");
    status = reply.size() == 2 ? reply[1] : 8'hFF;
  endtask

  task automatic register_read(input logic [15:0] address, output byte unsigned status,
                               output logic [31:0] data, input string name);
    byte unsigned reply[$];
    send('{8'h52, address[15:8], address[7:0]}, 6);
    receive(6, reply, name);
    check(name, reply.size() == 6 && reply[0] == 8'h52, "read reply does not echo R");
    status = reply.size() == 6 ? reply[1] : 8'hFF;
    data   = reply.size() == 6 ? {reply[2], reply[3], reply[4], reply[5]} : 'x;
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

  // A bulk readout that the bridge refuses answers with two bytes. One that
  // it takes must answer with every word of the ring from the start
  // address, or zeros from word zero_at on.
  task automatic expect_bulk(logic [31:0] start, logic [31:0] length, byte unsigned expected, string name,
                             input int zero_at = -1);
    byte unsigned reply[$];
    int           words;
    int           wrong = 0;
    int           requests;
    words    = expected == 8'h00 ? int'(length) : 0;
    requests = readout_requests;
    send('{8'h42, start[31:24], start[23:16], start[15:8], start[7:0],
           length[31:24], length[23:16], length[15:8], length[7:0]}, 2 + 4 * words);
    receive(2 + 4 * words, reply, name);
    check(name, reply.size() == 2 + 4 * words && reply[0] == 8'h42, "bulk reply does not echo B");
    check(name, reply.size() >= 2 && reply[1] == expected,
          $sformatf("readout of %0d words from %0d gave 0x%02h, expected 0x%02h",
                    length, start, reply.size() >= 2 ? reply[1] : 8'hFF, expected));
    check(name, readout_requests == requests + (expected == 8'h00),
          $sformatf("%0d readout requests for one bulk readout", readout_requests - requests));
    for (int index = 0; index < words && 4 * index + 5 < reply.size(); index++) begin
      logic [31:0] got;
      logic [31:0] want;
      got  = {reply[4 * index + 2], reply[4 * index + 3], reply[4 * index + 4], reply[4 * index + 5]};
      want = zero_at >= 0 && index >= zero_at ? '0 : ring_word(24'(start + 32'(index)));
      if (got !== want) begin
        if (wrong < 4) check(name, 1'b0, $sformatf("word %0d reads 0x%08h, expected 0x%08h", index, got, want));
        wrong++;
      end
    end
    check(name, wrong == 0, $sformatf("%0d words wrong", wrong));
    repeat (20) @(posedge usb_clock);
    check(name, from_device.size() == 0 && readout_left == 0, "words after the end of the reply");
  endtask

  task automatic expect_control(logic [31:0] value, byte unsigned expected, logic [1:0] commands[$], string name);
    int first;
    first = command_log.size();
    expect_write(16'h0200, value, expected, name);
    check(name, command_log.size() - first == commands.size(),
          $sformatf("control 0x%03h sent %0d commands, expected %0d", value, command_log.size() - first,
                    commands.size()));
    for (int index = 0; index < commands.size() && first + index < command_log.size(); index++)
      check(name, command_log[first + index] == commands[index],
            $sformatf("control 0x%03h command %0d is %0d, expected %0d", value, index,
                      command_log[first + index], commands[index]));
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

  // Deskew errors on the receive clock, elastic errors on the transmit clock
  task automatic pulse_bank(int kind, int port, int lane, bit elastic, int count);
    repeat (count) begin
      if (elastic) begin
        @(posedge tx_clock) #1 elastic_error[kind][port][lane] = 1'b1;
        @(posedge tx_clock) #1 elastic_error[kind][port][lane] = 1'b0;
      end else begin
        @(posedge rx_clock) #1 deskew_error[kind][port][lane] = 1'b1;
        @(posedge rx_clock) #1 deskew_error[kind][port][lane] = 1'b0;
      end
    end
  endtask

  function automatic logic [15:0] port_address(int port, int offset);
    return 16'(16'h0100 + 16'h0040 * port + offset);
  endfunction

  // Counter offset of the map for each event source of the harness
  function automatic int tx_offset(int kind);
    return 8'h20 + 4 * kind;
  endfunction

  // ------------------------------------------------------------------
  // Planted faults in the logic
  // ------------------------------------------------------------------
  // A fault that depends on other signals is forced anew in the middle of
  // every cycle, once they have settled, because a forced expression is
  // not re-evaluated in the cycle that it changes.
  logic fault;

  always @(negedge usb_clock) begin
    case (mutate)
      "rx_flags": begin
        fault = u_harness.u_bridge.read_pending;
        force u_harness.u_bridge.byte_valid = fault;
      end
      "tx_flags": begin
        fault = u_harness.u_bridge.writing;
        force u_harness.u_bridge.take = fault;
      end
      "tx_sequence": begin
        fault = u_harness.u_bridge.write_pending;
        force u_harness.u_bridge.taken_last = fault;
      end
      "read_ahead": begin
        fault = u_harness.u_bridge.listen_next && u_harness.u_bridge.listening;
        force u_harness.u_bridge.read_next = fault;
      end
      "throughput": begin
        fault = u_harness.u_bridge.data_enable && u_harness.u_bridge.state == 3 && !u_harness.u_bridge.writing
             && u_harness.u_bridge.ahead != 0;
        force u_harness.u_bridge.write_next = fault;
      end
      "trace_fields": begin
        fault = 1'b0;
        force u_harness.u_registers.trace_port = u_harness.u_registers.control_port;
      end
      default: fault = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------
  // Pending events at a visit, and clears that meet the sweep
  // ------------------------------------------------------------------
  int pending_peak = 0;
  int bank_pending_peak = 0;

  int clear_at_visit = 0;
  int clear_at_slot  = 0;

  always @(negedge usb_clock) begin
    if (u_harness.u_registers.counter_clear) begin
      if (u_harness.u_registers.visit == u_harness.u_registers.counter_index) clear_at_visit++;
      if (u_harness.u_registers.slot == u_harness.u_registers.counter_index)  clear_at_slot++;
    end
    if (u_harness.u_registers.slot < 6'(4 * 10)) begin
      if (int'(u_harness.u_registers.slot_pending) > pending_peak)
        pending_peak = int'(u_harness.u_registers.slot_pending);
    end else if (int'(u_harness.u_registers.slot_pending) > bank_pending_peak) begin
      bank_pending_peak = int'(u_harness.u_registers.slot_pending);
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  logic [2:0] lone_gray = '0;

  initial begin
    byte unsigned status;
    logic [31:0]  data;
    byte unsigned reply[$];

    if (!$value$plusargs("mutate=%s", mutate)) mutate = "";
    if (mutate != "") $display("mutation %s", mutate);
    if (mutated("siwu"))     force u_harness.u_bridge.siwu_register = 1'b1;
    if (mutated("protocol")) force u_harness.u_bridge.data_enable = 1'b1;
    if (mutated("bulk"))         force u_harness.u_bridge.readout_ready = 1'b1;
    if (mutated("bulk_wrap"))    force u_harness.u_bridge.readout_address[23] = 1'b0;
    if (mutated("bulk_reset"))   force u_harness.u_bridge.sdram_in_reset = 1'b0;
    if (mutated("bulk_running")) force u_harness.u_bridge.capture_running = 1'b0;
    if (mutated("bulk_length"))  force u_harness.u_bridge.readout_length[24] = 1'b0;
    if (mutated("trace"))        force u_harness.u_registers.trace_failed = 1'b0;
    if (mutated("bank_width"))   force u_harness.u_registers.slot_pending[8] = 1'b0;

    // ----------------------------------------------------------------
    // Access in the first cycle after the bus reset
    // ----------------------------------------------------------------
    // The request waits in the device before the reset ends, and the RAM
    // of the counters holds noise.
    for (int index = 0; index < 64; index++)
      u_harness.u_registers.u_counter_ram.memory[index] = $urandom;
    send('{8'h52, 8'h01, 8'h20}, 6);
    repeat (5) @(posedge usb_clock);
    #1 reset_n = 1'b1;
    @(posedge bus_reset_n);
    if (mutated("first_cycle")) force u_harness.u_registers.stored = '1;
    repeat (10) @(posedge usb_clock);
    check("first_cycle", released != 0 && first_strobe == released + 2,
          $sformatf("first read strobe %0d cycles after the bus reset", first_strobe - released));
    receive(6, reply, "first_cycle");
    check("first_cycle", reply.size() == 6 && reply[1] == 0 && {reply[2], reply[3], reply[4], reply[5]} == 0,
          "counter read in the first cycles after the bus reset is not zero");
    release u_harness.u_registers.stored;

    // ----------------------------------------------------------------
    // Identification and status
    // ----------------------------------------------------------------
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
    expect_read(16'h0220, 8'h01, 0, "unmapped");
    expect_read(16'h023C, 8'h01, 0, "unmapped");
    expect_read(16'h0300, 8'h01, 0, "unmapped");
    expect_read(16'hFFFC, 8'h01, 0, "unmapped");
    expect_write(16'h0000, 0, 8'h01, "unmapped");
    expect_write(16'h0010, 0, 8'h01, "unmapped");
    expect_write(16'h0018, 0, 8'h01, "unmapped");
    expect_write(16'h0105, 1, 8'h01, "unmapped");
    expect_write(16'h0210, 1, 8'h01, "unmapped");
    expect_write(16'h0214, 1, 8'h01, "unmapped");
    expect_write(16'h0218, 1, 8'h01, "unmapped");

    // ----------------------------------------------------------------
    // Trace registers and commands
    // ----------------------------------------------------------------
    expect_read(16'h0200, 8'h00, 0,         "trace");
    expect_read(16'h0204, 8'h00, 0,         "trace");
    expect_read(16'h0208, 8'h00, 0,         "trace");
    expect_read(16'h020C, 8'h00, 1_800_000, "trace");
    expect_read(16'h0210, 8'h00, 0,         "trace");
    expect_read(16'h0214, 8'h00, 0,         "trace");
    expect_read(16'h0218, 8'h00, 32'(read_training), "trace");
    expect_read(16'h021C, 8'h00, 32'h0000_0040, "trace");
    expect_write(16'h021C, 32'h0000_0080, 8'h02, "trace");
    expect_write(16'h021C, 32'h0000_0200, 8'h02, "trace");
    expect_write(16'h021C, 32'h0000_0114, 8'h00, "trace");
    expect_read(16'h021C, 8'h00, 32'h0000_0114, "trace");
    check("trace", read_delay == 8'h94, $sformatf("read delay output %02h, expected 94", read_delay));
    expect_write(16'h021C, 32'h0000_0040, 8'h00, "trace");
    expect_write(16'h0204, 32'hA5A5_0F0F, 8'h00, "trace");
    expect_read(16'h0204, 8'h00, 32'hA5A5_0F0F, "trace");
    expect_write(16'h0208, 32'h1234_5678, 8'h00, "trace");
    expect_read(16'h0208, 8'h00, 32'h1234_5678, "trace");
    expect_write(16'h020C, 3_600_001, 8'h02, "trace");
    expect_write(16'h020C, 3_600_000, 8'h00, "trace");
    expect_read(16'h020C, 8'h00, 3_600_000, "trace");
    check("trace", trace_mask == 32'hA5A5_0F0F && trace_compare == 32'h1234_5678 && trace_post == 22'd3_600_000,
          "trace configuration outputs");

    // Refused while a domain that the trace unit needs is in reset
    expect_control(32'h0000_0300, 8'h02, '{}, "trace");
    expect_control(32'h0000_0008, 8'h02, '{}, "trace");
    expect_control(32'h0000_0102, 8'h00, '{2'd1}, "trace");
    expect_control(32'h0000_0011, 8'h03, '{2'd0}, "trace");
    expect_control(32'h0000_0020, 8'h03, '{2'd1}, "trace");
    expect_control(32'h0000_0231, 8'h03, '{2'd0}, "trace");
    expect_read(16'h0200, 8'h00, 32'h0000_0102, "trace");
    check("trace", trace_status == 0, "a refused command changed the trace status");

    // Arm, trigger and stop with the domains out of reset
    trace_in_reset = 1'b0;
    expect_control(32'h0000_0213, 8'h00, '{2'd0}, "trace");
    check("trace_fields", trace_status[0] && armed_port == 2'd3 && armed_source == 2'd2,
          $sformatf("arm took port %0d and source %0d", armed_port, armed_source));
    expect_read(16'h0200, 8'h00, 32'h0000_0213, "trace");
    expect_read(16'h0210, 8'h00, 32'h0000_0001, "trace");
    expect_control(32'h0000_0010, 8'h00, '{2'd0}, "trace");
    check("trace_fields", armed_port == 2'd3, "an arm while running took the new port");
    expect_control(32'h0000_0030, 8'h00, '{2'd0, 2'd2}, "trace");
    expect_read(16'h0210, 8'h00, 32'h0000_0003, "trace");
    expect_control(32'h0000_0001, 8'h00, '{2'd1}, "trace");
    expect_read(16'h0200, 8'h00, 32'h0000_0001, "trace");
    expect_read(16'h0210, 8'h00, 32'h0000_0006, "trace");
    expect_read(16'h0214, 8'h00, 32'(trace_stop_address), "trace");
    check("trace", trace_stop_address % 145 == 0 && trace_stop_address != 0, "stub stop address");

    // The domain enters reset between arm and trigger
    trace_reset_after = trace_commands + 1;
    expect_control(32'h0000_0132, 8'h03, '{2'd0, 2'd2}, "trace");
    check("trace", trace_status[0] && !trace_status[1], "refused trigger changed the capture");
    expect_read(16'h0200, 8'h00, 32'h0000_0011, "trace");
    trace_reset_after = -1;
    trace_in_reset    = 1'b1;
    trace_status      = 5'b00100;
    expect_read(16'h0200, 8'h00, 32'h0000_0001, "trace");

    // Every latency up to the limit
    trace_in_reset = 1'b0;
    trace_latency  = 64;
    for (int index = 0; index < 8; index++)
      expect_control(32'h0000_0000, 8'h00, '{2'd1}, "trace");
    trace_in_reset = 1'b1;

    // ----------------------------------------------------------------
    // Bytes that start no command
    // ----------------------------------------------------------------
    send('{8'h00}, 0);
    send('{mutated("dropped_byte") ? 8'h57 : 8'h58}, 0);
    send('{8'hFF}, 0);
    expect_read(16'h0000, 8'h00, 32'h45464946, "dropped_byte");
    repeat (50) @(posedge usb_clock);
    check("dropped_byte", from_device.size() == 0 && to_device.size() == 0, "stray reply bytes");

    // ----------------------------------------------------------------
    // Bulk readout
    // ----------------------------------------------------------------
    in_reset     = 4'b0000;
    trace_status = 5'b00000;
    readout_stall = 30;
    expect_bulk(32'd1234, 1, 8'h00, "bulk");
    expect_bulk(32'd77, 2, 8'h00, "bulk");
    expect_bulk(32'd5_000_000, 1000, 8'h00, "bulk");
    expect_bulk(32'd16_777_215, 1, 8'h00, "bulk_wrap");
    expect_bulk(32'd16_777_214, 6, 8'h00, "bulk_wrap");

    // Range, SDRAM in reset and capture running, lowest code first
    expect_bulk(32'h0100_0000, 1, 8'h02, "bulk_range");
    expect_bulk(32'hFFFF_FFFF, 1, 8'h02, "bulk_range");
    expect_bulk(0, mutated("bulk_range") ? 1 : 0, 8'h02, "bulk_range");
    expect_bulk(0, 32'h0100_0001, 8'h02, "bulk_range");
    expect_bulk(0, 32'h8000_0000, 8'h02, "bulk_range");
    in_reset = 4'b1000;
    expect_bulk(0, 16, 8'h03, "bulk_reset");
    expect_bulk(32'h0100_0000, 16, 8'h02, "bulk_reset");
    trace_status = 5'b00001;
    expect_bulk(0, 16, 8'h03, "bulk_reset");
    in_reset = 4'b0000;
    expect_bulk(0, 16, 8'h04, "bulk_running");
    expect_bulk(0, 0, 8'h02, "bulk_running");
    trace_status = 5'b00110;
    expect_bulk(32'd4000, 3, 8'h00, "bulk_running");

    // SDRAM reset in the middle of a readout keeps the length
    readout_zero_at = mutated("zero_fill") ? -1 : 300;
    expect_bulk(32'd16_777_000, 1000, 8'h00, "zero_fill", 300);
    readout_zero_at = -1;

    // The longest readout is taken whole, then cut by the device reset
    begin
      int requests;
      requests = readout_requests;
      send('{8'h42, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00}, 0);
      repeat (200) if (readout_requests == requests) @(posedge usb_clock);
      check("bulk_length", readout_requests == requests + 1 && requested_length == 25'h100_0000
                        && requested_address == 0,
            $sformatf("longest readout asked for %0d words from %0d", requested_length, requested_address));
      repeat (2000) @(posedge usb_clock);
      check("bulk_length", from_device.size() > 200 && from_device[0] == 8'h42 && from_device[1] == 8'h00,
            $sformatf("%0d bytes of the longest readout after 2,000 cycles", from_device.size()));
    end
    #1 reset_n = 1'b0;
    repeat (3) @(posedge usb_clock);
    #1 reset_n = 1'b1;
    clear_device();
    repeat (5) @(posedge usb_clock);
    expect_read(16'h0000, 8'h00, 32'h45464946, "bulk_length");
    readout_stall = 0;

    // ----------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------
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

    // Bank errors of both banks, two lanes of one bank in the same cycle
    pulse_bank(0, 1, 2, 1'b0, mutated("bank_counters") ? 4 : 3);
    pulse_bank(0, 1, 0, 1'b1, 2);
    fork
      pulse_bank(1, 3, 3, 1'b0, 4);
      pulse_bank(1, 3, 1, 1'b0, 4);
      pulse_bank(1, 3, 1, 1'b1, 1);
    join
    repeat (10) @(posedge usb_clock);
    expect_read(16'h0410, 8'h00, 5, "bank_counters");
    expect_read(16'h0414, 8'h00, 0, "bank_counters");
    expect_read(16'h0434, 8'h00, 9, "bank_counters");
    expect_read(16'h0430, 8'h00, 0, "bank_counters");
    expect_write(16'h0434, 32'h12345678, 8'h00, "bank_counters");
    expect_read(16'h0434, 8'h00, 0, "bank_counters");
    expect_write(16'h0410, 0, 8'h00, "bank_counters");
    expect_read(16'h0410, 8'h00, 0, "bank_counters");
    expect_read(16'h0408, 8'h01, 0, "bank_counters");
    expect_read(16'h043C, 8'h01, 0, "bank_counters");
    expect_read(16'h0440, 8'h01, 0, "bank_counters");
    expect_write(16'h040C, 0, 8'h01, "bank_counters");

    // Every counter in a burst at the full event rate, read while it runs
    begin
      int expected[PORTS][10];
      foreach (expected[p, k]) expected[p][k] = 0;
      for (int port = 0; port < PORTS; port++)
        for (int offset = 8'h18; offset <= 8'h3C; offset += 4)
          expect_write(port_address(port, offset), 0, 8'h00, "counters");
      fork
        begin
          repeat (400) begin
            @(posedge tx_clock) #1 begin tx_event = '1; elastic_error = '1; end
          end
          @(posedge tx_clock) #1 begin tx_event = '0; elastic_error = '0; end
        end
        begin
          repeat (400) begin
            @(posedge rx_clock) #1 begin rx_event = '1; code_error = '1; deskew_error = '1; end
          end
          @(posedge rx_clock) #1 begin rx_event = '0; code_error = '0; deskew_error = '0; end
        end
        begin
          repeat (100) @(posedge usb_clock);
          register_read(port_address(2, 8'h24), status, data, "counters");
          check("counters", status == 8'h00 && data > 0 && data < 400,
                $sformatf("insertions of port 2 read %0d during the burst", data));
        end
      join
      repeat (10) @(posedge usb_clock);
      for (int port = 0; port < PORTS; port++) begin
        expect_read(port_address(port, 8'h18), 8'h00, 400,  "counters");
        expect_read(port_address(port, 8'h1C), 8'h00, 400,  "counters");
        for (int kind = 0; kind < 6; kind++)
          expect_read(port_address(port, tx_offset(kind)), 8'h00, 400, "counters");
        expect_read(port_address(port, 8'h38), 8'h00, 400,  "counters");
        expect_read(port_address(port, 8'h3C), 8'h00, 1600, "counters");
        expect_read(16'(16'h0400 + 16 * port), 8'h00, 3200, "bank_width");
        expect_read(16'(16'h0404 + 16 * port), 8'h00, 3200, "bank_width");
      end
      check("counters", pending_peak <= 4 * 45, $sformatf("pending events reached %0d at a visit", pending_peak));
      check("bank_width", bank_pending_peak <= 8 * 45,
            $sformatf("pending bank errors reached %0d at a visit", bank_pending_peak));
      $display("pending events at a visit at most %0d, bank errors at most %0d", pending_peak, bank_pending_peak);
    end

    // Saturation
    @(negedge usb_clock);
    while (u_harness.u_registers.slot != 6'(4 * 7 + 2)) @(negedge usb_clock);
    if (mutated("saturation")) force u_harness.u_registers.base = 32'hFFFFFFF0;
    else                       force u_harness.u_registers.base = 32'hFFFFFFFE;
    @(negedge usb_clock);
    release u_harness.u_registers.base;
    pulse_tx(5, 2, 3);
    repeat (10) @(posedge usb_clock);
    expect_read(port_address(2, 8'h34), 8'h00, 32'hFFFFFFFF, "saturation");
    expect_read(port_address(2, 8'h34), 8'h00, 32'hFFFFFFFF, "saturation");

    // Clear and increment in one cycle, at every phase of the sweep, until
    // clears have met the sweep both at the visit and at the adder
    force u_harness.u_registers.g_counter[1].g_kind[4].u_counter.gray = lone_gray;
    for (int phase = 0; phase < 52 || (phase < 400 && (clear_at_visit < 4 || clear_at_slot < 4)); phase++) begin
      logic [2:0] binary;
      expect_write(port_address(1, 8'h28), 0, 8'h00, "coincident_clear");
      repeat (phase) @(posedge usb_clock);
      binary = 3'(2 * phase + 1);
      #1 lone_gray = binary ^ (binary >> 1);
      repeat (6) @(posedge usb_clock);
      expect_read(port_address(1, 8'h28), 8'h00, 1, "coincident_clear");
      binary = 3'(2 * phase + 2);
      send('{8'h57, 8'h01, 8'h68, 8'h00, 8'h00, 8'h00, 8'h00}, 2);
      while (!u_harness.u_bridge.bus_request) @(negedge usb_clock);
      if (mutated("coincident_clear")) @(negedge usb_clock);
      lone_gray = binary ^ (binary >> 1);
      repeat (2) @(negedge usb_clock);
      check("coincident_clear", u_harness.u_registers.counter_clear
                             && u_harness.u_registers.g_counter[1].g_kind[4].u_counter.binary[0]
                             == 3'(u_harness.u_registers.g_counter[1].g_kind[4].u_counter.count[2:0] + 3'd1),
            "clear not in the cycle of the increment");
      receive(2, reply, "coincident_clear");
      repeat (4) @(posedge usb_clock);
      expect_read(port_address(1, 8'h28), 8'h00, 1, "coincident_clear");
    end
    release u_harness.u_registers.g_counter[1].g_kind[4].u_counter.gray;
    check("coincident_clear", clear_at_visit >= 4 && clear_at_slot >= 4,
          $sformatf("clears met the sweep %0d times at the visit and %0d times at the adder", clear_at_visit,
                    clear_at_slot));
    $display("clears at the sweep visit %0d, at the adder %0d", clear_at_visit, clear_at_slot);

    // ----------------------------------------------------------------
    // Domain reset register
    // ----------------------------------------------------------------
    expect_write(port_address(0, 8'h00), 1, 8'h00, "domain_reset");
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
    send('{8'h57, 8'h01, 8'h04}, 0);
    repeat (40) @(posedge usb_clock);
    #1 reset_n = mutated("reset_request");
    repeat (3) @(posedge usb_clock);
    #1 reset_n = 1'b1;
    clear_device();
    repeat (5) @(posedge usb_clock);
    expect_read(16'h0104, 8'h00, 0, "reset_request");
    expect_read(16'h0100, 8'h00, 0, "reset_request");

    // ----------------------------------------------------------------
    // Flag edges at random cycles
    // ----------------------------------------------------------------
    // Requests are queued several at a time, so the next request waits in
    // the device while a reply is written.
    foreach (rx_edges[i]) rx_edges[i] = 0;
    foreach (tx_edges[i]) tx_edges[i] = 0;
    readout_stall = 20;
    for (int round = 0; round < 6; round++) begin
      rxf_percent = mutated("flag_edges") ? 0 : round == 5 ? 70 : 15 + 10 * round;
      txe_percent = round == 5 ? 70 : 45 - 5 * round;
      longest_run = round % 3 == 0 ? 1 : 4 * round;
      for (int index = 0; index < 20; index++) begin
        logic [15:0] address;
        logic [31:0] value;
        address = port_address(index % 4, 8'h0C);
        value   = 32'($urandom_range(15, 1));
        fork
          expect_write(address, value, 8'h00, "random_flags");
          begin
            repeat ($urandom_range(3, 1)) @(posedge usb_clock);
            send('{8'h52, address[15:8], address[7:0]}, 6);
          end
        join
        receive(6, reply, "random_flags");
        check("random_flags", reply.size() == 6 && reply[1] == 8'h00
                           && {reply[2], reply[3], reply[4], reply[5]} == value,
              $sformatf("read back after a write of %0d", value));
        if (index % 5 == 0) expect_bulk(32'($urandom_range(16_777_215)), $urandom_range(40, 1), 8'h00, "random_flags");
      end
    end
    readout_stall = 0;
    for (int index = 0; index < 8; index++)
      check("flag_edges", rx_edges[index] >= 10 && tx_edges[index] >= 10,
            $sformatf("edge case %0d seen %0d times reading and %0d times writing", index, rx_edges[index],
                      tx_edges[index]));
    $display("flag edges at a strobe, by strobe low before, flag before and flag at the edge");
    for (int index = 0; index < 8; index++)
      $display("  %0d %0d %0d   read %6d   write %6d", index[2], index[1], index[0], rx_edges[index],
               tx_edges[index]);

    // ----------------------------------------------------------------
    // Throughput with free flags
    // ----------------------------------------------------------------
    rxf_percent = 0;
    txe_percent = 0;
    longest_run = 1;
    begin
      longint first_byte;
      longint last_byte;
      longint request_first;
      longint request_last;
      real    rate;
      send('{8'h42, 8'h00, 8'h12, 8'h34, 8'h56, 8'h00, 8'h00, 8'h03, 8'hE8}, 4002);
      handed_cycle.delete();
      while (handed_cycle.size() < 9) @(posedge usb_clock);
      request_first = handed_cycle[0];
      request_last  = handed_cycle[8];
      while (from_device.size() < 4002) @(posedge usb_clock);
      first_byte = accepted_cycle[2];
      last_byte  = accepted_cycle[4001];
      rate = 4000.0 / (real'(last_byte - first_byte + 1) * BUS_PERIOD) * 1000.0;
      $display("receive: 9 request bytes in %0d cycles", request_last - request_first + 1);
      $display("transmit: 4,000 word bytes in %0d cycles, %.1f MB/s", last_byte - first_byte + 1, rate);
      $display("reply: 4,002 bytes in %0d cycles from the last request byte, %.1f MB/s",
               accepted_cycle[4001] - request_last,
               4002.0 / (real'(accepted_cycle[4001] - request_last) * BUS_PERIOD) * 1000.0);
      check("throughput", request_last - request_first == 8, "request bytes not at one per cycle");
      check("throughput", last_byte - first_byte == 3999, "reply bytes not at one per cycle");
      check("throughput", rate > 59.9, $sformatf("%.1f MB/s", rate));
      receive(4002, reply, "throughput");
    end

    // Turnaround with free flags, four requests queued at once
    begin
      string  names[5] = '{"register write", "register read", "bulk readout of 2 words", "counter read",
                           "refused bulk readout"};
      int     request_end[5] = '{6, 9, 18, 21, 30};
      int     reply_first[5] = '{0, 2, 8, 18, 24};
      int     reply_last[5]  = '{1, 7, 17, 23, 25};
      handed_cycle.delete();
      send('{8'h57, 8'h01, 8'h4C, 8'h00, 8'h00, 8'h00, 8'h09}, 2);
      send('{8'h52, 8'h01, 8'h4C}, 6);
      send('{8'h42, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02}, 10);
      send('{8'h52, 8'h01, 8'h20}, 6);
      while (handed_cycle.size() < 22) @(posedge usb_clock);
      while (from_device.size() < 24) @(posedge usb_clock);
      in_reset[3] = 1'b1;
      repeat (2) @(posedge usb_clock);
      send('{8'h42, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02}, 2);
      while (from_device.size() < 26) @(posedge usb_clock);
      in_reset[3] = 1'b0;
      for (int index = 0; index < 5; index++)
        if (index < 3)
          $display("turnaround of a %s: %0d cycles from the last request byte to the first reply byte, %0d from the last reply byte to the next request byte",
                   names[index], accepted_cycle[reply_first[index]] - handed_cycle[request_end[index]],
                   handed_cycle[request_end[index] + 1] - accepted_cycle[reply_last[index]]);
        else
          $display("turnaround of a %s: %0d cycles from the last request byte to the first reply byte", names[index],
                   accepted_cycle[reply_first[index]] - handed_cycle[request_end[index]]);
      check("bulk_reset", accepted_cycle[25] - handed_cycle[30] <= 64,
            $sformatf("refused readout answered %0d cycles after its last byte", accepted_cycle[25] - handed_cycle[30]));
      check("back_to_back", from_device[1] == 8'h00 && from_device[3] == 8'h00
                         && {from_device[4], from_device[5], from_device[6], from_device[7]} == 9
                         && from_device[25] == 8'h03, "replies of the queued requests");
      receive(26, reply, "back_to_back");
      replies_done += 4;
    end

    // Back-to-back requests without stalls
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
