// ============================================================================
// register_block.sv
// Register map, counters and port configuration, bus domain
// ============================================================================

module register_block
  import efifo_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset_n,

  // Register bus
  input  logic                               bus_request,
  input  logic                               bus_write,
  input  logic [15:0]                        bus_address,
  input  logic [31:0]                        bus_write_data,
  output logic                               bus_done,
  output logic [31:0]                        bus_read_data,
  output logic [1:0]                         bus_status,

  // Configuration
  output port_config_t [PORTS-1:0]           port_config,
  output logic [3:0]                         domain_reset,

  // Trace unit, bus side
  output logic                               trace_request,
  output logic [1:0]                         trace_command,
  output logic [1:0]                         trace_port,
  output logic [1:0]                         trace_source,
  output logic [31:0]                        trace_mask,
  output logic [31:0]                        trace_compare,
  output logic [21:0]                        trace_post,
  input  logic                               trace_done,
  input  logic                               trace_refused,
  input  logic [4:0]                         trace_status,
  input  logic [23:0]                        trace_stop_address,

  // SDRAM read training, copies to and from the SDRAM domain
  output logic [7:0]                         read_delay,
  input  logic [18:0]                        read_training,

  // Status copies in the bus domain
  input  logic [1:0]                         lost,
  input  logic [1:0]                         rx_pll_locked,
  input  logic [1:0]                         tx_pll_locked,
  input  logic [PORTS-1:0]                   aligned,
  input  logic [PORTS-1:0][1:0]              engine_state,
  input  logic [3:0]                         in_reset,
  input  logic [PORTS-1:0][LANES-1:0]        lane_locked,

  // Event counts, counter order of the map without coding errors
  input  logic [PORTS-1:0][8:0][2:0]         event_gray,
  input  logic [PORTS-1:0][LANES-1:0][2:0]   code_error_gray,

  // Bank error counts, corrected then uncorrectable, deskew lanes then
  // elastic lanes
  input  logic [PORTS-1:0][1:0][2*LANES-1:0][2:0] bank_error_gray
);

  // ------------------------------------------------------------------
  // Map
  // ------------------------------------------------------------------
  localparam logic [31:0] IDENTIFICATION = 32'h45464946;
  localparam logic [31:0] VERSION        = 32'h00000001;

  localparam logic [2:0] GLOBAL_IDENTIFICATION = 3'd0;
  localparam logic [2:0] GLOBAL_VERSION        = 3'd1;
  localparam logic [2:0] GLOBAL_STATUS         = 3'd4;
  localparam logic [2:0] GLOBAL_DOMAIN_RESET   = 3'd5;
  localparam logic [2:0] GLOBAL_LANE_LOCK      = 3'd6;

  localparam logic [3:0] PORT_MODE        = 4'd0;
  localparam logic [3:0] PORT_WATERMARK   = 4'd1;
  localparam logic [3:0] PORT_HYSTERESIS  = 4'd2;
  localparam logic [3:0] PORT_MIN_GAP     = 4'd3;
  localparam logic [3:0] PORT_RECOGNITION = 4'd4;
  localparam logic [3:0] PORT_LIMIT       = 4'd5;
  localparam int         COUNTER_FIRST    = 6;
  localparam int         COUNTERS         = 10;

  localparam logic [2:0] TRACE_CONTROL         = 3'd0;
  localparam logic [2:0] TRACE_TRIGGER_MASK    = 3'd1;
  localparam logic [2:0] TRACE_TRIGGER_COMPARE = 3'd2;
  localparam logic [2:0] TRACE_POST_TRIGGER    = 3'd3;
  localparam logic [2:0] TRACE_STATUS          = 3'd4;
  localparam logic [2:0] TRACE_STOP_ADDRESS    = 3'd5;
  localparam logic [2:0] TRACE_READ_TRAINING   = 3'd6;
  localparam logic [2:0] TRACE_READ_DELAY      = 3'd7;
  localparam logic [7:0] READ_DELAY_RESET      = 8'h40;
  localparam int         POST_TRIGGER_RESET    = 1_800_000;
  localparam int         POST_TRIGGER_MAXIMUM  = 3_600_000;

  localparam logic [1:0] COMMAND_ARM     = 2'd0;
  localparam logic [1:0] COMMAND_STOP    = 2'd1;
  localparam logic [1:0] COMMAND_TRIGGER = 2'd2;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
  localparam logic [1:0] STATUS_RANGE    = 2'd2;
  localparam logic [1:0] STATUS_RESET    = 2'd3;

  // ------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------
  // An access is registered, checked and answered in three cycles, and a
  // write is applied in the third. This keeps the range check and the
  // counter clear in separate cycles at 80 MHz. A counter read takes one
  // cycle more, and a trace control write waits for the trace unit.
  logic        request;
  logic        write;
  logic [7:2]  address;
  logic [31:0] value;

  logic       global_space;
  logic       port_space;
  logic       trace_space;
  logic       bank_space;
  logic       counter_access;
  logic [5:0] counter_index;
  logic [2:0] index;
  logic [1:0] port;
  logic [3:0] offset;

  // The address is decoded as it is registered, so that the spaces, the
  // counter select and the counter entry leave registers. Bank error
  // counters of port p lie at 0x0400 + 0x10 x p, corrected at offset 0 and
  // uncorrectable at offset 4. Counter k of port p is entry 4k + p, then
  // the coding errors and the corrected and uncorrectable bank errors.
  logic       next_aligned;
  logic       next_port_space;
  logic       next_bank_space;
  logic [3:0] next_offset;

  assign next_aligned    = bus_address[1:0] == 2'b00;
  assign next_port_space = next_aligned && bus_address[15:8] == 8'h01;
  assign next_bank_space = next_aligned && bus_address[15:6] == 10'h010 && !bus_address[3];
  assign next_offset     = bus_address[5:2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request        <= 1'b0;
      write          <= 1'b0;
      address        <= '0;
      value          <= '0;
      // the decode of address 0
      global_space   <= 1'b1;
      port_space     <= 1'b0;
      trace_space    <= 1'b0;
      bank_space     <= 1'b0;
      counter_access <= 1'b0;
      counter_index  <= {4'(0 - COUNTER_FIRST), 2'd0};
    end else begin
      request <= bus_request;
      if (bus_request) begin
        write          <= bus_write;
        address        <= bus_address[7:2];
        value          <= bus_write_data;
        global_space   <= next_aligned && bus_address[15:5] == '0;
        port_space     <= next_port_space;
        trace_space    <= next_aligned && bus_address[15:5] == 11'h010;
        bank_space     <= next_bank_space;
        counter_access <= (next_port_space && next_offset >= 4'(COUNTER_FIRST)) || next_bank_space;
        counter_index  <= next_bank_space ? {3'b101, bus_address[2], bus_address[5:4]}
                                          : {next_offset - 4'(COUNTER_FIRST), bus_address[7:6]};
      end
    end
  end

  assign index  = address[4:2];
  assign port   = address[7:6];
  assign offset = address[5:2];

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------
  logic [PORTS-1:0]      mode;
  logic [PORTS-1:0][4:0] watermark;
  logic [PORTS-1:0][2:0] hysteresis;
  logic [PORTS-1:0][3:0] min_gap;
  logic [PORTS-1:0][1:0] recognition;
  logic [PORTS-1:0][9:0] limit;

  logic [1:0]            control_port;
  logic [1:0]            control_source;

  // ------------------------------------------------------------------
  // Range check of a port write
  // ------------------------------------------------------------------
  // The candidate is the port's configuration with the written field
  // replaced, so the watermark rules also hold after a mode or hysteresis
  // write. Every range lies below 1024, so the upper bits are checked once
  // and the comparisons stay ten bits wide.
  logic       candidate_mode;
  logic [4:0] candidate_watermark;
  logic [2:0] candidate_hysteresis;
  logic [4:0] effective_watermark;
  logic       value_small;
  logic [9:0] low_value;
  logic       field_in_range;
  logic       port_in_range;

  assign value_small = value[31:10] == '0;
  assign low_value   = value[9:0];

  always_comb begin
    candidate_mode       = mode[port];
    candidate_watermark  = watermark[port];
    candidate_hysteresis = hysteresis[port];

    case (offset)
      PORT_MODE: begin
        field_in_range = low_value <= 10'd1;
        candidate_mode = value[0];
      end
      PORT_WATERMARK: begin
        field_in_range      = low_value == 10'd0 || (low_value >= 10'd8 && low_value <= 10'd30);
        candidate_watermark = value[4:0];
      end
      PORT_HYSTERESIS: begin
        field_in_range       = low_value >= 10'd1 && low_value <= 10'd4;
        candidate_hysteresis = value[2:0];
      end
      PORT_MIN_GAP:     field_in_range = low_value >= 10'd1 && low_value <= 10'd15;
      PORT_RECOGNITION: field_in_range = low_value >= 10'd1 && low_value <= 10'd3;
      PORT_LIMIT:       field_in_range = low_value >= 10'd40 && low_value <= 10'd1000;
      default:          field_in_range = 1'b1;
    endcase
    field_in_range &= value_small || offset >= 4'(COUNTER_FIRST);

    effective_watermark = candidate_watermark != '0 ? candidate_watermark
                        : candidate_mode ? 5'(WATERMARK_257B) : 5'(WATERMARK_8B10B);

    port_in_range = field_in_range
                 && effective_watermark >= 5'(candidate_hysteresis) + 5'd6
                 && !(candidate_mode && effective_watermark > 5'd27);
  end

  // ------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------
  logic       global_mapped;
  logic       global_writable;
  logic       trace_mapped;
  logic       trace_writable;
  logic [1:0] trace_write_status;
  logic [1:0] status_next;
  logic       counter_read;
  logic       control_write;
  logic       do_write;

  assign global_mapped   = global_space && index inside {GLOBAL_IDENTIFICATION, GLOBAL_VERSION,
                                                          GLOBAL_STATUS, GLOBAL_DOMAIN_RESET,
                                                          GLOBAL_LANE_LOCK};
  assign global_writable = global_space && index == GLOBAL_DOMAIN_RESET;
  assign trace_mapped    = trace_space;
  assign trace_writable  = trace_space && (index < TRACE_STATUS || index == TRACE_READ_DELAY);

  always_comb begin
    case (index)
      TRACE_CONTROL:
        trace_write_status = (value & ~32'h0000_0333) != '0 || value[9:8] == 2'd3 ? STATUS_RANGE : STATUS_DONE;
      TRACE_POST_TRIGGER:
        trace_write_status = value[31:22] == '0 && value[21:0] <= 22'(POST_TRIGGER_MAXIMUM) ? STATUS_DONE
                                                                                          : STATUS_RANGE;
      TRACE_READ_DELAY:
        trace_write_status = (value & ~32'h0000_017F) != '0 ? STATUS_RANGE : STATUS_DONE;
      default:
        trace_write_status = STATUS_DONE;
    endcase
  end

  always_comb begin
    if (!global_mapped && !port_space && !trace_mapped && !bank_space)
      status_next = STATUS_UNMAPPED;
    else if (!write)
      status_next = STATUS_DONE;
    else if ((global_mapped && !global_writable) || (trace_mapped && !trace_writable))
      status_next = STATUS_UNMAPPED;
    else if (global_writable)
      status_next = value[31:4] == '0 ? STATUS_DONE : STATUS_RANGE;
    else if (trace_writable)
      status_next = trace_write_status;
    else if (bank_space)
      status_next = STATUS_DONE;
    else
      status_next = port_in_range ? STATUS_DONE : STATUS_RANGE;
  end

  assign counter_read   = request && !write && counter_access;
  // A trace control write is decided from its own space and value alone,
  // which is what status_next gives for it, so that the command and the
  // answer do not wait on the range check of a port write.
  assign control_write  = request && write && trace_space && index == TRACE_CONTROL
                       && trace_write_status == STATUS_DONE;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) do_write <= 1'b0;
    else          do_write <= request && write && status_next == STATUS_DONE && !control_write;
  end

  // ------------------------------------------------------------------
  // Trace commands
  // ------------------------------------------------------------------
  // A control write sends arm or stop, as bit 4 says, and then trigger
  // when bit 5 is set. A stop that the trace unit refuses still completes
  // with 0x00, because no capture runs while a domain it needs is in reset.
  logic trace_busy;
  logic trace_second;
  logic trace_finish;
  logic trace_failed;
  logic control_done;

  assign trace_command = trace_second ? COMMAND_TRIGGER : value[4] ? COMMAND_ARM : COMMAND_STOP;
  assign trace_finish  = trace_busy && trace_done && (trace_second || !value[5] || trace_refused);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trace_request <= 1'b0;
      trace_busy    <= 1'b0;
      trace_second  <= 1'b0;
      trace_failed  <= 1'b0;
      control_done  <= 1'b0;
    end else begin
      trace_request <= control_write || (trace_busy && trace_done && !trace_finish);
      control_done  <= trace_finish;

      if (control_write) begin
        trace_busy   <= 1'b1;
        trace_second <= 1'b0;
        trace_failed <= 1'b0;
      end else if (trace_busy && trace_done) begin
        trace_second <= 1'b1;
        trace_failed <= trace_refused && (trace_second || value[5:4] != '0);
        if (trace_finish) trace_busy <= 1'b0;
      end
    end
  end

  // The port and source of the write are offered to the trace unit while
  // the command runs, and kept only when the write completes with 0x00.
  assign trace_port   = trace_busy || control_done ? value[1:0] : control_port;
  assign trace_source = trace_busy || control_done ? value[9:8] : control_source;

  // ------------------------------------------------------------------
  // Register writes
  // ------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < PORTS; p++) begin
        mode[p]        <= 1'b0;
        watermark[p]   <= '0;
        hysteresis[p]  <= 3'(HYSTERESIS_RESET);
        min_gap[p]     <= 4'(MIN_GAP_RESET);
        recognition[p] <= 2'(RECOGNITION_RESET);
        limit[p]       <= 10'(LIMIT_RESET);
      end
      domain_reset   <= '0;
      control_port   <= '0;
      control_source <= '0;
      trace_mask     <= '0;
      trace_compare  <= '0;
      trace_post     <= 22'(POST_TRIGGER_RESET);
      read_delay     <= READ_DELAY_RESET;
    end else begin
      if (control_done && !trace_failed) begin
        control_port   <= value[1:0];
        control_source <= value[9:8];
      end
      if (do_write) begin
        if (global_writable) domain_reset <= value[3:0];
        if (trace_writable) begin
          case (index)
            TRACE_TRIGGER_MASK:    trace_mask    <= value;
            TRACE_TRIGGER_COMPARE: trace_compare <= value;
            TRACE_POST_TRIGGER:    trace_post    <= value[21:0];
            TRACE_READ_DELAY:      read_delay    <= {value[8], value[6:0]};
            default:               ;
          endcase
        end
        if (port_space) begin
          case (offset)
            PORT_MODE:        mode[port]        <= value[0];
            PORT_WATERMARK:   watermark[port]   <= value[4:0];
            PORT_HYSTERESIS:  hysteresis[port]  <= value[2:0];
            PORT_MIN_GAP:     min_gap[port]     <= value[3:0];
            PORT_RECOGNITION: recognition[port] <= value[1:0];
            PORT_LIMIT:       limit[port]       <= value[9:0];
            default:          ;
          endcase
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Counter bank
  // ------------------------------------------------------------------
  // The 48 counters live in one RAM and share one saturating adder. Each
  // counter keeps an extended count of its events and the count at its
  // last visit, and the sweep visits every counter within 51 cycles even
  // with a read in every request. One source cannot pass 45 events in that
  // time, four lanes 180 nor the eight bank sources of a port 360, so 6, 8
  // and 9 bits hold the difference. A read visits its counter next and
  // returns the stored count plus the pending events.
  localparam int BANK   = PORTS * (COUNTERS + 2);
  localparam int SINGLE = PORTS * (COUNTERS - 1);
  localparam int LANE   = PORTS * COUNTERS;

  logic [BANK-1:0][8:0] count;
  logic [BANK-1:0][8:0] drained;
  logic [BANK-1:0]      drain;
  logic [BANK-1:0]      stored;
  logic [5:0]           sweep;
  logic [5:0]           visit;
  logic                 visit_read;
  logic                 counter_clear;
  logic                 clear_visit;
  logic                 counter_wait;
  logic [8:0]           pending;

  assign counter_clear = do_write && counter_access;
  assign clear_visit   = counter_clear && counter_index == visit;

  for (genvar p = 0; p < PORTS; p++) begin : g_counter
    for (genvar kind = 0; kind < COUNTERS - 1; kind++) begin : g_kind
      localparam int ENTRY = kind * PORTS + p;

      event_counter u_counter (
        .clock   (clock),
        .reset_n (reset_n),
        .gray    (event_gray[p][kind]),
        .drain   (drain[ENTRY]),
        .count   (count[ENTRY][5:0]),
        .drained (drained[ENTRY][5:0])
      );

      assign count[ENTRY][8:6]   = '0;
      assign drained[ENTRY][8:6] = '0;
    end

    event_counter #(.SOURCES(LANES), .WIDTH(8)) u_code_errors (
      .clock   (clock),
      .reset_n (reset_n),
      .gray    (code_error_gray[p]),
      .drain   (drain[SINGLE + p]),
      .count   (count[SINGLE + p][7:0]),
      .drained (drained[SINGLE + p][7:0])
    );

    assign count[SINGLE + p][8]   = 1'b0;
    assign drained[SINGLE + p][8] = 1'b0;

    for (genvar kind = 0; kind < 2; kind++) begin : g_bank
      localparam int ENTRY = LANE + kind * PORTS + p;

      event_counter #(.SOURCES(2 * LANES), .WIDTH(9)) u_counter (
        .clock   (clock),
        .reset_n (reset_n),
        .gray    (bank_error_gray[p][kind]),
        .drain   (drain[ENTRY]),
        .count   (count[ENTRY]),
        .drained (drained[ENTRY])
      );
    end
  end

  always_comb begin
    drain        = '0;
    drain[visit] = 1'b1;
    if (counter_clear) drain[counter_index] = 1'b1;

    pending = count[visit] - drained[visit];
    if (visit < 6'(SINGLE))    pending[8:6] = '0;
    else if (visit < 6'(LANE)) pending[8]   = '0;
  end

  // Visit, then add in the next cycle. A count written back in the cycle
  // of its next visit is taken from the adder, not from the RAM.
  logic [5:0]  slot;
  logic [8:0]  slot_pending;
  logic        slot_stored;
  logic        forward_hit;
  logic [31:0] forward;
  logic [31:0] stored_count;
  logic [31:0] base;
  logic [32:0] total;
  logic [31:0] count_next;

  lib_ram_dp #(
    .DEPTH (64),
    .WIDTH (32)
  ) u_counter_ram (
    .write_clock   (clock),
    .write_enable  (1'b1),
    .write_address (slot),
    .write_data    (count_next),
    .read_clock    (clock),
    .read_enable   (1'b1),
    .read_address  (visit),
    .read_data     (stored_count)
  );

  assign base       = forward_hit ? forward : slot_stored ? stored_count : '0;
  assign total      = {1'b0, base} + 33'(slot_pending);
  assign count_next = total[32] ? '1 : total[31:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep        <= 6'd1;
      visit        <= '0;
      visit_read   <= 1'b0;
      slot         <= '0;
      slot_pending <= '0;
      slot_stored  <= 1'b0;
      forward_hit  <= 1'b0;
      forward      <= '0;
      stored       <= '0;
      counter_wait <= 1'b0;
    end else begin
      if (counter_read) begin
        visit <= counter_index;
      end else begin
        visit <= sweep;
        sweep <= sweep == 6'(BANK - 1) ? '0 : sweep + 6'd1;
      end
      visit_read   <= counter_read;
      counter_wait <= visit_read;

      slot         <= visit;
      slot_pending <= clear_visit ? '0 : pending;
      slot_stored  <= stored[visit] && !clear_visit;
      forward_hit  <= slot == visit && !clear_visit;
      forward      <= count_next;

      stored[slot] <= 1'b1;
      if (counter_clear) stored[counter_index] <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  logic [31:0] status_word;
  logic [31:0] global_data;
  logic [31:0] trace_data;
  logic [31:0] port_data;

  always_comb begin
    status_word        = '0;
    status_word[1:0]   = lost;
    status_word[3:2]   = rx_pll_locked;
    status_word[5:4]   = tx_pll_locked;
    status_word[11:8]  = aligned;
    status_word[23:16] = engine_state;
    status_word[27:24] = in_reset;

    case (index)
      GLOBAL_IDENTIFICATION: global_data = IDENTIFICATION;
      GLOBAL_VERSION:        global_data = VERSION;
      GLOBAL_STATUS:         global_data = status_word;
      GLOBAL_DOMAIN_RESET:   global_data = 32'(domain_reset);
      GLOBAL_LANE_LOCK:      global_data = 32'(lane_locked);
      default:               global_data = '0;
    endcase

    // The arm bit reads the running bit of the trace status
    case (index)
      TRACE_CONTROL:         trace_data = {22'h0, control_source, 2'b00, 1'b0, trace_status[0],
                                           2'b00, control_port};
      TRACE_TRIGGER_MASK:    trace_data = trace_mask;
      TRACE_TRIGGER_COMPARE: trace_data = trace_compare;
      TRACE_POST_TRIGGER:    trace_data = 32'(trace_post);
      TRACE_STATUS:          trace_data = 32'(trace_status);
      TRACE_STOP_ADDRESS:    trace_data = 32'(trace_stop_address);
      TRACE_READ_TRAINING:   trace_data = 32'(read_training);
      default:               trace_data = {23'h0, read_delay[7], 1'b0, read_delay[6:0]};
    endcase

    case (offset)
      PORT_MODE:        port_data = 32'(mode[port]);
      PORT_WATERMARK:   port_data = 32'(watermark[port]);
      PORT_HYSTERESIS:  port_data = 32'(hysteresis[port]);
      PORT_MIN_GAP:     port_data = 32'(min_gap[port]);
      PORT_RECOGNITION: port_data = 32'(recognition[port]);
      default:          port_data = 32'(limit[port]);
    endcase
  end

  // A counter read returns the value before an increment of the same cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bus_done      <= 1'b0;
      bus_read_data <= '0;
      bus_status    <= STATUS_DONE;
    end else begin
      bus_done <= (request && !counter_read && !control_write) || counter_wait || control_done;
      if (counter_wait) begin
        bus_status    <= STATUS_DONE;
        bus_read_data <= count_next;
      end else if (control_done) begin
        bus_status    <= trace_failed ? STATUS_RESET : STATUS_DONE;
        bus_read_data <= '0;
      end else if (request) begin
        bus_status <= status_next;
        if (write || status_next != STATUS_DONE) bus_read_data <= '0;
        else if (global_space)                   bus_read_data <= global_data;
        else if (trace_space)                    bus_read_data <= trace_data;
        else                                     bus_read_data <= port_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // Effective configuration
  // ------------------------------------------------------------------
  // A watermark of 0 selects the default of the port's mode.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_comb begin
      port_config[p].mode        = mode[p];
      port_config[p].watermark   = watermark[p] != '0 ? watermark[p]
                                 : mode[p] ? 5'(WATERMARK_257B) : 5'(WATERMARK_8B10B);
      port_config[p].hysteresis  = hysteresis[p];
      port_config[p].min_gap     = min_gap[p];
      port_config[p].recognition = recognition[p];
      port_config[p].limit       = limit[p];
    end
  end

endmodule
