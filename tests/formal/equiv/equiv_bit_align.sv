// ============================================================================
// equiv_bit_align.sv
// Miter of the bit alignment against its reference
// ============================================================================

module equiv_bit_align (
  input  logic clock,
  input  logic reset_n,
  input  logic clear,
  input  logic mode,
  input  logic character_valid,
  input  logic comma,
  input  logic code_error,
  input  logic realigned,
  input  logic block_end,
  input  logic block_pass,
  input  logic block_fail,
  input  logic block_slipped,
  input  logic locked
);

  logic [4:0] design_out;
  logic [4:0] reference_out;

  bit_align u_design (
    .clock, .reset_n, .clear, .mode, .character_valid, .comma, .code_error, .realigned,
    .block_end, .block_pass, .block_fail, .block_slipped, .locked,
    .delay_step  (design_out[0]),
    .delay_up    (design_out[1]),
    .block_slip  (design_out[2]),
    .block_hunt  (design_out[3]),
    .trained     (design_out[4])
  );

  bit_align_reference u_reference (
    .clock, .reset_n, .clear, .mode, .character_valid, .comma, .code_error, .realigned,
    .block_end, .block_pass, .block_fail, .block_slipped, .locked,
    .delay_step  (reference_out[0]),
    .delay_up    (reference_out[1]),
    .block_slip  (reference_out[2]),
    .block_hunt  (reference_out[3]),
    .trained     (reference_out[4])
  );

  // Register pairs
  //
  // Every register keeps its name and encoding, so each pair is asserted
  // equal as well. That makes the equality inductive.
`define ALIGN_STATE(unit) { \
    unit.state, unit.timer, unit.tap, unit.steps_left, unit.alignment_held, unit.run_length, \
    unit.run_start, unit.best_length, unit.best_start, unit.position_known, unit.probing, \
    unit.returning, unit.neighbour, unit.settled, unit.position, unit.good_position, \
    unit.best_position, unit.blocks, unit.delay_step, unit.delay_up}

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clock) started <= 1'b1;

  always_comb begin
    if (!started) assume (!reset_n);
    if (started) begin
      assert (design_out == reference_out);
      assert (`ALIGN_STATE(u_design) == `ALIGN_STATE(u_reference));
    end
  end

`undef ALIGN_STATE

endmodule
