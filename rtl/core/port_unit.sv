// ============================================================================
// port_unit.sv
// Port deskew, elastic bank and compensation engine
// ============================================================================

module port_unit
  import efifo_pkg::*;
#(
  // Kept for the instance name pattern of the core, no logic depends on it
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  // Receive word clock
  input  logic                   rx_clock,
  input  logic                   rx_reset_n,
  input  logic                   rx_device_reset_n,
  input  lane_word_t [LANES-1:0] rx_word,
  input  logic       [LANES-1:0] rx_word_valid,
  input  logic       [LANES-1:0] rx_locked,
  // The receive side takes the mode alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  port_config_t           rx_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   misaligned,
  output logic                   dropped,
  output logic                   marker_spacing,
  output logic [LANES-1:0]       deskew_corrected,
  output logic [LANES-1:0]       deskew_uncorrectable,
  output logic                   probe_write,
  output logic [159:0]           probe_column,

  // Transmit word clock
  input  logic                   tx_clock,
  input  logic                   tx_reset_n,
  input  logic                   tx_lost,
  input  port_config_t           tx_config,
  output lane_word_t [LANES-1:0] tx_word,
  output logic                   tx_word_load,
  output logic                   deletion,
  output logic                   insertion,
  output logic                   underflow,
  output logic                   overflow,
  // The port name is fixed by the core interface
  /* verilator lint_off SYMRSVDWORD */
  output logic                   aborted,
  /* verilator lint_on SYMRSVDWORD */
  output logic                   lost_drain,
  output logic [1:0]             engine_state,
  output lane_word_t [LANES-1:0] deleted_word,
  output logic [LANES-1:0]       elastic_corrected,
  output logic [LANES-1:0]       elastic_uncorrectable,
  output logic                   probe_unaligned,
  output logic                   probe_decision,
  output logic                   probe_mode
);

  lane_word_t [LANES-1:0]  aligned_column;
  logic                    aligned_valid;
  logic                    read_enable;
  logic [BANK_AWIDTH-1:0]  read_address;
  lane_word_t [LANES-1:0]  read_column;
  logic [BANK_AWIDTH:0]    write_count;
  logic [BANK_AWIDTH:0]    consumed_count;
  logic                    flush;
  logic                    flush_seen;
  logic                    port_aligned;
  logic                    tx_aligned;
  logic                    engine_lost;
  logic                    tx_mode_held;
  logic                    restart;

  port_deskew u_deskew (
    .rx_clock      (rx_clock),
    .rx_reset_n    (rx_reset_n),
    .mode          (rx_config.mode),
    .rx_word       (rx_word),
    .rx_word_valid (rx_word_valid),
    .rx_locked     (rx_locked),
    .column        (aligned_column),
    .column_valid  (aligned_valid),
    .misaligned    (misaligned),
    .port_aligned  (port_aligned),
    .corrected     (deskew_corrected),
    .uncorrectable (deskew_uncorrectable)
  );

  // ------------------------------------------------------------------
  // Alignment into the transmit word clock
  // ------------------------------------------------------------------
  // A port without alignment writes nothing, so its engine handles it like
  // a lost clock: drain, abort an open frame, generated fill and a flush.
  // The synchronizer resets to not aligned.
  lib_sync u_aligned_sync (
    .clock   (tx_clock),
    .reset_n (tx_reset_n),
    .d       (port_aligned),
    .q       (tx_aligned)
  );

  assign engine_lost     = tx_lost || !tx_aligned;
  assign probe_unaligned = !tx_aligned;

  // ------------------------------------------------------------------
  // Transmit mode change
  // ------------------------------------------------------------------
  // A new transmit copy of the mode restarts the engine at the first edge
  // that holds it, as a transmit reset of this port alone. The held copy
  // has no reset, so it follows the copy through a transmit reset and a
  // reset release never reads as a change. The transmit lanes of the port
  // detect the change from the same copy in the same way.
  always_ff @(posedge tx_clock) tx_mode_held <= tx_config.mode;

  assign restart    = tx_config.mode != tx_mode_held;
  assign probe_mode = tx_config.mode;

  port_elastic u_elastic (
    .rx_clock          (rx_clock),
    .rx_reset_n        (rx_reset_n),
    .rx_device_reset_n (rx_device_reset_n),
    .column            (aligned_column),
    .column_valid      (aligned_valid),
    .aligned           (port_aligned),
    .dropped           (dropped),
    .marker_spacing    (marker_spacing),
    .probe_write       (probe_write),
    .probe_column      (probe_column),
    .tx_clock          (tx_clock),
    .tx_reset_n        (tx_reset_n),
    .flush             (flush),
    .flush_seen        (flush_seen),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_column       (read_column),
    .write_count       (write_count),
    .consumed_count    (consumed_count),
    .corrected         (elastic_corrected),
    .uncorrectable     (elastic_uncorrectable)
  );

  compensation_engine u_engine (
    .tx_clock       (tx_clock),
    .tx_reset_n     (tx_reset_n),
    .restart        (restart),
    .tx_lost        (engine_lost),
    .tx_config      (tx_config),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_column    (read_column),
    .write_count    (write_count),
    .consumed_count (consumed_count),
    .flush          (flush),
    .flush_seen     (flush_seen),
    .tx_word        (tx_word),
    .tx_word_load   (tx_word_load),
    .deletion       (deletion),
    .insertion      (insertion),
    .underflow      (underflow),
    .overflow       (overflow),
    .aborted        (aborted),
    .lost_drain     (lost_drain),
    .engine_state   (engine_state),
    .decide         (probe_decision),
    .deleted_word   (deleted_word)
  );

endmodule
