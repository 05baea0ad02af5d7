// ============================================================================
// port_elastic.sv
// Elastic bank of a port with its count crossings
// ============================================================================

module port_elastic
  import efifo_pkg::*;
(
  // Receive word clock
  input  logic                   rx_clock,
  input  logic                   rx_reset_n,
  input  lane_word_t [LANES-1:0] column,
  input  logic                   column_valid,
  output logic                   dropped,
  output logic                   probe_write,
  output logic [159:0]           probe_column,

  // Transmit word clock
  input  logic                   tx_clock,
  input  logic                   tx_reset_n,
  input  logic                   flush,
  output logic                   flush_seen,
  input  logic                   read_enable,
  input  logic [BANK_AWIDTH-1:0] read_address,
  output lane_word_t [LANES-1:0] read_column,
  output logic [BANK_AWIDTH:0]   write_count,
  input  logic [BANK_AWIDTH:0]   consumed_count
);

  localparam int COUNT_BITS = BANK_AWIDTH + 1;

  function automatic logic [COUNT_BITS-1:0] to_gray(logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] result;
    result[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int index = COUNT_BITS - 2; index >= 0; index--) result[index] = result[index+1] ^ value[index];
    return result;
  endfunction

  logic                  flush_reset_n;
  logic                  waiting;
  logic                  taken;
  logic                  write_enable;
  logic                  full;
  logic [COUNT_BITS-1:0] rx_write_count;
  logic [COUNT_BITS-1:0] rx_write_gray;
  logic [COUNT_BITS-1:0] rx_read_gray;
  logic [COUNT_BITS-1:0] rx_read_count;
  logic [COUNT_BITS-1:0] tx_write_gray;
  logic [COUNT_BITS-1:0] tx_read_count;
  logic [COUNT_BITS-1:0] tx_read_gray;

  // --------------------------------------------------------------------------
  // Flush into the receive domain
  // --------------------------------------------------------------------------

  // Asserts at once, so the count clears even with the receive clock stopped
  lib_reset_sync #(
    .STAGES (2)
  ) u_flush_sync (
    .clock         (rx_clock),
    .async_reset_n (!flush),
    .reset_n       (flush_reset_n)
  );

  // After its own reset the receive side writes nothing until it has taken a
  // flush. The flush is acknowledged only once taken, so the engine holds it
  // while the receive domain is still in reset.
  lib_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_flush_taken_sync (
    .clock   (rx_clock),
    .reset_n (rx_reset_n),
    .d       (flush),
    .q       (taken)
  );

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) waiting <= 1'b1;
    else if (taken)  waiting <= 1'b0;
  end

  lib_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_flush_seen_sync (
    .clock   (tx_clock),
    .reset_n (tx_reset_n),
    .d       (taken),
    .q       (flush_seen)
  );

  // --------------------------------------------------------------------------
  // Write count
  // --------------------------------------------------------------------------

  assign full         = rx_write_count - rx_read_count >= COUNT_BITS'(BANK_DEPTH);
  assign write_enable = column_valid && flush_reset_n && !waiting && !full;

  // The receive domain reset leaves the count alone, only the flush clears it
  always_ff @(posedge rx_clock or negedge flush_reset_n) begin
    if (!flush_reset_n) begin
      rx_write_count <= '0;
      rx_write_gray  <= '0;
      dropped        <= 1'b0;
    end else begin
      if (write_enable) begin
        rx_write_count <= rx_write_count + 1'b1;
        rx_write_gray  <= to_gray(rx_write_count + 1'b1);
      end
      dropped <= column_valid && !waiting && full;
    end
  end

  assign probe_write  = write_enable;
  assign probe_column = column;

  lib_sync #(
    .WIDTH  (COUNT_BITS),
    .STAGES (2)
  ) u_write_count_sync (
    .clock   (tx_clock),
    .reset_n (tx_reset_n),
    .d       (rx_write_gray),
    .q       (tx_write_gray)
  );

  assign write_count = from_gray(tx_write_gray);

  // --------------------------------------------------------------------------
  // Read count
  // --------------------------------------------------------------------------

  // The consumed count can step by two or jump, so a copy that steps by one
  // per cycle is sent across instead. Lagging only makes the full test early.
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      tx_read_count <= '0;
      tx_read_gray  <= '0;
    end else if (flush) begin
      tx_read_count <= '0;
      tx_read_gray  <= '0;
    end else if (tx_read_count != consumed_count) begin
      tx_read_count <= tx_read_count + 1'b1;
      tx_read_gray  <= to_gray(tx_read_count + 1'b1);
    end
  end

  lib_sync #(
    .WIDTH  (COUNT_BITS),
    .STAGES (2)
  ) u_read_count_sync (
    .clock   (rx_clock),
    .reset_n (flush_reset_n),
    .d       (tx_read_gray),
    .q       (rx_read_gray)
  );

  assign rx_read_count = from_gray(rx_read_gray);

  // --------------------------------------------------------------------------
  // Lane banks
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [46:0] write_code;
    logic [46:0] read_code;
    logic [39:0] decoded;
    logic        double_error;
    logic        unused_corrected;

    secded_encoder u_encoder (
      .data (column[lane]),
      .code (write_code)
    );

    lib_ram_dp #(
      .DEPTH (BANK_DEPTH),
      .WIDTH (WORD_BITS + CHECK_BITS)
    ) u_bank (
      .write_clock   (rx_clock),
      .write_enable  (write_enable),
      .write_address (rx_write_count[BANK_AWIDTH-1:0]),
      .write_data    (write_code),
      .read_clock    (tx_clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_code)
    );

    secded_decoder u_decoder (
      .code         (read_code),
      .data         (decoded),
      .corrected    (unused_corrected),
      .double_error (double_error)
    );

    always_comb begin
      read_column[lane] = decoded;
      if (double_error) read_column[lane].word_class = CLASS_ERROR;
    end
  end

endmodule
