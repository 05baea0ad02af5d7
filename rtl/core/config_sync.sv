// ============================================================================
// config_sync.sv
// Handshake copy of a quasi-static register bus
// ============================================================================

module config_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clock,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clock,
  input  logic             destination_reset_n,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;

  // ------------------------------------------------------------------
  // Source side
  // ------------------------------------------------------------------
  // A new value is taken only after the last one was acknowledged, so held
  // is stable whenever the destination samples it.
  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      held    <= RESET_VALUE;
      request <= 1'b0;
    end else if (request == acknowledge_synced && source_data != held) begin
      held    <= source_data;
      request <= !request;
    end
  end

  lib_sync u_acknowledge_sync (
    .clock   (source_clock),
    .reset_n (source_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_synced)
  );

  // ------------------------------------------------------------------
  // Destination side
  // ------------------------------------------------------------------
  lib_sync u_request_sync (
    .clock   (destination_clock),
    .reset_n (destination_reset_n),
    .d       (request),
    .q       (request_synced)
  );

  always_ff @(posedge destination_clock or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      destination_data <= RESET_VALUE;
      acknowledge      <= 1'b0;
    end else if (request_synced != acknowledge) begin
      destination_data <= held;
      acknowledge      <= request_synced;
    end
  end

endmodule
