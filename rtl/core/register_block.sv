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
  input  logic                               trace_ready,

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
  input  logic [PORTS-1:0][LANES-1:0][2:0]   code_error_gray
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
  localparam int         POST_TRIGGER_RESET    = 1_800_000;
  localparam int         POST_TRIGGER_MAXIMUM  = 3_600_000;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
  localparam logic [1:0] STATUS_RANGE    = 2'd2;
  localparam logic [1:0] STATUS_RESET    = 2'd3;

  // ------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------
  // An access takes three cycles: the request is registered, checked and
  // answered, and a write is applied in the third. This keeps the range
  // check and the counter clear in separate cycles at 80 MHz.
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      write   <= 1'b0;
      address <= '0;
      value   <= '0;
    end else begin
      request <= bus_request;
      if (bus_request) begin
        write   <= bus_write;
        address <= bus_address;
        value   <= bus_write_data;
      end
    end
  end

  logic       aligned_address;
  logic       global_space;
  logic       port_space;
  logic       trace_space;
  logic [2:0] index;
  logic [1:0] port;
  logic [3:0] offset;

  assign aligned_address = address[1:0] == 2'b00;
  assign global_space    = aligned_address && address[15:5] == '0;
  assign port_space      = aligned_address && address[15:8] == 8'h01;
  assign trace_space     = aligned_address && address[15:5] == 11'h010;
  assign index           = address[4:2];
  assign port            = address[7:6];
  assign offset          = address[5:2];

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------
  logic [PORTS-1:0]      mode;
  logic [PORTS-1:0][4:0] watermark;
  logic [PORTS-1:0][2:0] hysteresis;
  logic [PORTS-1:0][3:0] min_gap;
  logic [PORTS-1:0][1:0] recognition;
  logic [PORTS-1:0][9:0] limit;

  logic [1:0]            trace_port;
  logic [1:0]            trace_source;
  logic [31:0]           trigger_mask;
  logic [31:0]           trigger_compare;
  logic [21:0]           post_trigger;

  // ------------------------------------------------------------------
  // Range check of a port write
  // ------------------------------------------------------------------
  // The candidate is the port's configuration with the written field
  // replaced, so the watermark rules also hold after a mode or hysteresis
  // write.
  logic       candidate_mode;
  logic [4:0] candidate_watermark;
  logic [2:0] candidate_hysteresis;
  logic [4:0] effective_watermark;
  logic       field_in_range;
  logic       port_in_range;

  always_comb begin
    candidate_mode       = mode[port];
    candidate_watermark  = watermark[port];
    candidate_hysteresis = hysteresis[port];

    case (offset)
      PORT_MODE: begin
        field_in_range = value <= 32'd1;
        candidate_mode = value[0];
      end
      PORT_WATERMARK: begin
        field_in_range      = value == 32'd0 || (value >= 32'd8 && value <= 32'd30);
        candidate_watermark = value[4:0];
      end
      PORT_HYSTERESIS: begin
        field_in_range       = value >= 32'd1 && value <= 32'd4;
        candidate_hysteresis = value[2:0];
      end
      PORT_MIN_GAP:     field_in_range = value >= 32'd1 && value <= 32'd15;
      PORT_RECOGNITION: field_in_range = value >= 32'd1 && value <= 32'd3;
      PORT_LIMIT:       field_in_range = value >= 32'd40 && value <= 32'd1000;
      default:          field_in_range = 1'b1;
    endcase

    effective_watermark = candidate_watermark != '0 ? candidate_watermark
                        : candidate_mode ? 5'(WATERMARK_257B) : 5'(WATERMARK_8B10B);

    port_in_range = field_in_range
                 && effective_watermark >= 5'(candidate_hysteresis) + 5'd6
                 && !(candidate_mode && effective_watermark > 5'd27);
  end

  // ------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------
  logic                              global_mapped;
  logic                              global_writable;
  logic                              trace_mapped;
  logic                              trace_writable;
  logic [1:0]                        trace_write_status;
  logic                              do_write;
  logic [1:0]                        status_next;
  logic [PORTS-1:0][COUNTERS-1:0]    counter_clear;

  assign global_mapped   = global_space && index inside {GLOBAL_IDENTIFICATION, GLOBAL_VERSION,
                                                          GLOBAL_STATUS, GLOBAL_DOMAIN_RESET,
                                                          GLOBAL_LANE_LOCK};
  assign global_writable = global_space && index == GLOBAL_DOMAIN_RESET;
  assign trace_mapped    = trace_space && index <= TRACE_STOP_ADDRESS;
  assign trace_writable  = trace_space && index < TRACE_STATUS;

  // Arm and trigger need the transmit word and SDRAM domains, the other
  // fields live in the bus domain alone.
  always_comb begin
    case (index)
      TRACE_CONTROL:
        if ((value & ~32'h0000_0333) != '0 || value[9:8] == 2'd3) trace_write_status = STATUS_RANGE;
        else if (value[5:4] != '0 && !trace_ready)               trace_write_status = STATUS_RESET;
        else                                                     trace_write_status = STATUS_DONE;
      TRACE_POST_TRIGGER:
        trace_write_status = value <= 32'(POST_TRIGGER_MAXIMUM) ? STATUS_DONE : STATUS_RANGE;
      default:
        trace_write_status = STATUS_DONE;
    endcase
  end

  always_comb begin
    if (!global_mapped && !port_space && !trace_mapped)
      status_next = STATUS_UNMAPPED;
    else if (!write)
      status_next = STATUS_DONE;
    else if ((global_mapped && !global_writable) || (trace_mapped && !trace_writable))
      status_next = STATUS_UNMAPPED;
    else if (global_writable)
      status_next = value[31:4] == '0 ? STATUS_DONE : STATUS_RANGE;
    else if (trace_writable)
      status_next = trace_write_status;
    else
      status_next = port_in_range ? STATUS_DONE : STATUS_RANGE;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) do_write <= 1'b0;
    else          do_write <= request && write && status_next == STATUS_DONE;
  end

  always_comb begin
    counter_clear = '0;
    if (do_write && port_space && offset >= 4'(COUNTER_FIRST))
      counter_clear[port][offset - 4'(COUNTER_FIRST)] = 1'b1;
  end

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
      domain_reset    <= '0;
      trace_port      <= '0;
      trace_source    <= '0;
      trigger_mask    <= '0;
      trigger_compare <= '0;
      post_trigger    <= 22'(POST_TRIGGER_RESET);
    end else if (do_write) begin
      if (global_writable) domain_reset <= value[3:0];
      if (trace_writable) begin
        case (index)
          TRACE_CONTROL: begin
            trace_port   <= value[1:0];
            trace_source <= value[9:8];
          end
          TRACE_TRIGGER_MASK:    trigger_mask    <= value;
          TRACE_TRIGGER_COMPARE: trigger_compare <= value;
          default:               post_trigger    <= value[21:0];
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

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------
  logic [PORTS-1:0][COUNTERS-1:0][31:0] counter;

  for (genvar p = 0; p < PORTS; p++) begin : g_counter
    for (genvar kind = 0; kind < COUNTERS - 1; kind++) begin : g_kind
      event_counter u_counter (
        .clock   (clock),
        .reset_n (reset_n),
        .gray    (event_gray[p][kind]),
        .clear   (counter_clear[p][kind]),
        .value   (counter[p][kind])
      );
    end

    event_counter #(.SOURCES(LANES)) u_code_errors (
      .clock   (clock),
      .reset_n (reset_n),
      .gray    (code_error_gray[p]),
      .clear   (counter_clear[p][COUNTERS-1]),
      .value   (counter[p][COUNTERS-1])
    );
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

    // No capture runs, so arm, trace status and stop address read as 0
    case (index)
      TRACE_CONTROL:         trace_data = {22'h0, trace_source, 6'h0, trace_port};
      TRACE_TRIGGER_MASK:    trace_data = trigger_mask;
      TRACE_TRIGGER_COMPARE: trace_data = trigger_compare;
      TRACE_POST_TRIGGER:    trace_data = 32'(post_trigger);
      default:               trace_data = '0;
    endcase

    case (offset)
      PORT_MODE:        port_data = 32'(mode[port]);
      PORT_WATERMARK:   port_data = 32'(watermark[port]);
      PORT_HYSTERESIS:  port_data = 32'(hysteresis[port]);
      PORT_MIN_GAP:     port_data = 32'(min_gap[port]);
      PORT_RECOGNITION: port_data = 32'(recognition[port]);
      PORT_LIMIT:       port_data = 32'(limit[port]);
      default:          port_data = counter[port][offset - 4'(COUNTER_FIRST)];
    endcase
  end

  // A counter read returns the value before an increment of the same cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bus_done      <= 1'b0;
      bus_read_data <= '0;
      bus_status    <= STATUS_DONE;
    end else begin
      bus_done <= request;
      if (request) begin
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
