// ============================================================================
// trace_unit.sv
// Trace trigger, recorder, capture FIFO and ring writer
// ============================================================================

module trace_unit
  import efifo_pkg::*;
(
  input  logic                              reset_n,

  // Bus side
  input  logic                              bus_clock,
  input  logic                              bus_reset_n,
  input  logic                              trace_request,
  input  logic [1:0]                        trace_command,
  input  logic [1:0]                        trace_port,
  input  logic [1:0]                        trace_source,
  input  logic [31:0]                       trace_mask,
  input  logic [31:0]                       trace_compare,
  input  logic [21:0]                       trace_post,
  output logic                              trace_done,
  output logic                              trace_refused,
  output logic [4:0]                        trace_status,
  output logic [23:0]                       trace_stop_address,

  // Transmit word clock
  input  logic                              tx_clock,
  input  logic                              tx_reset_n,
  input  lane_word_t [PORTS-1:0][LANES-1:0] tx_word,
  input  logic       [PORTS-1:0]            tx_word_load,
  input  logic       [PORTS-1:0]            deletion,
  input  lane_word_t [PORTS-1:0][LANES-1:0] deleted_word,
  input  logic       [PORTS-1:0]            insertion,
  input  logic       [PORTS-1:0]            underflow,
  input  logic       [PORTS-1:0]            overflow,
  input  logic       [PORTS-1:0]            aborted,
  input  logic       [PORTS-1:0]            lost_drain,
  input  logic [1:0]                        lost,

  // Receive word clock counts and lane lock
  input  logic [PORTS-1:0][2:0]             misaligned_gray,
  input  logic [PORTS-1:0][2:0]             spacing_gray,
  input  logic [PORTS-1:0][2:0]             dropped_gray,
  input  logic [PORTS-1:0][LANES-1:0][2:0]  code_error_gray,
  input  logic [PORTS-1:0][2*LANES-1:0][2:0] bank_error_gray,
  input  logic [PORTS-1:0][LANES-1:0]       lane_locked,

  // SDRAM clock
  input  logic                              sdram_clock,
  input  logic                              sdram_reset_n,
  output logic                              capture_arm,
  output logic [31:0]                       capture_word,
  output logic                              capture_valid,
  input  logic                              capture_ready,
  output logic                              capture_last,
  input  logic [23:0]                       capture_address,
  input  logic                              capture_wrapped,
  input  logic                              capture_flushed
);

  localparam int FIFO_DEPTH = 1024;
  localparam int ADDRESS    = $clog2(FIFO_DEPTH);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Both sides of the capture path leave reset only when both domains are
  // out of reset, so a reset of either ends the capture and clears both
  // FIFO pointers. Both sides of the status copies, the command echo and
  // the command sequence see the device reset alone.
  //
  // Each domain's reset enters the other domain alone through a
  // synchronizer, and only there is it combined with the local reset. The
  // combination drives a reset synchronizer rather than the capture logic,
  // so the gate carries no crossing and a glitch on it cannot release a
  // reset. The other domain's reset is sampled rather than taken at once,
  // so the capture registers enter reset at an edge of their own clock and
  // the status copies, which the capture reset keeps, never see them change
  // between edges.
  logic tx_sdram_reset_n;
  logic sdram_tx_reset_n;
  logic tx_capture_reset_n;
  logic sdram_capture_reset_n;
  logic tx_copy_reset_n;
  logic sdram_copy_reset_n;
  logic bus_copy_reset_n;

  lib_sync u_sdram_reset_to_tx (
    .clock   (tx_clock),
    .reset_n (tx_copy_reset_n),
    .d       (sdram_reset_n),
    .q       (tx_sdram_reset_n)
  );

  // The transmit reset reaches the SDRAM domain from a register of its
  // own. The transmit reset net spans the die, and a synchronizer on it
  // took up to 8.17 ns from its driver against the 8 ns of the SDRAM clock.
  // This register follows the transmit reset at once and one transmit
  // cycle after its release, and drives the two synchronizer stages alone,
  // so it is placed beside them. It loads the reset itself, which is 1
  // whenever it loads at all, because yosys merged a register that loads a
  // constant 1 with the running flags of the transmit banks, and the merged
  // register then drove their crossings too.
  logic tx_in_service;

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) tx_in_service <= 1'b0;
    else             tx_in_service <= tx_reset_n;
  end

  lib_sync u_tx_reset_to_sdram (
    .clock   (sdram_clock),
    .reset_n (sdram_copy_reset_n),
    .d       (tx_in_service),
    .q       (sdram_tx_reset_n)
  );

  lib_reset_sync u_tx_capture_reset (
    .clock         (tx_clock),
    .async_reset_n (tx_reset_n && tx_sdram_reset_n),
    .reset_n       (tx_capture_reset_n)
  );

  lib_reset_sync u_sdram_capture_reset (
    .clock         (sdram_clock),
    .async_reset_n (sdram_reset_n && sdram_tx_reset_n),
    .reset_n       (sdram_capture_reset_n)
  );

  lib_reset_sync u_tx_copy_reset (
    .clock         (tx_clock),
    .async_reset_n (reset_n),
    .reset_n       (tx_copy_reset_n)
  );

  lib_reset_sync u_sdram_copy_reset (
    .clock         (sdram_clock),
    .async_reset_n (reset_n),
    .reset_n       (sdram_copy_reset_n)
  );

  lib_reset_sync u_bus_copy_reset (
    .clock         (bus_clock),
    .async_reset_n (reset_n),
    .reset_n       (bus_copy_reset_n)
  );

  // ------------------------------------------------------------------
  // Bus side
  // ------------------------------------------------------------------
  logic [1:0]  command_sequence;
  logic [1:0]  command;
  logic [1:0]  command_port;
  logic [1:0]  command_source;
  logic [31:0] command_mask;
  logic [31:0] command_compare;
  logic [21:0] command_post;

  logic [1:0]  tx_echo;
  logic [1:0]  tx_capture_id;
  logic        tx_running;
  logic        tx_triggered;
  logic        tx_overrun;
  logic [1:0]  bus_tx_echo;
  logic [1:0]  bus_tx_capture_id;
  logic        bus_tx_running;
  logic        bus_tx_triggered;
  logic        bus_tx_overrun;

  logic [1:0]  sdram_capture_id;
  logic        sdram_active;
  logic        sdram_stopped;
  logic        sdram_wrapped;
  logic [23:0] sdram_stop_address;
  logic [1:0]  bus_sdram_capture_id;
  logic        bus_sdram_active;
  logic        bus_sdram_stopped;
  logic        bus_sdram_wrapped;
  logic [23:0] bus_sdram_stop_address;

  trace_control u_control (
    .clock              (bus_clock),
    .reset_n            (bus_reset_n),
    .copy_reset_n       (bus_copy_reset_n),
    .trace_request      (trace_request),
    .trace_command      (trace_command),
    .trace_port         (trace_port),
    .trace_source       (trace_source),
    .trace_mask         (trace_mask),
    .trace_compare      (trace_compare),
    .trace_post         (trace_post),
    .trace_done         (trace_done),
    .trace_refused      (trace_refused),
    .trace_status       (trace_status),
    .trace_stop_address (trace_stop_address),
    .tx_reset_n         (tx_reset_n),
    .sdram_reset_n      (sdram_reset_n),
    .command_sequence   (command_sequence),
    .command            (command),
    .command_port       (command_port),
    .command_source     (command_source),
    .command_mask       (command_mask),
    .command_compare    (command_compare),
    .command_post       (command_post),
    .tx_echo            (bus_tx_echo),
    .tx_capture_id      (bus_tx_capture_id),
    .tx_running         (bus_tx_running),
    .tx_triggered       (bus_tx_triggered),
    .tx_overrun         (bus_tx_overrun),
    .sdram_capture_id   (bus_sdram_capture_id),
    .sdram_active       (bus_sdram_active),
    .sdram_stopped      (bus_sdram_stopped),
    .sdram_wrapped      (bus_sdram_wrapped),
    .sdram_stop_address (bus_sdram_stop_address)
  );

  config_sync #(
    .WIDTH (7)
  ) u_tx_status (
    .source_clock        (tx_clock),
    .source_reset_n      (tx_copy_reset_n),
    .source_data         ({tx_echo, tx_capture_id, tx_running, tx_triggered, tx_overrun}),
    .destination_clock   (bus_clock),
    .destination_reset_n (bus_copy_reset_n),
    .destination_data    ({bus_tx_echo, bus_tx_capture_id, bus_tx_running, bus_tx_triggered,
                           bus_tx_overrun})
  );

  config_sync #(
    .WIDTH (29)
  ) u_sdram_status (
    .source_clock        (sdram_clock),
    .source_reset_n      (sdram_copy_reset_n),
    .source_data         ({sdram_capture_id, sdram_active, sdram_stopped, sdram_wrapped,
                           sdram_stop_address}),
    .destination_clock   (bus_clock),
    .destination_reset_n (bus_copy_reset_n),
    .destination_data    ({bus_sdram_capture_id, bus_sdram_active, bus_sdram_stopped,
                           bus_sdram_wrapped, bus_sdram_stop_address})
  );

  // ------------------------------------------------------------------
  // Transmit word clock
  // ------------------------------------------------------------------
  logic         arm;
  logic [1:0]   port;
  logic         recording_done;
  logic         finished;
  logic [1:0]   record_count;
  logic [143:0] first_record;
  logic [143:0] second_record;
  logic [23:0]  event_slots;
  logic         trigger_second;
  logic [23:0]  time_stamp;
  logic [31:0]  event_column;

  logic               write_enable;
  logic [ADDRESS-1:0] write_address;
  logic [145:0]       write_data;
  logic               publish;
  logic [ADDRESS:0]   write_released;

  trace_recorder u_recorder (
    .clock            (tx_clock),
    .reset_n          (tx_capture_reset_n),
    .copy_reset_n     (tx_copy_reset_n),
    .command_sequence (command_sequence),
    .command          (command),
    .command_port     (command_port),
    .command_source   (command_source),
    .command_mask     (command_mask),
    .command_compare  (command_compare),
    .command_post     (command_post),
    .command_echo     (tx_echo),
    .tx_word          (tx_word),
    .tx_word_load     (tx_word_load),
    .deletion         (deletion),
    .deleted_word     (deleted_word),
    .insertion        (insertion),
    .underflow        (underflow),
    .overflow         (overflow),
    .aborted          (aborted),
    .lost_drain       (lost_drain),
    .lost             (lost),
    .misaligned_gray  (misaligned_gray),
    .spacing_gray     (spacing_gray),
    .dropped_gray     (dropped_gray),
    .code_error_gray  (code_error_gray),
    .bank_error_gray  (bank_error_gray),
    .lane_locked      (lane_locked),
    .arm              (arm),
    .capture_id       (tx_capture_id),
    .port             (port),
    .running          (tx_running),
    .triggered        (tx_triggered),
    .recording_done   (recording_done),
    .finished         (finished),
    .record_count     (record_count),
    .first_record     (first_record),
    .second_record    (second_record),
    .event_slots      (event_slots),
    .trigger_second   (trigger_second),
    .time_stamp       (time_stamp),
    .event_column     (event_column)
  );

  trace_packer #(
    .DEPTH (FIFO_DEPTH)
  ) u_packer (
    .clock          (tx_clock),
    .reset_n        (tx_capture_reset_n),
    .arm            (arm),
    .capture_id     (tx_capture_id),
    .port           (port),
    .recording_done (recording_done),
    .finished       (finished),
    .overrun        (tx_overrun),
    .record_count   (record_count),
    .first_record   (first_record),
    .second_record  (second_record),
    .event_slots    (event_slots),
    .trigger_second (trigger_second),
    .time_stamp     (time_stamp),
    .event_column   (event_column),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .publish        (publish),
    .write_released (write_released)
  );

  // ------------------------------------------------------------------
  // Capture FIFO and ring writer
  // ------------------------------------------------------------------
  logic         read_enable;
  logic         read_available;
  logic [145:0] read_data;

  trace_fifo #(
    .WIDTH (146),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .write_clock    (tx_clock),
    .write_reset_n  (tx_capture_reset_n),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .publish        (publish),
    .write_released (write_released),
    .read_clock     (sdram_clock),
    .read_reset_n   (sdram_capture_reset_n),
    .read_enable    (read_enable),
    .read_available (read_available),
    .read_data      (read_data)
  );

  trace_ring_writer u_ring_writer (
    .clock           (sdram_clock),
    .reset_n         (sdram_capture_reset_n),
    .read_enable     (read_enable),
    .read_available  (read_available),
    .read_data       (read_data),
    .capture_arm     (capture_arm),
    .capture_word    (capture_word),
    .capture_valid   (capture_valid),
    .capture_ready   (capture_ready),
    .capture_last    (capture_last),
    .capture_address (capture_address),
    .capture_wrapped (capture_wrapped),
    .capture_flushed (capture_flushed),
    .capture_id      (sdram_capture_id),
    .active          (sdram_active),
    .stopped         (sdram_stopped),
    .wrapped         (sdram_wrapped),
    .stop_address    (sdram_stop_address)
  );

endmodule
