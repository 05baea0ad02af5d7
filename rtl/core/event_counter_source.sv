// ============================================================================
// event_counter_source.sv
// Gray-coded event counts in the source domain
// ============================================================================

module event_counter_source #(
  parameter int SOURCES = 1
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic [SOURCES-1:0]      pulse,
  output logic [SOURCES-1:0][2:0] gray
);

  logic [SOURCES-1:0][2:0] count;

  // The Gray value is a register of its own so that the bus domain never
  // samples a decoder glitch.
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    logic [2:0] next;

    assign next = count[source] + 3'd1;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        count[source] <= '0;
        gray[source]  <= '0;
      end else if (pulse[source]) begin
        count[source] <= next;
        gray[source]  <= next ^ (next >> 1);
      end
    end
  end

endmodule
