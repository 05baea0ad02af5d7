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
  input  logic [1:0]  bus_status,

  // Bulk readout
  output logic        readout_request,
  output logic [23:0] readout_address,
  output logic [24:0] readout_length,
  input  logic [31:0] readout_word,
  input  logic        readout_valid,
  output logic        readout_ready,

  // Capture state in the bus domain
  input  logic        sdram_in_reset,
  input  logic        capture_running
);

  localparam logic [7:0] COMMAND_WRITE = 8'h57;
  localparam logic [7:0] COMMAND_READ  = 8'h52;
  localparam logic [7:0] COMMAND_BULK  = 8'h42;

  localparam logic [7:0] STATUS_DONE    = 8'h00;
  localparam logic [7:0] STATUS_RANGE   = 8'h02;
  localparam logic [7:0] STATUS_RESET   = 8'h03;
  localparam logic [7:0] STATUS_RUNNING = 8'h04;

  typedef enum logic [2:0] {
    STATE_RECEIVE,
    STATE_EXECUTE,
    STATE_ACCESS,
    STATE_REPLY,
    STATE_WAKE
  } state_t;

  state_t state;
  state_t state_next;

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------
  // These registers are placed in the I/O cells, which holds only while no
  // other logic reads an output register. listening, reading and writing
  // are therefore copies of opposite sense, which synthesis cannot merge
  // with them.
  //
  // The inputs are sampled on the falling edge, because the bus clock
  // reaches the I/O cells through general routing, later than the device
  // holds its outputs. A rising-edge copy in the fabric gives the rest of
  // the bridge the value of the rising edge, and usb_txe_n goes from its
  // falling-edge register straight to the skid buffer choice.
  (* syn_useioff *) logic [7:0] data_pin;
  (* syn_useioff *) logic       rxf_pin;
  (* syn_useioff *) logic       txe_pin;
  (* syn_useioff *) logic [7:0] data_register;
  (* syn_useioff *) logic       rd_register;
  (* syn_useioff *) logic       wr_register;
  (* syn_useioff *) logic       oe_register;
  (* syn_useioff *) logic       siwu_register;

  logic [7:0] data_next;
  logic       listen_next;
  logic       read_next;
  logic       write_next;
  logic       drive_next;
  logic       wake_next;

  logic       listening;
  logic       reading;
  logic       writing;
  logic       read_pending;
  logic       write_pending;
  logic       txe_sample;
  logic [7:0] data_sample;
  logic       rxf_sample;

  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_pin <= '0;
      rxf_pin  <= 1'b1;
      txe_pin  <= 1'b1;
    end else begin
      data_pin <= data_in;
      rxf_pin  <= rxf_n;
      txe_pin  <= txe_n;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_sample   <= '0;
      rxf_sample    <= 1'b1;
      data_register <= '0;
      rd_register   <= 1'b1;
      wr_register   <= 1'b1;
      oe_register   <= 1'b1;
      siwu_register <= 1'b1;
    end else begin
      data_sample   <= data_pin;
      rxf_sample    <= rxf_pin;
      data_register <= data_next;
      rd_register   <= !read_next;
      wr_register   <= !write_next;
      oe_register   <= !listen_next;
      siwu_register <= !wake_next;
    end
  end

  assign data_out = data_register;
  assign rd_n     = rd_register;
  assign wr_n     = wr_register;
  assign oe_n     = oe_register;
  assign siwu_n   = siwu_register;

  // The output enable serves all eight data pins from one register in the
  // fabric. It leads the first write strobe and trails the last by a full
  // cycle, so its path to the pins has a cycle of slack.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      listening     <= 1'b0;
      reading       <= 1'b0;
      writing       <= 1'b0;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
      txe_sample    <= 1'b1;
      data_enable   <= 1'b0;
    end else begin
      listening     <= listen_next;
      reading       <= read_next;
      writing       <= write_next;
      read_pending  <= reading;
      write_pending <= writing;
      txe_sample    <= txe_pin;
      data_enable   <= drive_next;
    end
  end

  // ------------------------------------------------------------------
  // Request
  // ------------------------------------------------------------------
  // The strobe for the edge after next is decided before the outcome of
  // the next edge is known. One strobe is therefore in flight, and it is
  // raised only while the request still needs a byte beyond it, so the
  // bridge never takes a byte of the next request.
  logic [7:0]  command;
  logic [3:0]  needed;
  logic [63:0] request;
  logic        byte_valid;
  logic [3:0]  command_length;
  logic [3:0]  remaining;
  logic        request_complete;

  assign byte_valid = read_pending && !rxf_sample;

  always_comb begin
    case (data_sample)
      COMMAND_WRITE: command_length = 4'd6;
      COMMAND_READ:  command_length = 4'd2;
      COMMAND_BULK:  command_length = 4'd8;
      default:       command_length = 4'd0;
    endcase
  end

  assign remaining        = needed == '0 ? (byte_valid ? command_length : 4'd0) : needed - 4'(byte_valid);
  assign request_complete = state == STATE_RECEIVE && byte_valid && needed == 4'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command <= '0;
      needed  <= '0;
      request <= '0;
    end else if (state == STATE_RECEIVE && byte_valid) begin
      if (needed == '0) begin
        command <= data_sample;
        needed  <= command_length;
      end else begin
        request <= {request[55:0], data_sample};
        needed  <= needed - 4'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Register bus and readout request
  // ------------------------------------------------------------------
  logic [7:0] bulk_status;

  assign bus_request    = state == STATE_EXECUTE && command != COMMAND_BULK;
  assign bus_write      = command == COMMAND_WRITE;
  assign bus_address    = bus_write ? request[47:32] : request[15:0];
  assign bus_write_data = request[31:0];

  assign readout_address = request[55:32];
  assign readout_length  = request[24:0];

  // Start above 16,777,215, length 0 or above 16,777,216 words
  always_comb begin
    if (request[63:56] != '0 || request[31:0] == '0 || request[31:25] != '0 || (request[24] && request[23:0] != '0))
      bulk_status = STATUS_RANGE;
    else if (sdram_in_reset)
      bulk_status = STATUS_RESET;
    else if (capture_running)
      bulk_status = STATUS_RUNNING;
    else
      bulk_status = STATUS_DONE;
  end

  // ------------------------------------------------------------------
  // Reply source
  // ------------------------------------------------------------------
  // A reply is the command byte, the status byte and then its words: the
  // read data of a register read, or the words of a bulk readout.
  logic [7:0]  reply_status;
  logic [1:0]  header_count;
  logic [31:0] word;
  logic [2:0]  word_count;
  logic [24:0] words_left;
  logic        push;
  logic [7:0]  push_byte;
  logic        push_word;
  logic        word_taken;

  assign push_word     = header_count == '0 && word_count != '0;
  assign push_byte     = header_count == 2'd2 ? command : header_count == 2'd1 ? reply_status : word[31:24];
  assign readout_ready = words_left != '0 && (word_count == '0 || (word_count == 3'd1 && push && push_word));
  assign word_taken    = readout_ready && readout_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reply_status    <= '0;
      header_count    <= '0;
      word            <= '0;
      word_count      <= '0;
      words_left      <= '0;
      readout_request <= 1'b0;
    end else begin
      readout_request <= state == STATE_EXECUTE && command == COMMAND_BULK && bulk_status == STATUS_DONE;

      if (state == STATE_EXECUTE && command == COMMAND_BULK) begin
        reply_status <= bulk_status;
        header_count <= 2'd2;
        if (bulk_status == STATUS_DONE) words_left <= request[24:0];
      end else if (state == STATE_ACCESS && bus_done) begin
        reply_status <= {6'b0, bus_status};
        header_count <= 2'd2;
      end else if (push && !push_word) begin
        header_count <= header_count - 2'd1;
      end

      if (state == STATE_ACCESS && bus_done && command == COMMAND_READ) begin
        word       <= bus_read_data;
        word_count <= 3'd4;
      end else if (word_taken) begin
        word       <= readout_word;
        word_count <= 3'd4;
        words_left <= words_left - 25'd1;
      end else if (push && push_word) begin
        word       <= {word[23:0], 8'h00};
        word_count <= word_count - 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------
  // The device samples usb_txe_n at the edge of the strobe, and the bridge
  // must offer the same byte again at the next edge when it was refused.
  // The byte and strobe for the next edge are therefore chosen by the
  // falling-edge sample of the pin, in a multiplexer ahead of the pin
  // registers, half a cycle later. Everything else follows the registered
  // flag one cycle later: head is the oldest byte not yet known to be
  // taken, and current is the byte on the pins.
  logic [3:0][7:0] skid;
  logic [2:0]      head;
  logic [2:0]      fill;
  logic            taken_last;
  logic [2:0]      current;
  logic [1:0]      following;
  logic [2:0]      ahead;
  logic            take;

  assign taken_last = write_pending && !txe_sample;
  assign current    = head + 3'(taken_last);
  assign following  = current[1:0] + 2'd1;
  assign ahead      = fill - current;
  assign push       = fill - head < 3'd4 && (header_count != '0 || word_count != '0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid <= '0;
      head <= '0;
      fill <= '0;
    end else begin
      head <= current;
      if (push) begin
        skid[fill[1:0]] <= push_byte;
        fill            <= fill + 3'd1;
      end
    end
  end

  // The choices are kept as nets, so that the flag passes through no more
  // than two LUT on its way to the pin registers.
  (* keep *) logic [7:0] byte_held;
  (* keep *) logic [7:0] byte_taken;
  (* keep *) logic       write_held;
  (* keep *) logic       write_taken;

  assign byte_held   = skid[current[1:0]];
  assign byte_taken  = skid[following];
  assign write_held  = data_enable && state == STATE_REPLY && ahead != '0;
  assign write_taken = data_enable && state == STATE_REPLY && ahead > 3'd1;

  assign take       = writing && !txe_pin;
  assign data_next  = take ? byte_taken : byte_held;
  assign write_next = take ? write_taken : write_held;

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  logic reply_finished;

  assign reply_finished = header_count == '0 && word_count == '0 && words_left == '0
                       && ahead == '0 && !writing;

  always_comb begin
    state_next = state;
    case (state)
      STATE_RECEIVE: if (request_complete) state_next = STATE_EXECUTE;
      STATE_EXECUTE: state_next = command == COMMAND_BULK ? STATE_REPLY : STATE_ACCESS;
      STATE_ACCESS:  if (bus_done) state_next = STATE_REPLY;
      STATE_REPLY:   if (reply_finished) state_next = STATE_WAKE;
      STATE_WAKE:    state_next = STATE_RECEIVE;
      default:       state_next = STATE_RECEIVE;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) state <= STATE_RECEIVE;
    else          state <= state_next;
  end

  // Output enable one cycle ahead of the first read strobe, and the data
  // drivers on only from the cycle after it has gone high
  assign listen_next = state_next == STATE_RECEIVE;
  assign read_next   = listen_next && listening && (remaining == '0 || remaining > 4'(reading));
  assign drive_next  = !listen_next && !listening && state_next != STATE_WAKE;
  assign wake_next   = state == STATE_REPLY && reply_finished;

endmodule
