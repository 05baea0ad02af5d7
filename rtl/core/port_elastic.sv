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
  input  logic                   rx_device_reset_n,
  input  lane_word_t [LANES-1:0] column,
  input  logic                   column_valid,
  input  logic                   aligned,
  output logic                   dropped,
  output logic                   marker_spacing,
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
  input  logic [BANK_AWIDTH:0]   consumed_count,
  output logic [LANES-1:0]       corrected,
  output logic [LANES-1:0]       uncorrectable
);

  localparam int COUNT_BITS   = BANK_AWIDTH + 1;
  localparam int SPACING_LOW  = 59;
  localparam int SPACING_HIGH = 4096;

  function automatic logic [COUNT_BITS-1:0] to_gray(logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] result;
    result[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int index = COUNT_BITS - 2; index >= 0; index--) result[index] = result[index+1] ^ value[index];
    return result;
  endfunction

  logic                  tx_flush;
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

  // The engine's flush is an OR of two state flops, so it is registered once
  // more to leave the transmit domain from a single flop
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) tx_flush <= 1'b1;
    else             tx_flush <= flush;
  end

  // After its own reset the receive side writes nothing until it has taken a
  // flush. The flush is acknowledged only once taken, so the engine holds it
  // while the receive domain is still in reset. The count clears at an edge
  // of the receive clock while the flush is taken, and the engine waits for
  // the acknowledge and a zero count, so a receive clock that is stopped
  // holds the engine in generated fill until the flush is taken.
  lib_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_flush_taken_sync (
    .clock   (rx_clock),
    .reset_n (rx_reset_n),
    .d       (tx_flush),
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
  assign write_enable = column_valid && !taken && !waiting && !full;

  // The receive domain reset leaves the count alone, only the flush clears it
  always_ff @(posedge rx_clock or negedge rx_device_reset_n) begin
    if (!rx_device_reset_n) begin
      rx_write_count <= '0;
      rx_write_gray  <= '0;
    end else if (taken) begin
      rx_write_count <= '0;
      rx_write_gray  <= '0;
    end else if (write_enable) begin
      rx_write_count <= rx_write_count + 1'b1;
      rx_write_gray  <= to_gray(rx_write_count + 1'b1);
    end
  end

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) dropped <= 1'b0;
    else             dropped <= column_valid && !taken && !waiting && full;
  end

  assign probe_write  = write_enable;
  assign probe_column = column;

  // --------------------------------------------------------------------------
  // Marker spacing
  // --------------------------------------------------------------------------

  // A written column holds a marker in every lane or in none, because a
  // partial marker column is misaligned and never written. The check starts
  // at the first marker written after alignment or a flush, and again after
  // a spacing above the limit.
  logic        spacing_armed;
  logic [12:0] spacing_count;
  logic [12:0] spacing_next;
  logic        column_mark;

  assign column_mark  = column[0].word_class == CLASS_MARK;
  assign spacing_next = spacing_count + 13'd1;

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      spacing_armed  <= 1'b0;
      spacing_count  <= '0;
      marker_spacing <= 1'b0;
    end else begin
      marker_spacing <= 1'b0;
      if (!aligned || waiting || taken) begin
        spacing_armed <= 1'b0;
      end else if (write_enable) begin
        if (column_mark) begin
          marker_spacing <= spacing_armed && (spacing_next < 13'(SPACING_LOW) ||
                                              spacing_next > 13'(SPACING_HIGH));
          spacing_armed  <= 1'b1;
          spacing_count  <= '0;
        end else if (spacing_armed) begin
          if (spacing_next > 13'(SPACING_HIGH)) begin
            marker_spacing <= 1'b1;
            spacing_armed  <= 1'b0;
          end else begin
            spacing_count <= spacing_next;
          end
        end
      end
    end
  end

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
    .reset_n (rx_device_reset_n),
    .d       (tx_read_gray),
    .q       (rx_read_gray)
  );

  assign rx_read_count = from_gray(rx_read_gray);

  // --------------------------------------------------------------------------
  // Lane banks
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_corrected;
  logic [LANES-1:0] lane_double;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [46:0] write_code;
    logic [46:0] read_code;
    logic [39:0] decoded;
    logic        double_error;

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
      .corrected    (lane_corrected[lane]),
      .double_error (double_error)
    );

    assign lane_double[lane] = double_error;

    always_comb begin
      read_column[lane] = decoded;
      if (double_error) read_column[lane].word_class = CLASS_ERROR;
    end
  end

  // --------------------------------------------------------------------------
  // Bank errors
  // --------------------------------------------------------------------------

  // The engine reads ahead of the write count and reads a column again after
  // a rebase, so an error is counted only at the first read of a column that
  // the write count covers. checked is the number of the next such column.
  logic                   read_issued;
  logic [BANK_AWIDTH-1:0] issued_address;
  logic [COUNT_BITS-1:0]  checked;
  logic [COUNT_BITS-1:0]  checked_behind;
  logic                   check_read;

  assign check_read     = read_issued && issued_address == checked[BANK_AWIDTH-1:0] && write_count != checked;
  assign checked_behind = consumed_count - checked;

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      read_issued    <= 1'b0;
      issued_address <= '0;
      checked        <= '0;
    end else begin
      read_issued    <= read_enable;
      issued_address <= read_address;
      if (flush)
        checked <= '0;
      else if (check_read)
        checked <= checked + 1'b1;
      else if (checked_behind != '0 && !checked_behind[BANK_AWIDTH])
        checked <= consumed_count;
    end
  end

  assign corrected     = check_read ? lane_corrected : '0;
  assign uncorrectable = check_read ? lane_double : '0;

endmodule
