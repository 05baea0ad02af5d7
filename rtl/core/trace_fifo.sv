// ============================================================================
// trace_fifo.sv
// Capture FIFO from the transmit word clock to SDRAM
// ============================================================================

module trace_fifo #(
  parameter int WIDTH = 146,
  parameter int DEPTH = 1024
) (
  // Transmit word clock
  input  logic                     write_clock,
  input  logic                     write_reset_n,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     publish,
  output logic [$clog2(DEPTH):0]   write_released,

  // SDRAM clock
  input  logic                     read_clock,
  input  logic                     read_reset_n,
  input  logic                     read_enable,
  output logic                     read_available,
  output logic [WIDTH-1:0]         read_data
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

  logic [ADDRESS:0] published;
  logic [ADDRESS:0] published_gray;
  logic [ADDRESS:0] published_gray_synced;
  logic [ADDRESS:0] read_pointer;
  logic [ADDRESS:0] read_gray;
  logic [ADDRESS:0] read_gray_synced;
  logic [WIDTH-1:0] memory_data;

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------
  // An entry is published only after it has been written, and the reader
  // sees the published count two stages later, so no read overtakes its
  // write.
  lib_ram_dp #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_memory (
    .write_clock   (write_clock),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (read_enable),
    .read_address  (read_pointer[ADDRESS-1:0]),
    .read_data     (memory_data)
  );

  // The block RAM output is registered next to the RAM. Its clock-to-output
  // time of over 4 ns leaves too little of the SDRAM clock for a route to
  // the ring writer's logic. The RAM holds its output between reads, and so
  // does this register.
  always_ff @(posedge read_clock) read_data <= memory_data;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  // The published count steps by at most one per cycle, so its Gray code
  // changes one bit at a time.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      published      <= '0;
      published_gray <= '0;
    end else if (publish) begin
      published      <= published + 1'b1;
      published_gray <= to_gray(published + 1'b1);
    end
  end

  lib_sync #(.WIDTH(ADDRESS + 1)) u_read_pointer_sync (
    .clock   (write_clock),
    .reset_n (write_reset_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) write_released <= '0;
    else                write_released <= to_binary(read_gray_synced);
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  lib_sync #(.WIDTH(ADDRESS + 1)) u_publish_sync (
    .clock   (read_clock),
    .reset_n (read_reset_n),
    .d       (published_gray),
    .q       (published_gray_synced)
  );

  // The Gray codes are compared directly, which keeps a conversion out of
  // the 125 MHz path, and both comparisons are registered, one against the
  // read pointer as it stands and one against the pointer after a read, so
  // that the read enable depends on registers through one multiplexer. The
  // registered comparisons see the published count one cycle late, which
  // only delays a read: the published count never moves backwards.
  logic [ADDRESS:0] read_gray_next;
  logic             available_stay;
  logic             available_step;
  logic             read_stepped;

  assign read_available = read_stepped ? available_step : available_stay;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer   <= '0;
      read_gray      <= '0;
      read_gray_next <= (ADDRESS + 1)'(1);
      available_stay <= 1'b0;
      available_step <= 1'b0;
      read_stepped   <= 1'b0;
    end else begin
      available_stay <= published_gray_synced != read_gray;
      available_step <= published_gray_synced != read_gray_next;
      read_stepped   <= read_enable;
      if (read_enable) begin
        read_pointer   <= read_pointer + 1'b1;
        read_gray      <= read_gray_next;
        read_gray_next <= to_gray(read_pointer + (ADDRESS + 1)'(2));
      end
    end
  end

endmodule
