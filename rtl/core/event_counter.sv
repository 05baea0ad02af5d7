// ============================================================================
// event_counter.sv
// Saturating 32-bit event counter, bus clock domain
// ============================================================================

module event_counter #(
  parameter int SOURCES = 1
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic [SOURCES-1:0][2:0] gray,
  input  logic                    clear,
  output logic [31:0]             value
);

  logic [SOURCES-1:0][2:0] gray_synced;
  logic [SOURCES-1:0][2:0] binary;
  logic [SOURCES-1:0][2:0] binary_previous;
  logic [5:0]              increment;
  logic [32:0]             sum;

  lib_sync #(.WIDTH(3 * SOURCES)) u_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (gray),
    .q       (gray_synced)
  );

  // ------------------------------------------------------------------
  // Change since the last sample
  // ------------------------------------------------------------------
  always_comb begin
    increment = '0;
    for (int source = 0; source < SOURCES; source++) begin
      binary[source][2] = gray_synced[source][2];
      binary[source][1] = gray_synced[source][2] ^ gray_synced[source][1];
      binary[source][0] = gray_synced[source][2] ^ gray_synced[source][1] ^ gray_synced[source][0];
      increment += 6'(3'(binary[source] - binary_previous[source]));
    end
  end

  // ------------------------------------------------------------------
  // Count
  // ------------------------------------------------------------------
  // A clear in the same cycle as an increment keeps the increment.
  assign sum = {1'b0, value} + 33'(increment);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      binary_previous <= '0;
      value           <= '0;
    end else begin
      binary_previous <= binary;
      if (clear)        value <= 32'(increment);
      else if (sum[32]) value <= '1;
      else              value <= sum[31:0];
    end
  end

endmodule
