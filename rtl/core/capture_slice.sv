// ============================================================================
// capture_slice.sv
// Register slice between the ring writer and SDRAM controller
// ============================================================================

module capture_slice (
  input  logic        clock,
  input  logic        reset_n,

  // Ring writer side
  input  logic        source_arm,
  input  logic [31:0] source_word,
  input  logic        source_valid,
  output logic        source_ready,
  input  logic        source_last,
  output logic [23:0] source_address,
  output logic        source_wrapped,
  output logic        source_flushed,

  // Controller side
  output logic        sink_arm,
  output logic [31:0] sink_word,
  output logic        sink_valid,
  input  logic        sink_ready,
  output logic        sink_last,
  input  logic [23:0] sink_address,
  input  logic        sink_wrapped,
  input  logic        sink_flushed
);

  logic        skid_valid;
  logic [31:0] skid_word;
  logic        skid_last;
  logic        arm_waiting;

  logic        source_take;
  logic        sink_take;
  logic        sink_free;
  logic        sink_valid_next;
  logic        skid_valid_next;
  logic        arm_wanted;
  logic        arm_send;

  // A word offered with an arm does not move on either side
  assign source_take = source_valid && source_ready && !source_arm;
  assign sink_take   = sink_valid && sink_ready && !sink_arm;
  assign sink_free   = !sink_valid || sink_take;

  assign sink_valid_next = sink_free ? skid_valid || source_take : 1'b1;
  assign skid_valid_next = skid_valid ? !sink_free : source_take && !sink_free;

  // The arm leaves only once every word taken before it has gone, and no
  // word is taken while it waits, so the controller sees words and arms in
  // the order the ring writer sent them.
  assign arm_wanted = arm_waiting || source_arm;
  assign arm_send   = arm_wanted && !sink_valid_next && !skid_valid_next;

  // ------------------------------------------------------------------
  // Word stage and skid entry
  // ------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sink_valid   <= 1'b0;
      sink_word    <= '0;
      sink_last    <= 1'b0;
      skid_valid   <= 1'b0;
      skid_word    <= '0;
      skid_last    <= 1'b0;
      source_ready <= 1'b0;
    end else begin
      sink_valid   <= sink_valid_next;
      skid_valid   <= skid_valid_next;
      source_ready <= !skid_valid_next && !(arm_wanted && !arm_send);

      if (sink_free) begin
        sink_word <= skid_valid ? skid_word : source_word;
        sink_last <= skid_valid ? skid_last : source_last;
      end

      if (!skid_valid) begin
        skid_word <= source_word;
        skid_last <= source_last;
      end
    end
  end

  // ------------------------------------------------------------------
  // Arm
  // ------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arm_waiting <= 1'b0;
      sink_arm    <= 1'b0;
    end else begin
      arm_waiting <= arm_wanted && !arm_send;
      sink_arm    <= arm_send;
    end
  end

  // ------------------------------------------------------------------
  // Controller status
  // ------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      source_address <= '0;
      source_wrapped <= 1'b0;
      source_flushed <= 1'b0;
    end else begin
      source_address <= sink_address;
      source_wrapped <= sink_wrapped;
      source_flushed <= sink_flushed;
    end
  end

endmodule
