// ============================================================================
// bank_fifo.sv
// Gray-pointer crossing shared by the lanes of a bank
// ============================================================================

module bank_fifo #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 16
) (
  input  logic                     write_clock,
  input  logic                     write_reset_n,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read_clock,
  input  logic                     read_reset_n,
  input  logic                     read_enable,
  output logic [WIDTH-1:0]         read_data,
  output logic [$clog2(DEPTH):0]   read_level,
  output logic                     read_ready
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

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDRESS:0] write_pointer;
  logic [ADDRESS:0] write_gray;
  logic [ADDRESS:0] read_pointer;
  logic [ADDRESS:0] read_gray;
  logic [ADDRESS:0] read_gray_synced;
  logic [ADDRESS:0] write_gray_synced;
  logic             write_awake;
  logic             read_awake;
  logic             reader_running;
  logic             writer_running;
  logic             full;
  logic             write_ready;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  // The synchronizers carry no reset. Both sides share one reset source, so
  // a synchronizer has sampled the other side's reset values for longer than
  // its own depth before its own side is released. Without the reset, the
  // release of a bank's half-rate reset no longer has to reach synchronizer
  // flops that the placer puts near the far edge of the die.
  lib_sync #(.WIDTH(ADDRESS + 1)) u_read_pointer_sync (
    .clock   (write_clock),
    .reset_n (1'b1),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  lib_sync u_reader_running_sync (
    .clock   (write_clock),
    .reset_n (1'b1),
    .d       (read_awake),
    .q       (reader_running)
  );

  assign full        = write_gray == {~read_gray_synced[ADDRESS:ADDRESS-1],
                                      read_gray_synced[ADDRESS-2:0]};
  // A write into a full crossing or ahead of the reader is dropped
  assign write_ready = reader_running && !full;

  always_ff @(posedge write_clock) begin
    if (write_enable && write_ready) memory[write_pointer[ADDRESS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) write_awake <= 1'b0;
    else                write_awake <= 1'b1;
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable && write_ready) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  lib_sync #(.WIDTH(ADDRESS + 1)) u_write_pointer_sync (
    .clock   (read_clock),
    .reset_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  lib_sync u_writer_running_sync (
    .clock   (read_clock),
    .reset_n (1'b1),
    .d       (write_awake),
    .q       (writer_running)
  );

  assign read_level = to_binary(write_gray_synced) - read_pointer;
  assign read_ready = writer_running;
  assign read_data  = memory[read_pointer[ADDRESS-1:0]];

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) read_awake <= 1'b0;
    else               read_awake <= 1'b1;
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable && read_level != '0) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
