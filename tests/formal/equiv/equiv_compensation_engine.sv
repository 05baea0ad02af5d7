// ============================================================================
// equiv_compensation_engine.sv
// Miter of the compensation engine against its reference
// ============================================================================

module equiv_compensation_engine
  import efifo_pkg::*;
(
  input  logic                   tx_clock,
  input  logic                   tx_reset_n,
  input  logic                   restart,
  input  logic                   tx_lost,
  input  port_config_t           tx_config,
  input  lane_word_t [LANES-1:0] read_column,
  input  logic [BANK_AWIDTH:0]   write_count,
  input  logic                   flush_seen
);

  typedef struct packed {
    logic                   read_enable;
    logic [BANK_AWIDTH-1:0] read_address;
    logic [BANK_AWIDTH:0]   consumed_count;
    logic                   flush;
    lane_word_t [LANES-1:0] tx_word;
    logic                   tx_word_load;
    logic                   deletion;
    logic                   insertion;
    logic                   underflow;
    logic                   overflow;
    logic                   aborted;
    logic                   lost_drain;
    logic [1:0]             engine_state;
    logic                   decide;
    lane_word_t [LANES-1:0] deleted_word;
  } outputs_t;

  outputs_t design_out;
  outputs_t reference_out;

  compensation_engine u_design (
    .tx_clock, .tx_reset_n, .restart, .tx_lost, .tx_config,
    .read_enable    (design_out.read_enable),
    .read_address   (design_out.read_address),
    .read_column,
    .write_count,
    .consumed_count (design_out.consumed_count),
    .flush          (design_out.flush),
    .flush_seen,
    .tx_word        (design_out.tx_word),
    .tx_word_load   (design_out.tx_word_load),
    .deletion       (design_out.deletion),
    .insertion      (design_out.insertion),
    .underflow      (design_out.underflow),
    .overflow       (design_out.overflow),
    .aborted        (design_out.aborted),
    .lost_drain     (design_out.lost_drain),
    .engine_state   (design_out.engine_state),
    .decide         (design_out.decide),
    .deleted_word   (design_out.deleted_word)
  );

  compensation_engine_reference u_reference (
    .tx_clock, .tx_reset_n, .restart, .tx_lost, .tx_config,
    .read_enable    (reference_out.read_enable),
    .read_address   (reference_out.read_address),
    .read_column,
    .write_count,
    .consumed_count (reference_out.consumed_count),
    .flush          (reference_out.flush),
    .flush_seen,
    .tx_word        (reference_out.tx_word),
    .tx_word_load   (reference_out.tx_word_load),
    .deletion       (reference_out.deletion),
    .insertion      (reference_out.insertion),
    .underflow      (reference_out.underflow),
    .overflow       (reference_out.overflow),
    .aborted        (reference_out.aborted),
    .lost_drain     (reference_out.lost_drain),
    .engine_state   (reference_out.engine_state),
    .decide         (reference_out.decide),
    .deleted_word   (reference_out.deleted_word)
  );

  // Register pairs
  //
  // Every register keeps its name and encoding, so each pair is asserted
  // equal as well. That makes the equality inductive. The pop never reaches
  // three, and the design does not decode it.
`define ENGINE_STATE(unit) { \
    unit.phase, unit.block_lead, unit.block_word, unit.state, unit.request, unit.consumed, \
    unit.snapshot, unit.level_sum, unit.gap_position, unit.run_position, unit.slot_count, \
    unit.run_data, unit.frame_open, unit.last_kind, unit.consumed_seq, unit.consumed_data, \
    unit.pop, unit.popped, unit.rebase, unit.flush_register, unit.level, unit.sum_next, \
    unit.level_zero, unit.level_watermark, unit.level_over, unit.servo_delete, \
    unit.servo_insert, unit.window, unit.fetch, unit.read_valid, unit.read_speculative, \
    unit.read_index, unit.landing_valid, unit.landing_index, unit.landing_words, unit.tests, \
    unit.draining, unit.flushing, unit.acknowledged, unit.tx_word, unit.tx_word_load, \
    unit.deletion, unit.insertion, unit.underflow, unit.overflow, unit.aborted, \
    unit.lost_drain}

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge tx_clock) started <= 1'b1;

  always_comb begin
    if (!started) assume (!tx_reset_n);
    if (started) begin
      assert (design_out == reference_out);
      assert (`ENGINE_STATE(u_design) == `ENGINE_STATE(u_reference));
      assert (u_design.history == u_reference.history);
      assert (u_reference.pop != 2'd3);
    end
  end

`undef ENGINE_STATE

endmodule
