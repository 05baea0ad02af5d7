// ============================================================================
// bridge.sv
// USB synchronous FIFO bridge and packet protocol
// ============================================================================

module bridge (
  input  logic        clock,
  input  logic        reset_n,

  // Bridge device pins
  input  logic [7:0]  data_in,
  input  logic        rxf_n,
  input  logic        txe_n,
  output logic [7:0]  data_out,
  output logic        data_enable,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n,
  output logic        siwu_n,

  // Register bus
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data,
  input  logic [1:0]  bus_status
);

  localparam logic [7:0] COMMAND_WRITE = 8'h57;
  localparam logic [7:0] COMMAND_READ  = 8'h52;
  localparam logic [7:0] COMMAND_BULK  = 8'h42;

  localparam logic [7:0] STATUS_RANGE = 8'h02;
  localparam logic [7:0] STATUS_RESET = 8'h03;

  typedef enum logic [2:0] {
    STATE_TURN,
    STATE_RECEIVE,
    STATE_EXECUTE,
    STATE_ACCESS,
    STATE_TRANSMIT,
    STATE_WAKE
  } state_t;

  state_t      state;
  logic [7:0]  command;
  logic [3:0]  remaining;
  logic [63:0] request;
  logic [47:0] reply;
  logic [2:0]  reply_remaining;

  // ------------------------------------------------------------------
  // Pin sampling
  // ------------------------------------------------------------------
  // The strobes are registered, so each byte takes two cycles. The flags
  // are seen one cycle late, and a strobe is never repeated before its
  // outcome is known.
  logic [7:0] data_sample;
  logic       rxf_sample;
  logic       txe_sample;
  logic       read_strobe;
  logic       write_strobe;
  logic       byte_read;
  logic       byte_written;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_sample  <= '0;
      rxf_sample   <= 1'b1;
      txe_sample   <= 1'b1;
      read_strobe  <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      data_sample  <= data_in;
      rxf_sample   <= rxf_n;
      txe_sample   <= txe_n;
      read_strobe  <= !rd_n && !oe_n;
      write_strobe <= !wr_n;
    end
  end

  assign byte_read    = read_strobe && !rxf_sample;
  assign byte_written = write_strobe && !txe_sample;

  // ------------------------------------------------------------------
  // Register bus
  // ------------------------------------------------------------------
  assign bus_request    = state == STATE_EXECUTE && command != COMMAND_BULK;
  assign bus_write      = command == COMMAND_WRITE;
  assign bus_address    = bus_write ? request[47:32] : request[15:0];
  assign bus_write_data = request[31:0];

  // ------------------------------------------------------------------
  // Bulk readout check
  // ------------------------------------------------------------------
  // No readout path exists, so a request within range finds the SDRAM
  // domain in reset.
  logic [7:0] bulk_status;

  assign bulk_status = request[63:56] != '0 || request[31:0] == '0 || request[31:0] > 32'h0100_0000
                     ? STATUS_RANGE : STATUS_RESET;

  // ------------------------------------------------------------------
  // Protocol
  // ------------------------------------------------------------------
  assign data_out = reply[47:40];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state           <= STATE_TURN;
      command         <= '0;
      remaining       <= '0;
      request         <= '0;
      reply           <= '0;
      reply_remaining <= '0;
      data_enable     <= 1'b0;
      rd_n            <= 1'b1;
      wr_n            <= 1'b1;
      oe_n            <= 1'b1;
      siwu_n          <= 1'b1;
    end else begin
      case (state)
        // Device drivers on, one cycle ahead of the first read strobe
        STATE_TURN: begin
          oe_n  <= 1'b0;
          state <= STATE_RECEIVE;
        end

        STATE_RECEIVE: begin
          if (!rd_n) begin
            rd_n <= 1'b1;
          end else if (byte_read && remaining == 4'd1) begin
            request   <= {request[55:0], data_sample};
            remaining <= '0;
            oe_n      <= 1'b1;
            state     <= STATE_EXECUTE;
          end else begin
            rd_n <= 1'b0;
            if (byte_read && remaining != '0) begin
              request   <= {request[55:0], data_sample};
              remaining <= remaining - 4'd1;
            end else if (byte_read) begin
              command <= data_sample;
              case (data_sample)
                COMMAND_WRITE: remaining <= 4'd6;
                COMMAND_READ:  remaining <= 4'd2;
                COMMAND_BULK:  remaining <= 4'd8;
                default:       remaining <= '0;
              endcase
            end
          end
        end

        STATE_EXECUTE: begin
          if (command == COMMAND_BULK) begin
            reply           <= {command, bulk_status, 32'h0};
            reply_remaining <= 3'd2;
            data_enable     <= 1'b1;
            state           <= STATE_TRANSMIT;
          end else begin
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          if (bus_done) begin
            reply           <= {command, 6'b0, bus_status, bus_read_data};
            reply_remaining <= command == COMMAND_READ ? 3'd6 : 3'd2;
            data_enable     <= 1'b1;
            state           <= STATE_TRANSMIT;
          end
        end

        STATE_TRANSMIT: begin
          if (!wr_n) begin
            wr_n <= 1'b1;
          end else if (byte_written && reply_remaining == 3'd1) begin
            data_enable <= 1'b0;
            siwu_n      <= 1'b0;
            state       <= STATE_WAKE;
          end else begin
            wr_n <= 1'b0;
            if (byte_written) begin
              reply           <= {reply[39:0], 8'h00};
              reply_remaining <= reply_remaining - 3'd1;
            end
          end
        end

        STATE_WAKE: begin
          siwu_n <= 1'b1;
          state  <= STATE_TURN;
        end

        default: state <= STATE_TURN;
      endcase
    end
  end

endmodule
