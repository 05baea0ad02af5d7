// ============================================================================
// rx_comma_align.sv
// Character alignment on the 8b/10b comma
// ============================================================================

module rx_comma_align (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       clear,
  input  logic [9:0] group,
  input  logic       group_valid,
  input  logic       realign_enable,
  output logic [9:0] character,
  output logic       character_valid,
  output logic       comma,
  output logic       realigned
);

  logic [19:0] history;
  logic        history_valid;
  logic [19:0] history_late;
  logic        late_valid;
  logic [9:0]  comma_hits;
  logic [3:0]  offset;
  logic [3:0]  hit_offset;
  logic [3:0]  select;
  logic [9:0]  shifted;

  // --------------------------------------------------------------------------
  // Group history
  // --------------------------------------------------------------------------

  // Bit 19 is the earliest bit, so the character at offset n is
  // history[19-n:10-n].
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history       <= '0;
      history_valid <= 1'b0;
    end else if (clear) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= group_valid;
      if (group_valid)
        history <= {history[9:0], group};
    end
  end

  // --------------------------------------------------------------------------
  // Comma search
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      comma_hits   <= '0;
      history_late <= '0;
      late_valid   <= 1'b0;
    end else if (clear) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= history_valid;
      if (history_valid) begin
        history_late <= history;
        for (int n = 0; n < 10; n++)
          comma_hits[n] <= history[19-n -: 7] == 7'b0011111 ||
                           history[19-n -: 7] == 7'b1100000;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Barrel shift
  // --------------------------------------------------------------------------

  always_comb begin
    hit_offset = '0;
    for (int n = 9; n >= 0; n--)
      if (comma_hits[n])
        hit_offset = 4'(n);
    select = (realign_enable && comma_hits != '0) ? hit_offset : offset;

    shifted = 10'((history_late << select) >> 10);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offset          <= '0;
      character       <= '0;
      character_valid <= 1'b0;
      comma           <= 1'b0;
      realigned       <= 1'b0;
    end else if (clear) begin
      character_valid <= 1'b0;
      comma           <= 1'b0;
      realigned       <= 1'b0;
    end else begin
      character_valid <= late_valid;
      if (late_valid) begin
        offset    <= select;
        character <= shifted;
        comma     <= comma_hits[select];
        realigned <= select != offset;
      end
    end
  end

endmodule
