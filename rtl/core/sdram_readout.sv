// ============================================================================
// sdram_readout.sv
// Bulk readout crossing from the SDRAM clock to the bus
// ============================================================================

module sdram_readout #(
  parameter int DEPTH = 512
) (
  // Bus side
  input  logic        usb_clock,
  input  logic        bus_reset_n,
  input  logic        readout_request,
  input  logic [23:0] readout_address,
  input  logic [24:0] readout_length,
  output logic [31:0] readout_word,
  output logic        readout_valid,
  input  logic        readout_ready,
  output logic        readout_available,

  // SDRAM side
  input  logic        clock,
  input  logic        reset_n,
  input  logic        initialized,
  output logic        read_request,
  output logic [23:3] read_address,
  input  logic        read_accept,
  input  logic [31:0] read_word,
  input  logic        read_valid
);

  localparam int ADDRESS = $clog2(DEPTH);

  function automatic logic [ADDRESS:0] to_gray(logic [ADDRESS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDRESS:0] to_binary(logic [ADDRESS:0] gray);
    logic [ADDRESS:0] binary;
    binary[ADDRESS] = gray[ADDRESS];
    for (int i = ADDRESS - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Request fields, held from the request until the next one
  logic                 request;
  logic [23:3]          request_address;
  logic [21:0]          request_bursts;
  logic [ADDRESS:0]     request_pointer;
  logic                 acknowledge;

  logic [ADDRESS:0]     write_gray;
  logic [ADDRESS:0]     read_gray;

  // ------------------------------------------------------------------
  // Bus side
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_OPEN,
    BUS_WAIT,
    BUS_RUN
  } bus_state_t;

  bus_state_t       bus_state;
  logic             bus_live;
  logic             acknowledge_synced;
  logic [ADDRESS:0] write_gray_synced;
  logic [ADDRESS:0] write_synced_binary;
  logic [ADDRESS:0] read_pointer;
  logic [24:0]      remaining;
  logic [2:0]       skip;
  logic             zero_fill;
  logic             zero_word;
  logic [31:0]      memory_word;

  lib_sync u_ready_sync (
    .clock   (usb_clock),
    .reset_n (bus_reset_n),
    .d       (initialized),
    .q       (readout_available)
  );

  lib_sync u_acknowledge_sync (
    .clock   (usb_clock),
    .reset_n (bus_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_synced)
  );

  lib_sync #(.WIDTH(ADDRESS + 1)) u_write_pointer_sync (
    .clock   (usb_clock),
    .reset_n (bus_reset_n),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  logic stored;
  logic taken;
  logic room;
  logic drop;
  logic fetch;
  logic fill_zero;

  assign stored    = bus_state == BUS_RUN && !zero_fill && write_synced_binary != read_pointer;
  assign taken     = readout_valid && readout_ready;
  assign room      = !readout_valid || taken;
  assign drop      = stored && skip != '0;
  assign fetch     = stored && skip == '0 && remaining != '0 && room;
  assign fill_zero = bus_state == BUS_RUN && zero_fill && remaining != '0 && room;

  always_ff @(posedge usb_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) bus_live <= 1'b0;
    else              bus_live <= 1'b1;
  end

  // The memory output register is the word register, and zeros replace it
  // once the SDRAM side has been lost.
  assign readout_word = zero_word ? '0 : memory_word;

  always_ff @(posedge usb_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      bus_state       <= BUS_IDLE;
      request         <= 1'b0;
      request_address <= '0;
      request_bursts  <= '0;
      request_pointer <= '0;
      read_pointer    <= '0;
      read_gray       <= '0;
      remaining       <= '0;
      skip            <= '0;
      zero_fill       <= 1'b0;
      zero_word       <= 1'b0;
      readout_valid   <= 1'b0;
      write_synced_binary <= '0;
    end else begin
      write_synced_binary <= to_binary(write_gray_synced);

      case (bus_state)
        BUS_IDLE: if (readout_request) begin
          request_address <= readout_address[23:3];
          request_bursts  <= 22'((25'(readout_address[2:0]) + readout_length + 25'd7) >> 3);
          request_pointer <= read_pointer;
          remaining       <= readout_length;
          skip            <= readout_address[2:0];
          zero_fill       <= !readout_available;
          bus_state       <= readout_available ? BUS_OPEN : BUS_RUN;
        end
        // Four-phase request, raised once the last acknowledge has fallen
        BUS_OPEN: begin
          if (!readout_available) begin
            zero_fill <= 1'b1;
            bus_state <= BUS_RUN;
          end else if (!acknowledge_synced) begin
            request   <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (!readout_available) begin
            request   <= 1'b0;
            zero_fill <= 1'b1;
            bus_state <= BUS_RUN;
          end else if (acknowledge_synced) begin
            request   <= 1'b0;
            bus_state <= BUS_RUN;
          end
        end
        BUS_RUN: begin
          if (!readout_available) zero_fill <= 1'b1;
          if (remaining == '0 && room) begin
            zero_fill <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
        default: bus_state <= BUS_IDLE;
      endcase

      if (drop) skip <= skip - 3'd1;
      if (drop || fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (fetch || fill_zero) begin
        remaining <= remaining - 25'd1;
        zero_word <= fill_zero;
      end
      if (fetch || fill_zero) readout_valid <= 1'b1;
      else if (taken)         readout_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Data memory
  // ------------------------------------------------------------------
  logic [ADDRESS:0] write_pointer;

  lib_ram_dp #(
    .DEPTH (DEPTH),
    .WIDTH (32)
  ) u_memory (
    .write_clock   (clock),
    .write_enable  (read_valid),
    .write_address (write_pointer[ADDRESS-1:0]),
    .write_data    (read_word),
    .read_clock    (usb_clock),
    .read_enable   (fetch),
    .read_address  (read_pointer[ADDRESS-1:0]),
    .read_data     (memory_word)
  );

  // ------------------------------------------------------------------
  // SDRAM side
  // ------------------------------------------------------------------
  logic             request_synced;
  logic [ADDRESS:0] read_gray_synced;
  logic [ADDRESS:0] reserve_pointer;
  logic [21:0]      bursts;
  logic             serving;
  logic             starting;
  logic             start;
  logic [ADDRESS:0] reserved;
  logic [ADDRESS:0] read_synced_binary;
  logic [23:3]      copied_address;
  logic [21:0]      copied_bursts;
  logic [ADDRESS:0] copied_pointer;
  logic             bus_running;
  logic             abandon;
  logic [4:0]       drain_count;

  lib_sync u_request_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_synced)
  );

  lib_sync #(.WIDTH(ADDRESS + 1)) u_read_pointer_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  // The request fields load straight into these registers while the
  // synchronized request is low and hold once it is high. The bus side holds
  // them from before the request until the acknowledge, so the copy taken in
  // the clock that first sees the request is settled, and no logic of this
  // clock touches a field before it has been registered here.
  always_ff @(posedge clock) begin
    if (!request_synced) begin
      copied_address <= request_address;
      copied_bursts  <= request_bursts;
      copied_pointer <= request_pointer;
    end
  end

  // A bus reset alone leaves this side serving a request that the bus side
  // has forgotten, with a read pointer that no longer moves. The bus side's
  // live flag is therefore synchronized here, ends the readout and holds
  // off the next request until the bursts already chosen by the controller
  // have landed.
  lib_sync u_bus_live_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (bus_live),
    .q       (bus_running)
  );

  assign abandon = !bus_running;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)                 drain_count <= '0;
    else if (abandon)             drain_count <= '1;
    else if (drain_count != '0)   drain_count <= drain_count - 5'd1;
  end

  // A request is taken only after the power-up sequence, which lasts far
  // longer than the bus needs to see the SDRAM side leave, so a request
  // raised before a reset of this side is never served after it.
  assign start    = request_synced && !acknowledge && !starting && !serving && initialized
                 && drain_count == '0 && !abandon;
  assign reserved = reserve_pointer - read_synced_binary;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge     <= 1'b0;
      starting        <= 1'b0;
      serving         <= 1'b0;
      bursts          <= '0;
      read_address    <= '0;
      reserve_pointer <= '0;
      read_request    <= 1'b0;
      read_synced_binary <= '0;
    end else begin
      // Late by a cycle, which only holds a burst back
      read_synced_binary <= to_binary(read_gray_synced);
      starting <= start;
      // The acknowledge follows the pointer load by a cycle, so the bus side
      // never sees it ahead of the new pointer.
      if (starting) acknowledge <= 1'b1;
      else if (!request_synced) acknowledge <= 1'b0;

      if (abandon) begin
        serving <= 1'b0;
        bursts  <= '0;
      end else if (start) begin
        serving         <= 1'b1;
        read_address    <= copied_address;
        bursts          <= copied_bursts;
        reserve_pointer <= copied_pointer;
      end else begin
        if (read_accept && serving) begin
          read_address    <= read_address + 21'd1;
          bursts          <= bursts - 22'd1;
          reserve_pointer <= reserve_pointer + (ADDRESS + 1)'(8);
        end
        if (serving && bursts == '0 && reserve_pointer == write_pointer) serving <= 1'b0;
      end

      read_request <= serving && !abandon && bursts != '0 && !read_accept
                   && reserved <= (ADDRESS + 1)'(DEPTH - 8);
    end
  end

  // The write pointer keeps its value through a reset of this side and is
  // loaded from the bus side's read pointer at every request. A pointer
  // cleared by the reset would jump under a bus side still reading it.
  always_ff @(posedge clock) begin
    if (start) begin
      write_pointer <= copied_pointer;
      write_gray    <= to_gray(copied_pointer);
    end else if (read_valid) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

endmodule
