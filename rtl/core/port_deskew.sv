// ============================================================================
// port_deskew.sv
// Marker alignment of the four lanes of a port
// ============================================================================

module port_deskew
  import efifo_pkg::*;
(
  input  logic                   rx_clock,
  input  logic                   rx_reset_n,
  input  logic                   mode,
  input  lane_word_t [LANES-1:0] rx_word,
  input  logic       [LANES-1:0] rx_word_valid,
  input  logic       [LANES-1:0] rx_locked,
  output lane_word_t [LANES-1:0] column,
  output logic                   column_valid,
  output logic                   misaligned,
  output logic                   port_aligned,
  output logic       [LANES-1:0] corrected,
  output logic       [LANES-1:0] uncorrectable
);

  // 29 columns of four receive word cycles in 8b/10b and of 3.21 in 257b
  localparam int WINDOW_8B10B = 116;
  localparam int WINDOW_257B  = 93;
  localparam int AGE_BITS     = 7;

  logic [AGE_BITS-1:0] marker_window;

  logic [LANES-1:0][BANK_AWIDTH-1:0] write_address;
  logic [LANES-1:0][BANK_AWIDTH-1:0] read_address;
  logic [LANES-1:0][BANK_AWIDTH-1:0] marker_address;
  logic [LANES-1:0][AGE_BITS-1:0]    marker_age;
  logic [LANES-1:0]                  marker_seen;
  logic [LANES-1:0]                  marker_write;
  logic [LANES-1:0]                  marker_recent;
  logic [LANES-1:0]                  word_ready;
  logic [LANES-1:0][46:0]            write_code;
  logic [LANES-1:0][46:0]            read_code;
  lane_word_t [LANES-1:0]            read_word;
  logic [LANES-1:0]                  read_corrected;
  logic [LANES-1:0]                  read_double_error;

  logic                   aligned;
  logic                   align_now;
  logic                   read_enable;
  logic                   read_valid;
  lane_word_t [LANES-1:0] stage_column;
  logic                   stage_valid;
  logic [LANES-1:0]       stage_mark;
  logic                   misaligned_now;
  logic                   all_locked;

  assign all_locked    = &rx_locked;
  assign marker_window = mode ? AGE_BITS'(WINDOW_257B) : AGE_BITS'(WINDOW_8B10B);

  // --------------------------------------------------------------------------
  // Deskew banks
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [39:0] decoded;

    secded_encoder u_encoder (
      .data (rx_word[lane]),
      .code (write_code[lane])
    );

    lib_ram_dp #(
      .DEPTH (BANK_DEPTH),
      .WIDTH (WORD_BITS + CHECK_BITS)
    ) u_bank (
      .write_clock   (rx_clock),
      .write_enable  (rx_word_valid[lane]),
      .write_address (write_address[lane]),
      .write_data    (write_code[lane]),
      .read_clock    (rx_clock),
      .read_enable   (read_enable),
      .read_address  (read_address[lane]),
      .read_data     (read_code[lane])
    );

    secded_decoder u_decoder (
      .code         (read_code[lane]),
      .data         (decoded),
      .corrected    (read_corrected[lane]),
      .double_error (read_double_error[lane])
    );

    // An uncorrectable word travels on as ERROR
    always_comb begin
      read_word[lane] = decoded;
      if (read_double_error[lane]) read_word[lane].word_class = CLASS_ERROR;
    end

    assign marker_write[lane]  = rx_word_valid[lane] && rx_word[lane].word_class == CLASS_MARK;
    assign marker_recent[lane] = marker_seen[lane] && marker_age[lane] <= marker_window;
    assign word_ready[lane]    = write_address[lane] != read_address[lane];
  end

  // --------------------------------------------------------------------------
  // Write side and marker record
  // --------------------------------------------------------------------------

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      write_address  <= '0;
      marker_address <= '0;
      marker_age     <= '0;
      marker_seen    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_word_valid[lane]) write_address[lane] <= write_address[lane] + 1'b1;

        if (marker_write[lane]) begin
          marker_address[lane] <= write_address[lane];
          marker_age[lane]     <= '0;
        end else if (marker_age[lane] != '1) begin
          marker_age[lane] <= marker_age[lane] + 1'b1;
        end

        // Records taken before a misaligned marker or a lock loss are never
        // reused, because their columns may already have been read
        if (!all_locked)             marker_seen[lane] <= 1'b0;
        else if (marker_write[lane]) marker_seen[lane] <= 1'b1;
        else if (misaligned_now)     marker_seen[lane] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  // The newest record has age 0 on the first cycle that all are present, so
  // the age test bounds the spread of the four markers
  assign align_now   = !aligned && all_locked && &marker_recent;
  assign read_enable = aligned && all_locked && &word_ready && !misaligned_now;

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      aligned      <= 1'b0;
      read_address <= '0;
    end else begin
      if (align_now) begin
        aligned      <= 1'b1;
        read_address <= marker_address;
      end else begin
        if (misaligned_now || !all_locked) aligned <= 1'b0;
        if (read_enable) begin
          for (int lane = 0; lane < LANES; lane++) read_address[lane] <= read_address[lane] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Aligned column and marker check
  // --------------------------------------------------------------------------

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      read_valid   <= 1'b0;
      stage_valid  <= 1'b0;
      stage_column <= '0;
      misaligned   <= 1'b0;
    end else begin
      read_valid  <= read_enable;
      stage_valid <= read_valid && !misaligned_now;
      if (read_valid) stage_column <= read_word;
      misaligned  <= misaligned_now;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mark
    assign stage_mark[lane] = stage_column[lane].word_class == CLASS_MARK;
  end

  assign misaligned_now = stage_valid && |stage_mark && !(&stage_mark);
  assign column         = stage_column;
  assign column_valid   = stage_valid && !misaligned_now;

  assign port_aligned = aligned;

  // One pulse per lane for every word read with a check bit error
  assign corrected     = read_valid ? read_corrected : '0;
  assign uncorrectable = read_valid ? read_double_error : '0;

endmodule
