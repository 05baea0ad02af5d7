// ============================================================================
// two_clocks.sv
// Two-clock design for the crossing domain self-test
// ============================================================================

module two_clocks #(
  parameter int FAULT = 0
) (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       reset_n,
  input  logic [3:0] data,
  input  logic       write,
  input  logic [3:0] write_address,
  input  logic [3:0] read_address,
  output logic [3:0] field_copy,
  output logic [3:0] memory_copy,
  output logic       flag_copy,
  output logic       fault_copy,
  inout  wire        pad
);

  // ------------------------------------------------------------------
  // Source domain
  // ------------------------------------------------------------------
  logic [3:0] field;
  logic       request;
  logic       flag;
  logic       other;
  logic       clear_b;
  logic [3:0] memory [16];

  always_ff @(posedge clock_a or negedge reset_n) begin
    if (!reset_n) begin
      field   <= '0;
      request <= 1'b0;
      flag    <= 1'b0;
      other   <= 1'b0;
      clear_b <= 1'b1;
    end else begin
      if (write) field <= data;
      request <= write ^ request;
      flag    <= data[0];
      other   <= data[1];
      clear_b <= !data[2];
    end
  end

  always_ff @(posedge clock_a) begin
    if (write) memory[write_address] <= data;
  end

  // ------------------------------------------------------------------
  // Destination domain
  // ------------------------------------------------------------------
  logic [1:0] request_sync;
  logic       request_seen;
  logic [1:0] flag_sync;
  logic       mixed;
  logic       local_bit;

  // The reset of this register is the inverted source register
  always_ff @(posedge clock_b or negedge clear_b) begin
    if (!clear_b) flag_sync <= '0;
    else          flag_sync <= {flag_sync[0], FAULT == 2 ? flag & other : flag};
  end

  always_ff @(posedge clock_b or negedge reset_n) begin
    if (!reset_n) begin
      request_sync <= '0;
      request_seen <= 1'b0;
      local_bit    <= 1'b0;
      mixed        <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request};
      request_seen <= request_sync[1];
      local_bit    <= read_address[0];
      mixed        <= FAULT == 1 ? local_bit ^ flag : local_bit;
    end
  end

  // Fields load straight into the copy while the request is seen
  always_ff @(posedge clock_b) begin
    if (request_sync[1] != request_seen) field_copy <= field;
    memory_copy <= memory[read_address];
  end

  assign flag_copy  = flag_sync[1];
  assign fault_copy = mixed;

  // ------------------------------------------------------------------
  // Bidirectional pad of the destination domain
  // ------------------------------------------------------------------
  logic pad_in;
  logic pad_seen;

  BB u_pad (
    .I (FAULT == 3 ? local_bit ^ flag : local_bit),
    .T (request_seen),
    .O (pad_in),
    .B (pad)
  );

  always_ff @(posedge clock_b) pad_seen <= pad_in;

endmodule
