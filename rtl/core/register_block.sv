// ============================================================================
// register_block.sv
// Per-port configuration registers, bus clock domain
// ============================================================================

module register_block
  import efifo_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,

  input  logic                     bus_write,
  input  logic [7:0]               bus_address,
  input  logic [15:0]              bus_write_data,
  output logic [15:0]              bus_read_data,
  output logic                     bus_error,

  output port_config_t [PORTS-1:0] port_config
);

  // ------------------------------------------------------------------
  // Address map, port in bits 5:4
  // ------------------------------------------------------------------
  localparam logic [3:0] REG_MODE        = 4'h0;
  localparam logic [3:0] REG_WATERMARK   = 4'h1;
  localparam logic [3:0] REG_HYSTERESIS  = 4'h2;
  localparam logic [3:0] REG_MIN_GAP     = 4'h3;
  localparam logic [3:0] REG_RECOGNITION = 4'h4;
  localparam logic [3:0] REG_LIMIT       = 4'h5;

  logic [PORTS-1:0]       mode;
  logic [PORTS-1:0][4:0]  watermark;
  logic [PORTS-1:0][2:0]  hysteresis;
  logic [PORTS-1:0][3:0]  min_gap;
  logic [PORTS-1:0][1:0]  recognition;
  logic [PORTS-1:0][9:0]  limit;

  logic [1:0]  port;
  logic [3:0]  offset;
  logic        in_range;
  logic [15:0] value;

  assign port   = bus_address[5:4];
  assign offset = bus_address[3:0];
  assign value  = bus_write_data;

  // ------------------------------------------------------------------
  // Range check
  // ------------------------------------------------------------------
  always_comb begin
    case (offset)
      REG_MODE:        in_range = value <= 16'd1;
      REG_WATERMARK:   in_range = value == 16'd0 || (value >= 16'd8 && value <= 16'd30);
      REG_HYSTERESIS:  in_range = value >= 16'd1 && value <= 16'd4;
      REG_MIN_GAP:     in_range = value <= 16'd15;
      REG_RECOGNITION: in_range = value >= 16'd1 && value <= 16'd3;
      REG_LIMIT:       in_range = value >= 16'd40 && value <= 16'd1000;
      default:         in_range = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------
  // Registers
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
      bus_error <= 1'b0;
    end else begin
      bus_error <= bus_write && (!in_range || bus_address[7:6] != 2'b00);
      if (bus_write && in_range && bus_address[7:6] == 2'b00) begin
        case (offset)
          REG_MODE:        mode[port]        <= value[0];
          REG_WATERMARK:   watermark[port]   <= value[4:0];
          REG_HYSTERESIS:  hysteresis[port]  <= value[2:0];
          REG_MIN_GAP:     min_gap[port]     <= value[3:0];
          REG_RECOGNITION: recognition[port] <= value[1:0];
          default:         limit[port]       <= value[9:0];
        endcase
      end
    end
  end

  always_comb begin
    case (offset)
      REG_MODE:        bus_read_data = 16'(mode[port]);
      REG_WATERMARK:   bus_read_data = 16'(watermark[port]);
      REG_HYSTERESIS:  bus_read_data = 16'(hysteresis[port]);
      REG_MIN_GAP:     bus_read_data = 16'(min_gap[port]);
      REG_RECOGNITION: bus_read_data = 16'(recognition[port]);
      REG_LIMIT:       bus_read_data = 16'(limit[port]);
      default:         bus_read_data = '0;
    endcase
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
