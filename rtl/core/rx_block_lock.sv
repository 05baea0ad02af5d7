// ============================================================================
// rx_block_lock.sv
// 257b block lock by header validity
// ============================================================================

module rx_block_lock #(
  parameter int LOCK_BLOCKS   = 64,    // consecutive valid blocks to lock
  parameter int WINDOW_BLOCKS = 64,
  parameter int LOSS_BLOCKS   = 16     // invalid blocks of a window to lose lock
) (
  input  logic clock,
  input  logic reset_n,
  input  logic enable,
  input  logic block_end,
  input  logic block_pass,
  input  logic block_fail,
  output logic slip,
  output logic locked
);

  localparam int LOCK_BITS   = $clog2(LOCK_BLOCKS);
  localparam int WINDOW_BITS = $clog2(WINDOW_BLOCKS);
  localparam int LOSS_BITS   = $clog2(LOSS_BLOCKS);

  logic [LOCK_BITS-1:0]   valid_count;
  logic [WINDOW_BITS-1:0] window_count;
  logic [LOSS_BITS-1:0]   invalid_count;
  logic                   losing;
  logic                   last_loss;
  logic                   window_end;

  assign last_loss  = invalid_count == LOSS_BITS'(LOSS_BLOCKS - 1);
  assign window_end = block_end && window_count == WINDOW_BITS'(WINDOW_BLOCKS - 1);

  // The hunt slips as soon as a block fails, which moves the next header by
  // one bit. A lane that loses lock slips in the same way.
  assign slip = enable && block_fail && (!locked || last_loss);

  // A lane that loses lock delivers the rest of that block before it drops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked        <= 1'b0;
      losing        <= 1'b0;
      valid_count   <= '0;
      window_count  <= '0;
      invalid_count <= '0;
    end else if (!enable) begin
      locked        <= 1'b0;
      losing        <= 1'b0;
      valid_count   <= '0;
      window_count  <= '0;
      invalid_count <= '0;
    end else if (!locked) begin
      if (block_fail) begin
        valid_count <= '0;
      end else if (block_pass) begin
        valid_count <= valid_count + 1'b1;
        if (valid_count == LOCK_BITS'(LOCK_BLOCKS - 1)) begin
          locked        <= 1'b1;
          window_count  <= '0;
          invalid_count <= '0;
        end
      end
    end else if (losing) begin
      if (block_end) begin
        locked <= 1'b0;
        losing <= 1'b0;
      end
    end else begin
      if (block_end) window_count <= window_count + 1'b1;

      if (block_fail && last_loss) begin
        locked      <= !block_end;
        losing      <= !block_end;
        valid_count <= '0;
      end else if (window_end) begin
        invalid_count <= '0;
      end else if (block_fail) begin
        invalid_count <= invalid_count + 1'b1;
      end
    end
  end

endmodule
